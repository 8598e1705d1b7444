include = "signoff/pe_tile.limits.toml"
design = "designs/pe_tile.json"

[files]
synth = "build/pe_tile/synth.v"
def = "build/pe_tile/6_final.def"
gds = "build/pe_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe_tile.shift.sdc"]

# Each scan chain ends on a lockup latch that opens on the falling edge of the chain's clock, so the
# next chain segment takes its last bit a half cycle later.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch (DLLx1) ahead of each scan output, placed by the layout flow's scan stitch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; the RTL carries the scan ports only"

# Tile budgets of the specification (Tile ports and budgets): 0.65 ns outside every registered port.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
