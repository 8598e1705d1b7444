include = "signoff/pe_tile.limits.toml"
design = "designs/pe_tile.json"

[files]
synth = "build/pe_tile/synth.v"
def = "build/pe_tile/final.def"
gds = "build/pe_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe_tile.shift.sdc"]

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
