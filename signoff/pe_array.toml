include = "signoff/pe_array.limits.toml"
design = "designs/pe_array.json"
patience = 4

# The tile's whole run that the levels check reads; make signoff leaves it in the default folder.
[vars]
tile_signoff = "build/signoff/pe_tile"

[files]
synth = "build/pe_array/synth.v"
def = "build/pe_array/6_final.def"
gds = "build/pe_array/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pe_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe_array.shift.sdc"]

[[macro]]
name = "pe_tile"
lef = "build/pe_tile/views/pe_tile.lef"
gds = "build/pe_tile/6_final.gds"
report = "$tile_signoff/report.json"
lib = { slow = "build/pe_tile/views/pe_tile_SS.lib", typical = "build/pe_tile/views/pe_tile_TT.lib", fast = "build/pe_tile/views/pe_tile_FF.lib" }

# Each scan chain ends on a lockup latch that opens on the falling edge of the chain's clock, so the
# next chain segment takes its last bit a half cycle later.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch (DLLx1) ahead of each scan output, placed by the layout flow's scan stitch"

# The slave decodes a 4 KiB window by HADDR[11:2], takes a transfer on HTRANS[1] alone (NONSEQ and
# SEQ alike) and answers every burst and protection type the same way.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]",
         "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
         "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]",
         "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
         "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that the slave does not need: byte lanes below the word, address bits above the register window, burst and protection type, and the NONSEQ/SEQ distinction"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*", "u_tile_*/scan_in*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains, and joins each column's tiles into its chains; the RTL carries the scan ports only"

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
