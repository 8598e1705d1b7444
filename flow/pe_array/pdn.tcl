# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 in the strip and ring, joined by via stacks to upright M7 pairs. The M7 pair
# pitch is a tenth of the tile pitch, so that a pair falls in the west ring, in every channel
# between columns and in the east ring alike. M5 and M6 stay free at this level, where the tiles'
# edge pins and the wires between them run.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m7_pitch [expr {$geo(pitch_x) / 10}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.456 -pitch $m7_pitch -offset 1.2 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
# The stack's V6 row under each M7 strap gets the cut pitch of the tiles' M6-M7 arrays: at the
# default pitch its cuts stand 34 nm apart, and the V6 spacing rule wants 45.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078

# UPPER MESH
# M8 rows of both nets alternate over the whole die, so that the strip and the rings have rows of
# each net beside them and every M9 strap meets its own net's rows along its length. The two nets'
# rows sit a quarter of the row pitch either side of the VDD lattice, and a pad covers two rows of
# its net.
set row_pitch $top(mesh_row_pitch)
foreach net {VDD VSS} center [list [expr {$top(bump_offset) - $row_pitch / 4}] [expr {$top(bump_offset) + $row_pitch / 4}]] {
  add_pdn_stripe -grid top -layer M8 -width $top(upper_strap_width) -pitch $row_pitch \
    -offset [expr {fmod($center, $row_pitch)}] -nets $net
}

# BUMP STRAPS
# A group of M9 straps under each column of pads, and one strap of each net in every gap between
# the groups, which carries current from the outer rings to the nearest rows of pads. The VSS
# lattice sits half a bump pitch from the VDD lattice. Offsets are strap centres.
set group [expr {int(floor($top(pad_width) / $top(upper_strap_pitch)))}]
set gap_offset [expr {$top(bump_pitch) / 4 - $top(upper_strap_pitch) / 2}]
foreach net {VDD VSS} lattice [list $top(bump_offset) [expr {$top(bump_offset) + $top(bump_pitch) / 2}]] {
  set offsets {}
  for {set strap 0} {$strap < $group} {incr strap} {
    lappend offsets [expr {$lattice + ($strap - ($group - 1) / 2.0) * $top(upper_strap_pitch)}]
  }
  foreach side {-1 1} {
    lappend offsets [expr {fmod($lattice + $side * $gap_offset + $top(bump_pitch), $top(bump_pitch))}]
  }
  foreach offset $offsets {
    add_pdn_stripe -grid top -layer M9 -width $top(upper_strap_width) -pitch $top(bump_pitch) -offset $offset -nets $net
  }
}

# Via arrays spaced for the V6, V7 and V8 rules that the default arrays break.
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile's M6 straps are its supply pins; the M7 pairs cross them.
define_pdn_grid -name tiles -macro -cells $top(tile_cell) -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
pdngen

# NOTCH
# The grid is built over the whole rectangle; every shape inside the notch is taken out again, so
# that straps end at the notch edges.
proc clip_to_notch {net notch} {
  lassign $notch nx ny nux nuy
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set llx [$box xMin]
      set lly [$box yMin]
      set urx [$box xMax]
      set ury [$box yMax]
      if {$urx <= $nx || $ury <= $ny || $llx >= $nux || $lly >= $nuy} continue
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      set via [$box isVia]
      odb::dbSBox_destroy $box
      if {$via} continue
      # What lies west of the notch and what lies south of it stays.
      if {$llx < $nx} {
        odb::dbSBox_create $swire $layer $llx $lly $nx $ury $shape
      }
      if {$lly < $ny} {
        odb::dbSBox_create $swire $layer [expr {max($llx, $nx)}] $lly $urx $ny $shape
      }
    }
  }
}
set notch_dbu [lmap value [list $geo(notch_x) $geo(notch_y) $geo(die_width) $geo(die_height)] {dbu $value}]
foreach name {VDD VSS} {
  clip_to_notch [[block] findNet $name] $notch_dbu
}

# BUMPS
# The pads that lie outside the notch, for the drop analysis.
set channel [open $results/bumps.tsv w]
puts $channel "net\tlayer\tx\ty"
foreach net {VDD VSS} lattice [list $top(bump_offset) [expr {$top(bump_offset) + $top(bump_pitch) / 2}]] {
  for {set x $lattice} {$x < $geo(die_width)} {set x [expr {$x + $top(bump_pitch)}]} {
    for {set y $lattice} {$y < $geo(die_height)} {set y [expr {$y + $top(bump_pitch)}]} {
      if {$x >= $geo(notch_x) && $y >= $geo(notch_y)} continue
      puts $channel "$net\tM9\t$x\t$y"
    }
  }
}
close $channel
