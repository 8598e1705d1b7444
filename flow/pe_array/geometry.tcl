# Tile origins sit on a 0.096 um grid so that the tiles' pins stay on the top's M4 and M5 tracks,
# and the pitch is the same for every channel.
set tile_master [find_master $top(tile_cell)]
set geo(tile_width) [microns [$tile_master getWidth]]
set geo(tile_height) [microns [$tile_master getHeight]]
set geo(pitch_x) [expr {ceil(($geo(tile_width) + $top(channel)) / 0.096) * 0.096}]
set geo(pitch_y) [expr {ceil(($geo(tile_height) + $top(channel)) / 0.096) * 0.096}]
set geo(channel_x) [expr {$geo(pitch_x) - $geo(tile_width)}]
set geo(channel_y) [expr {$geo(pitch_y) - $geo(tile_height)}]

# STRIP
# The top's own logic, with its flops as scan twins, at the strip's utilization over the width of
# the bottom arm.
set own_area 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [find_master $twin] }
  set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set geo(die_width) [expr {2 * $top(ring) + $top(columns) * $geo(tile_width) + ($top(columns) - 1) * $geo(channel_x)}]
set strip [expr {max($top(strip_least), $own_area / $top(strip_utilization) / $geo(die_width))}]
set geo(strip) [expr {ceil($strip / (2 * $top(row_height))) * 2 * $top(row_height)}]
set geo(own_area) $own_area

# TILE GRID
for {set column 0} {$column < $top(columns)} {incr column} {
  set geo(x,$column) [expr {ceil($top(ring) / 0.096) * 0.096 + $column * $geo(pitch_x)}]
}
for {set row 0} {$row < $top(rows)} {incr row} {
  set geo(y,$row) [expr {ceil(($geo(strip) + $top(channel)) / 0.096) * 0.096 + $row * $geo(pitch_y)}]
}
set last_column [expr {$top(columns) - 1}]
set last_row [expr {$top(rows) - 1}]
set geo(die_width) [snap [expr {$geo(x,$last_column) + $geo(tile_width) + $top(ring)}] $top(site_width)]
set geo(die_height) [snap [expr {$geo(y,$last_row) + $geo(tile_height) + $top(ring)}] $top(row_height)]

# NOTCH
lassign $top(notch) notch_column notch_row
set geo(notch_x) $geo(x,$notch_column)
set geo(notch_y) $geo(y,$notch_row)

proc tile_exists {column row} {
  global top
  lassign $top(notch) notch_column notch_row
  return [expr {$column < $notch_column || $row < $notch_row}]
}

# ROW AREAS
# Rows lie in the strip and the ring, and in the channels between tile rows. The ring runs along the
# west edge, north of the west arm, east of the bottom arm and along both notch edges. A channel
# between tile rows runs from the west ring to the east ring or the notch, and holds the clock
# buffers ahead of the tile clock pins, which sit at the tiles' south edges. The channels between
# tile columns stay plain.
set geo(row_areas) [list \
  [list strip 0 0 $geo(die_width) $geo(strip)] \
  [list west_ring 0 $geo(strip) $geo(x,0) $geo(die_height)] \
  [list north_ring $geo(x,0) [expr {$geo(y,$last_row) + $geo(tile_height)}] $geo(notch_x) $geo(die_height)] \
  [list notch_west_ring [expr {$geo(notch_x) - $geo(channel_x)}] [expr {$geo(notch_y) - $geo(channel_y)}] \
     $geo(notch_x) [expr {$geo(y,$last_row) + $geo(tile_height)}]] \
  [list notch_south_ring $geo(notch_x) [expr {$geo(notch_y) - $geo(channel_y)}] $geo(die_width) $geo(notch_y)] \
  [list east_ring [expr {$geo(x,$last_column) + $geo(tile_width)}] $geo(strip) $geo(die_width) \
     [expr {$geo(notch_y) - $geo(channel_y)}]]]
lassign $top(notch) notch_column notch_row
for {set row 1} {$row < $top(rows)} {incr row} {
  set east [expr {$row < $notch_row ? $geo(x,$last_column) + $geo(tile_width) : $geo(notch_x) - $geo(channel_x)}]
  lappend geo(row_areas) [list channel_$row $geo(x,0) [expr {$geo(y,[expr {$row - 1}]) + $geo(tile_height)}] \
    $east $geo(y,$row)]
}
