include = "signoff/pe_array.limits.toml"
design = "designs/pe_array.json"
patience = 4

[files]
synth = "build/pe_array/synth.v"
def = "build/pe_array/final.def"
gds = "build/pe_array/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pe_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe_array.shift.sdc"]

[[macro]]
name = "pe_tile"
lef = "build/pe_tile/views/pe_tile.lef"
gds = "build/pe_tile/final.gds"
lib = { slow = "build/pe_tile/views/pe_tile_SS.lib", typical = "build/pe_tile/views/pe_tile_TT.lib", fast = "build/pe_tile/views/pe_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; the RTL carries the scan ports only"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Shift-mode and clock or reset entries beside the locked functional budgets.
[[timing.port]]
name = "gb_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"
