set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $::env(PNR_STEPS)
source $flow/pe_array/settings.tcl
set ::env(LIB_CORNERS) $top(repair_corners)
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
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)

# TIMING ON EXTRACTED WIRES
time_extracted $results/eco_before.spef
report_line $results/eco.txt "before the ECO, on extracted wires:"
corner_slacks $results/eco.txt
set setup [worst_slack SS max]
set hold [tcl::mathfunc::min [worst_slack SS min] [worst_slack FF min]]

# SCAN ENABLE
# Both modes hold scan_en and scan_mode by case analysis, which hides their nets' slew from the
# timer, while sign-off checks it on the routed wires. Placement buffers them on estimated wires,
# and one routed branch of scan_en came out 23% over the limit, so they are read here with the
# case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
set slew_faults [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_line $results/eco.txt "slew violations with scan_en and scan_mode free: $slew_faults"

if {$setup >= $top(eco_setup_margin) && $hold >= $top(eco_hold_margin) && $slew_faults == 0} {
  report_line $results/eco.txt [format "ECO: nothing to repair (setup %.2f ps against %d, hold %.2f ps against %d)" \
    $setup $top(eco_setup_margin) $hold $top(eco_hold_margin)]
  # Extraction would drop the router's patches from the database in memory, so the routed one is
  # passed on as it is.
  foreach suffix {odb def} {
    file copy -force $results/5_route.$suffix $results/5_eco.$suffix
    file mtime $results/5_eco.$suffix [clock seconds]
  }
} else {
  report_line $results/eco.txt [format "ECO: repair (setup %.2f ps against %d, hold %.2f ps against %d)" \
    $setup $top(eco_setup_margin) $hold $top(eco_hold_margin)]
  set cells_before [logic_cells]

  # REPAIR
  # Fill leaves room for new cells; the cells that were there stay where they are.
  remove_fillers
  set before [net_signatures]
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_electrical
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin $top(eco_setup_margin)
  unset_dont_use $top(hold_cells)
  repair_timing -hold -hold_margin $top(eco_hold_margin) -max_buffer_percent $top(hold_buffer_percent)
  set_dont_use $top(hold_cells)
  set held [lock_cells]
  detailed_placement
  release_cells $held
  check_placement

  # ROUTING OF THE CHANGED NETS
  set changed [unroute_changed $before]
  global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
  filler_placement $top(fill_cells)
  global_connect
  detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter $top(route_iterations) -verbose 1
  set markers [close_routing]
  report_line $results/eco.txt "cells added: [expr {[logic_cells] - $cells_before}], nets routed again: $changed"
  report_line $results/eco.txt "router markers left: $markers"
  report_line $results/eco.txt "wiring faults: [wiring_faults]"

  write_db $results/5_eco.odb
  write_def $results/5_eco.def
  time_extracted $results/eco_after.spef
  report_line $results/eco.txt "after the ECO, on extracted wires:"
  corner_slacks $results/eco.txt
}
