# LAYOUT STEPS IN THE ROUTER'S OWN COMMANDS
# Each stage in flow/ calls these by name. Another router replaces this file.

# Extraction rules for the router's own parasitic estimates after the tree.
proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}

# Timing-driven global placement that allows for the clock tree still to come.
proc place_ahead_of_tree {density} {
  global_placement -timing_driven -virtual_cts -density $density
}

# Slew, load and fanout repair, ports under case analysis included.
proc repair_electrical {} {
  repair_design -case_ports
}

# The clock tree under a skew and a slew bound, built without timing so that it spends no skew on
# data paths. Further options of the tree builder pass through.
proc build_clock_tree {max_skew max_slew args} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -no_timing {*}$args
}

# Evens out a built tree towards the skew bound.
proc balance_clock_tree {max_skew rounds} {
  repair_clock_tree -max_skew $max_skew -no_timing -rounds $rounds
}

# Clears what detailed routing left. Returns the number of markers that remain.
proc close_routing {} {
  return [finish_route]
}

# Opens, shorts and dangling wires in the routed database, as one count.
proc wiring_faults {} {
  return [check_wiring]
}

# Clock gates that the tree builder treats as leaves: it sizes them, and moves, copies or buffers
# those whose edges would be too slow.
proc clock_gates_as_leaves {names} {
  set_cts_config -leaf_gates $names
}
