set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $::env(PNR_STEPS)
source $flow/pe_tile/settings.tcl
set ::env(LIB_CORNERS) $tile(repair_corners)
source $flow/common/kit.tcl
source $flow/common/reports.tcl

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
file delete $results/groute.txt

# GLOBAL ROUTE
set_routing_layers -signal $tile(signal_layers) -clock $tile(clock_layers)
set_global_routing_layer_adjustment $tile(signal_layers) $tile(layer_adjustment)
global_route -congestion_report_file $results/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_line $results/groute.txt "on global routes:"
corner_slacks $results/groute.txt

# TIMING REPAIR
# Routes of the nets that repair touches are updated at the end of the session.
global_route -start_incremental
repair_timing -setup -setup_margin $tile(setup_margin)
unset_dont_use $tile(hold_cells)
repair_timing -hold -hold_margin $tile(hold_margin) -max_buffer_percent $tile(hold_buffer_percent)
set_dont_use $tile(hold_cells)
detailed_placement
global_route -end_incremental -congestion_report_file $results/groute_congestion.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
report_line $results/groute.txt "after repair:"
corner_slacks $results/groute.txt
clock_spread $results/groute.txt core_clk
slice_drift $results/groute.txt $results/slices.tsv $tile(slice_tolerance)
stage_summary $results/groute.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $results/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $results/groute_hold.rpt

write_db $results/5_groute.odb
write_def $results/5_groute.def
write_guides $results/5_groute.guide
