# CLOCK
create_clock -name core_clk -period 1176.47 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: scan enable low, so every scan flop takes D and every clock gate follows ENA.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# mesh links, configuration chain, status path and reset
set budget_inputs [get_ports -filter "direction == input" {n_* e_* s_* w_* cfg_in_* sts_in_* rst_n}]
set budget_outputs [get_ports -filter "direction == output" {n_* e_* s_* w_* cfg_out_* sts_out_* rst_n_out}]
set_input_delay {*}$outside -max 650 $budget_inputs
# Input data may change 15 ps before the mean clock arrival inside the tile, so the tile keeps its
# own hold margin for the links between facing tiles, where no row lies beside a tile pin for a
# hold buffer. The figure is derived in the specification from the routed top: early launch
# against late capture with the derates below the common clock point, for every driver.
set_input_delay {*}$outside -min -15 $budget_inputs
set_output_delay {*}$outside -max 650 $budget_outputs
set_output_delay {*}$outside -min 0 $budget_outputs

# SCAN PORTS
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# A scan output carries no functional data: it is driven by a lockup latch that opens on the
# falling edge, and shift mode times it against its own budget.
set_false_path -setup -to [get_ports scan_out*]
