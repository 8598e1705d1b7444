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
add_pdn_connect -grid top -layers {M2 M7}

# BUMP STRAPS
# Groups of M8 and M9 straps under each row and column of bumps; the VSS lattice sits half a
# pitch from the VDD lattice.
set group [expr {int(floor($top(pad_width) / $top(upper_strap_pitch)))}]
for {set strap 0} {$strap < $group} {incr strap} {
  set shift [expr {($strap - ($group - 1) / 2.0) * $top(upper_strap_pitch) - $top(upper_strap_width) / 2}]
  foreach net {VDD VSS} lattice [list $top(bump_offset) [expr {$top(bump_offset) + $top(bump_pitch) / 2}]] {
    foreach layer {M8 M9} {
      add_pdn_stripe -grid top -layer $layer -width $top(upper_strap_width) -pitch $top(bump_pitch) \
        -offset [expr {$lattice + $shift}] -nets $net
    }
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
