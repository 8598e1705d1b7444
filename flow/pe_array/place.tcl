set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $::env(PNR_STEPS)
source $flow/common/kit.tcl
source $flow/common/scan_stitch.tcl
source $flow/common/stage_checks.tcl
source $flow/common/reports.tcl
source $flow/pe_array/settings.tcl

read_db $results/2_floorplan.odb
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
file delete $results/place.txt

# GLOBAL PLACEMENT
# The tiles are held; the strip's logic, port buffers and tie cells settle in the rows.
place_ahead_of_tree $top(place_density)

# CLOCK DOMAINS
# A flop's domain is the clock port reached by walking up its clock net through buffers,
# inverters and clock gates.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# STRIP CHAINS
# One chain a clock domain. A chain must not end on the first stage of a synchroniser, so such a
# flop is moved one place up its chain.
set domains [dict create]
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_port $inst] $inst
}
set strip_chains {}
foreach {chain clock} $top(strip_chains) {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set chains [stitch_chains [dict get $domains $clock] [list "scan_in\[$chain\]"] [list "scan_out\[$chain\]"] \
    [[[block] findBTerm $clock] getNet] $top(lockup_cell) 2.16]
  lappend strip_chains {*}$chains
}
foreach {clock flops} $domains {
  if {$clock ni [dict values $top(strip_chains)]} {
    error "[llength $flops] scan flops on an unknown clock '$clock'"
  }
}
write_chains $results/scan_chains.tsv $strip_chains
report_line $results/place.txt "strip chains: [lmap chain $strip_chains {llength $chain}] cells"

# COLUMN CHAINS
# Chain k of column c runs from scan_in[4c+k] through scan chain k of every tile of the column,
# south to north, and back to scan_out[4c+k]. The RTL wires these chains, so that the tiles' scan
# inputs compare with it, and each tile's chain already ends on its own lockup latch.

# ELECTRICAL REPAIR
# Slew, load and fanout are mended on placed wires before timing is read. Ports under case
# analysis are buffered too: the scan enable reaches every scan flop.
estimate_parasitics -placement
repair_electrical

# LEGALIZATION
# Rows lie only in the strip and the ring, but global placement also leaves cells in the channels
# between tiles and just inside the notch. Each such cell is first moved to the nearest point of a
# row area, so that legalizing keeps it beside its pins and not on a row far away.
set areas [dict create]
foreach row [[block] getRows] {
  regexp {^(.*)_[0-9]+$} [$row getName] -> name
  set box [$row getBBox]
  set bounds [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[dict exists $areas $name]} {
    lassign [dict get $areas $name] llx lly urx ury
    set bounds [list [expr {min($llx, [lindex $bounds 0])}] [expr {min($lly, [lindex $bounds 1])}] \
      [expr {max($urx, [lindex $bounds 2])}] [expr {max($ury, [lindex $bounds 3])}]]
  }
  dict set areas $name $bounds
}
set moved 0
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  dict for {name area} $areas {
    lassign $area llx lly urx ury
    set px [expr {min(max($x, $llx + [microns [$box dx]]), $urx - [microns [$box dx]])}]
    set py [expr {min(max($y, $lly + $top(row_height)), $ury - $top(row_height))}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  lassign $best distance px py
  if {$distance < 1e-3} continue
  $inst setLocation [dbu [expr {$px - [microns [$box dx]] / 2}]] [dbu [expr {$py - [microns [$box dy]] / 2}]]
  incr moved
}
report_line $results/place.txt "cells moved into the strip and ring rows: $moved"
detailed_placement

# TIMING
estimate_parasitics -placement
clock_slacks $results/place.txt
set own [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
report_line $results/place.txt [format "own cells %d, utilization of the rows %.2f%%" \
  [llength $own] [expr {100.0 * ([placed_area] - [placed_area blocks]) / [row_area]}]]
lassign [slvt_share] cells slvt
report_line $results/place.txt [format "standard cells %d, SLVT %.1f%%" $cells $slvt]
long_paths $results/place_paths.tsv 40
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $results/place_setup.rpt

# CHECKS
check_constraints $results/place_check_setup.txt $top(asynchronous_inputs)
check_supplies {VDD VSS}

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
