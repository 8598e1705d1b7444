# THRESHOLD SWAP BY SLACK
# A cell of the regular threshold flavour has the same layout as its low-threshold twin, implant
# layers aside, so a swap on a routed database needs no new wires. The regular flavour switches
# the same loads with about 3% less internal energy and input capacitance, and leaks less, at
# about a third more delay at the slow corner. The swap takes cells in rounds by the setup slack
# through them, from the most to the least, and takes a round's cells back where a path through
# them then falls below the margins.

# Slack of the worst setup and hold paths through a cell's signal pins, over every corner. A
# register's data pins count too, since a swap also moves its setup and hold times.
proc cell_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach {property name} {slack_max setup slack_min hold} {
      set value [get_property $pin $property]
      if {[string is double -strict $value]} {
        set $name [expr {min([set $name], $value)}]
      }
    }
  }
  return [list $setup $hold]
}

# Instances of the from flavour that have a twin of the to flavour, leaving out the clock network
# (every cell that drives a clock net, and the clock gates), physical cells, cells held by
# dont_touch and the names in keep.
proc swap_candidates {from to keep} {
  set names {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE}} continue
    set name [$master getName]
    if {![string match *_ASAP7_75t_$from $name]} continue
    if {[string match ICG* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
    set twin [string range $name 0 end-[string length $from]]$to
    if {[[::ord::get_db] findMaster $twin] eq "NULL"} continue
    if {[$inst isDoNotTouch] || [$inst getName] in $keep} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    lappend names [$inst getName]
  }
  return $names
}

proc swap_cell {name flavour} {
  set inst [[block] findInst $name]
  set master [[$inst getMaster] getName]
  set twin [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavour]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
}

proc worst_setup_hold {} {
  set setup [worst_slack SS max]
  set hold [tcl::mathfunc::min [worst_slack SS min] [worst_slack FF min]]
  return [list $setup $hold]
}

# Swaps cells from the from flavour to the to flavour, round by round over the slack thresholds
# (ps, descending), keeping setup at SS at least setup_margin and hold at SS and FF at least
# hold_margin (or where they stood, if lower). Returns the number of cells swapped.
proc vt_swap {from to thresholds setup_margin hold_margin keep report} {
  lassign [worst_setup_hold] setup0 hold0
  set setup_floor [expr {min($setup_margin, $setup0)}]
  set hold_floor [expr {min($hold_margin, $hold0)}]
  report_line $report [format "threshold swap %s to %s: setup %.2f ps, hold %.2f ps before; floors %.2f and %.2f ps" \
    $from $to $setup0 $hold0 $setup_floor $hold_floor]
  set left [swap_candidates $from $to $keep]
  report_line $report "candidates: [llength $left] cells"
  set swapped 0
  foreach threshold $thresholds {
    set round {}
    set rest {}
    foreach name $left {
      lassign [cell_slacks [[block] findInst $name]] setup hold
      if {$setup >= $threshold} { lappend round $name } else { lappend rest $name }
    }
    foreach name $round { swap_cell $name $to }
    # Take back the round's cells on paths that fell short, worst first, until both floors hold.
    # A cell taken back is not tried again: its slack only falls in later rounds.
    set back 0
    while 1 {
      lassign [worst_setup_hold] setup hold
      if {$setup >= $setup_floor && $hold >= $hold_floor} break
      set undo {}
      set kept {}
      foreach name $round {
        lassign [cell_slacks [[block] findInst $name]] s h
        if {$s < $setup_floor || $h < $hold_floor} { lappend undo $name } else { lappend kept $name }
      }
      if {![llength $undo]} {
        # The short path runs through none of the round's cells, as when lighter register clock
        # pins move a leaf's arrival: take back the cells nearest the floors, then the whole round.
        set kept {}
        foreach name $round {
          lassign [cell_slacks [[block] findInst $name]] s h
          if {$s < $setup_floor + 5 || $h < $hold_floor + 2} { lappend undo $name } else { lappend kept $name }
        }
        if {![llength $undo] || $undo eq $round} {
          set undo $round
          set kept {}
        }
      }
      foreach name $undo { swap_cell $name $from }
      incr back [llength $undo]
      set round $kept
      if {![llength $round]} break
    }
    lassign [worst_setup_hold] setup hold
    incr swapped [llength $round]
    report_line $report [format "  slack from %4d ps: %6d swapped, %5d taken back; setup %.2f ps, hold %.2f ps" \
      $threshold [llength $round] $back $setup $hold]
    set left $rest
  }
  return $swapped
}
