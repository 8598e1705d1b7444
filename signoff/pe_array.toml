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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the strip's chains. The RTL joins the tiles' chains by column and ties the strip's scan outputs low"

# CROSSINGS
# Resets of one domain (specification, Resets of one domain). Each raw reset clears only the stages
# of its synchronisers, asynchronously, and everything behind them resets synchronously. The entries
# hold in func alone: with scan_mode high the raw resets pass the synchronisers to every synchronous
# reset, so that capture controls them. The check does not search shift, which only shifts the
# chains, so an entry of its own for that mode would match nothing.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_q", "u_core_reset_fab_sync.stage_q", "gen_notch[*].u_channel_reset_sync.stage_q"]
modes = ["func"]
reason = "core reset synchronisers of the strip on core_clk, of its copy on fab_clk for the slave and of the GB channel gates at both notch edges"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.stage_q"]
modes = ["func"]
reason = "fab reset synchroniser of the AHB-Lite slave and its side of the crossing"

# Host crossing: request lines of the four-phase reset handshake and the interrupt level, each one
# bit into a two-stage synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_handshake.request_q", "u_fab_handshake.request_q", "u_csr.irq_level"]
reason = "single-bit levels, each handshake side's request into the other side and the interrupt level into fab_clk ahead of irq"

# Gray pointers of both FIFOs. Their synchronisers are cleared while the receiving side is out of
# RUN, so the handshake state of that side gates them.
[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray", "u_request_fifo.read_gray", "u_response_fifo.write_gray", "u_response_fifo.read_gray"]
gated_by = ["u_core_handshake.request_q", "u_core_handshake.cleared_q", "u_fab_handshake.request_q", "u_fab_handshake.cleared_q"]
reason = "Gray-coded FIFO pointers, of which one bit changes at a push or pop. The receiving side's handshake holds their synchronisers clear until the link is up"

# FIFO words are read only after the write pointer that covers them has passed its synchroniser.
[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.gen_entry[*].value", "u_response_fifo.gen_entry[*].value"]
reason = "FIFO entries, written a cycle before the Gray write pointer moves and read only where the synchronised pointer shows them"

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
