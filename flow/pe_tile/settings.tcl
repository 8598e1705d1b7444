# OUTLINE
set tile(utilization) 0.58            ;# scan cells and taps over the core at the floorplan
set tile(core_margin) 0.54            ;# die edge to core, two rows
set tile(site_width) 0.054
set tile(row_height) 0.27

# TAPS
set tile(tap_cell) TAPCELL_ASAP7_75t_L
set tile(tap_distance) 25

# ROUTING
set tile(signal_layers) M2-M5
set tile(clock_layers) M4-M5
set tile(pin_layer_side) M4           ;# west and east edges
set tile(pin_layer_end) M5            ;# north and south edges

# PINS
set tile(pin_edge_margin) 2.0         ;# corner to first pin
set tile(centre_pin_pitch) 0.192      ;# chain, status, scan and clock pins at the south and north centre

# FLOORPLAN REGIONS
set tile(engines) {u_engine0 u_engine1 u_engine2 u_engine3}
set tile(mode_engine) u_mode_engine
# Each scheduler takes one arm of the cross, beside its leader engine: the pair schedulers of
# EE0 (EE0 and EE1) and EE2 (EE2 and EE3) on the south and west arms. The rest of the mode engine,
# which fetches and broadcasts, holds the centre.
set tile(mode_arms) {u_sched0 south u_sched1 east u_sched2 west u_sched3 north}
set tile(chain_node) u_chain_node
set tile(region_density) 0.70         ;# a region's cells over its area
set tile(free_band) 2.16              ;# core edge kept out of every region
set tile(region_gap) 0.54             ;# channel between neighbouring regions
set tile(cross_least) 2.16            ;# narrowest arm of the mode-engine cross
set tile(chain_height) 8.64           ;# chain node box at the south centre, as wide as its cells need
set tile(router_least) 0.20           ;# router strip width, shares of the quadrant's width
set tile(router_most) 0.60

# PLACEMENT
set tile(place_density) 0.65         ;# global placement target

# SLICES
set tile(slice_count) 16
set tile(slice_gap) 0.216             ;# between neighbouring slice registers
set tile(slice_tolerance) 2.0         ;# allowed drift from the scripted site through routing

# SCAN
set tile(scan_chains) 4
set tile(lockup_cell) DLLx1_ASAP7_75t_L
set tile(scan_strip) 2.16             ;# height of the serpentine strips along a chain
set tile(scan_unit_strip) 12.0        ;# the same for the clock-tree units when the chains are stitched again

# SLICE REGISTERS
# zone, register name pattern under the engine instance, word width: index mod word gives the slice.
# The function unit's slices hold its stage words: operands, product and accumulator, the three
# partial sums, the drain adder's inputs and result, and the write-back word.
set tile(slice_registers) {
  router  {u_router.g_mesh\[*\].data_q\[*}    16
  router  {u_router.g_mesh\[*\].tag_q\[*}     8
  opstore {u_opstore.g_entry\[*\].data_q\[*}  16
  fu      {u_fu.x1_a\[*}                      16
  fu      {u_fu.x1_b\[*}                      16
  fu      {u_fu.x2_data\[*}                   16
  fu      {u_fu.acc\[*}                       16
  fu      {u_fu.partial_?\[*}                 16
  fu      {u_fu.x3_int\[*}                    16
  fu      {u_fu.x4_int\[*}                    16
  fu      {u_fu.second_?\[*}                  16
  fu      {u_fu.drain_word\[*}                16
  fu      {u_fu.held_data\[*}                 16
  fu      {u_fu.wb_data\[*}                   16
}
# The tile's own input port registers, indexed side (N E S W), lane, bit: pattern, word width and
# the engine of each side and lane.
set tile(port_registers) {
  {port_data_q\[*} 16 {2 3 1 3 0 1 0 2}
  {port_tag_q\[*}  8  {2 3 1 3 0 1 0 2}
}

# CLOCK TREE
set tile(clock_max_skew) 25           ;# ps, the tree's own skew with a reserve for routing
set tile(clock_max_slew) 40           ;# ps at the register pins, slow corner
set tile(clock_cluster_size) 16       ;# registers on one leaf buffer at most
set tile(clock_cluster_span) 15       ;# um, widest leaf cluster
set tile(repair_corners) {SS FF}      ;# setup at the slow corner, hold at the fast one
set tile(clock_gates) {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# CLOCK BALANCE
set tile(clock_retap_threshold) 10   ;# ps late at some corner before a gate takes its clock higher up
set tile(clock_retap_floor) 10       ;# ps late at every corner as well
set tile(clock_delay_cell) BUFx2_ASAP7_75t_L
set tile(clock_balance_threshold) 8   ;# ps early at the slow corner before a leaf gets a delay buffer
set tile(clock_balance_floor) -6      ;# ps, scaled to the slow corner: no delay for a leaf this late anywhere
set tile(clock_balance_rounds) 4

# REPAIR
set tile(setup_margin) 10             ;# ps kept for routed wires
set tile(hold_margin) 5               ;# ps
set tile(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set tile(hold_buffer_percent) 40

# ROUTING
set tile(layer_adjustment) 0.25       ;# global-route capacity held back on every layer
set tile(route_iterations) 64
# Fill of each threshold flavour, so that every gap matches the implant of its neighbours.
set tile(fill_cells) {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend tile(fill_cells) ${cell}_ASAP7_75t_$flavour
  }
}

# THRESHOLD SWAP ON THE ROUTED DATABASE
set tile(vt_swap_thresholds) {400 300 200 150 100 70 50 35 25 18}  ;# ps of setup slack through a cell, by round
set tile(vt_swap_setup_margin) 15     ;# ps kept at SS on extracted wires; flat timing reads the tile's worst paths up to 14.4 ps worse
set tile(vt_swap_hold_margin) 8       ;# ps kept at SS and FF, or where hold stood if lower

# ECO ON THE ROUTED DATABASE
set tile(eco_setup_margin) 2          ;# ps, repairs run only below these extracted slacks
set tile(eco_hold_margin) 10          ;# ps
