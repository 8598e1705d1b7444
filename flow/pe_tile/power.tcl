set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $::env(PNR_STEPS)
source $flow/pe_tile/settings.tcl
set ::env(LIB_CORNERS) $tile(repair_corners)
source $flow/common/kit.tcl
source $flow/common/reports.tcl
source $flow/common/eco.tcl
source $flow/common/vt_swap.tcl

read_db $results/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
file delete $results/power.txt

# TIMING ON THE ECO'S EXTRACTED WIRES
# The swap changes no wire, so the extraction of the routed database stands; it is read from the
# ECO's file, since an extraction in this session would drop the router's patches from the
# database that is written below.
read_spef $results/5_eco.spef
report_line $results/power.txt "before the threshold swap, on extracted wires:"
corner_slacks $results/power.txt
clock_spread $results/power.txt core_clk

# SCAN LINKS KEPT
# The top times the half-cycle link from each chain's lockup latch through the tile's scan output
# to the next tile's scan input and first register, which the tile's own timing leaves with a
# shift budget of 4 ns. The latch and every cell after it to the scan output, and every cell from
# the scan input to the chain's first register, that register included, keep their flavour. A first
# run that kept only the output side took 53 ps from the top's worst setup path, at a scan input.
proc cells_after {net stop} {
  set names {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend names [$inst getName]
      if {[{*}$stop $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { set next [$out getNet] }
      }
    }
    set net $next
  }
  return $names
}
proc is_register {inst} { return [string match SDF* [[$inst getMaster] getName]] }
proc never {inst} { return 0 }
set keep {}
foreach inst [[block] getInsts] {
  if {![string match scan_lockup* [$inst getName]]} continue
  lappend keep [$inst getName] {*}[cells_after [[$inst findITerm Q] getNet] never]
}
foreach bterm [[block] getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  lappend keep {*}[cells_after [$bterm getNet] is_register]
}
report_line $results/power.txt "cells kept on the scan links: [llength $keep]"

# CELLS KEPT FOR FLAT TIMING
# Paths inside a tile that flat timing of the top reads slower than the tile's own timing, where
# inputs of one gate switch together at the times that the top gives them (flow/pe_tile/vt_keep.txt,
# made by 'make flat-vt-keep').
set listed 0
set channel [open $flow/pe_tile/vt_keep.txt]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {[[block] findInst $line] eq "NULL"} { error "vt_keep.txt names $line, which is not in the tile" }
  lappend keep $line
  incr listed
}
close $channel
report_line $results/power.txt "cells kept for flat timing: $listed"

# THRESHOLD SWAP
# Clock cells keep their flavour, so that the tree's arrivals stay as built and balanced.
unset_dont_use {*_ASAP7_75t_R}
set swapped [vt_swap L R $tile(vt_swap_thresholds) $tile(vt_swap_setup_margin) $tile(vt_swap_hold_margin) \
  $keep $results/power.txt]
set_dont_use $::env(PNR_DONT_USE)
report_line $results/power.txt "cells swapped to RVT: $swapped"
report_line $results/power.txt "after the threshold swap, on the same wires:"
corner_slacks $results/power.txt
clock_spread $results/power.txt core_clk

write_db $results/5_power.odb
write_def $results/5_power.def
