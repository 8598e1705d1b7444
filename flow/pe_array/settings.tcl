# OUTLINE
set top(channel) 6.0                  ;# between tiles, and between the strip and row 0
set top(ring) 6.0                     ;# rows outside the outer tile edges and along the notch
set top(strip_utilization) 0.40       ;# the strip's scan cells over its rows
set top(strip_least) 8.64
set top(site_width) 0.054
set top(row_height) 0.27
set top(tile_cell) pe_tile
set top(tile_pattern) {u_tile_x([0-9])_y([0-9])}
set top(columns) 4
set top(rows) 4
set top(notch) {2 2}                  ;# first column and row of the north-east quadrant left to the GB

# PORTS
set top(asynchronous_inputs) {core_rst_n fab_rst_n}   ;# bounded by set_max_delay, with no input delay
set top(port_buffer_cell) BUFx4f_ASAP7_75t_L

# TAPS
set top(tap_cell) TAPCELL_ASAP7_75t_L
set top(tap_distance) 25

# ROUTING
set top(signal_layers) M2-M7
set top(clock_layers) M4-M7
set top(pin_layer_side) M4
set top(pin_layer_end) M5
set top(blocked_layers) {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top(pin_pitch) 0.192
set top(pin_half_depth) 0.042         ;# half the depth of a placed M4 or M5 pin
set top(notch_pin_clearance) 0.2      ;# notch edge to the blockage on the pin layers

# GB CHANNELS
# channel: tile, tile edge and lane
set top(gb_channels) {
  0 {u_tile_x1_y2 e 0}
  1 {u_tile_x1_y2 e 1}
  2 {u_tile_x1_y3 e 0}
  3 {u_tile_x1_y3 e 1}
  4 {u_tile_x2_y1 n 0}
  5 {u_tile_x2_y1 n 1}
  6 {u_tile_x3_y1 n 0}
  7 {u_tile_x3_y1 n 1}
}
set top(gb_fields) {data 16 tag 8 valid 1 credit 1}

# POWER BUMPS
# Each rail's bumps lie on a 50 um lattice, VSS offset by 25 um from VDD in both axes, with a 16 um
# pad over a group of M9 straps. M8 rows of both nets run across the whole die below them.
set top(bump_pitch) 50.0
set top(bump_offset) 25.0
set top(pad_width) 16.0
set top(upper_strap_width) 1.6
# The grid generator drops straps of 1.6 um and wider that stand 2.0 um or less from another one,
# without a message: every second strap of a group at a 3.6 um pitch, or all but one VSS row of M8.
set top(upper_strap_pitch) 4.0       ;# within a pad's group
set top(mesh_row_pitch) 8.0          ;# M8 rows of one net

# PLACEMENT
set top(place_density) 0.55

# SCAN
set top(lockup_cell) DLLx1_ASAP7_75t_L
set top(tile_chains) 4
set top(strip_chains) {16 core_clk 17 fab_clk}

# CLOCK TREE
set top(clock_max_skew) 25            ;# ps, the tree's own skew with a reserve for routing
set top(clock_max_slew) 50            ;# ps at the register pins, slow corner
set top(clock_buffer_distance) 100     ;# um, longest wire between two cells of the tree
set top(clock_root_cell) BUFx16f_ASAP7_75t_L   ;# the tree's root
set top(clock_tree_cell) BUFx16f_ASAP7_75t_L   ;# the tree's cells above its leaves
set top(clock_gates) {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set top(repair_corners) {SS FF}

# REPAIR
set top(setup_margin) 10              ;# ps kept for routed wires
set top(hold_margin) 25               ;# ps; flat timing reads a tile output to a GB port 11 to 12 ps worse at FF than the tile's view, and hold across tile edges must keep 5 ps there
set top(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set top(hold_buffer_percent) 40
set top(gate_delay_cells) {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}   ;# after each GB channel gate, for flat hold at gb_in_credit

# ROUTING
set top(layer_adjustment) 0.25
set top(route_iterations) 64
set top(fill_cells) {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend top(fill_cells) ${cell}_ASAP7_75t_$flavour
  }
}

# ECO ON THE ROUTED DATABASE
set top(eco_setup_margin) 2          ;# ps, repairs run only below these extracted slacks
set top(eco_hold_margin) 5           ;# ps
