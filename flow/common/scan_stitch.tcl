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
