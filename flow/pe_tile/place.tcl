set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $::env(PNR_STEPS)
source $flow/common/kit.tcl
source $flow/common/scan_stitch.tcl
source $flow/common/stage_checks.tcl
source $flow/common/reports.tcl
source $flow/pe_tile/settings.tcl

read_db $results/2_floorplan.odb
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
file delete $results/place.txt

# GLOBAL PLACEMENT
# Timing-driven, with the clock tree's latency still to come on the ports. Slice registers are
# held, and the other logic settles around them.
place_ahead_of_tree $tile(place_density)

# SCAN STITCH
set flops [lmap inst [[block] getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $tile(scan_chains)} {incr chain} {
  lappend in_ports "scan_in\[$chain\]"
  lappend out_ports "scan_out\[$chain\]"
}
set chains [stitch_chains $flops $in_ports $out_ports [[[block] findBTerm core_clk] getNet] \
  $tile(lockup_cell) $tile(scan_strip)]
write_chains $results/scan_chains.tsv $chains
report_line $results/place.txt "scan chains: [lmap chain $chains {llength $chain}] cells"

# ELECTRICAL REPAIR
# Slew, load and fanout are mended on placed wires before timing is read. Ports under case
# analysis are buffered too: the scan enable reaches every scan flop.
estimate_parasitics -placement
repair_electrical

# TIMING
estimate_parasitics -placement
clock_slacks $results/place.txt
report_line $results/place.txt [format "utilization %.2f%%, %d cells" \
  [expr {100.0 * [placed_area] / [core_area]}] [llength [[block] getInsts]]]
lassign [slvt_share] cells slvt
report_line $results/place.txt [format "standard cells %d, SLVT %.1f%%" $cells $slvt]
long_paths $results/place_paths.tsv 40
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $results/place_setup.rpt

# CHECKS
check_constraints $results/place_check_setup.txt
check_supplies {VDD VSS}

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
