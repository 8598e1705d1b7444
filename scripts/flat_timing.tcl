set mode $::env(MODE)
set corner $::env(LIB_CORNER)
set stage $::env(STAGE)

set failed 0
proc result {key ok text} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%s  %s  %s" [expr {$ok ? "PASS" : "FAIL"}] $key $text]
}
proc finish {} {
  global failed
  exit [expr {$failed > 0}]
}
set key own_flat_${mode}_$corner

foreach file [list $::env(TILE_NETLIST) $::env(ARRAY_NETLIST) $::env(TILE_SPEF) $::env(ARRAY_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    result $key 0 "no file $file"
    finish
  }
}

# NETLISTS
# Both levels as gates, linked with the tile's hierarchy kept, so that the tile's parasitics are read
# under each instance and its pins can be named in the reports.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ARRAY_NETLIST)
link_design -hier pe_array

# PARASITICS
# Read ahead of the constraints, whose port budgets are placed at the mean clock arrival that
# these wires give.
read_spef $::env(ARRAY_SPEF)
set tiles {}
foreach cell [get_cells u_tile_x*_y*] {
  set name [get_full_name $cell]
  if {[regexp {^u_tile_x[0-9]+_y[0-9]+$} $name] && [get_property $cell is_hierarchical]} { lappend tiles $name }
}
if {[llength $tiles] != 12} {
  result $key 0 "[llength $tiles] tile instances, 12 expected"
  finish
}
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# CONSTRAINTS AND CLOCKS
# Ideal before the trees are built, propagated after. With the trees built, the port budgets stand
# at the mean arrival over every register of the flat design, tile registers included.
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# SLACK
# Worst and total negative slack over every endpoint of the flat design.
proc slack_of {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return "" }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set worst_setup [slack_of max]
set worst_hold [slack_of min]
set total_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set total_hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {$worst_setup eq "" || $worst_hold eq ""} {
  result $key 0 "no timed paths"
  finish
}

# PATHS ACROSS TILE EDGES
# Paths through a tile's pins, which start or end in a tile and leave it, or run through one.
set boundary [get_pins -of_objects [get_cells $tiles]]
set report $::env(OUT_DIR)/flat_${mode}_$corner.rpt
set channel [open $report w]
set crossing {}
foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    result $key 0 "no $kind path crosses a tile edge"
    finish
  }
  puts $channel "[expr {$kind eq "max" ? "setup" : "hold"}] paths across tile edges, worst first"
  foreach path $paths {
    puts $channel [format "%9.1f  %s -> %s" [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
  set worst [lindex $paths 0]
  dict set crossing $kind [list [sta::time_sta_ui [$worst slack]] [get_full_name [$worst startpoint]] \
    [get_full_name [$worst endpoint]]]
}
close $channel
report_checks -path_delay max -through $boundary -format full_clock_expanded > $::env(OUT_DIR)/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -through $boundary -format full_clock_expanded > $::env(OUT_DIR)/flat_${mode}_${corner}_hold.rpt

# VERDICT
# Setup is judged at the slow corner, hold at both. In func mode hold across the tile edges must
# also keep a floor, which proves the tile's minimum input delay (specification, Tile ports and
# budgets).
set edge_hold_floor [expr {[info exists ::env(EDGE_HOLD_FLOOR)] ? $::env(EDGE_HOLD_FLOOR) : 5.0}]
lassign [dict get $crossing max] cross_setup setup_from setup_to
lassign [dict get $crossing min] cross_hold hold_from hold_to
set text [format "hold WNS %.1f ps TNS %.1f ps, across tiles %.1f ps (%s -> %s)" \
  $worst_hold $total_hold $cross_hold $hold_from $hold_to]
set ok [expr {$worst_hold >= 0}]
if {$mode eq "func"} {
  append text [format ", at least %.1f ps across tiles" $edge_hold_floor]
  set ok [expr {$ok && $cross_hold >= $edge_hold_floor}]
}
if {$corner eq "SS"} {
  set text [format "setup WNS %.1f ps TNS %.1f ps, across tiles %.1f ps (%s -> %s); %s" \
    $worst_setup $total_setup $cross_setup $setup_from $setup_to $text]
  set ok [expr {$ok && $worst_setup >= 0}]
}
result $key $ok "$text; $::env(PARASITICS), [expr {$::env(PROPAGATED) ? "propagated" : "ideal"}] clocks ($stage)"
finish
