#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# LEF abstract read back and held to the GDS
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

import klayout.db as db

# Shapes listed per failed item, and shapes sought in the notch per layer
SHOWN = 5
NOTCH_SHAPES = 10000

# A bump's points are spaced 3.2 um along its strap, bumps 50 um apart
BUMP_GAP = 10.0

READ_BACK_TCL = r"""
foreach path $::env(KIT_LEFS) {
  read_lef $path
}
read_lef $::env(BLOCK_LEF)
read_verilog $::env(SCRATCH_NETLIST)
link_design abstract_check

set master [[ord::get_db] findMaster $::env(LEVEL)]
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 10.0
initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]

set inst [[ord::get_db_block] findInst u_block]
set x [expr {round($margin * $dbu)}]
set y [expr {round($margin * $dbu)}]
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM

set out [open $::env(DUMP) w]
set box [$inst getBBox]
puts $out "dbu $dbu"
puts $out "size [$master getWidth] [$master getHeight]"
puts $out "placed $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      puts $out [list pin [$mterm getName] [$mterm getSigType] [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
foreach shape [$master getObstructions] {
  puts $out [list obs [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
close $out
"""


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")
        if not passed:
            self.misses += 1

    def note(self, name, detail):
        print(f"NOTE  {name:<20} {detail}")


def um(value, units):
    return f"{value / units:.3f}"


def box_text(box, units):
    return f"({um(box.left, units)} {um(box.bottom, units)} {um(box.right, units)} {um(box.top, units)})"


