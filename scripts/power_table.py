#!/usr/bin/env python3
"""Workload power of the hardened tile by group, from a sign-off run's per-instance power.

Reads the sign-off run's instances.tsv, a second evaluation of the same inputs with only the
register clocks toggling (scripts/power_groups.tcl), and the routed DEF, which tells the clock
nets and the masters. Prints a table of internal and switching power by group and leakage by
threshold flavour, each with its share of the total. Fails on an unreadable line, on runs that
do not match the layout or each other, on an instance it cannot place in a group, and on a
total more than 2% from the sign-off figure (--expected-mw, or --report with the run's
report.json).
"""
import argparse
import json
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
CLOCK_TREE_NAME = re.compile(r"(clkbuf|clkload)|.*clock_delay")
PORT_BUFFER_NAME = re.compile(r"(input|output)\d+$|.*_buffer\d*$")
REPAIR_BUFFER_NAME = re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew|hold|fanout)\d+$")
REPAIR_LOGIC_NAME = re.compile(r"(remap|clone)\d+$")
TOP_NAME = re.compile(r"_\d+_$")
DRIVER_PINS = {"Y", "GCLK", "Q", "QN"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

UNITS = [
    ("function units", r"u_engine\d\.u_fu\."),
    ("routers", r"u_engine\d\.u_router\."),
    ("operand stores", r"u_engine\d\.u_opstore\."),
    ("stream buffers", r"u_engine\d\.u_stream\."),
    ("instruction stores", r"u_engine\d\.u_istore\."),
    ("rest of the engines", r"u_engine\d\."),
    ("schedulers and mode engine", r"u_mode_engine\."),
    ("chain node", r"u_chain_node\."),
]

ROWS = [
    ("clock tree", "1a  clock tree buffers and delay cells"),
    ("clock gates", "1b  clock gates (ICG)"),
    ("register clock pins", "1c  register clock pins"),
    ("registers", "2   registers, data (flops and lockup latches)"),
] + [(label, "3   logic: " + label) for label, _ in UNITS] + [
    ("tile top", "3   logic: tile top"),
    ("repair logic", "3   logic rebuilt by timing repair, no unit"),
    ("hold cells", "4   hold cells (HB)"),
    ("port buffers", "4   port buffers"),
    ("repair buffers", "4   repair buffers (timing, slew, hold)"),
]


def fail(message):
    sys.exit("power_table: " + message)


def close(first, second):
    return abs(first - second) <= 1e-6 * max(abs(first), abs(second)) + 1e-15


def read_instances(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the first line is not the header '{' '.join(COLUMNS)}'")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unreadable line '{line[:80]}'")
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: a power that is not a number")
        internal, switching, leakage, total = values
        if not close(internal + switching + leakage, total):
            fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if fields[0] in instances:
            fail(f"{path}:{number}: instance {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_layout(path):
    masters = {}
    clock_nets = {}
    declared = {}
    section = None
    header = None
    nets = 0
    try:
        layout = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    header = [line]
                    nets += 1
                elif header is not None and words[0] == "+" and words[1:2] and words[1] in ROUTING:
                    add_clock_net(" ".join(header), clock_nets)
                    header = None
                elif header is not None:
                    header.append(line)
                if header is not None and line.rstrip().endswith(";"):
                    add_clock_net(" ".join(header), clock_nets)
                    header = None
    if not masters or len(masters) != declared.get("COMPONENTS"):
        fail(f"{path}: read {len(masters)} components of {declared.get('COMPONENTS', 'no')} declared")
    if nets != declared.get("NETS"):
        fail(f"{path}: read {nets} nets of {declared.get('NETS', 'no')} declared")
    if not clock_nets:
        fail(f"{path}: no net has USE CLOCK")
    return masters, clock_nets


def add_clock_net(text, clock_nets):
    if not re.search(r"\+\s+USE\s+CLOCK\b", text):
        return
    connections = re.split(r"\s\+\s", text, maxsplit=1)[0]
    name = text.split()[1].replace("\\", "")
    clock_nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]


# INPUTS
parser = argparse.ArgumentParser(description="Workload power of a hardened tile by group.")
parser.add_argument("instances", help="per-instance power of the sign-off run (instances.tsv)")
parser.add_argument("clock_only", help="per-instance power with only the register clocks toggling")
parser.add_argument("layout", help="the layout's DEF")
parser.add_argument("--expected-mw", type=float, help="the sign-off total, to be met within 2 %%")
parser.add_argument("--report", help="the sign-off run's report.json, whose power_mw is the expected total")
args = parser.parse_args()
if args.report:
    try:
        with open(args.report) as stream:
            figure = json.load(stream)["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read power_mw from {args.report}: {error}")
    args.expected_mw = figure if isinstance(figure, (int, float)) else figure.get("value")
    if not isinstance(args.expected_mw, (int, float)):
        fail(f"{args.report}: power_mw is not a number")

power = read_instances(args.instances)
clock_only = read_instances(args.clock_only)
masters, clock_nets = read_layout(args.layout)

# SAME LAYOUT
for label, table in (("power run", power), ("clock-only run", clock_only)):
    if set(table) != set(masters):
        missing = sorted(set(masters) - set(table))
        extra = sorted(set(table) - set(masters))
        fail(f"the {label} lists {len(table)} instances and the layout {len(masters)}"
             f" ({len(missing)} missing, first {missing[:1]}; {len(extra)} not in the layout, first {extra[:1]})")
    for name, (cell, *_) in table.items():
        if cell != masters[name]:
            fail(f"the {label} has {name} as {cell}, the layout as {masters[name]}")

# CLOCK NETWORK
clock_tree = set()
for net, connections in clock_nets.items():
    drivers = [inst for inst, pin in connections if inst != "PIN" and pin in DRIVER_PINS]
    ports = [pin for inst, pin in connections if inst == "PIN"]
    if len(drivers) > 1 or not drivers and not ports:
        fail(f"clock net {net} has {len(drivers)} cell drivers and {len(ports)} ports")
    for driver in drivers:
        if driver not in masters:
            fail(f"clock net {net} is driven by {driver}, which is not a component")
        if REGISTER.match(masters[driver]):
            fail(f"register {driver} drives clock net {net}, and generated clocks have no row")
        if not CLOCK_GATE.match(masters[driver]):
            clock_tree.add(driver)
clock_tree |= {name for name in masters if CLOCK_TREE_NAME.match(name)}


# GROUPS
def group_of(name, master):
    if CLOCK_GATE.match(master):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    if name.startswith("scan_lockup"):
        fail(f"lockup latch {name} is a {master}, not a register")
    if name in clock_tree:
        return "clock tree"
    if master.startswith("HB"):
        return "hold cells"
    if PORT_BUFFER_NAME.match(name):
        return "port buffers"
    if REPAIR_BUFFER_NAME.match(name):
        return "repair buffers"
    if REPAIR_LOGIC_NAME.match(name):
        return "repair logic"
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    if TOP_NAME.match(name):
        return "tile top"
    fail(f"cannot classify instance {name} ({master})")


dynamic = {key: 0.0 for key, _ in ROWS}
cells = {key: 0 for key, _ in ROWS}
leakage = {flavour: 0.0 for flavour in FLAVOURS.values()}
leaky_cells = {flavour: 0 for flavour in FLAVOURS.values()}
physical = 0
register_internal = 0.0
register_clock_internal = 0.0
for name, (master, internal, switching, leak) in power.items():
    if PHYSICAL.match(master):
        if internal or switching or leak:
            fail(f"physical cell {name} ({master}) has power")
        physical += 1
        continue
    group = group_of(name, master)
    suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if not suffix or suffix.group(1) not in FLAVOURS:
        fail(f"{name} ({master}) has no threshold flavour")
    flavour = FLAVOURS[suffix.group(1)]
    leakage[flavour] += leak
    leaky_cells[flavour] += 1

    # The clock-only run may differ from the power run only at the registers.
    _, clock_internal, clock_switching, clock_leak = clock_only[name]
    if not close(leak, clock_leak):
        fail(f"{name}: leakage differs between the two runs, so they did not read the same inputs")
    if group != "registers":
        if not (close(internal, clock_internal) and close(switching, clock_switching)):
            fail(f"{name}: the clock-only run changed a cell that is not a register")
        dynamic[group] += internal + switching
        cells[group] += 1
        continue
    if clock_switching > 1e-15:
        fail(f"{name}: a register output still toggles in the clock-only run")
    register_internal += internal
    register_clock_internal += clock_internal
    dynamic["register clock pins"] += clock_internal
    dynamic["registers"] += internal - clock_internal + switching
    cells["register clock pins"] += 1
    cells["registers"] += 1

if register_clock_internal > register_internal:
    fail(f"the register clock pins take {register_clock_internal * 1e3:.3f} mW, more than all the registers' "
         f"internal power {register_internal * 1e3:.3f} mW")

# TOTALS
total = sum(internal + switching + leak for _, internal, switching, leak in power.values())
table_total = sum(dynamic.values()) + sum(leakage.values())
if total <= 0 or not close(total, table_total):
    fail(f"the rows add up to {table_total * 1e3:.6f} mW and the instances to {total * 1e3:.6f} mW")
if args.expected_mw is not None and abs(total * 1e3 - args.expected_mw) > 0.02 * args.expected_mw:
    fail(f"the total {total * 1e3:.3f} mW misses the sign-off figure {args.expected_mw} mW by more than 2 %")

# TABLE
lines = [(label, cells[key], dynamic[key]) for key, label in ROWS if cells[key]]
lines += [(f"5   leakage, {flavour}", leaky_cells[flavour], leakage[flavour]) for flavour in FLAVOURS.values()]
width = max(len(label) for label, _, _ in lines)
rule = f"{'=' * width}  {'=' * 7}  {'=' * 7}  {'=' * 6}"
print(rule)
print(f"{'Group (rows 1 to 4 internal and switching)':{width}}  {'cells':>7}  {'mW':>7}  {'share':>6}")
print(rule)
for label, count, watts in lines:
    print(f"{label:{width}}  {count:>7,}  {watts * 1e3:>7.3f}  {watts / total:>6.1%}")
print(rule)
print(f"{'total':{width}}  {len(power) - physical:>7,}  {total * 1e3:>7.3f}  {1:>6.1%}")
print(rule)
print()
print(f"The total is the sum of the {len(power) - physical:,} cells of {args.instances}; "
      f"{physical:,} fill, decap and tap cells have no power model.")
print("Switching power is that of the net a cell drives. Leakage of every cell is in rows 5 alone,")
print("and the cells of rows 1c and 2 are the same registers, so the cell counts add up only over rows 1a to 4.")
print(f"Clock tree cells drive one of the {len(clock_nets):,} nets that the layout marks USE CLOCK, or are named clkbuf,")
print("clkload or clock_delay. Hold cells are HB masters and include port buffers sized to HB.")
print(f"Row 1c is the registers' internal power in {args.clock_only}, an evaluation with the same inputs")
print("in which every register pin but the clock keeps its duty and stops toggling. What remains is the")
print("energy of the clock pins. Row 2 is the rest of the registers' internal power and the switching of their outputs.")
