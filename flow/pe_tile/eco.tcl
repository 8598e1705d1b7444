set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $::env(PNR_STEPS)
source $flow/pe_tile/settings.tcl
set ::env(LIB_CORNERS) $tile(repair_corners)
source $flow/common/kit.tcl
source $flow/common/reports.tcl
source $flow/common/eco.tcl

read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
file delete $results/eco.txt
set_routing_layers -signal $tile(signal_layers) -clock $tile(clock_layers)

# TIMING ON EXTRACTED WIRES
time_extracted $results/eco_before.spef
report_line $results/eco.txt "before the ECO, on extracted wires:"
corner_slacks $results/eco.txt
set setup [worst_slack SS max]
set hold [tcl::mathfunc::min [worst_slack SS min] [worst_slack FF min]]

clock_spread $results/eco.txt core_clk

if {$setup >= $tile(eco_setup_margin) && $hold >= $tile(eco_hold_margin)} {
  report_line $results/eco.txt [format "ECO: nothing to repair (setup %.2f ps against %d, hold %.2f ps against %d)" \
    $setup $tile(eco_setup_margin) $hold $tile(eco_hold_margin)]
  # Extraction would drop the router's patches from the database in memory, so the routed one is
  # passed on as it is.
  foreach suffix {odb def} {
    file copy -force $results/5_route.$suffix $results/5_eco.$suffix
    file mtime $results/5_eco.$suffix [clock seconds]
  }
  file copy -force $results/eco_before.spef $results/5_eco.spef
} else {
  report_line $results/eco.txt [format "ECO: repair (setup %.2f ps against %d, hold %.2f ps against %d)" \
    $setup $tile(eco_setup_margin) $hold $tile(eco_hold_margin)]
  set cells_before [logic_cells]

  # REPAIR
  # Fill leaves room for new cells; the cells that were there stay where they are.
  remove_fillers
  set before [net_signatures]
  global_route -start_incremental
  repair_timing -setup -setup_margin $tile(eco_setup_margin)
  unset_dont_use $tile(hold_cells)
  repair_timing -hold -hold_margin $tile(eco_hold_margin) -max_buffer_percent $tile(hold_buffer_percent)
  set_dont_use $tile(hold_cells)
  set held [lock_cells]
  detailed_placement
  release_cells $held
  check_placement

  # ROUTING OF THE CHANGED NETS
  set changed [unroute_changed $before]
  global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
  filler_placement $tile(fill_cells)
  global_connect
  detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter $tile(route_iterations) -verbose 1
  set markers [close_routing]
  report_line $results/eco.txt "cells added: [expr {[logic_cells] - $cells_before}], nets routed again: $changed"
  report_line $results/eco.txt "router markers left: $markers"
  report_line $results/eco.txt "wiring faults: [wiring_faults]"

  write_db $results/5_eco.odb
  write_def $results/5_eco.def
  time_extracted $results/eco_after.spef
  report_line $results/eco.txt "after the ECO, on extracted wires:"
  corner_slacks $results/eco.txt
  clock_spread $results/eco.txt core_clk
  file copy -force $results/eco_after.spef $results/5_eco.spef
}
slice_drift $results/eco.txt $results/slices.tsv $tile(slice_tolerance)
