set core [[block] getCoreArea]
set die [[block] getDieArea]
set geo(die_width) [microns [$die dx]]
set geo(die_height) [microns [$die dy]]
set geo(x0) [microns [$core xMin]]
set geo(y0) [microns [$core yMin]]
set geo(x1) [microns [$core xMax]]
set geo(y1) [microns [$core yMax]]
set geo(cx) [snap [expr {($geo(x0) + $geo(x1)) / 2}] $tile(site_width)]
set geo(cy) [snap [expr {($geo(y0) + $geo(y1)) / 2}] [expr {2 * $tile(row_height)}]]

# MODE-ENGINE CROSS
# Both arms share one width. The fetch and broadcast logic holds the middle of the horizontal arm,
# as long as its cells need at the region density, and each scheduler takes the arm beyond it on
# its own side. The width starts from the whole mode engine over the whole cross and grows until
# every scheduler fits its arm.
set half_width [expr {($geo(x1) - $geo(x0)) / 2 - $tile(free_band)}]
set half_height [expr {($geo(y1) - $geo(y0)) / 2 - $tile(free_band)}]
set mode_area [scan_area "$tile(mode_engine).*"]
set part_area [dict create]
foreach {part side} $tile(mode_arms) {
  dict set part_area $side [scan_area "$tile(mode_engine).$part.*"]
}
set rest [expr {$mode_area - [tcl::mathop::+ {*}[dict values $part_area]]}]
set arm [expr {max($tile(cross_least), $mode_area / $tile(region_density) / (2 * $half_width + 2 * $half_height))}]
for {set round 0} {$round < 8} {incr round} {
  set middle [expr {max($arm / 2, $rest / $tile(region_density) / $arm / 2)}]
  set need $arm
  dict for {side area} $part_area {
    set length [expr {$side in {west east} ? $half_width - $middle : $half_height - $arm / 2 - $tile(chain_height)}]
    set need [expr {max($need, $area / $tile(region_density) / $length)}]
  }
  if {$need <= $arm + 1e-6} break
  set arm $need
}
set geo(arm) [expr {ceil($arm / 2 / $tile(row_height)) * 2 * $tile(row_height)}]
set geo(arm_half) [expr {$geo(arm) / 2}]
set geo(middle) [snap [expr {max($geo(arm_half), $rest / $tile(region_density) / $geo(arm) / 2)}] $tile(site_width)]

# CHAIN NODE
set chain_width [expr {max($geo(arm), [scan_area "$tile(chain_node).*"] / $tile(region_density) / $tile(chain_height))}]
set geo(chain_half) [snap [expr {$chain_width / 2}] $tile(site_width)]

# FREE ROOM
# The placer keeps the cells of a region inside it and all other cells out, so a band along the
# core edge and a channel beside each arm of the cross stay outside every region. Port logic of the
# tile itself, repair buffers and the clock tree go there.
set geo(band) $tile(free_band)
set geo(gap) $tile(region_gap)
set geo(ix0) [expr {$geo(x0) + $geo(band)}]
set geo(iy0) [expr {$geo(y0) + $geo(band)}]
set geo(ix1) [expr {$geo(x1) - $geo(band)}]
set geo(iy1) [expr {$geo(y1) - $geo(band)}]

# ENGINE QUADRANTS
# Quadrant e runs from its outer corner to the channel beside the cross; sx and sy point from the
# centre outward.
foreach engine {0 1 2 3} sx {-1 1 -1 1} sy {-1 -1 1 1} {
  set inner_x [expr {$geo(cx) + $sx * ($geo(arm_half) + $geo(gap))}]
  set inner_y [expr {$geo(cy) + $sy * ($geo(arm_half) + $geo(gap))}]
  set outer_x [expr {$sx < 0 ? $geo(ix0) : $geo(ix1)}]
  set outer_y [expr {$sy < 0 ? $geo(iy0) : $geo(iy1)}]
  set geo(quadrant,$engine) [list [expr {min($inner_x, $outer_x)}] [expr {min($inner_y, $outer_y)}] \
    [expr {max($inner_x, $outer_x)}] [expr {max($inner_y, $outer_y)}]]
  set geo(sx,$engine) $sx
  set geo(sy,$engine) $sy
}
set quadrant_width [expr {[lindex $geo(quadrant,0) 2] - [lindex $geo(quadrant,0) 0]}]
set quadrant_height [expr {[lindex $geo(quadrant,0) 3] - [lindex $geo(quadrant,0) 1]}]

# ROUTER STRIP
# The router strip is as wide as the largest router needs at the region density.
set router_area 0.0
foreach instance $tile(engines) {
  set router_area [expr {max($router_area, [scan_area "$instance.u_router.*"])}]
}
set strip [expr {$router_area / $tile(region_density) / $quadrant_height}]
set strip [expr {min(max($strip, $tile(router_least) * $quadrant_width), $tile(router_most) * $quadrant_width)}]
set geo(router_width) [snap $strip $tile(site_width)]

# ENGINE AND ROUTER BOXES
# The router strip runs along the outer edge of the quadrant. The southern engines stop at the
# column above the chain node, which stays free for the tile's own logic and repair buffers,
# because the placer keeps a unit to the bounding box of its region.
foreach engine {0 1 2 3} {
  lassign $geo(quadrant,$engine) llx lly urx ury
  set sx $geo(sx,$engine)
  if {$sx < 0} {
    set geo(router_box,$engine) [list $llx $lly [expr {$llx + $geo(router_width)}] $ury]
    set llx [expr {$llx + $geo(router_width) + $geo(gap)}]
    if {$geo(sy,$engine) < 0} {
      set urx [expr {min($urx, $geo(cx) - $geo(chain_half) - $geo(gap))}]
    }
  } else {
    set geo(router_box,$engine) [list [expr {$urx - $geo(router_width)}] $lly $urx $ury]
    set urx [expr {$urx - $geo(router_width) - $geo(gap)}]
    if {$geo(sy,$engine) < 0} {
      set llx [expr {max($llx, $geo(cx) + $geo(chain_half) + $geo(gap))}]
    }
  }
  set geo(engine_box,$engine) [list $llx $lly $urx $ury]
}

# SLICES
# Slice b of an engine is a band of rows at distance b from the horizontal arm of the cross.
set geo(slice_rows) [expr {int($quadrant_height / $tile(slice_count) / $tile(row_height))}]
set geo(slice_pitch) [expr {$geo(slice_rows) * $tile(row_height)}]

proc slice_band {engine bit} {
  global geo
  set near [expr {$geo(cy) + $geo(sy,$engine) * ($geo(arm_half) + $geo(gap) + $bit * $geo(slice_pitch))}]
  set far [expr {$near + $geo(sy,$engine) * $geo(slice_pitch)}]
  return [list [expr {min($near, $far)}] [expr {max($near, $far)}]]
}

proc slice_centre {engine bit} {
  set band [slice_band $engine $bit]
  return [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
}
