#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets on a placed DEF
# ============================================================================

import argparse
import os
import re
import sys

PARTITION = "port_group"
TOP = "bulwark_fe"

TARGET_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 5.0

# The partition's outline is fixed at RTL freeze. A placed utilization
# outside the target is a miss unless signoff/pending lists it under this
# key, with the measured figure.
UTILIZATION_KEY = "own_floorplan:port_group:utilization"
FROZEN_CORE_SIDE = 89.64
FROZEN_CORE_UM2 = FROZEN_CORE_SIDE * FROZEN_CORE_SIDE
CHANNEL_MAX = 12.0
CHAIN_MAX = 1000
HALO_MIN = 1.0
TOP_LAYER = {PARTITION: "M5", TOP: "M7"}
ROTATED = {"E", "W", "FE", "FW"}
PARTITION_ORIENTS = {"N", "FS"}
CORE_CLK_REACH = 5.0
EDGE_REACH = 20.0
REPEATERS = ("BUF", "INV", "CKINV", "HB")

PLATFORM_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_64x256.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    layout = {
        "design": None, "units": 1000.0, "die": None, "rows": [],
        "components": {}, "pins": {}, "blockages": [], "nets": {},
    }
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    layout["design"] = match.group(1) if match else None
    match = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    units = float(match.group(1)) if match else 1000.0
    layout["units"] = units
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if match:
        layout["die"] = tuple(int(value) / units for value in match.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout["rows"].append((x / units, y / units, count_x * step_x / units))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["status"] = word
                    entry["x"] = int(words[index + 2]) / units
                    entry["y"] = int(words[index + 3]) / units
                    entry["orient"] = words[index + 5]
            layout["components"][words[1]] = entry

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            entry = {"net": None, "layer": None, "x": None, "y": None, "use": None}
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER") and entry["x"] is None:
                    entry["x"] = int(words[index + 2]) / units
                    entry["y"] = int(words[index + 3]) / units
            layout["pins"][words[1]] = entry

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement, re.S)
            if match:
                kind = match.group(2) if match.group(2) else "PLACEMENT"
                rect = tuple(int(value) / units for value in match.groups()[2:])
                layout["blockages"].append((kind, rect))

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layout["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    return layout


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def contains(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_edge(pin, die):
    x, y = pin["x"], pin["y"]
    tolerance = 0.5
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, pending):
        self.misses = 0
        self.pending = pending

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.misses += 1

    # A listed miss stays open only while its row names the measured figure,
    # and a row under which nothing fails is itself a miss.
    def listed(self, name, passed, detail, key, figure):
        row = self.pending.get(key)
        if passed:
            self.check(name, row is None, detail if row is None else f"{detail}; remove the row {key}")
        elif row is None:
            self.check(name, False, f"{detail}; no row {key}")
        elif figure not in row:
            self.check(name, False, f"{detail}; the row {key} does not give {figure}")
        else:
            print(f"OPEN  {name:<24} {detail}; listed as {key}")


def read_pending(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_setting(path, pattern):
    if not os.path.exists(path):
        return None
    with open(path) as script:
        match = re.search(pattern, script.read(), re.M)
    return match.group(1) if match else None


def check_settings(report, level, flow_dir):
    floorplan = os.path.join(flow_dir, level, "floorplan.tcl")
    layers = read_setting(floorplan, r"^\s*set_routing_layers\s+-signal\s+M\d+-(M\d+)")
    clock_layers = read_setting(floorplan, r"^\s*set_routing_layers\s+.*-clock\s+M\d+-(M\d+)")
    wanted = TOP_LAYER[level]
    report.check("routing layers", layers == wanted and clock_layers == wanted,
                 f"signal top {layers}, clock top {clock_layers}, wanted {wanted}")

    chain_max = read_setting(os.path.join(flow_dir, "scan_stitch.tcl"), r"^\s*set\s+chain_max\s+(\d+)")
    report.check("chain length setting", chain_max is not None and int(chain_max) <= CHAIN_MAX,
                 f"chain_max {chain_max}, limit {CHAIN_MAX}")

    if level == PARTITION:
        side = read_setting(floorplan, r"^\s*set\s+core_side\s+([\d.]+)")
        report.check("outline setting", side is not None and abs(float(side) - FROZEN_CORE_SIDE) < 0.001,
                     f"core_side {side} um, frozen {FROZEN_CORE_SIDE} um")
    else:
        channel = read_setting(floorplan, r"^\s*set\s+channel\s+([\d.]+)")
        report.check("channel setting", channel is not None and float(channel) <= CHANNEL_MAX,
                     f"channel {channel} um, limit {CHANNEL_MAX}")


# ----------------------------------------------------------------------------
# Utilization, taps and pin layers
# ----------------------------------------------------------------------------
def check_cells(report, level, layout, sizes, classes):
    missing = sorted({c["master"] for c in layout["components"].values() if c["master"] not in sizes})
    report.check("cell views", not missing, f"{len(missing)} masters without a LEF size {missing[:3]}")
    unplaced = [name for name, c in layout["components"].items() if c["x"] is None]
    report.check("placement", not unplaced, f"{len(unplaced)} unplaced components {unplaced[:3]}")
    taps = sum(1 for c in layout["components"].values() if c["master"].startswith("TAPCELL"))
    report.check("taps", taps > 0, f"{taps} tap cells")

    wanted = layer_number(TOP_LAYER[level])
    high = [name for name, pin in layout["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and layer_number(pin["layer"]) > wanted]
    report.check("pin layers", not high, f"{len(high)} signal pins above {TOP_LAYER[level]} {high[:3]}")

    if level != PARTITION or missing:
        return
    core = sum(width * 0.27 for _, _, width in layout["rows"])
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"].values()
                if classes.get(c["master"]) == "CORE")
    utilization = 100.0 * cells / core if core else 0.0
    report.check("frozen outline", abs(core - FROZEN_CORE_UM2) < 1.0,
                 f"core rows {core:.1f} um2, frozen {FROZEN_CORE_UM2:.1f} um2")
    figure = f"{utilization:.1f}%"
    report.listed("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{figure} of {core:.0f} um2, wanted {TARGET_UTILIZATION:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}",
                  UTILIZATION_KEY, figure)


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
def partition_side(name):
    if re.match(r"(link\d|pg_clk$|pg_rst_n$)", name):
        return "west_low"
    if re.match(r"(desc_|fetch_|beat_|core_ready$|core_clk$|core_rst_n$|scan_)", name):
        return "north"
    return None


def top_side(name):
    match = re.match(r"(?:link(\d)_|pg_clk(\d)$|pg_rst_n(\d)$)", name)
    if match:
        link = next(int(group) for group in match.groups() if group is not None)
        partition = link // 2 if name.startswith("link") else link
        return "west" if partition < 2 else "south"
    if name.startswith("xbar_"):
        return "north_west"
    if name.startswith(("reach_", "mgmt_")):
        return "east_south"
    if name == "core_clk":
        return "notch_corner"
    return None


def check_pins(report, level, layout, notch):
    die = layout["die"]
    wrong = []
    unplaced = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = partition_side(base) if level == PARTITION else top_side(base)
        edge = pin_edge(pin, die)
        if side is None:
            good = edge != "inside"
        elif side == "west_low":
            good = edge == "west" and pin["y"] <= (die[1] + die[3]) / 2
        elif side == "north_west":
            good = edge == "north" and notch is not None and pin["x"] < notch[0]
        elif side == "east_south":
            good = edge == "east" and notch is not None and pin["y"] < notch[1]
        elif side == "notch_corner":
            good = (notch is not None and edge == "inside"
                    and abs(pin["x"] - notch[0]) <= CORE_CLK_REACH and abs(pin["y"] - notch[1]) <= CORE_CLK_REACH
                    and not (pin["x"] > notch[0] and pin["y"] > notch[1]))
        else:
            good = edge == side
        if not good:
            wrong.append(f"{name} ({edge})")
    report.check("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.check("pin sides", not wrong, f"{len(wrong)} pins off their interface's edge {wrong[:4]}")


# ----------------------------------------------------------------------------
# Notch, macros and partitions
# ----------------------------------------------------------------------------
def find_notch(layout):
    die = layout["die"]
    for kind, rect in layout["blockages"]:
        if (kind == "PLACEMENT" and abs(rect[2] - die[2]) < 0.5 and abs(rect[3] - die[3]) < 0.5
                and 0.4 * die[2] <= rect[0] <= 0.6 * die[2] and 0.4 * die[3] <= rect[1] <= 0.6 * die[3]):
            return rect
    return None


def check_notch(report, layout, notch):
    report.check("notch placement", notch is not None,
                 f"placement blockage over the northeast quarter: {notch}")
    if notch is None:
        return
    blocked = {kind for kind, rect in layout["blockages"]
               if kind != "PLACEMENT" and contains(rect, (notch[0] + 0.2, notch[1] + 0.2, notch[2], notch[3]))}
    missing = [f"M{number}" for number in range(1, 10) if f"M{number}" not in blocked]
    report.check("notch routing", not missing,
                 f"routing blockage missing on {missing}" if missing else "M1 to M9 blocked over the notch")


def check_macros(report, level, layout, sizes, classes, notch):
    die = layout["die"]
    macros = {name: c for name, c in layout["components"].items() if classes.get(c["master"]) == "BLOCK"}
    if level == PARTITION:
        report.check("macros", not macros, f"{len(macros)} blocks in the partition")
        return

    rotated = [name for name, c in macros.items() if c["orient"] in ROTATED]
    report.check("macro orientation", not rotated, f"{len(rotated)} of {len(macros)} turned by 90 degrees {rotated[:3]}")

    boxes = {name: component_box(c, sizes) for name, c in macros.items()}
    outside = [name for name, box in boxes.items() if not contains(die, box)]
    in_notch = [name for name, box in boxes.items() if notch is not None and overlaps(box, notch)]
    report.check("macros inside die", not outside and not in_notch,
                 f"{len(outside)} outside the die, {len(in_notch)} in the notch")

    placement = [rect for kind, rect in layout["blockages"] if kind == "PLACEMENT"]
    bare = []
    for name, box in boxes.items():
        grown = (box[0] - HALO_MIN, box[1] - HALO_MIN, box[2] + HALO_MIN, box[3] + HALO_MIN)
        if not any(contains(rect, grown, 0.01) for rect in placement):
            bare.append(name)
    report.check("halos", not bare, f"{len(bare)} of {len(boxes)} blocks without a {HALO_MIN} um keep-out {bare[:3]}")

    partitions = {name: c for name, c in macros.items() if c["master"] == PARTITION}
    report.check("partition count", len(partitions) == 4, f"{len(partitions)} instances of {PARTITION}")
    flipped = [f"{name} {c['orient']}" for name, c in partitions.items() if c["orient"] not in PARTITION_ORIENTS]
    report.check("partition orientation", not flipped, f"R0 or MX only {flipped}")
    if len(partitions) != 4:
        return

    boxes = {re.sub(r".*(\d)$", r"\1", name): boxes[name] for name in partitions}
    gaps = {
        "0 over 1": boxes["0"][1] - boxes["1"][3],
        "1 to 2": boxes["2"][0] - boxes["1"][2],
        "2 to 3": boxes["3"][0] - boxes["2"][2],
    }
    bad = {pair: round(gap, 3) for pair, gap in gaps.items() if not 0 < gap <= CHANNEL_MAX}
    report.check("partition channels", not bad,
                 f"gaps {', '.join(f'{pair} {gap:.2f}' for pair, gap in gaps.items())} um, limit {CHANNEL_MAX}")

    west = all(boxes[index][0] - die[0] <= EDGE_REACH for index in "01")
    south = all(boxes[index][1] - die[1] <= EDGE_REACH for index in "123")
    report.check("partition edges", west and south,
                 f"port_group0 and 1 on the west edge {west}, 1 to 3 on the south edge {south}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def check_chains(report, layout):
    pins_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault(instance, {})[pin] = net
    components = layout["components"]

    def next_stops(net, seen):
        # scan inputs and scan-out ports reached through buffers and inverters
        stops = []
        for instance, pin in layout["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("port", pin))
                continue
            master = components.get(instance, {}).get("master", "")
            if pin == "SI" and master.startswith("SDFH"):
                stops.append(("flop", instance))
            elif pin == "A" and master.startswith(REPEATERS) and instance not in seen:
                seen.add(instance)
                output = pins_of.get(instance, {}).get("Y")
                if output:
                    stops.extend(next_stops(output, seen))
        return stops

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    chained = set()
    lengths = {}
    faults = []
    for port in sorted(layout["pins"], key=lambda name: [int(n) for n in re.findall(r"\d+", name)]):
        if not port.startswith("scan_in["):
            continue
        net = layout["pins"][port]["net"]
        stops = next_stops(net, set()) if net else []
        if not stops:
            continue
        index = port[len("scan_in["):-1]
        length = 0
        last = None
        while True:
            flops = [name for kind, name in stops if kind == "flop"]
            ports = [name for kind, name in stops if kind == "port"]
            if len(flops) + len(ports) != 1:
                faults.append(f"chain {index} forks or breaks after {last}")
                break
            if ports:
                if ports[0] != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {ports[0]}")
                break
            last = flops[0]
            if last in chained:
                faults.append(f"chain {index} loops at {last}")
                break
            chained.add(last)
            length += 1
            stops = next_stops(pins_of.get(last, {}).get("QN"), set())
        lengths[index] = length
        if last and "stage1" in last:
            faults.append(f"chain {index} ends on synchronizer stage {last}")

    loose = scan_flops - chained
    report.check("chains present", bool(lengths) and not loose,
                 f"{len(lengths)} chains, {len(chained)} of {len(scan_flops)} scan flops stitched")
    longest = max(lengths.values(), default=0)
    report.check("chain length", longest <= CHAIN_MAX,
                 f"longest {longest} flops, limit {CHAIN_MAX}; "
                 + " ".join(f"{index}:{length}" for index, length in lengths.items()))
    report.check("chain ends", not faults, "; ".join(faults[:4]) if faults else "every chain ends on its own scan_out")
    plain = sorted({c["master"] for c in components.values()
                    if re.match(r"(DFF|DHL|DLL)", c["master"]) and not c["master"].startswith("DFFASR")})
    report.check("scan swap", not plain, f"flops without scan {plain}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (the partition)")
    parser.add_argument("--pending", default="signoff/pending", help="open items, a row each")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    lefs = [os.path.join(arguments.platform, path) for path in PLATFORM_LEFS] + arguments.lef
    absent = [path for path in lefs + [arguments.def_file, arguments.pending] if not os.path.exists(path)]
    if absent:
        print(f"FAIL  inputs                   missing {absent}")
        return 1

    sizes, classes = read_lef_sizes(lefs)
    layout = read_def(arguments.def_file)
    level = layout["design"]
    report = Report(read_pending(arguments.pending))
    if level not in (PARTITION, TOP) or layout["die"] is None:
        report.check("design", False, f"design {level}, die {layout['die']}")
        return 1
    print(f"{level}: {arguments.def_file}")

    check_settings(report, level, arguments.flow)
    check_cells(report, level, layout, sizes, classes)
    notch = find_notch(layout) if level == TOP else None
    if level == TOP:
        check_notch(report, layout, notch)
    check_macros(report, level, layout, sizes, classes, notch)
    check_pins(report, level, layout, notch)
    check_chains(report, layout)

    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
