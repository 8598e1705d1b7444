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

# SCAN OUTPUTS KEPT
# The top times the half-cycle link from each chain's lockup latch through the tile's scan output
# to the next tile's scan input, which the tile's own timing leaves unconstrained: the latch and
# every cell after it to the port keep their flavour and size.
set keep {}
foreach inst [[block] getInsts] {
  if {![string match scan_lockup* [$inst getName]]} continue
  lappend keep [$inst getName]
  set net [[$inst findITerm Q] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend keep [[$iterm getInst] getName]
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} { set next [$out getNet] }
      }
    }
    set net $next
  }
}
report_line $results/power.txt "cells kept on the scan-output paths: [llength $keep]"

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
