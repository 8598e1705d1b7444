#!/usr/bin/env python3
import re
import sys

synth_path, def_path, level = sys.argv[1], sys.argv[2], sys.argv[3]

TILE_UNITS = [
    ("function units", r"u_engine\d\.u_fu\."),
    ("routers", r"u_engine\d\.u_router\."),
    ("operand stores", r"u_engine\d\.u_opstore\."),
    ("stream buffers", r"u_engine\d\.u_stream\."),
    ("instruction stores", r"u_engine\d\.u_istore\."),
    ("rest of the engines (issue, send, inject, contexts)", r"u_engine\d\."),
    ("schedulers and mode engine", r"u_mode_engine\."),
    ("chain node", r"u_chain_node\."),
    ("tile ports and resets", r""),
]
ARRAY_UNITS = [
    ("AHB-Lite slave and registers", r"u_(ahb_slave|csr)\."),
    ("crossing FIFOs and handshakes", r"u_(request_fifo|response_fifo|core_handshake|fab_handshake|irq_sync)\."),
    ("configuration chain heads", r"gen_head"),
    ("task tracker", r"u_task_tracker\."),
    ("GB channel gates", r"gen_notch"),
    ("reset synchronisers", r"u_\w*reset\w*sync\."),
    ("strip logic that synthesis merged across modules", r""),
]


def unit_of(name, units):
    for label, pattern in units:
        if re.match(pattern, name):
            return label
    return units[-1][0]


cell = re.compile(r"^\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(")
synth_names = set()
counts = {}
units = TILE_UNITS if level == "pe_tile" else ARRAY_UNITS
with open(synth_path) as netlist:
    for line in netlist:
        match = cell.match(line)
        if not match:
            continue
        name = match.group(2).lstrip("\\")
        synth_names.add(name)
        label = unit_of(name, units)
        counts[label] = counts.get(label, 0) + 1
if not synth_names:
    sys.exit("no cells read from " + synth_path)

added = {}
kinds = [
    ("hold cells", lambda name, master: master.startswith("HB")),
    ("clock tree and clock delays", lambda name, master: name.startswith(("clkbuf", "clkload", "u_tile_")) or "clock_delay" in name),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$", name) or name.endswith("_buffer") or re.match(r".*_buffer\d+$", name)),
    ("scan lockup latches", lambda name, master: name.startswith("scan_lockup")),
    ("taps", lambda name, master: master.startswith("TAPCELL")),
    ("fill and decaps", lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("hardened tiles", lambda name, master: master == "pe_tile"),
    ("timing and electrical repair", lambda name, master: True),
]
in_components = False
final_total = 0
kept = 0
with open(def_path) as layout:
    for line in layout:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        final_total += 1
        if name in synth_names:
            kept += 1
            continue
        for label, test in kinds:
            if test(name, master):
                added[label] = added.get(label, 0) + 1
                break
if final_total == 0:
    sys.exit("no components read from " + def_path)

print("=" * 52 + "  " + "=" * 8)
print(f"{'cells of ' + level:52}  {'count':>8}")
print("=" * 52 + "  " + "=" * 8)
for label, _ in units:
    if label in counts:
        print(f"{label:52}  {counts[label]:>8,}")
print(f"{'synthesis, total':52}  {sum(counts.values()):>8,}")
for label, _ in kinds:
    if label in added:
        print(f"{'added in layout: ' + label:52}  {added[label]:>8,}")
print(f"{'synthesized cells in the final layout':52}  {kept:>8,}")
print(f"{'final layout, total':52}  {final_total:>8,}")
print("=" * 52 + "  " + "=" * 8)
