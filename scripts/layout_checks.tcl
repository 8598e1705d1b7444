set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/common/util.tcl
source flow/$level/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
if {![file readable $::env(DB)]} {
  puts "FAIL  own_layout_$level  no database $::env(DB)"
  exit 1
}
read_db $::env(DB)

set failed 0
proc result {key ok text} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%s  %s  %s" [expr {$ok ? "PASS" : "FAIL"}] $key $text]
}

# TARGETS
set target(utilization) 58.0
set target(utilization_band) 1.0
set target(slice_drift) 2.0
set target(slvt_most) 28.0
set target(channel_most) 10.0

# STARTING UTILIZATION
# At the floorplan every cell of the scan netlist counts, placed or not, with the taps.
if {$stage eq "start"} {
  set utilization [expr {100.0 * [placed_area] / [core_area]}]
  result own_utilization_start_$level [expr {abs($utilization - $target(utilization)) <= $target(utilization_band)}] \
    [format "%.2f%% of the core at the floorplan, target %.1f%% +- %.1f" $utilization $target(utilization) \
       $target(utilization_band)]
  exit [expr {$failed > 0}]
}

# FINAL UTILIZATION
# Reported only: the specification sets the starting figure.
if {$level eq "pe_tile"} {
  # Fill and decap cells are the kit's FILLER and DECAP masters, of class CORE like logic.
  set cells 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / [core_area]}]
  puts [format "NOTE  own_utilization_final_$level  %.2f%% of the core, %d cells without fill (%s)" \
    $utilization $cells $stage]
}

# SLICE SITES
if {$level eq "pe_tile"} {
  set sites_file $::env(SLICES)
  if {![file readable $sites_file]} {
    result own_slices_$level 0 "no slice sites file $sites_file"
  } else {
    set channel [open $sites_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set worst 0.0
    set worst_name none
    set beyond 0
    set missing {}
    set unreadable 0
    foreach line $lines {
      if {[llength [set fields [split $line \t]]] != 6} {
        incr unreadable
        continue
      }
      lassign $fields name engine bit zone x y
      if {![string is double -strict $x] || ![string is double -strict $y]} {
        incr unreadable
        continue
      }
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        lappend missing $name
        continue
      }
      set box [$inst getBBox]
      set distance [expr {hypot([microns [$box xMin]] - $x, [microns [$box yMin]] - $y)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_name $name
      }
      if {$distance > $target(slice_drift)} { incr beyond }
    }
    set count [llength $lines]
    result own_slices_$level [expr {$count > 0 && $unreadable == 0 && [llength $missing] == 0 && $beyond == 0}] \
      [format "%d registers, largest move %.3f um (%s), %d beyond %.1f um, %d missing, %d unreadable lines (%s)" \
         $count $worst $worst_name $beyond $target(slice_drift) [llength $missing] $unreadable $stage]
  }
}

# SLVT SHARE
# Standard cells of the level itself, taps, fill and hardened blocks aside.
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} continue
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
result own_slvt_$level [expr {$cells > 0 && $share <= $target(slvt_most)}] \
  [format "%.2f%% of %d cells (%d SLVT), at most %.0f%% (%s)" $share $cells $slvt $target(slvt_most) $stage]
if {$level eq "pe_tile"} {
  set channel [open $::env(TILE_FIGURES) w]
  puts $channel "$cells $slvt"
  close $channel
} else {
  # The whole array: twelve tiles and the top's own cells.
  set tile_cells 0
  set tile_slvt 0
  if {[file readable $::env(TILE_FIGURES)]} {
    lassign [read [set channel [open $::env(TILE_FIGURES)]]] tile_cells tile_slvt
    close $channel
  }
  set tiles 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr tiles }
  }
  set all_cells [expr {$cells + $tiles * $tile_cells}]
  set all_share [expr {100.0 * ($slvt + $tiles * $tile_slvt) / max($all_cells, 1)}]
  result own_slvt_array_total [expr {$tiles == 12 && $tile_cells > 0 && $all_share <= $target(slvt_most)}] \
    [format "%.2f%% of %d cells in %d tiles of %d cells and the top, at most %.0f%%" $all_share $all_cells $tiles \
       $tile_cells $target(slvt_most)]
}

# CHANNELS
# Gaps between neighbouring tiles, in x between columns and in y between rows.
if {$level eq "pe_array"} {
  set tiles [dict create]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp "^$top(tile_pattern)$" [$inst getName] -> column row]} continue
    set box [$inst getBBox]
    dict set tiles "$column,$row" [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set gaps {}
  dict for {key box} $tiles {
    lassign [split $key ,] column row
    foreach {dx dy axis} {1 0 x 0 1 y} {
      set other "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $tiles $other]} continue
      set next [dict get $tiles $other]
      lappend gaps [expr {$axis eq "x" ? [lindex $next 0] - [lindex $box 2] : [lindex $next 1] - [lindex $box 3]}]
    }
  }
  if {[dict size $tiles] != 12 || [llength $gaps] == 0} {
    result own_channels_$level 0 "[dict size $tiles] tiles found, [llength $gaps] channels"
  } else {
    set widest [tcl::mathfunc::max {*}$gaps]
    set narrowest [tcl::mathfunc::min {*}$gaps]
    result own_channels_$level [expr {$widest <= $target(channel_most) && $narrowest > 0}] \
      [format "%d channels from %.3f to %.3f um, at most %.1f um (%s)" [llength $gaps] $narrowest $widest \
         $target(channel_most) $stage]
  }
}

exit [expr {$failed > 0}]
