set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $::env(PNR_STEPS)
source $flow/pe_array/settings.tcl
set ::env(LIB_CORNERS) $top(repair_corners)
source $flow/common/kit.tcl
source $flow/common/reports.tcl

read_db $results/3_place.odb
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
file delete $results/cts.txt
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)

# PORT BUFFERS
# Every switching port meets a buffer in the ring beside its pin.
buffer_ports -inputs -outputs

# The asynchronous resets, which no input delay times, are left out above and get theirs here.
# Repair removes a buffer that no timing check needs, so these are kept from it.
foreach name $top(asynchronous_inputs) {
  set net [[[block] findBTerm $name] getNet]
  insert_buffer -buffer_cell $top(port_buffer_cell) -net [get_nets [$net getName]] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
  foreach load [$net getITerms] {
    set_dont_touch [get_cells [[$load getInst] getName]]
  }
}
detailed_placement

# CLOCK TREE
# One tree a clock from its west port, balanced at the registers: the tree builder counts each
# tile's insertion delay from its timing view, so the tile clock pins are driven that much earlier
# than the strip's registers. The tree's buffers stand in the strip, the ring and the channels
# between tile rows. A trunk to the inner corner of the L is left out: with the port on the west
# edge it would lengthen every path of the tree.
# No two cells of the tree stand more than clock_buffer_distance apart. Left unbounded, the tree
# builder fed some tile clock pins over wires of 150 to 190 um across a tile, where no row stands
# for a buffer, and others over 30 to 70 um; wire delay scales between the corners apart from cell
# delay, so those pins came 40 to 60 ps later at FF, relative to SS, than the rest, which no delay
# chain ahead of a leaf can undo. Bounded, every branch is mostly cells.
# The root and the cells above the leaves are the strongest buffers. Left to pick them, the tree
# builder drove wires of 150 to 300 um with cells of sizes 1 to 5 once the netlist changed by a few
# cells, and the tile pins then came apart between the corners by more than the delay chains could
# mend (runs/repairs_03.rst).
unset_dont_use $top(clock_gates)
build_clock_tree $top(clock_max_skew) $top(clock_max_slew) -distance_between_buffers $top(clock_buffer_distance) \
  -root_buf $top(clock_root_cell) -tree_buf $top(clock_tree_cell)
set_dont_use $top(clock_gates)

# TILE CLOCK PINS
# The tree leaves the twelve tile clock pins about 45 ps apart at SS, and the pattern differs
# between the corners, since cell and wire delay scale apart. Each tile's pin has a leaf buffer of
# its own, and the cells below go ahead of it, first listed nearest the leaf. The three threshold
# flavours scale apart between the corners as well, which gives each chain a second degree of
# freedom. The table is the output of 'make tile-clock-chains' (scripts/tile_clock_chains.tcl and
# .py), which tries each chain in place on the routed top with its extracted parasitics at SS and
# at FF; it must be made again whenever the tree, the grid or the tile's clock changes.
set tile_delays {
  u_tile_x0_y0 {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  u_tile_x0_y1 {BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_L}
  u_tile_x0_y2 {BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  u_tile_x0_y3 {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_SL}
  u_tile_x1_y0 {BUFx8_ASAP7_75t_R}
  u_tile_x1_y1 {BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  u_tile_x1_y2 {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_R}
  u_tile_x1_y3 {BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
  u_tile_x2_y0 {BUFx4f_ASAP7_75t_R}
  u_tile_x2_y1 {BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  u_tile_x3_y0 {BUFx4f_ASAP7_75t_R}
  u_tile_x3_y1 {BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}
foreach {tile cells} $tile_delays {
  set pin_net [[[block] findITerm $tile/core_clk] getNet]
  set leaf ""
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
  }
  if {$leaf eq "" || [llength [$pin_net getITerms]] != 2} {
    error "the clock pin of $tile has no leaf buffer of its own; choose the tile delays again"
  }
  set load "[$leaf getName]/A"
  set added {}
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins [list $load] \
      -buffer_name ${tile}_clock_delay -net_name ${tile}_clock_delay
    foreach iterm [[[[block] findITerm $load] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set load "[[$iterm getInst] getName]/A" }
    }
    lappend added [lindex [split $load /] 0]
  }
  set_dont_touch [get_cells $added]
}

# GB CHANNEL GATES
# Flat timing places the port budgets at the mean clock arrival over every register, the tiles'
# included, about 100 ps later than this level's own timing, which sees the tiles through their
# views. The gates' flops in the strip then launch gb_in_credit too early for its hold there (by
# 21.5 ps at FF). Delay cells after each gate's synchroniser mend it. A gate changes only as the
# core reset asserts and ends, so the delay costs no functional path.
foreach side {0 1} {
  set prefix "gen_notch*$side*.u_channel_reset_sync.*"
  set gate_net ""
  set load ""
  foreach inst [[block] getInsts] {
    if {![string match $prefix [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {![string match $prefix [[$sink getInst] getName]]} {
          set gate_net [$iterm getNet]
          set load "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
      }
    }
  }
  if {$gate_net eq ""} {
    error "no output net of the GB channel gate at notch edge $side"
  }
  set added {}
  foreach cell $top(gate_delay_cells) {
    set net [[[block] findITerm $load] getNet]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -buffer_name channel_gate_${side}_delay -net_name channel_gate_${side}_delayed
    foreach iterm [[[[block] findITerm $load] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lappend added [[$iterm getInst] getName] }
    }
  }
  if {[llength $added] != [llength $top(gate_delay_cells)]} {
    error "the delay cells after the GB channel gate at notch edge $side did not go in"
  }
  set_dont_touch [get_cells $added]
}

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

# SCAN RETURNS
# A column chain comes back from its column top to the west edge through the ring. Only shift
# times it, from the falling edge at the tiles' lockup latches with 4 ns outside, so func repair
# leaves its repeaters at the smallest size and the return from the east column misses by a few
# ps. Its repeaters are sized up here and held; the one at the tile pin keeps its size, so the
# tile's output sees no more load.
set upsized 0
foreach bterm [[block] getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(INV|BUF)x(1|2)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> kind size flavour]} break
    set input [[$driver findITerm A] getNet]
    set from_block 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set from_block 1 }
    }
    if {$from_block} break
    replace_cell [$driver getName] [expr {$kind eq "INV" ? "INVx3" : "BUFx4f"}]_$flavour
    set_dont_touch [get_cells [$driver getName]]
    incr upsized
    set net $input
  }
}
report_line $results/cts.txt "scan return repeaters sized up: $upsized"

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
