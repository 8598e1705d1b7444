set level $::env(LEVEL)
set stage $::env(STAGE)
set results $::env(RESULTS_DIR)
source flow/common/util.tcl
source flow/$level/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)

# The next cell of a chain from a net: a scan flop by its SI, a lockup latch by its D, or, after
# routing, either of them behind buffers.
proc chain_step {net through_buffers} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [list flop $inst]
        } elseif {$pin eq "D" && [string match "$::target(lockup_prefix)*" $master]} {
          lappend found [list latch $inst]
        } elseif {$through_buffers && [$iterm isInputSignal] && [regexp {^(HB|BUF|INV|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
          }
        }
      }
    }
    if {[llength $found] > 0} break
    set nets $next_nets
  }
  if {[llength $found] > 1} { return [list many ""] }
  if {[llength $found] == 0} { return [list none ""] }
  return [lindex $found 0]
}

# Ports reached from a net, directly or behind buffers.
proc ports_through {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(HB|BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend ports {*}[ports_through [$output getNet]] }
      }
    }
  }
  return $ports
}

set passed 0
set failed 0
proc expect {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

# TARGETS
# Figures from the specification, kept apart from the flow's settings so that a setting that drifts
# is caught.
set target(utilization) 58.0
set target(utilization_band) 1.0
set target(placed_utilization_most) 68.0
set target(aspect_band) 0.03
set target(side_layer) M4
set target(end_layer) M5
set target(scan_chains) 4
set target(chain_spread) 0.02
set target(lockup_prefix) DLLx1_
set target(slice_count) 16
set target(slice_drift) 2.0
set target(alignment) 0.05

# Routing limits of the level's locked limits file.
set limits [read [set channel [open signoff/$level.limits.toml]]]
close $channel
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> target(top_layer)
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> target(top_supply_layer)

proc layer_number {name} {
  return [string range $name 1 end]
}

# Loads of a net, looking through the buffers and inverters that repair puts on long nets.
proc loads_of {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
        continue
      }
      lappend found $iterm
    }
  }
  return $found
}

