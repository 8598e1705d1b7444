# CLOCKS
create_clock -name core_clk -period 1176.47 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: scan enable low, so scan flops take D and clock gates follow ENA.
set_case_analysis 0 [get_ports scan_en]
# Scan mode low, so the reset synchronisers drive the resets.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" gb_*]
set_load 10 [get_ports -filter "direction == output" {ahb_* irq scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# global buffer channels on core_clk
set gb_inputs [get_ports -filter "direction == input" gb_*]
set gb_outputs [get_ports -filter "direction == output" gb_*]
set_input_delay {*}$core_outside -max 470 $gb_inputs
set_input_delay {*}$core_outside -min 0 $gb_inputs
set_output_delay {*}$core_outside -max 470 $gb_outputs
set_output_delay {*}$core_outside -min 0 $gb_outputs

# AHB-Lite and interrupt on fab_clk
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$fab_outside -max 1100 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1100 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# scan ports: chains 0 to 16 run on core_clk, chain 17 on fab_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core_outside -max 470 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fab_outside -max 1100 [get_ports {scan_in[17]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$fab_outside -max 1100 [get_ports {scan_out[17]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[17]}]

# A scan output carries no functional data: it is driven by a lockup latch that opens on the
# falling edge, and shift mode times it against its own budget.
set_false_path -setup -to [get_ports scan_out*]

# RESETS
# Both resets are asynchronous and reach only the reset synchronisers in this mode. Their release
# is bounded so that it settles within a core cycle at every synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# No hold check on the resets: the synchronisers take the release on their own clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# CROSSINGS
# fab_clk and core_clk are asynchronous. Every path between them goes through the Gray-coded
# pointers and data words of the two crossing FIFOs, the reset handshake or the interrupt
# synchroniser. The bound keeps the skew between bits of a Gray pointer or a held data word under
# one period of the faster clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# No hold check from core_clk into fab_clk: the receiving synchronisers resolve any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The same bound from fab_clk into core_clk, for the request FIFO and the handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# No hold check from fab_clk into core_clk, for the same reason.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
