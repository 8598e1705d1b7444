# Each region takes the cells of one unit, found by instance name. Regions are inclusive: the unit
# stays inside, and other logic may share the room.
proc make_region {name boxes patterns {except {}}} {
  global results
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box llx lly urx ury
    odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
    set area [expr {$area + ($urx - $llx) * ($ury - $lly)}]
  }
  set group [odb::dbGroup_create $region $name]
  set cells 0.0
  foreach inst [[block] getInsts] {
    set inst_name [plain_name $inst]
    if {[$inst getGroup] ne "NULL"} continue
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} { set hit 1 }
    }
    foreach pattern $except {
      if {[string match $pattern $inst_name]} { set hit 0 }
    }
    if {!$hit} continue
    $group addInst $inst
    set master [$inst getMaster]
    set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {$cells == 0} {
    error "region $name: no cells match $patterns"
  }
  report_line $results/floorplan.txt [format "region %-10s %7.1f um2 of cells in %7.1f um2, density %.2f" \
    $name $cells $area [expr {$cells / $area}]]
}

# CHAIN NODE
# At the south centre, beside the clock, reset and chain inputs.
set chain_left [expr {$geo(cx) - $geo(chain_half)}]
set chain_right [expr {$geo(cx) + $geo(chain_half)}]
set chain_top [expr {$geo(y0) + $tile(chain_height)}]
make_region chain [list [list $chain_left $geo(y0) $chain_right $chain_top]] [list "$tile(chain_node).*"]

# MODE ENGINE
# The placer holds a unit to the bounding box of its region, so the cross is made of one
# rectangle for the middle of the horizontal arm and one for each scheduler's arm.
set arm_left [expr {$geo(cx) - $geo(arm_half)}]
set arm_right [expr {$geo(cx) + $geo(arm_half)}]
set arm_low [expr {$geo(cy) - $geo(arm_half)}]
set arm_high [expr {$geo(cy) + $geo(arm_half)}]
set middle_left [expr {$geo(cx) - $geo(middle)}]
set middle_right [expr {$geo(cx) + $geo(middle)}]
set arm_box(south) [list $arm_left [expr {$chain_top + $geo(gap)}] $arm_right [expr {$arm_low - $geo(gap)}]]
set arm_box(north) [list $arm_left [expr {$arm_high + $geo(gap)}] $arm_right $geo(iy1)]
set arm_box(west) [list $geo(ix0) $arm_low [expr {$middle_left - $geo(gap)}] $arm_high]
set arm_box(east) [list [expr {$middle_right + $geo(gap)}] $arm_low $geo(ix1) $arm_high]
foreach {part side} $tile(mode_arms) {
  make_region "mode_$side" [list $arm_box($side)] [list "$tile(mode_engine).$part.*"]
}
make_region mode_centre [list [list $middle_left $arm_low $middle_right $arm_high]] [list "$tile(mode_engine).*"]

# ENGINES
foreach engine {0 1 2 3} instance $tile(engines) {
  make_region "router$engine" [list $geo(router_box,$engine)] [list "$instance.u_router.*"]
  make_region "engine$engine" [list $geo(engine_box,$engine)] [list "$instance.*"]
}
