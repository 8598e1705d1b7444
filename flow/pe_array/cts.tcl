set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $flow/pe_array/settings.tcl
set ::env(LIB_CORNERS) $top(repair_corners)
source $flow/common/kit.tcl
source $flow/common/reports.tcl

read_db $results/3_place.odb
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
file delete $results/cts.txt
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)

# PORT BUFFERS
# Every switching port meets a buffer in the ring beside its pin.
buffer_ports -inputs -outputs

# The asynchronous resets, which no input delay times, are left out above and get theirs here.
foreach name $top(asynchronous_inputs) {
  set net [[[block] findBTerm $name] getNet]
  insert_buffer -buffer_cell $top(port_buffer_cell) -net [get_nets [$net getName]] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}
detailed_placement

# CLOCK TREE
# One tree a clock from its west port, balanced at the registers: the tree builder counts each
# tile's insertion delay from its timing view, so the tile clock pins are driven that much earlier
# than the strip's registers. A trunk of our own to the inner corner of the L needs an unbuffered
# run of about 280 um up a plain channel, which doubled the insertion delay.
unset_dont_use $top(clock_gates)
clock_tree_synthesis -max_skew $top(clock_max_skew) -max_slew $top(clock_max_slew) -no_timing
set_dont_use $top(clock_gates)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_line $results/cts.txt "after the tree:"
corner_slacks $results/cts.txt

# TIMING REPAIR
repair_timing -setup -setup_margin $top(setup_margin)
unset_dont_use $top(hold_cells)
repair_timing -hold -hold_margin $top(hold_margin) -max_buffer_percent $top(hold_buffer_percent)
set_dont_use $top(hold_cells)
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_line $results/cts.txt "after repair:"
corner_slacks $results/cts.txt
clock_spread $results/cts.txt core_clk
clock_spread $results/cts.txt fab_clk
block_clock_pins $results/cts.txt core_clk core_clk
stage_summary $results/cts.txt
report_clock_skew > $results/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $results/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $results/cts_hold.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
