#!/usr/bin/env python3
# ============================================================================
# routed_picture.py
# Small PNG of a routed level with its clock trunk
# ============================================================================
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from netlist_reader import regional_gate

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--partition", help="cell name of a hardened partition")
parser.add_argument("--partition-def", help="the partition's DEF, for its own gate")
parser.add_argument("--wires", type=int, action="append", default=[], help="GDS layer of wiring to draw")
parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the size of an empty macro")
args = parser.parse_args()

GATE_MASTER = re.compile(r"^ICG")
REPEATER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")

# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_def(path, keep_nets=True):
    units = 1000
    components = {}
    nets = {}
    section = None
    net_name = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS") and keep_nets:
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and not match.group(2).startswith(("FILL", "DECAP", "TAP")):
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net_name = match.group(1)
                    nets[net_name] = []
                if net_name is not None:
                    nets[net_name] += re.findall(r"\( (\S+) (\S+) \)", line)
                    if line.rstrip().endswith(";"):
                        net_name = None
    return components, nets

components, nets = read_def(args.def_file)

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# Followed from the clock pin through repeaters up to each regional gate and
# partition pin.
driven = {}
for name, pins in nets.items():
    for inst, pin in pins:
        if inst != "PIN" and pin == "Y":
            driven[inst] = name

parent = {}
gates = []
partitions = []
pending = [(args.clock, None)]
seen = set()
while pending:
    net, driver = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    for inst, pin in nets.get(net, []):
        if inst == "PIN" or inst not in components or pin == "Y":
            continue
        master = components[inst][0]
        parent[inst] = driver
        if GATE_MASTER.match(master) and regional_gate(inst):
            gates.append(inst)
        elif args.partition and master == args.partition:
            partitions.append(inst)
        elif REPEATER_MASTER.match(master) and inst in driven:
            pending.append((driven[inst], inst))

# Only the repeaters on the way to a gate or a partition are drawn.
segments = set()
for inst in gates + partitions:
    while parent.get(inst) is not None:
        segments.add((parent[inst], inst))
        inst = parent[inst]

if not gates and not partitions:
    sys.exit(f"no regional gate found behind {args.clock}")

partition_gate = None
if partitions:
    own_components, _ = read_def(args.partition_def, keep_nets=False)
    own_gates = [component for name, component in own_components.items()
                 if GATE_MASTER.match(component[0]) and regional_gate(name)]
    if len(own_gates) != 1:
        sys.exit(f"expected one regional gate in {args.partition_def}, found {len(own_gates)}")
    partition_gate = own_gates[0][1:3]

# ----------------------------------------------------------------------------
# Overlay
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
overlay = layout.create_cell("OVERLAY")
top.insert(db.CellInstArray(overlay.cell_index(), db.Trans()))
trunk_layer = layout.layer(1000, 0)
gate_layer = layout.layer(1001, 0)
macro_layer = layout.layer(1002, 0)

# The SRAMs have no layout, so their outlines come from their LEF.
sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
for master, x, y, _ in components.values():
    if master in sizes:
        width, height = sizes[master]
        overlay.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
for name in sizes:
    if layout.has_cell(name) and layout.cell(name).is_empty():
        layout.delete_cell(layout.cell(name).cell_index())

def centre(inst):
    master, x, y, _ = components[inst]
    return x + 0.5, y + 0.5

for driver, load in segments:
    start, end = centre(driver), centre(load)
    if components[load][0] == args.partition:
        end = (components[load][1] + partition_gate[0], components[load][2] + partition_gate[1])
    path = db.DPath([db.DPoint(*start), db.DPoint(end[0], start[1]), db.DPoint(*end)], 2.0)
    overlay.shapes(trunk_layer).insert(path.to_itype(layout.dbu))

marks = [centre(g) for g in gates]
for inst in partitions:
    if components[inst][3] != "N":
        sys.exit(f"{inst} is not placed unmirrored")
    marks.append((components[inst][1] + partition_gate[0], components[inst][2] + partition_gate[1]))
die = top.dbbox()
half = max(die.width(), die.height()) / 90
for x, y in marks:
    overlay.shapes(gate_layer).insert(db.DBox(x - half, y - half, x + half, y + half).to_itype(layout.dbu))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.min_hier_levels = 1
view.add_missing_layers()
colours = {1000: 0xff2020, 1001: 0xffff00, 1002: 0x4060ff, 1: 0x606060}
wire_colours = [0x30a0ff, 0x40d040, 0xd040d0]
for number, colour in zip(args.wires, wire_colours):
    colours[number] = colour
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    number = props.source_layer
    if number in colours and props.source_datatype == 0:
        props.fill_color = colours[number]
        props.frame_color = colours[number]
        props.dither_pattern = 1 if number == 1002 else 0
        if number in args.wires:
            props.dither_pattern = 5
        props.width = 2 if number == 1002 else 1
    else:
        props.visible = False
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
height = int(args.width * die.height() / die.width())
view.save_image(args.png, args.width, height)
print(f"{len(gates)} regional gates in the level, {len(partitions)} partitions, {len(segments)} trunk segments")