# ----------------------------------------------------------------------------
# Kit layer map
# ----------------------------------------------------------------------------
def read_layer_map(path):
    """Layer names of the kit's LEF/DEF map, such as M1, M1.PIN, V0, DIEAREA."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not match:
        raise SystemExit(f"no LEF/DEF layer map in {path}")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
        names[name] = (int(layer), int(datatype))
    return names


def read_interconnect_layers(path):
    """Routing and cut layers of the technology LEF."""
    with open(path) as handle:
        text = handle.read()
    return set(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(?:ROUTING|CUT)\s*;", text, re.M))


# ----------------------------------------------------------------------------
# LEF read back in a scratch floorplan
# ----------------------------------------------------------------------------
def read_back(arguments, work):
    netlist = os.path.join(work, "scratch.v")
    script = os.path.join(work, "read_back.tcl")
    dump = os.path.join(work, "read_back.txt")
    log = os.path.join(work, "read_back.log")
    with open(netlist, "w") as handle:
        handle.write(f"module abstract_check ();\n  {arguments.level} u_block ();\nendmodule\n")
    with open(script, "w") as handle:
        handle.write(READ_BACK_TCL)
    if os.path.exists(dump):
        os.remove(dump)

    environment = dict(os.environ, KIT_LEFS=" ".join(arguments.kit_lef), BLOCK_LEF=arguments.lef,
                       SCRATCH_NETLIST=netlist, LEVEL=arguments.level, SITE=arguments.site, DUMP=dump)
    with open(log, "w") as handle:
        status = subprocess.run(arguments.pnr.split() + [script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    # The database reader only warns of a layer it does not know and drops the shape
    with open(log) as handle:
        errors = [line.strip() for line in handle if "[ERROR" in line or "[WARNING ODB-" in line]
    if status != 0 or errors or not os.path.exists(dump):
        return None, f"read back failed (status {status}), {errors[:3]}, see {log}"

    model = {"pins": defaultdict(lambda: {"use": "", "shapes": []}), "obs": []}
    with open(dump) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "dbu":
                model["dbu"] = int(float(words[1]))
            elif words[0] == "size":
                model["size"] = (int(words[1]), int(words[2]))
            elif words[0] == "placed":
                model["placed"] = [int(word) for word in words[1:]]
            elif words[0] == "pin":
                name = words[1].strip("{}")
                model["pins"][name]["use"] = words[2]
                model["pins"][name]["shapes"].append((words[3], tuple(int(word) for word in words[4:8])))
            elif words[0] == "obs":
                model["obs"].append((words[1], tuple(int(word) for word in words[2:6])))
    return model, log


def to_layout_units(model, scale):
    """LEF shapes as boxes in the GDS database unit."""
    def box(values):
        return db.Box(*(value * scale for value in values))
    pins = {name: {"use": pin["use"], "shapes": [(layer, box(values)) for layer, values in pin["shapes"]]}
            for name, pin in model["pins"].items()}
    obs = defaultdict(list)
    for layer, values in model["obs"]:
        obs[layer].append(box(values))
    return pins, obs


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def read_gds(path, level, names):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(level)
    if top is None:
        raise SystemExit(f"no cell {level} in {path}")
    by_number = {number: name for name, number in names.items()}
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = by_number.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
    return layout, top, layers


def gds_pins(layout, top, layers):
    """Pin shapes and labels of the top cell, by name."""
    shapes = defaultdict(list)
    labels = defaultdict(list)
    for index, name in layers.items():
        if name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                net = shape.property(1)
                if net is not None:
                    shapes[str(net)].append((name[:-4], shape.bbox()))
        elif name.endswith(".LABEL"):
            for shape in top.shapes(index).each():
                if shape.is_text():
                    text = shape.text
                    labels[text.string].append((name[:-6], db.Point(text.x, text.y)))
    return shapes, labels


def shapes_in(layout, top, index, region, limit):
    """Shapes of one layer that overlap a region by a positive area."""
    found = []
    iterator = db.RecursiveShapeIterator(layout, top, index, region, True)
    while not iterator.at_end() and len(found) < limit:
        shape = iterator.shape()
        if not shape.is_text():
            polygon = shape.polygon
            if polygon is not None:
                piece = db.Region(polygon.transformed(iterator.trans())) & region
                if not piece.is_empty() and piece.area() > 0:
                    found.append((iterator.cell().name, piece.bbox()))
        iterator.next()
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_outline(report, model, outline, units):
    width, height = model["size"]
    box = db.Box(0, 0, width * units["scale"], height * units["scale"])
    x, y, x1, y1, x2, y2 = model["placed"]
    report.check("read back", (x1 - x, y1 - y, x2 - x, y2 - y) == (0, 0, width, height),
                 f"placed once at ({x / model['dbu']:.3f} {y / model['dbu']:.3f}) um, "
                 f"box {(x2 - x1) / model['dbu']:.3f} x {(y2 - y1) / model['dbu']:.3f} um")
    report.check("outline", outline is not None and outline == box,
                 f"LEF size {box_text(box, units['gds'])}, GDS outline "
                 f"{box_text(outline, units['gds']) if outline is not None else 'missing'}")
    return box


def free_area(box, obs, pins):
    """Part of the box that each obstructed layer leaves free, as one region per layer."""
    free = {}
    for layer, rects in obs.items():
        covered = db.Region()
        for rect in rects:
            covered.insert(rect)
        for pin in pins.values():
            for pin_layer, rect in pin["shapes"]:
                if pin_layer == layer:
                    covered.insert(rect)
        free[layer] = (db.Region(box) - covered).merged()
    return free


def check_shape(report, box, free, expect_notch, units):
    """The partition is a full rectangle on every layer, the top an L on every layer."""
    gds = units["gds"]
    shapes = {layer: tuple(region.each()) for layer, region in free.items()}
    if not expect_notch:
        open_layers = sorted(layer for layer, polygons in shapes.items() if polygons)
        report.check("rectangle", not open_layers,
                     f"free area inside the box on {open_layers}" if open_layers
                     else f"obstruction over the whole box on {len(shapes)} layers")
        return None
    corners = {}
    for layer, polygons in shapes.items():
        corners[layer] = None
        if len(polygons) == 1 and polygons[0].is_box():
            cut = polygons[0].bbox()
            if cut.right == box.right and cut.top == box.top:
                corners[layer] = (cut.left, cut.bottom)
    found = set(corners.values())
    found = found.pop() if len(found) == 1 else None
    odd = sorted(layer for layer, corner in corners.items() if corner is None)
    report.check("L shape", found is not None,
                 f"one free notch at the northeast corner of every layer, x > {um(found[0], gds)}, "
                 f"y > {um(found[1], gds)} um" if found else
                 f"no common notch: {odd} leave no single free corner at the northeast"
                 if odd else "the layers leave notches of different sizes")
    if found is None:
        return None
    area = (box.width() * box.height() - (box.right - found[0]) * (box.top - found[1])) / gds ** 2
    report.note("area", f"L {area:.1f} um2 of the {box.width() * box.height() / gds ** 2:.1f} um2 box")
    return db.Box(found[0], found[1], box.right, box.top)


def check_pins(report, pins, gds_shapes, gds_labels, units):
    gds = units["gds"]
    lef_names = set(pins)
    gds_names = set(gds_shapes)
    report.check("pin names", lef_names == gds_names,
                 f"{len(lef_names)} pins in both" if lef_names == gds_names else
                 f"only in LEF {sorted(lef_names - gds_names)[:SHOWN]}, "
                 f"only in GDS {sorted(gds_names - lef_names)[:SHOWN]}")

    def shape_key(shape):
        layer, rect = shape
        return (layer, rect.left, rect.bottom, rect.right, rect.top)

    moved, unlabelled = [], []
    supply_count = 0
    for name in sorted(lef_names & gds_names):
        lef_shapes = sorted(map(shape_key, pins[name]["shapes"]))
        if pins[name]["use"] in ("POWER", "GROUND"):
            supply_count += len(lef_shapes)
            for layer, rect in pins[name]["shapes"]:
                if not any(layer == gds_layer and gds_rect.contains(rect.p1) and gds_rect.contains(rect.p2)
                           for gds_layer, gds_rect in gds_shapes[name]):
                    moved.append(f"{name} {layer} {box_text(rect, gds)}")
        else:
            if lef_shapes != sorted(map(shape_key, gds_shapes[name])):
                lef_text = [f"{layer} {box_text(rect, gds)}" for layer, rect in pins[name]["shapes"]]
                gds_text = [f"{layer} {box_text(rect, gds)}" for layer, rect in gds_shapes[name]]
                moved.append(f"{name} LEF {lef_text} GDS {gds_text}")
        if not any(layer == label_layer and rect.contains(point)
                   for layer, rect in gds_shapes[name] for label_layer, point in gds_labels.get(name, [])):
            unlabelled.append(name)
    report.check("pin shapes", not moved,
                 f"every signal pin equal to its GDS pin, {supply_count} supply pins on GDS supply pins"
                 if not moved else f"{len(moved)} differ: {moved[:SHOWN]}")
    report.check("pin labels", not unlabelled,
                 "a GDS label on a pin shape of each pin" if not unlabelled
                 else f"{len(unlabelled)} without a label: {unlabelled[:SHOWN]}")


def check_bumps(report, path, pins, units):
    gds = units["gds"]
    with open(path) as handle:
        text = handle.read()
    for rail in ("VDD", "VSS"):
        match = re.search(rf"^sources\.{rail}\s*=\s*\[(.*)\]\s*$", text, re.M)
        points = [(layer, round(float(x) * gds), round(float(y) * gds)) for layer, x, y in
                  re.findall(r'\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]', match.group(1))] if match else []
        if not points:
            report.check(f"bumps {rail}", False, f"no source points of {rail} in {path}")
            continue

        # Bumps as runs of points along one strap
        bumps = []
        for layer, x, y in sorted(points, key=lambda point: (point[1], point[2])):
            last = bumps[-1] if bumps else None
            if last and last["x"] == x and last["layer"] == layer and y - last["y"][-1] <= BUMP_GAP * gds:
                last["y"].append(y)
            else:
                bumps.append({"layer": layer, "x": x, "y": [y]})

        shapes = pins.get(rail, {"shapes": []})["shapes"]
        unmatched = []
        used = set()
        for bump in bumps:
            holders = [index for index, (layer, rect) in enumerate(shapes)
                       if layer == bump["layer"] and all(rect.contains(db.Point(bump["x"], y)) for y in bump["y"])
                       and rect.center().x == bump["x"]]
            if len(holders) != 1:
                unmatched.append(f"({um(bump['x'], gds)} {um(bump['y'][0], gds)})")
            used.update(holders)
        spare = [f"{layer} {box_text(rect, gds)}" for index, (layer, rect) in enumerate(shapes) if index not in used]
        report.check(f"bumps {rail}", not unmatched and not spare,
                     f"{len(bumps)} bumps, each on one {rail} pin centred on it" if not unmatched and not spare
                     else f"{len(unmatched)} bumps without a pin {unmatched[:SHOWN]}, "
                          f"{len(spare)} pins without a bump {spare[:SHOWN]}")


def check_coverage(report, layout, top, layers, obs, pins, box, kit_layers):
    """Every GDS shape on a LEF layer lies under an obstruction or a pin of that layer."""
    uncovered_layers = []
    compared = set()
    for index, name in sorted(layers.items(), key=lambda item: item[1]):
        base = name.split(".")[0]
        if base not in kit_layers or name.endswith(".LABEL") or top.bbox_per_layer(index).empty():
            continue
        compared.add(base)
        covered = db.Region()
        for rect in obs.get(base, []):
            covered.insert(rect)
        for pin in pins.values():
            for layer, rect in pin["shapes"]:
                if layer == base:
                    covered.insert(rect)
        reach = db.Region(box + top.bbox_per_layer(index).enlarged(1, 1)) - covered
        found = shapes_in(layout, top, index, reach, SHOWN)
        if found:
            uncovered_layers.append(f"{name}: " + ", ".join(f"{cell} {box_text(rect, 1 / layout.dbu)}"
                                                          for cell, rect in found[:2]))
    report.check("obstructions", not uncovered_layers,
                 f"every shape under an obstruction or pin on {' '.join(sorted(compared, key=layer_order))}"
                 if not uncovered_layers else f"shapes outside on {len(uncovered_layers)} layers: "
                 + "; ".join(uncovered_layers[:SHOWN]))


def check_lef_notch(report, notch, obs, pins, units):
    gds = units["gds"]
    region = db.Region(notch)
    in_lef = [(layer, (db.Region(rect) & region).bbox()) for layer, rects in obs.items() for rect in rects
              if not (db.Region(rect) & region).is_empty()]
    in_lef += [(layer, (db.Region(rect) & region).bbox()) for pin in pins.values()
               for layer, rect in pin["shapes"] if not (db.Region(rect) & region).is_empty()]
    report.check("notch in LEF", not in_lef,
                 f"no obstruction or pin over x > {um(notch.left, gds)}, y > {um(notch.bottom, gds)} um"
                 if not in_lef else f"{len(in_lef)} shapes reach into the notch, {reach_text(in_lef, notch, gds)}")


def check_gds_notch(report, item, layout, top, layers, notch, kit_layers, units):
    gds = units["gds"]
    region = db.Region(notch)

    # Layers that only the top cell holds and the kit's map does not name are
    # the DEF reader's placement blockages and regions, not mask layers.
    below = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index():
            below.update(index for index in layers if not cell.bbox_per_layer(index).empty())
    skipped = sorted(name for index, name in layers.items()
                     if name == "DIEAREA" or (name.split(".")[0] not in kit_layers and index not in below))
    in_gds = []
    for index, name in sorted(layers.items(), key=lambda item: item[1]):
        if name in skipped:
            continue
        in_gds += [(name, rect) for cell, rect in shapes_in(layout, top, index, region, NOTCH_SHAPES)]
    report.check(item, not in_gds,
                 f"no shape over x > {um(notch.left, gds)}, y > {um(notch.bottom, gds)} um on any layer "
                 f"but {' '.join(skipped)}" if not in_gds
                 else f"{len(in_gds)} shapes reach into the notch, {reach_text(in_gds, notch, gds)}")


def reach_text(found, notch, gds):
    """Depth of the deepest shape in the notch, by layer, measured from its nearer edge."""
    depth = defaultdict(int)
    for layer, rect in found:
        depth[layer] = max(depth[layer], min(rect.right - notch.left, rect.top - notch.bottom))
    deepest = sorted(depth.items(), key=lambda item: -item[1])
    return "deepest " + ", ".join(f"{layer} {um(value, gds)} um" for layer, value in deepest[:SHOWN])


def layer_order(name):
    match = re.match(r"([MV])(\d+)$", name)
    return (int(match.group(2)) * 2 + (1 if match.group(1) == "M" else 0), name) if match else (-1, name)


def summarize_pins(report, pins, box, units):
    """Pins by edge and layer, for the integration notes."""
    gds = units["gds"]
    sides = defaultdict(lambda: defaultdict(int))
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            if pin["use"] in ("POWER", "GROUND"):
                side = "supply"
            elif rect.left == box.left:
                side = "west"
            elif rect.right == box.right:
                side = "east"
            elif rect.bottom == box.bottom:
                side = "south"
            elif rect.top == box.top:
                side = "north"
            else:
                side = f"inside ({name} at {um(rect.center().x, gds)} {um(rect.center().y, gds)})"
            sides[side][layer] += 1
    for side in sorted(sides):
        report.note("pins", f"{side:<8} " + ", ".join(f"{count} on {layer}"
                                                      for layer, count in sorted(sides[side].items())))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Read a LEF abstract back and compare it with the GDS.")
    parser.add_argument("--level", required=True, help="block name, the GDS top cell and LEF macro")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--kit-lef", action="append", required=True, help="technology LEF first, then a cell LEF")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--pnr", required=True, help="place-and-route command that takes a Tcl script")
    parser.add_argument("--work", required=True, help="folder for the scratch design and its log")
    parser.add_argument("--bumps", help="bump sites of the top (TOML)")
    parser.add_argument("--notch", nargs=2, type=float, metavar=("X", "Y"),
                        help="notch corner in um that must stay free, top only")
    arguments = parser.parse_args()

    report = Report()
    inputs = [arguments.lef, arguments.gds, arguments.layer_map] + arguments.kit_lef
    inputs += [arguments.bumps] if arguments.bumps else []
    absent = [path for path in inputs if not os.path.exists(path)]
    if absent:
        report.check("inputs", False, f"missing {absent}")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    print(f"{arguments.level}: {arguments.lef} against {arguments.gds}")

    # LEF as the router reads it
    model, detail = read_back(arguments, arguments.work)
    if model is None:
        report.check("read back", False, detail)
        return 1
    names = read_layer_map(arguments.layer_map)
    kit_layers = {name for name in names if "." not in name} & read_interconnect_layers(arguments.kit_lef[0])
    layout, top, layers = read_gds(arguments.gds, arguments.level, names)
    gds_units = round(1 / layout.dbu)
    if gds_units % model["dbu"]:
        raise SystemExit(f"GDS unit 1/{gds_units} um is no multiple of the LEF unit 1/{model['dbu']} um")
    units = {"gds": gds_units, "scale": gds_units // model["dbu"]}
    pins, obs = to_layout_units(model, units["scale"])

    # Outline
    outline_index = next((index for index, name in layers.items() if name == "DIEAREA"), None)
    outline = None
    if outline_index is not None and not top.shapes(outline_index).is_empty():
        outline = top.bbox_per_layer(outline_index)
    box = check_outline(report, model, outline, units)
    free = free_area(box, obs, pins)
    lef_notch = check_shape(report, box, free, arguments.notch is not None, units)

    # Pins
    gds_shapes, gds_labels = gds_pins(layout, top, layers)
    check_pins(report, pins, gds_shapes, gds_labels, units)
    if arguments.bumps:
        check_bumps(report, arguments.bumps, pins, units)

    # Obstructions
    check_coverage(report, layout, top, layers, obs, pins, box, kit_layers)
    report.note("layers", f"LEF obstructions on {' '.join(sorted(obs, key=layer_order))}")
    other = sorted({name.split(".")[0] for index, name in layers.items()
                    if name.split(".")[0] not in kit_layers and name != "DIEAREA"})
    report.note("not compared", f"front-end and marker layers {' '.join(other)}")

    # Notch that the LEF leaves free, then the one promised to the PLL
    if lef_notch is not None:
        check_gds_notch(report, "free notch in GDS", layout, top, layers, lef_notch, kit_layers, units)
    if arguments.notch:
        notch = db.Box(round(arguments.notch[0] * gds_units), round(arguments.notch[1] * gds_units),
                       box.right, box.top)
        check_lef_notch(report, notch, obs, pins, units)
        check_gds_notch(report, "notch in GDS", layout, top, layers, notch, kit_layers, units)

    summarize_pins(report, pins, box, units)
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