# The ports that a net reaches, through buffers and inverters.
proc ports_of {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

if {$level eq "pe_tile"} {
  # SETTINGS
  lassign [split $tile(signal_layers) -] low high
  expect settings:signal_layers [expr {[layer_number $high] <= [layer_number $target(top_layer)]}] \
    "signal routing $tile(signal_layers), limit $target(top_layer)"
  lassign [split $tile(clock_layers) -] low high
  expect settings:clock_layers [expr {[layer_number $high] <= [layer_number $target(top_layer)]}] \
    "clock routing $tile(clock_layers), limit $target(top_layer)"
  expect settings:pin_layers [expr {$tile(pin_layer_side) eq $target(side_layer) && $tile(pin_layer_end) eq $target(end_layer)}] \
    "west and east on $tile(pin_layer_side), north and south on $tile(pin_layer_end)"
  expect settings:utilization [expr {abs(100 * $tile(utilization) - $target(utilization)) < 0.01}] \
    [format "floorplan aims at %.1f%%" [expr {100 * $tile(utilization)}]]
  expect settings:scan_chains [expr {$tile(scan_chains) == $target(scan_chains)}] "$tile(scan_chains) chains"
  expect settings:lockup [string match "$target(lockup_prefix)*" $tile(lockup_cell)] "lockup cell $tile(lockup_cell)"
  expect settings:slices [expr {$tile(slice_count) == $target(slice_count) && $tile(slice_tolerance) <= $target(slice_drift)}] \
    "$tile(slice_count) slices, $tile(slice_tolerance) um tolerance"

  # OUTLINE AND UTILIZATION
  set core [[block] getCoreArea]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  set aspect [expr {$core_height / $core_width}]
  expect outline:square [expr {abs($aspect - 1.0) <= $target(aspect_band)}] \
    [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
  # Fill and decaps, which the routed layout carries in every gap, do not count.
  set area [placed_area]
  if {$stage eq "routed"} {
    set area 0.0
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} continue
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $area / [core_area]}]
  if {$stage eq "floorplan"} {
    # Placed slice registers, unplaced logic and taps all count: the floorplan holds the scan netlist.
    expect outline:utilization [expr {abs($utilization - $target(utilization)) <= $target(utilization_band)}] \
      [format "%.2f%% of the core, target %.1f%%" $utilization $target(utilization)]
  } else {
    expect outline:utilization [expr {$utilization <= $target(placed_utilization_most)}] \
      [format "%.2f%% of the core after placement and repair, at most %.1f%%" $utilization $target(placed_utilization_most)]
  }

  # SUPPLY GRID
  set supply_ok 1
  set supply_detail ""
  foreach name {VDD VSS} {
    set net [[block] findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      set supply_ok 0
      append supply_detail "$name missing; "
      continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    set pin_layers [lsort -unique $pin_layers]
    set highest 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && $layer ne ""} {
          set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
      }
    }
    if {$pin_layers ne [list $target(top_supply_layer)] || $highest > [layer_number $target(top_supply_layer)]} {
      set supply_ok 0
    }
    append supply_detail "$name pins on $pin_layers, highest strap M$highest; "
  }
  expect grid:layers $supply_ok $supply_detail

  # PINS
  # Sides and layers by name, and each pin level with its partner on the facing edge.
  proc pin_place {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { return "" }
    set box [lindex [$bpin getBoxes] 0]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [[$box getTechLayer] getName]]
  }
  set die [[block] getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set side_errors {}
  set pins 0
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    set place [pin_place $name]
    if {$place eq ""} {
      lappend side_errors "$name unplaced"
      continue
    }
    lassign $place x y layer
    set edge [expr {$x < 0.5 ? "w" : $x > $die_width - 0.5 ? "e" : $y < 0.5 ? "s" : $y > $die_height - 0.5 ? "n" : "inside"}]
    if {[regexp {^([nesw])_} $name -> wanted]} {
    } elseif {[regexp {^(cfg_in|sts_out|scan_in|scan_en|core_clk|rst_n$)} $name]} {
      set wanted s
    } else {
      set wanted n
    }
    set wanted_layer [expr {$wanted in {w e} ? $target(side_layer) : $target(end_layer)}]
    if {$edge ne $wanted || $layer ne $wanted_layer} {
      lappend side_errors "$name on $edge $layer"
    }
  }
  expect pins:sides [expr {[llength $side_errors] == 0}] \
    "$pins pins, [llength $side_errors] off their edge or layer [lrange $side_errors 0 5]"

  set misaligned {}
  set pairs 0
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set other ""
    if {[regexp {^([ws])_(in|out)_(.*)$} $name -> edge direction rest]} {
      set other "[expr {$edge eq "w" ? "e" : "n"}]_[expr {$direction eq "in" ? "out" : "in"}]_$rest"
    } elseif {[regexp {^(cfg_in|sts_out|scan_in)(.*)$} $name -> head rest]} {
      set other "[dict get {cfg_in cfg_out sts_out sts_in scan_in scan_out} $head]$rest"
    } elseif {$name eq "rst_n"} {
      set other rst_n_out
    }
    if {$other eq ""} continue
    set one [pin_place $name]
    set two [pin_place $other]
    if {$one eq "" || $two eq ""} {
      lappend misaligned "$name/$other missing"
      continue
    }
    incr pairs
    set axis [expr {[string index $name 0] eq "w" ? 1 : 0}]
    if {abs([lindex $one $axis] - [lindex $two $axis]) > $target(alignment)} {
      lappend misaligned "$name/$other"
    }
  }
  expect pins:aligned [expr {[llength $misaligned] == 0}] \
    "$pairs pairs across the tile, [llength $misaligned] apart [lrange $misaligned 0 5]"

  # KEEP-OUTS AND REGIONS
  # Every unit has its region, the core edge stays free of regions, and after placement every cell
  # of a unit lies in its region.
  set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  set regions [dict create]
  foreach region [[block] getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    dict set regions [$region getName] $boxes
  }
  set wanted_regions [list chain mode_centre mode_south mode_north mode_west mode_east]
  foreach engine {0 1 2 3} { lappend wanted_regions "router$engine" "engine$engine" }
  set missing [lmap name $wanted_regions {expr {[dict exists $regions $name] ? [continue] : $name}}]
  expect regions:present [expr {[llength $missing] == 0}] "[dict size $regions] regions, missing: $missing"

  set band_hits {}
  dict for {name boxes} $regions {
    foreach box $boxes {
      lassign $box llx lly urx ury
      if {$name eq "chain"} continue
      if {$llx < [lindex $core_box 0] + $tile(free_band) - 0.01 || $urx > [lindex $core_box 2] - $tile(free_band) + 0.01 ||
          $lly < [lindex $core_box 1] + $tile(free_band) - 0.01 || $ury > [lindex $core_box 3] - $tile(free_band) + 0.01} {
        lappend band_hits $name
      }
    }
  }
  expect regions:free_band [expr {[llength $band_hits] == 0}] "regions inside the $tile(free_band) um band: $band_hits"

  proc inside {x y boxes} {
    foreach box $boxes {
      lassign $box llx lly urx ury
      if {$x >= $llx - 0.01 && $x <= $urx + 0.01 && $y >= $lly - 0.01 && $y <= $ury + 0.01} { return 1 }
    }
    return 0
  }
  set quadrant_sign {0 {-1 -1} 1 {1 -1} 2 {-1 1} 3 {1 1}}
  set cx [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2}]
  set cy [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2}]
  dict for {name boxes} $regions {
    if {[regexp {^(router|engine)([0-3])$} $name -> kind engine]} {
      lassign [dict get $quadrant_sign $engine] sx sy
      set wrong 0
      foreach box $boxes {
        lassign $box llx lly urx ury
        if {$sx * (($llx + $urx) / 2 - $cx) <= 0 || $sy * (($lly + $ury) / 2 - $cy) <= 0} { set wrong 1 }
      }
      expect "regions:$name" [expr {!$wrong}] "in the quadrant of EE$engine"
    }
  }

  if {$stage eq "placed"} {
    set outside 0
    set grouped 0
    foreach group [[block] getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} continue
      set boxes [dict get $regions [$region getName]]
      foreach inst [$group getInsts] {
        incr grouped
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![inside $x $y $boxes]} { incr outside }
      }
    }
    expect regions:cells_inside [expr {$grouped > 0 && $outside == 0}] "$grouped unit cells, $outside outside their region"
  }

  # SLICES
  # Each held register stands within the tolerance of its scripted site, and slices climb away from
  # the horizontal centre line in bit order, mirrored between north and south engines.
  set sites [dict create]
  set channel [open $results/slices.tsv]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] name engine bit zone x y
    dict set sites $name [list $engine $bit $zone $x $y]
  }
  close $channel
  set drifted {}
  set loose {}
  set order_errors {}
  set distance [dict create]
  dict for {name site} $sites {
    lassign $site engine bit zone x y
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      lappend drifted "$name gone"
      continue
    }
    set box [$inst getBBox]
    set dx [expr {[microns [$box xMin]] - $x}]
    set dy [expr {[microns [$box yMin]] - $y}]
    if {hypot($dx, $dy) > $target(slice_drift)} {
      lappend drifted $name
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend loose $name
    }
    lassign [dict get $quadrant_sign $engine] sx sy
    if {$sy * ($y - $cy) <= 0} {
      lappend order_errors "$name on the wrong side"
    }
    set key "$engine,$bit"
    set far [expr {abs($y + 0.135 - $cy)}]
    if {![dict exists $distance $key] || $far > [dict get $distance $key]} {
      dict set distance $key $far
    }
  }
  for {set engine 0} {$engine < 4} {incr engine} {
    for {set bit 1} {$bit < $tile(slice_count)} {incr bit} {
      if {![dict exists $distance "$engine,$bit"] || ![dict exists $distance "$engine,[expr {$bit - 1}]"]} continue
      if {[dict get $distance "$engine,$bit"] <= [dict get $distance "$engine,[expr {$bit - 1}]"]} {
        lappend order_errors "engine $engine slice $bit"
      }
    }
  }
  set engines_with_slices [lsort -unique [lmap {name site} $sites {lindex $site 0}]]
  expect slices:present [expr {[dict size $sites] > 0 && [llength $engines_with_slices] == 4}] \
    "[dict size $sites] registers in the slices of engines $engines_with_slices"
  expect slices:sites [expr {[llength $drifted] == 0}] \
    "[llength $drifted] registers beyond $target(slice_drift) um of their site [lrange $drifted 0 3]"
  expect slices:held [expr {[llength $loose] == 0}] "[llength $loose] registers not held [lrange $loose 0 3]"
  expect slices:order [expr {[llength $order_errors] == 0}] \
    "bit order away from the centre line, mirrored north and south: [lrange $order_errors 0 3]"

  # SCAN CHAINS
  # Each chain is traced in the netlist from scan_in through SI and QN to a lockup latch that
  # drives scan_out. After placement every scan flop lies on exactly one chain of about equal length.
  # After routing a link may pass hold and repair buffers, and the chains follow the clock tree: a
  # link leaves a leaf net only where the chain moves on to the next leaf.
  if {$stage in {placed routed}} {
    set on_chain [dict create]
    set lengths {}
    set chain_errors {}
    set leaf_changes 0
    set leaf_nets [dict create]
    for {set chain 0} {$chain < $target(scan_chains)} {incr chain} {
      set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
      set end ""
      set previous_leaf ""
      while {$net ne "NULL"} {
        lassign [chain_step $net [expr {$stage eq "routed"}]] kind inst
        set net "NULL"
        if {$kind eq "flop"} {
          if {[dict exists $on_chain [$inst getName]]} {
            lappend chain_errors "[$inst getName] twice"
            break
          }
          dict set on_chain [$inst getName] $chain
          incr length
          set leaf [[$inst findITerm CLK] getNet]
          dict set leaf_nets $leaf 1
          if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes }
          set previous_leaf $leaf
          set net [[$inst findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
          set end [[$inst findITerm Q] getNet]
        } elseif {$kind eq "many"} {
          lappend chain_errors "a link of chain $chain reaches more than one scan input"
        }
      }
      set out [[[block] findBTerm "scan_out\[$chain\]"] getNet]
      if {$end eq "" || ($end ne $out && [ports_through $end] ne [list "scan_out\[$chain\]"])} {
        lappend chain_errors "chain $chain does not end on a lockup latch at scan_out\[$chain\]"
      }
      lappend lengths $length
    }
    set flops 0
    foreach inst [[block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    expect scan:chains [expr {[llength $chain_errors] == 0}] "lengths $lengths [lrange $chain_errors 0 3]"
    expect scan:coverage [expr {[dict size $on_chain] == $flops}] "[dict size $on_chain] of $flops scan flops on a chain"
    expect scan:balance [expr {$longest - $shortest <= max(1, $target(chain_spread) * $longest)}] \
      "longest $longest, shortest $shortest"
    if {$stage eq "routed"} {
      set leaves [dict size $leaf_nets]
      expect scan:tree_order [expr {$leaf_changes <= $leaves + 2 * $target(scan_chains)}] \
        "$leaf_changes links change leaf net, $leaves leaf nets"
    }
  }
}

if {$level eq "pe_array"} {
  # SETTINGS
  lassign [split $top(signal_layers) -] low high
  expect settings:signal_layers [expr {[layer_number $high] <= [layer_number $target(top_layer)]}] \
    "signal routing $top(signal_layers), limit $target(top_layer)"
  expect settings:pin_layers [expr {$top(pin_layer_side) eq $target(side_layer) && $top(pin_layer_end) eq $target(end_layer)}] \
    "west edge and west notch edge on $top(pin_layer_side), south notch edge on $top(pin_layer_end)"
  expect settings:ring [expr {abs($top(ring) - 6.0) < 0.01 && $top(channel) <= 10.0}] \
    "ring $top(ring) um, channels $top(channel) um"

  # TILES
  # Twelve tiles on the grid without its north-east quadrant, all in one orientation, held, on the
  # 0.048 um track grid, with equal channels of at most 10 um.
  set tiles [dict create]
  set tile_errors {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp "^$top(tile_pattern)$" [$inst getName] -> column row]} {
      lappend tile_errors "[$inst getName] unexpected"
      continue
    }
    set box [$inst getBBox]
    dict set tiles "$column,$row" [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[$inst getOrient] ne "R0"} { lappend tile_errors "[$inst getName] [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend tile_errors "[$inst getName] not held" }
    if {[$box xMin] % 48 != 0 || [$box yMin] % 48 != 0} { lappend tile_errors "[$inst getName] off the track grid" }
  }
  lassign $top(notch) notch_column notch_row
  set expected 0
  for {set column 0} {$column < $top(columns)} {incr column} {
    for {set row 0} {$row < $top(rows)} {incr row} {
      set wanted [expr {$column < $notch_column || $row < $notch_row}]
      if {$wanted} { incr expected }
      if {$wanted != [dict exists $tiles "$column,$row"]} { lappend tile_errors "tile $column,$row" }
    }
  }
  expect macros:tiles [expr {[llength $tile_errors] == 0 && [dict size $tiles] == $expected}] \
    "[dict size $tiles] of $expected tiles, R0 and held [lrange $tile_errors 0 3]"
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
  set widest [tcl::mathfunc::max {*}$gaps]
  set narrowest [tcl::mathfunc::min {*}$gaps]
  expect macros:channels [expr {$widest <= 10.0 && $narrowest >= 5.9}] [format "channels %.3f to %.3f um" $narrowest $widest]

  # NOTCH
  # The quadrant left to the global buffer has no rows, no cells and no wires, and is blocked
  # for placement and on every metal layer.
  set notch_x [lindex [dict get $tiles "$notch_column,0"] 0]
  set notch_y [lindex [dict get $tiles "0,$notch_row"] 1]
  set die [[block] getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  proc overlaps_notch {box} {
    upvar notch_x nx notch_y ny
    return [expr {[microns [$box xMax]] > $nx + 0.001 && [microns [$box yMax]] > $ny + 0.001}]
  }
  set in_notch {}
  foreach row [[block] getRows] {
    if {[overlaps_notch [$row getBBox]]} { lappend in_notch "row [$row getName]" }
  }
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[overlaps_notch [$inst getBBox]]} { lappend in_notch "cell [$inst getName]" }
  }
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps_notch $box]} { lappend in_notch "$net wire" }
      }
    }
  }
  expect notch:empty [expr {[llength $in_notch] == 0}] "[llength $in_notch] rows, cells or supply wires in the notch [lrange $in_notch 0 3]"
  # The GB pins end at the notch edges, so a routing blockage may start up to 0.25 um inside them
  # to keep the pins' line ends clear; a placement blockage must reach the edges.
  proc covers_notch {box {inset 0.0}} {
    upvar notch_x nx notch_y ny die_width w die_height h
    return [expr {[microns [$box xMin]] <= $nx + $inset + 0.001 && [microns [$box yMin]] <= $ny + $inset + 0.001 &&
                  [microns [$box xMax]] >= $w - 0.001 && [microns [$box yMax]] >= $h - 0.001}]
  }
  set placement_blocked 0
  foreach blockage [[block] getBlockages] {
    if {[covers_notch [$blockage getBBox]] && ![$blockage isSoft]} { set placement_blocked 1 }
  }
  set blocked_layers {}
  foreach obstruction [[block] getObstructions] {
    if {[covers_notch [$obstruction getBBox] 0.25]} { lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName] }
  }
  set metal_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [string match M* [$layer getName]]} { lappend metal_layers [$layer getName] }
  }
  set open_layers [lmap layer $metal_layers {expr {$layer in $blocked_layers ? [continue] : $layer}}]
  expect notch:blocked [expr {$placement_blocked && [llength $open_layers] == 0}] \
    "placement blockage [expr {$placement_blocked ? "present" : "missing"}], metal layers not blocked: $open_layers"

  # RING AND STRIP
  # Rows outside every outer tile edge and along both notch edges, and under the bottom arm.
  set ring_points [list \
    west [list [expr {[lindex [dict get $tiles 0,0] 0] / 2}] [expr {$die_height / 2}]] \
    north [list [expr {([lindex [dict get $tiles 0,3] 0] + [lindex [dict get $tiles 0,3] 2]) / 2}] [expr {$die_height - 1.0}]] \
    notch_west [list [expr {$notch_x - 1.0}] [expr {($notch_y + $die_height) / 2}]] \
    notch_south [list [expr {($notch_x + $die_width) / 2}] [expr {$notch_y - 1.0}]] \
    east [list [expr {$die_width - 1.0}] [expr {[lindex [dict get $tiles 3,0] 1] + 10}]] \
    strip [list [expr {$die_width / 2}] 1.0]]
  set missing {}
  foreach {name point} $ring_points {
    lassign $point x y
    set found 0
    foreach row [[block] getRows] {
      set box [$row getBBox]
      if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]] && $y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
        set found 1
        break
      }
    }
    if {!$found} { lappend missing $name }
  }
  expect ring:rows [expr {[llength $missing] == 0}] "rows in the ring and strip, missing at: $missing"

  # PORTS
  # All ports on the west edge but the GB channels, which sit on the notch edges level with the
  # tile lane that each enters.
  set port_errors {}
  set gb_errors {}
  set gb_count 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
      lappend port_errors "$name unplaced"
      continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    if {[regexp {^gb_(in|out)_([a-z]+)\[([0-9]+)\]$} $name -> direction field index]} {
      incr gb_count
      set width [dict get $top(gb_fields) $field]
      lassign [dict get $top(gb_channels) [expr {$index / $width}]] inst edge lane
      set tile [[block] findInst $inst]
      set mterm [[$tile getMaster] findMTerm "${edge}_${direction}_${field}\[[expr {$lane * $width + $index % $width}]\]"]
      set pin_box [$mterm getBBox]
      lassign [$tile getLocation] tx ty
      if {$edge eq "e"} {
        set level [microns [expr {$ty + ([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        if {abs($x - $notch_x) > 0.5 || abs($y - $level) > $target(alignment) || $layer ne $target(side_layer)} {
          lappend gb_errors $name
        }
      } else {
        set level [microns [expr {$tx + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        if {abs($y - $notch_y) > 0.5 || abs($x - $level) > $target(alignment) || $layer ne $target(end_layer)} {
          lappend gb_errors $name
        }
      }
    } elseif {$x > 0.5 || $layer ne $target(side_layer)} {
      lappend port_errors "$name at $x $layer"
    }
  }
  expect pins:west [expr {[llength $port_errors] == 0}] "[llength $port_errors] ports off the west edge [lrange $port_errors 0 3]"
  expect pins:gb [expr {$gb_count == 416 && [llength $gb_errors] == 0}] \
    "$gb_count channel pins, [llength $gb_errors] off their notch edge or tile lane [lrange $gb_errors 0 3]"

  # SUPPLY GRID
  set layers [dict create]
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && $layer ne "" && [$layer getType] eq "ROUTING"} { dict set layers [$layer getName] 1 }
      }
    }
  }
  set present [lsort [dict keys $layers]]
  expect grid:layers [expr {"M8" in $present && "M9" in $present && "M7" in $present}] "supply straps on $present"

  # SCAN CHAINS
  # Column chains pass every tile of their column south to north; the strip has one chain a clock.
  if {$stage eq "placed"} {
    set chain_errors {}
    for {set column 0} {$column < $top(columns)} {incr column} {
      for {set chain 0} {$chain < $top(tile_chains)} {incr chain} {
        set index [expr {$top(tile_chains) * $column + $chain}]
        set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
        set visited {}
        for {set step 0} {$step < $top(rows)} {incr step} {
          set next ""
          foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "scan_in\[$chain\]" && [[[$iterm getInst] getMaster] isBlock]} {
              set next [$iterm getInst]
            }
          }
          if {$next eq ""} break
          lappend visited [$next getName]
          set net [[$next findITerm "scan_out\[$chain\]"] getNet]
        }
        set rows_here [expr {$column < $notch_column ? $top(rows) : $notch_row}]
        set wanted {}
        for {set row 0} {$row < $rows_here} {incr row} { lappend wanted "u_tile_x${column}_y$row" }
        if {$visited ne $wanted || [ports_of $net] ne [list "scan_out\[$index\]"]} {
          lappend chain_errors "chain $index: $visited"
        }
      }
    }
    expect scan:columns [expr {[llength $chain_errors] == 0}] "16 column chains [lrange $chain_errors 0 2]"

    set on_chain 0
    set flops 0
    foreach inst [[block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    set strip_errors {}
    foreach {chain clock} $top(strip_chains) {
      set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
      set last ""
      set ended 0
      while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [loads_of $net] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI"} {
            incr on_chain
            set last [$inst getName]
            set next [[$inst findITerm QN] getNet]
            break
          }
          if {$pin eq "D" && [string match "$target(lockup_prefix)*" [[$inst getMaster] getName]]} {
            set ended [expr {[ports_of [[$inst findITerm Q] getNet]] eq [list "scan_out\[$chain\]"]}]
            break
          }
        }
        set net $next
      }
      if {!$ended} { lappend strip_errors "chain $chain does not end on a lockup latch at its port" }
      if {[string match "*sync*stage_q\\\[0\\\]*" $last]} { lappend strip_errors "chain $chain ends on $last" }
    }
    expect scan:strip [expr {[llength $strip_errors] == 0 && $on_chain == $flops}] \
      "$on_chain of $flops strip flops on the strip chains [lrange $strip_errors 0 2]"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
