source $flow/pe_tile/geometry.tcl

# The pin on the facing edge of the neighbouring tile that this pin meets.
proc partner {name} {
  set opposite {n s s n e w w e}
  if {[regexp {^([nesw])_(in|out)_(.*)$} $name -> edge direction rest]} {
    return "[dict get $opposite $edge]_[expr {$direction eq "in" ? "out" : "in"}]_$rest"
  }
  foreach {one other} {cfg_in_ cfg_out_ sts_in_ sts_out_ scan_in scan_out} {
    if {[string first $one $name] == 0} {
      return "$other[string range $name [string length $one] end]"
    }
    if {[string first $other $name] == 0} {
      return "$one[string range $name [string length $other] end]"
    }
  }
  if {$name eq "rst_n"} {
    return rst_n_out
  }
  return ""
}

proc pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

proc place_with_partner {name layer x y} {
  global geo
  pin_at $name $layer $x $y
  set other [partner $name]
  if {$other eq "" || [[block] findBTerm $other] eq "NULL"} {
    return
  }
  if {$layer eq $::tile(pin_layer_side)} {
    pin_at $other $layer [expr {$geo(die_width) - $x}] $y
  } else {
    pin_at $other $layer $x [expr {$geo(die_height) - $y}]
  }
}

# WEST AND EAST LANES
# Bit k of a lane enters at the height of slice k of the lane's engine, so the router's port
# registers sit level with their pins. East pins take the height of their west partners.
set step $tile(centre_pin_pitch)
foreach lane {0 1} engine {0 2} {
  set sy $geo(sy,$engine)
  for {set bit 0} {$bit < 16} {incr bit} {
    set y [slice_centre $engine $bit]
    set index [expr {16 * $lane + $bit}]
    place_with_partner "w_in_data\[$index\]" $tile(pin_layer_side) 0 [expr {$y + 0.5 * $step}]
    place_with_partner "w_out_data\[$index\]" $tile(pin_layer_side) 0 [expr {$y - 0.5 * $step}]
    if {$bit < 8} {
      set index [expr {8 * $lane + $bit}]
      place_with_partner "w_in_tag\[$index\]" $tile(pin_layer_side) 0 [expr {$y + 1.5 * $step}]
      place_with_partner "w_out_tag\[$index\]" $tile(pin_layer_side) 0 [expr {$y - 1.5 * $step}]
    }
  }

  # handshake pins inside the horizontal arm, each lane on its own side of the centre line
  foreach name [list "w_in_valid\[$lane\]" "w_in_credit\[$lane\]" "w_out_valid\[$lane\]" "w_out_credit\[$lane\]"] offset {0 1 2 3} {
    place_with_partner $name $tile(pin_layer_side) 0 [expr {$geo(cy) + $sy * (0.5 + $offset) * $step}]
  }
}

# SOUTH AND NORTH LANES
# A lane's pins run from the inner end of its engine's router strip toward the tile corner.
foreach lane {0 1} engine {0 1} {
  set sx $geo(sx,$engine)
  set quadrant $geo(quadrant,$engine)
  set inner [expr {$sx < 0 ? [lindex $quadrant 0] + $geo(router_width) : [lindex $quadrant 2] - $geo(router_width)}]
  set order [list "s_in_valid\[$lane\]" "s_in_credit\[$lane\]" "s_out_valid\[$lane\]" "s_out_credit\[$lane\]"]
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {16 * $lane + $bit}]
    lappend order "s_in_data\[$index\]" "s_out_data\[$index\]"
    if {$bit < 8} {
      set index [expr {8 * $lane + $bit}]
      lappend order "s_in_tag\[$index\]" "s_out_tag\[$index\]"
    }
  }
  set room [expr {$geo(router_width) - $tile(pin_edge_margin)}]
  set pitch [expr {max(0.096, min($step, floor($room / [llength $order] / 0.048) * 0.048))}]
  foreach name $order {
    set x [expr {$inner + $sx * 0.5 * $pitch}]
    place_with_partner $name $tile(pin_layer_end) $x 0
    set inner [expr {$inner + $sx * $pitch}]
  }
}

# CENTRE PINS
# Clock, reset, chain, status and scan meet at the south centre beside the chain node, and
# their northern partners leave at the same x.
set centre [concat [lreverse [ports_by_bit {scan_in.*}]] scan_en [lreverse [ports_by_bit {sts_out_data.*}]] \
  sts_out_valid rst_n core_clk cfg_in_valid [ports_by_bit {cfg_in_data.*}]]
set clock_slot [lsearch $centre core_clk]
foreach name $centre slot [lsearch -all $centre *] {
  place_with_partner $name $tile(pin_layer_end) [expr {$geo(cx) + ($slot - $clock_slot) * $step}] 0
}

# Every port must have a place by now.
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}
