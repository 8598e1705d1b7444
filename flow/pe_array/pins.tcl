proc pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y]
}

# A pin on the die edge, wholly inside the die and centred on a track of its layer.
proc edge_pin_at {name layer x y} {
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set y [expr {[microns $origin] + round(($y - [microns $origin]) / [microns $step]) * [microns $step]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Centre of a tile pin in the top's coordinates.
proc tile_pin {inst_name pin_name} {
  set inst [[block] findInst $inst_name]
  set mterm [[$inst getMaster] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  set box [$mterm getBBox]
  lassign [$inst getLocation] x y
  return [list [microns [expr {$x + ([$box xMin] + [$box xMax]) / 2}]] [microns [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]]
}

# WEST EDGE
# From the south: the AHB-Lite port beside the slave at the west end of the strip, the fab_clk
# domain, then the core clock and reset, the strip's own chains and the column chains. Column
# chains return from the column tops along the ring, so their scan outputs take the north end.
set west [concat [ports_by_bit {ahb_h[a-z]+.*}] irq fab_rst_n fab_clk {scan_in[17]} {scan_out[17]} \
  core_clk core_rst_n {scan_in[16]} {scan_out[16]} scan_en scan_mode]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend west "scan_in\[$chain\]"
}
set y [expr {$top(pin_pitch) * 4}]
foreach name $west {
  edge_pin_at $name $top(pin_layer_side) 0 $y
  set y [expr {$y + $top(pin_pitch)}]
}
set y [expr {$geo(die_height) - $top(pin_pitch) * 4}]
for {set chain 15} {$chain >= 0} {incr chain -1} {
  edge_pin_at "scan_out\[$chain\]" $top(pin_layer_side) 0 $y
  set y [expr {$y - $top(pin_pitch)}]
}

# GB CHANNELS
# Each channel's pins sit on the notch edge level with the pins of the tile lane that it enters,
# channels 0 to 3 on the notch's west edge and 4 to 7 on its south edge. A pin ends at the edge:
# half of it inside the notch would lie under the notch's routing blockage.
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {![regexp {^gb_(in|out)_([a-z]+)\[([0-9]+)\]$} $name -> direction field index]} continue
  set width [dict get $top(gb_fields) $field]
  set channel [expr {$index / $width}]
  set bit [expr {$index % $width}]
  lassign [dict get $top(gb_channels) $channel] inst edge lane
  set tile_port "${edge}_${direction}_${field}"
  set tile_bit [expr {$lane * $width + $bit}]
  lassign [tile_pin $inst "$tile_port\[$tile_bit\]"] x y
  if {$edge eq "e"} {
    pin_at $name $top(pin_layer_side) [expr {$geo(notch_x) - $top(pin_half_depth)}] $y
  } else {
    pin_at $name $top(pin_layer_end) $x [expr {$geo(notch_y) - $top(pin_half_depth)}]
  }
}

foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}
