# SCAN SWAP
# Every plain flop is rebuilt as its scan twin under the same name, with SE on the scan enable
# and SI left for the stitch after placement. The masters differ in pins, so the database cannot
# swap them in place. Flops with an asynchronous reset (reset synchronisers) have no twin and stay.
set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] [find_master $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
report_line $results/floorplan.txt "scan swap: $swapped flops"
