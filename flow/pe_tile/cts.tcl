set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $::env(PNR_STEPS)
source $flow/pe_tile/settings.tcl
set ::env(LIB_CORNERS) $tile(repair_corners)
source $flow/common/kit.tcl
source $flow/common/reports.tcl
source $flow/common/scan_stitch.tcl
source $flow/common/clock_balance.tcl

read_db $results/3_place.odb
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
file delete $results/cts.txt
set_routing_layers -signal $tile(signal_layers) -clock $tile(clock_layers)

# SLICE REGISTERS
# Held in place from here to the end: repair may size them, never move them.
set channel [open $results/slices.tsv]
foreach line [split [string trim [read $channel]] \n] {
  [[block] findInst [lindex [split $line \t] 0]] setPlacementStatus LOCKED
}
close $channel

# PORT BUFFERS
# Every switching port meets a buffer, beside its pin in the free band along the core edge.
buffer_ports -inputs -outputs

# LEGALIZATION
detailed_placement

# CLOCK GATES AT THEIR REGISTERS
# Global placement leaves a gate up to 28 um from the registers that it clocks, and the tree
# builder then reaches them through a buffer of its own, a stage later than the rest.
set gates {}
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates [$inst getName]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# CLOCK TREE
# The skew bound keeps the tree from spending skew on data paths: the port registers are held to
# the mean arrival at sign-off. The instantiated gates are the weakest size, and the tree builder may size them by their loads:
# an x1 gate ahead of a large branch alone put 60 ps of skew into the tree.
unset_dont_use $tile(clock_gates)
# Gates count as leaves of the tree, which then sizes them and buffers those with slow edges.
clock_gates_as_leaves $gates
# Leaves are kept small and short: a gated group of function-unit registers spans the slices of
# its engine, and one buffer for all of it left 75 ps of clock slew at TT against the limit of 60.
build_clock_tree $tile(clock_max_skew) $tile(clock_max_slew) \
  -sink_clustering_size $tile(clock_cluster_size) -sink_clustering_max_diameter $tile(clock_cluster_span)
balance_clock_tree $tile(clock_max_skew) 4
set_dont_use $tile(clock_gates)

# Port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# CLOCK BALANCE
retap_late_gates core_clk $tile(clock_retap_threshold) $tile(clock_retap_floor) $results/cts.txt
set padded [pad_early_leaves core_clk $tile(clock_balance_threshold) $tile(clock_balance_floor) \
  $tile(clock_delay_cell) $tile(clock_balance_rounds) $results/cts.txt]
report_line $results/cts.txt "delay buffers ahead of early leaves: $padded"
clock_spread $results/cts.txt core_clk

# SCAN RESTITCH
set chains [restitch_by_tree $results/scan_chains.tsv $tile(scan_unit_strip) [leaf_first_corner core_clk]]
write_chains $results/scan_chains_tree.tsv $chains
report_line $results/cts.txt "scan chains after the tree: [lmap chain $chains {llength $chain}] cells"
detailed_placement

estimate_parasitics -placement
report_line $results/cts.txt "after the tree:"
corner_slacks $results/cts.txt

# TIMING REPAIR
# The delay cells, barred with the other weak cells, serve hold alone: scan links between gated
# branches of the tree need tens of picoseconds each.
repair_timing -setup -setup_margin $tile(setup_margin)
unset_dont_use $tile(hold_cells)
repair_timing -hold -hold_margin $tile(hold_margin) -max_buffer_percent $tile(hold_buffer_percent)
set_dont_use $tile(hold_cells)
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_line $results/cts.txt "after repair:"
corner_slacks $results/cts.txt
clock_spread $results/cts.txt core_clk
slice_drift $results/cts.txt $results/slices.tsv $tile(slice_tolerance)
stage_summary $results/cts.txt
report_clock_skew > $results/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $results/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $results/cts_hold.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
