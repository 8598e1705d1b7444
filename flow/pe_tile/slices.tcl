# SLICE MEMBERS
# A register joins slice (index mod word) of its engine. Unit registers are found under the engine's
# instance; the tile's own port registers go to the engine of their lane (index / word).
set members [dict create]
foreach inst [[block] getInsts] {
  set name [plain_name $inst]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set index [bit_index $name]
  if {$index < 0} continue
  foreach {zone pattern word} $tile(slice_registers) {
    foreach engine {0 1 2 3} instance $tile(engines) {
      if {[string match "$instance.$pattern" $name]} {
        dict lappend members "$engine,[expr {$index % $word}],$zone" $inst
      }
    }
  }
  foreach {pattern word engines} $tile(port_registers) {
    if {[string match $pattern $name]} {
      set engine [lindex $engines [expr {$index / $word}]]
      dict lappend members "$engine,[expr {$index % $word}],router" $inst
    }
  }
}

# ROWS AND FREE SITES
set rows [dict create]
foreach row [[block] getRows] {
  dict set rows [microns [[$row getBBox] yMin]] [$row getOrient]
}
set occupied [dict create]
proc occupy {y llx urx} {
  global occupied
  dict lappend occupied $y [list $llx $urx]
}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  occupy [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]]
}
proc is_free {y llx urx} {
  global occupied
  if {![dict exists $occupied $y]} { return 1 }
  foreach span [dict get $occupied $y] {
    if {$llx < [lindex $span 1] - 1e-6 && $urx > [lindex $span 0] + 1e-6} { return 0 }
  }
  return 1
}

# ZONES
# Along each slice, from the outer edge: router port registers in the router strip, then the
# operand store, then the function unit up to the cross. The store and the unit share the rest in
# proportion to the widest slice of each.
proc zone_width {engine zone} {
  global members tile
  set widest 0.0
  for {set bit 0} {$bit < $tile(slice_count)} {incr bit} {
    set width 0.0
    if {[dict exists $members "$engine,$bit,$zone"]} {
      foreach inst [dict get $members "$engine,$bit,$zone"] {
        set width [expr {$width + [microns [[$inst getMaster] getWidth]] + $tile(slice_gap)}]
      }
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# Places the registers of one zone in a slice band: rows nearest the cross first, each row filled
# from the zone's outer end inward on free sites.
proc place_zone {engine bit zone outer inner} {
  global members tile geo rows results
  if {![dict exists $members "$engine,$bit,$zone"]} { return }
  set sx $geo(sx,$engine)
  set sy $geo(sy,$engine)
  lassign [slice_band $engine $bit] band_low band_high
  set band_rows [lsort -real [lmap y [dict keys $rows] {expr {$y >= $band_low - 1e-6 && $y + $tile(row_height) <= $band_high + 1e-6 ? $y : [continue]}}]]
  if {$sy > 0} { set band_rows [lsort -real $band_rows] } else { set band_rows [lsort -real -decreasing $band_rows] }
  set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $members "$engine,$bit,$zone"]]
  set channel [open $results/slices.tsv a]
  foreach y $band_rows {
    set offset 0.0
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set width [microns [[$inst getMaster] getWidth]]
      set llx [expr {$sx < 0 ? $outer + $offset : $outer - $offset - $width}]
      set llx [snap $llx $tile(site_width)]
      if {$sx < 0 ? $llx + $width > $inner : $llx < $inner} break
      if {![is_free $y $llx [expr {$llx + $width}]]} {
        set offset [expr {$offset + $tile(site_width)}]
        continue
      }
      $inst setOrient [dict get $rows $y]
      $inst setLocation [dbu $llx] [dbu $y]
      $inst setPlacementStatus FIRM
      occupy $y $llx [expr {$llx + $width}]
      puts $channel [format "%s\t%d\t%d\t%s\t%.3f\t%.3f" [$inst getName] $engine $bit $zone $llx $y]
      set queue [lrange $queue 1 end]
      set offset [expr {$offset + $width + $tile(slice_gap)}]
    }
    if {[llength $queue] == 0} break
  }
  close $channel
  if {[llength $queue] > 0} {
    error "slice $bit of engine $engine: [llength $queue] $zone registers do not fit"
  }
}

file delete $results/slices.tsv
set placed 0
foreach engine {0 1 2 3} {
  set sx $geo(sx,$engine)
  lassign $geo(router_box,$engine) llx lly urx ury
  set outer [expr {$sx < 0 ? $llx + $tile(site_width) : $urx - $tile(site_width)}]
  set router_end [expr {$sx < 0 ? $urx : $llx}]
  lassign $geo(engine_box,$engine) llx lly urx ury
  set inner [expr {$sx < 0 ? $urx - $tile(site_width) : $llx + $tile(site_width)}]
  set store_start [expr {$sx < 0 ? $llx : $urx}]
  set store [zone_width $engine opstore]
  set unit [zone_width $engine fu]
  set split [expr {$store_start - $sx * abs($inner - $store_start) * $store / max($store + $unit, 1e-6)}]
  for {set bit 0} {$bit < $tile(slice_count)} {incr bit} {
    place_zone $engine $bit router $outer $router_end
    place_zone $engine $bit opstore $store_start $split
    place_zone $engine $bit fu $split $inner
  }
}
set placed [llength [split [string trim [read [set channel [open $results/slices.tsv]]]] \n]]
close $channel
report_line $results/floorplan.txt "slices: $placed registers placed and held"
