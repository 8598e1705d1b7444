set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $::env(PNR_STEPS)
source $flow/pe_tile/settings.tcl
set ::env(LIB_CORNERS) $tile(repair_corners)
source $flow/common/kit.tcl
source $flow/common/reports.tcl

read_db $results/5_power.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
file delete $results/final.txt

# CHECKS
check_placement
report_line $results/final.txt "antenna violations: [check_antennas -report_file $results/final_antenna.rpt]"
report_line $results/final.txt "wiring faults: [wiring_faults]"
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before extraction, which would drop the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so the slow and the fast file hold the same values.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $tile(repair_corners) {
  write_spef $results/6_final_$corner.spef
}
read_spef $results/6_final_SS.spef

# REPORTS
report_line $results/final.txt "on extracted wires:"
corner_slacks $results/final.txt
clock_spread $results/final.txt core_clk
slice_drift $results/final.txt $results/slices.tsv $tile(slice_tolerance)
stage_summary $results/final.txt
report_clock_skew > $results/final_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $results/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $results/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.rpt
