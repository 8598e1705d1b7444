set flow $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
source $flow/common/util.tcl
source $flow/common/kit.tcl
source $flow/pe_tile/settings.tcl

read_verilog $results/synth.v
link_design pe_tile
read_sdc $::env(SDC_FUNC)
source $flow/common/parasitics.tcl
file delete $results/floorplan.txt

# OUTLINE
# The core is sized for the netlist after the scan swap, with its taps, at the target utilization.
# Taps depend on the row count, so the first pass measures them and the second sets the size.
set cell_area [expr {[scan_area] + $tile(scan_chains) * [microns [[find_master $tile(lockup_cell)] getWidth]] * $tile(row_height)}]
set tap_area 0.0
foreach pass {1 2} {
  set side [expr {sqrt(($cell_area + $tap_area) / $tile(utilization))}]
  set rows [expr {2 * round($side / $tile(row_height) / 2)}]
  set core_height [expr {$rows * $tile(row_height)}]
  set core_width [expr {round(($cell_area + $tap_area) / $tile(utilization) / $core_height / $tile(site_width)) * $tile(site_width)}]
  set margin $tile(core_margin)
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  if {$pass == 2} {
    tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  tapcell -tapcell_master $tile(tap_cell) -endcap_master $tile(tap_cell) -distance $tile(tap_distance) \
    -tap_prefix TAP_ -endcap_prefix PHY_
  set tap_area [placed_area taps]
}
set utilization [expr {100.0 * ($cell_area + $tap_area) / [core_area]}]
report_line $results/floorplan.txt [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $die_width $die_height $core_width $core_height $rows]
report_line $results/floorplan.txt [format "scan cells %.1f um2, taps %.1f um2, utilization %.2f%%" \
  $cell_area $tap_area $utilization]

set_routing_layers -signal $tile(signal_layers) -clock $tile(clock_layers)

# STEPS
source $flow/pe_tile/pins.tcl
source $flow/pe_tile/pdn.tcl
source $flow/common/scan_swap.tcl
source $flow/pe_tile/regions.tcl
source $flow/pe_tile/slices.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
