set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $flow/common/kit.tcl
source $flow/pe_array/settings.tcl

read_verilog $results/synth.v
link_design pe_array
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
file delete $results/floorplan.txt

source $flow/pe_array/geometry.tcl

# DIE
# The database takes a rectangle: the notch is cut out of it by blockages on every layer and by
# having no rows.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $geo(die_width) $geo(die_height)] \
  -core_area [list 0 0 $geo(die_width) $geo(die_height)]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
report_line $results/floorplan.txt [format "die %.3f x %.3f um, tiles %.3f x %.3f um, channels %.3f x %.3f um, strip %.3f um" \
  $geo(die_width) $geo(die_height) $geo(tile_width) $geo(tile_height) $geo(channel_x) $geo(channel_y) $geo(strip)]

# ROWS
# The rows of the full core are replaced by rows in the strip and ring alone, keeping the
# orientation that each row height had, so that the rails line up everywhere.
set orient_even ""
set orient_odd ""
set site ""
foreach row [[block] getRows] {
  set index [expr {round([microns [[$row getBBox] yMin]] / $top(row_height))}]
  if {$index % 2 == 0} { set orient_even [$row getOrient] } else { set orient_odd [$row getOrient] }
  set site [$row getSite]
  odb::dbRow_destroy $row
}
set row_count 0
foreach area $geo(row_areas) {
  lassign $area name llx lly urx ury
  set first [expr {int(ceil($lly / $top(row_height) - 1e-6))}]
  set last [expr {int(floor($ury / $top(row_height) + 1e-6)) - 1}]
  set x [expr {ceil($llx / $top(site_width) - 1e-6) * $top(site_width)}]
  set sites [expr {int(floor(($urx - $x) / $top(site_width) + 1e-6))}]
  for {set index $first} {$index <= $last} {incr index} {
    set orient [expr {$index % 2 == 0 ? $orient_even : $orient_odd}]
    odb::dbRow_create [block] "${name}_$index" $site [dbu $x] [dbu [expr {$index * $top(row_height)}]] \
      $orient HORIZONTAL $sites [$site getWidth]
    incr row_count
  }
}
report_line $results/floorplan.txt "rows: $row_count in [llength $geo(row_areas)] areas"

# TILES
# Every tile is placed from the hardened block's abstract in the same orientation, so that the
# pins of neighbours face each other at the same height.
set placed_tiles 0
foreach inst [[block] getInsts] {
  if {![regexp "^$top(tile_pattern)$" [$inst getName] -> column row]} continue
  if {![tile_exists $column $row]} {
    error "tile [$inst getName] lies in the notch"
  }
  $inst setOrient R0
  $inst setLocation [dbu $geo(x,$column)] [dbu $geo(y,$row)]
  $inst setPlacementStatus FIRM
  incr placed_tiles
}
report_line $results/floorplan.txt "tiles: $placed_tiles placed"

# NOTCH
set notch [list $geo(notch_x) $geo(notch_y) $geo(die_width) $geo(die_height)]
create_blockage -region $notch
# On the pin layers the blockage stands back from the notch edges, so that the GB channels' pins,
# which end at the edge, keep their line-end spacing to it.
set clear $top(notch_pin_clearance)
set pin_clear [list [expr {$geo(notch_x) + $clear}] [expr {$geo(notch_y) + $clear}] $geo(die_width) $geo(die_height)]
foreach layer $top(blocked_layers) {
  create_obstruction -region [expr {$layer in [list $top(pin_layer_side) $top(pin_layer_end)] ? $pin_clear : $notch}] -layer $layer
}

# TAPS
tapcell -tapcell_master $top(tap_cell) -endcap_master $top(tap_cell) -distance $top(tap_distance) \
  -tap_prefix TAP_ -endcap_prefix PHY_
set_routing_layers -signal $top(signal_layers) -clock $top(clock_layers)
report_line $results/floorplan.txt [format "own cells %.1f um2 with scan twins, rows %.1f um2, taps %.1f um2" \
  $geo(own_area) [expr {[row_area]}] [placed_area taps]]

# STEPS
source $flow/pe_array/pins.tcl
source $flow/pe_array/pdn.tcl
source $flow/common/scan_swap.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
