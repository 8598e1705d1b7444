proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# An output port tied off in the RTL is freed for the chain: its tie cell goes.
proc free_output {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

# Orders flops along serpentine strips of the given height, south to north.
proc serpentine {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign [centre_of $flop] x y
    set row [expr {int(floor($y / $strip))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# STITCH
# Flops are split by x into chains of equal length, each ordered along serpentine strips and closed
# by a lockup latch on the chain's clock before its scan output. QN feeds the next SI, so every
# second flop sees the data inverted. Returns the chains as lists of instance names.
proc stitch_chains {flops in_ports out_ports clock_net lockup_cell strip} {
  set count [llength $in_ports]
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [centre_of $a] 0] < [lindex [centre_of $b] 0] ? -1 : 1}
  }}} $flops]
  set chains {}
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [serpentine [lrange $by_x $first $last] $strip]

    set previous [port_net [lindex $in_ports $chain]]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    set out_port [lindex $out_ports $chain]
    set latch [odb::dbInst_create [block] [find_master $lockup_cell] "scan_lockup_[bit_index $out_port]"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect [free_output $out_port]
    set box [[lindex $members end] getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    lappend chains [concat [lmap flop $members {$flop getName}] [$latch getName]]
  }
  global_connect
  return $chains
}

proc write_chains {file chains} {
  set channel [open $file w]
  set index 0
  foreach chain $chains {
    set position 0
    foreach name $chain {
      puts $channel "$index\t$position\t$name"
      incr position
    }
    incr index
  }
  close $channel
}

# RESTITCH IN THE ORDER OF THE CLOCK TREE
# After the tree every scan link between two leaf nets needs hold padding when the capturing leaf
# is late. The chains are stitched again so that the registers of one leaf net, and the leaves of
# one clock gate, follow each other. Units (a gate's leaves, or one leaf of the free tree) are split
# by x into the chains' bands as before and visited along serpentine strips from south to north,
# so that each chain still runs from its scan input on the south edge to its scan output on the
# north edge. Inside a unit the leaves, and inside a leaf the registers, are visited nearest first.
# Given the leaves' clock arrivals, a unit's leaves are visited latest first instead, so that every
# link between two of its leaves launches on a later clock than it captures on and needs no hold
# padding.
# Each chain keeps its head net from the scan input, and its lockup latch moves to the last register
# and takes that register's leaf clock.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock gate above a leaf net, or the net itself where no gate lies between it and the root.
proc unit_of {net} {
  set start $net
  for {set level 0} {$level < 32} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [$start getName] }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet]; break }
    }
    if {$net eq "NULL"} { return [$start getName] }
  }
  return [$start getName]
}

proc mean_centre {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Nearest first from a point: items are {x y payload}. Returns the payloads and the last point.
proc nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y
    lappend order [lindex $item 2]
  }
  return [list $order $x $y]
}

# Orders points {x y payload} along serpentine strips of the given height, south to north.
proc serpentine_points {items strip} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int(floor($y / $strip))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Removes a buffer or inverter whose output drives nothing, and so on upstream.
proc remove_unloaded {inst} {
  while {$inst ne ""} {
    set net "NULL"
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} return
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set inst ""
    if {$input eq "NULL" || [llength [$input getITerms]] != 1 || [llength [$input getBTerms]] != 0} return
    set driver [driver_of $input]
    if {$driver ne "" && [regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
    }
  }
}

# Where a net starts: its driving cell, or its port.
proc source_point {net} {
  set driver [driver_of $net]
  if {$driver ne ""} { return [centre_of [$driver getInst]] }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Orders two leaf nets by clock arrival; a net without one counts as the earliest.
proc arrival_compare {arrivals first second} {
  set times {}
  foreach net [list $first $second] {
    set name [string map {\\ {}} [$net getName]]
    lappend times [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : -1e9}]
  }
  lassign $times a b
  return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

proc restitch_by_tree {order_file strip {arrivals {}}} {
  # present chains from the placement stage
  set chains [dict create]
  set channel [open $order_file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
  }
  close $channel

  set heads {}
  set latches {}
  set flops {}
  dict for {chain names} $chains {
    set first [[block] findInst [lindex $names 0]]
    lappend heads [[$first findITerm SI] getNet]
    lappend latches [[block] findInst [lindex $names end]]
    foreach name [lrange $names 0 end-1] {
      lappend flops [[block] findInst $name]
    }
  }

  # take every link apart
  set loose {}
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
    if {$net ni $heads} { lappend loose $net }
  }
  foreach latch $latches {
    set net [[$latch findITerm D] getNet]
    [$latch findITerm D] disconnect
    lappend loose $net
  }
  foreach net [lsort -unique $loose] {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      remove_unloaded [$driver getInst]
    }
  }

  # units, leaves and registers
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set units [dict create]
  dict for {net members} $leaves {
    dict lappend units [unit_of $net] $net
  }
  set keyed {}
  dict for {unit nets} $units {
    set members {}
    foreach net $nets { lappend members {*}[dict get $leaves $net] }
    lassign [mean_centre $members] x y
    lappend keyed [list $x $y $unit [llength $members]]
  }
  set keyed [lsort -real -index 0 $keyed]

  # bands of about equal size by x, then nearest first inside each band
  set count [llength $heads]
  set total [llength $flops]
  set order {}
  set band {}
  set taken 0
  set chain 0
  set index 0
  foreach entry $keyed {
    lappend band $entry
    incr taken [lindex $entry 3]
    incr index
    if {$taken >= ($chain + 1) * $total / $count || $index == [llength $keyed]} {
      lappend order $band
      set band {}
      incr chain
    }
  }

  set sequence {}
  set chain 0
  foreach band $order {
    lassign [source_point [lindex $heads $chain]] x y
    set unit_order [lmap entry $band {list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]}]
    set unit_order [lmap item [serpentine_points $unit_order $strip] {lindex $item 2}]
    foreach unit $unit_order {
      set items {}
      foreach net [dict get $units $unit] {
        lassign [mean_centre [dict get $leaves $net]] lx ly
        lappend items [list $lx $ly $net]
      }
      lassign [nearest_order $items $x $y] net_order x y
      if {[dict size $arrivals]} {
        set net_order [lsort -decreasing -command [list arrival_compare $arrivals] $net_order]
      }
      foreach net $net_order {
        set items [lmap flop [dict get $leaves $net] {concat [centre_of $flop] [list $flop]}]
        lassign [nearest_order $items $x $y] flop_order x y
        lappend sequence {*}$flop_order
      }
    }
    incr chain
  }

  # equal lengths, then the links
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $sequence $first $last]
    set previous [lindex $heads $chain]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    set latch [lindex $latches $chain]
    set tail [lindex $members end]
    [$latch findITerm D] connect $previous
    set clock [[$latch findITerm CLK] getNet]
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
    if {[llength [$clock getITerms]] == 1 && [llength [$clock getBTerms]] == 0} {
      remove_unloaded [[driver_of $clock] getInst]
    }
    set box [$tail getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    lappend result [concat [lmap flop $members {$flop getName}] [$latch getName]]
  }
  return $result
}
