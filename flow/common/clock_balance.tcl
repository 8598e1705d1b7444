# CLOCK BALANCE
# Procedures that measure the arrivals of a built clock tree at its leaf nets, in every corner of the
# session, and mend the leaves and gated branches that come early or late: a late gate takes its
# clock one buffer higher up the tree, and an early leaf gets a delay buffer ahead of its driver.

# Mean clock arrival of each leaf net in each corner: {net {corner {mean count}}}, from the
# registers' arrivals midway between early and late.
proc leaf_arrivals {clock} {
  set sums {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict update sums $net entry {
        dict lappend entry $corner $time
      }
    }
  }
  set found {}
  dict for {net entry} $sums {
    dict for {corner times} $entry {
      dict set found $net $corner [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
  }
  return $found
}

# Register-weighted mean of the leaf means in one corner.
proc leaf_mean {leaves corner} {
  set total 0.0
  set count 0
  dict for {net entry} $leaves {
    lassign [dict get $entry $corner] mean weight
    set total [expr {$total + $mean * $weight}]
    incr count $weight
  }
  return [expr {$total / $count}]
}

# The cell that drives a net, and the pin of that cell where the clock comes in.
proc clock_input_of {net_name} {
  set net [[block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
      if {[sta::is_clock $pin]} { return [list $inst $input] }
    }
  }
  return {}
}

# EARLY LEAVES
# Leaf nets whose registers come earlier than the given means by more than the threshold at the
# first corner, the slow one, and by more than the floor at every corner. Gaps are scaled to the
# first corner's insertion delay. Cell delay scales between the corners and wire delay does not,
# so a leaf with much wire can be early at one corner and late at the other.
proc early_leaves {leaves means threshold floor} {
  set corners [dict keys $means]
  set scale [dict get $means [lindex $corners 0]]
  set early {}
  dict for {net entry} $leaves {
    set gaps [lmap corner $corners {
      expr {$scale * ([dict get $means $corner] - [lindex [dict get $entry $corner] 0]) / [dict get $means $corner]}
    }]
    if {[lindex $gaps 0] > $threshold && [tcl::mathfunc::min {*}$gaps] > $floor} { lappend early $net }
  }
  return $early
}

# One delay buffer ahead of the driver of each net, a leaf buffer or a clock gate, beside it.
proc pad_leaves {nets cell} {
  foreach net $nets {
    set driver [clock_input_of $net]
    if {![llength $driver]} { error "no clock driver found for leaf net $net" }
    lassign $driver inst input
    lassign [$inst getLocation] x y
    set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [microns $x] [microns $y]] \
      -buffer_name clock_delay_leaf -net_name clock_delay_leaf_net
    set buffer [lindex [clock_input_of [[$input getNet] getName]] 0]
    if {$buffer eq "" || ![string match clock_delay_leaf* [$buffer getName]]} {
      error "no delay buffer ahead of [$inst getName]"
    }
    set_dont_touch [get_cells [$buffer getName]]
  }
  return [llength $nets]
}

# Means of the leaf nets in every corner of the session.
proc leaf_means {leaves} {
  set means {}
  foreach scene [sta::scenes] {
    dict set means [$scene name] [leaf_mean $leaves [$scene name]]
  }
  return $means
}

# Early leaves get a delay buffer each in every round, on placement estimates. The target stays at
# the means before the first round, so that it does not move with the padding. The tree builder
# balances gated branches against the free tree only coarsely, and early leaves cost hold cells on
# every path that they capture.
proc pad_early_leaves {clock threshold floor cell rounds report} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals $clock]
  set means [leaf_means $leaves]
  set padded 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set early [early_leaves $leaves $means $threshold $floor]
    report_line $report [format "clock balance round %d: %d of %d leaf nets early by more than %.1f ps" \
      $round [llength $early] [dict size $leaves] $threshold]
    if {![llength $early]} break
    incr padded [pad_leaves $early $cell]
    detailed_placement
    estimate_parasitics -placement
    set leaves [leaf_arrivals $clock]
  }
  return $padded
}

# The clock gate above a leaf net, or the empty string for a leaf of the free tree.
proc gate_above {net_name} {
  set driver [clock_input_of $net_name]
  while {[llength $driver]} {
    lassign $driver inst input
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set driver [clock_input_of [[$input getNet] getName]]
  }
  return ""
}

# LATE GATES
# Clock gates whose registers come later than the means by more than the threshold at some corner,
# and by more than the floor at every corner. Gaps are scaled to the first corner's insertion
# delay.
proc late_gates {leaves means threshold floor} {
  set corners [dict keys $means]
  set scale [dict get $means [lindex $corners 0]]
  set groups {}
  dict for {net entry} $leaves {
    set gate [gate_above $net]
    if {$gate eq ""} continue
    dict lappend groups [$gate getName] $entry
  }
  set late {}
  dict for {name entries} $groups {
    set gaps {}
    foreach corner $corners {
      set total 0.0
      set count 0
      foreach entry $entries {
        lassign [dict get $entry $corner] mean weight
        set total [expr {$total + $mean * $weight}]
        incr count $weight
      }
      set mean [dict get $means $corner]
      lappend gaps [expr {$scale * ($total / $count - $mean) / $mean}]
    }
    if {[tcl::mathfunc::max {*}$gaps] > $threshold && [tcl::mathfunc::min {*}$gaps] > $floor} { lappend late $name }
  }
  return $late
}

# Each gate takes its clock from the input of the buffer that drives it, one stage higher up the
# tree. The tree builder puts a buffer of its own below a gate with many leaves, and such branches
# came a whole stage late. A buffer left without loads is removed with its net. Returns the gates
# moved.
proc retap_gates {names} {
  set moved 0
  foreach name $names {
    set gate [[block] findInst $name]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver [clock_input_of [$net getName]]
    if {![llength $driver]} continue
    lassign $driver buffer input
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set upper [$input getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr moved
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  return $moved
}

# Late gates on placement estimates, once before the early leaves are padded.
proc retap_late_gates {clock threshold floor report} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals $clock]
  set moved [retap_gates [late_gates $leaves [leaf_means $leaves] $threshold $floor]]
  report_line $report "clock gates moved one buffer up the tree: $moved"
  estimate_parasitics -placement
  return $moved
}

# Each leaf net's mean arrival at the first corner, by the net's plain name.
proc leaf_first_corner {clock} {
  set corner [[lindex [sta::scenes] 0] name]
  set found {}
  dict for {net entry} [leaf_arrivals $clock] {
    dict set found [string map {\\ {}} $net] [lindex [dict get $entry $corner] 0]
  }
  return $found
}
