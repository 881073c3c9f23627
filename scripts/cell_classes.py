#!/usr/bin/env python3
# ============================================================================
# cell_classes.py
# Cell counts by class at each flow stage
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

from netlist_reader import FLOP, GATE, NetlistError, PHYSICAL, kit_cell, read_netlist, regional_gate, top_module

TOP = "bulwark_fe"
PARTITION = "port_group"
LEVELS = (PARTITION, TOP)
MACRO = re.compile(r"^fakeram")

STAGES = (
    ("synth", "synth/synth.v"),
    ("place", "3_place.def"),
    ("cts",   "4_cts.def"),
    ("final", "final/6_final.def"),
)

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
CLASSES = (
    ("flop",      "flops"),
    ("flop_inv",  "inverters on flop QN"),
    ("logic",     "other synthesized logic"),
    ("hold",      "hold buffers"),
    ("repair",    "repair cells"),
    ("port",      "port and scan-out buffers"),
    ("clock",     "clock gates and tree"),
    ("igate",     "inferred clock gates"),
    ("tie",       "tie cells"),
)
APART = (
    ("physical",  "physical only (not in cells)"),
    ("macro",     "SRAM macros"),
    ("partition", "partition instances"),
)

HEADER = """\
Cell classes by level and stage
Inverters on flop QN are synthesized INV cells whose A input is on a net
driven by a flop's QN pin. They are not counted again in other synthesized
logic. Clock gates and tree are the regional gates (ICGs named u_icg) and the
clock tree buffers, and inferred clock gates are every other ICG. Taps,
fillers and decaps are counted apart and are not in the cells total, nor are
SRAM macros and partition instances."""

# ----------------------------------------------------------------------------
# Names written after synthesis
# ----------------------------------------------------------------------------
# Every instance name that synthesis did not write must match one of these.
# The inverters that the floorplan adds where it stores a register inverted
# count with the synthesized logic.
# A clock tree delay buffer takes the name of the net it pads, which can be a
# gated clock net named by synthesis, so the delay suffix is matched on any
# name and ahead of the synthesis names.
FLOW_NAMES = (
    # prefix                   pattern                                  class
    ("hold",                   r"hold\d+",                              "hold"),
    ("rebuffer",               r"rebuffer\d+",                          "repair"),
    ("load_slew",              r"load_slew\d+",                         "repair"),
    ("max_length",             r"max_length\d+",                        "repair"),
    ("max_cap",                r"max_cap\d+",                           "repair"),
    ("split",                  r"split\d+",                             "repair"),
    ("wire",                   r"wire\d+",                              "repair"),
    ("remap",                  r"remap\d+",                             "repair"),
    ("polarity_inverter_",     r"polarity_inverter_\d+",                "synthesis"),
    ("input",                  r"input\d+",                             "port"),
    ("output",                 r"output\d+",                            "port"),
    ("scan_out_buffer_",       r"scan_out_buffer_\d+",                  "port"),
    ("input_pin_buffer_",      r"input_pin_buffer_\d+",                 "port"),
    ("clkbuf_",                r"clkbuf_\S+",                           "clock"),
    ("clkload",                r"clkload\d+",                           "clock"),
    ("clock_trunk_",           r"clock_trunk_(?:root|\d+_\d+|\d+_delay\d+)", "clock"),
    ("clock_ungated",          r"clock_ungated",                        "clock"),
    ("clock_direct_",          r"clock_direct_\d+",                     "clock"),
    ("clock_small_",           r"clock_small_\d+",                      "clock"),
    ("clock_gate_feed_",       r"clock_gate_feed_\d+",                  "clock"),
    ("clock_gates_",           r"clock_gates_\d+",                      "clock"),
    ("clock_sram_",            r"clock_sram_\d+",                       "clock"),
    ("clock_gate_pad_",        r"clock_gate_pad_\d+_\d+",               "clock"),
    ("core_clk_ungated_",      r"core_clk_ungated_(?:buffer|delay)\d+", "clock"),
    ("*_delay",                r"\S+_delay\d+",                         "clock"),
    ("PHY_EDGE_ROW_",          r"PHY_EDGE_ROW_\S+",                     "physical"),
    ("TAP_TAPCELL_ROW_",       r"TAP_TAPCELL_ROW_\S+",                  "physical"),
    ("FILLER_",                r"FILLER_\S+",                           "physical"),
)

# One pattern for the whole table, because the top's fillers run to millions
FLOW_PATTERN = re.compile("|".join(f"(?P<row{index}>{pattern})$" for index, (_, pattern, _) in enumerate(FLOW_NAMES)))

# Synthesis names its registers and wrapped cells after the RTL hierarchy
# (a dot or a dollar sign) and every other cell _N_.
SYNTHESIS_NAME = re.compile(r"^_\d+_$|[.$]")


class CheckError(Exception):
    pass


def gate_class(name):
    return "clock" if regional_gate(name) else "igate"


def name_class(name):
    match = FLOW_PATTERN.match(name)
    if match is not None:
        prefix, _, kind = FLOW_NAMES[int(match.lastgroup[3:])]
        return prefix, kind
    if SYNTHESIS_NAME.search(name):
        return "synthesis", "synthesis"
    return None, None


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_synthesis(path):
    module = top_module(read_netlist(path))
    instances = []
    nets = defaultdict(list)
    pins = {}
    for instance in module.instances:
        instances.append((instance.name, instance.cell))
        pins[instance.name] = set(instance.pins)
        for pin, expression in instance.pins.items():
            if expression is not None and expression[0] == "net":
                nets[expression[1]].append((instance.name, pin))
    return module.name, instances, nets, pins


def def_section(text, keyword, path):
    header = text.find(f"\n{keyword} ")
    if header < 0:
        raise CheckError(f"{path}: no {keyword} section")
    header += 1
    header_end = text.find("\n", header)
    fields = text[header:header_end].split()
    if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
        raise CheckError(f"{path}, line {line_number(text, header)}: cannot read the {keyword} header")
    end = text.find(f"\nEND {keyword}", header_end)
    if end < 0:
        raise CheckError(f"{path}: file ends inside {keyword}")
    return int(fields[1]), header_end, text[header_end:end]


def line_number(text, offset):
    return text.count("\n", 0, offset) + 1


def statement_line(text, start, statements, index):
    offset = start + sum(len(statement) + 1 for statement in statements[:index])
    offset += len(statements[index]) - len(statements[index].lstrip())
    return line_number(text, offset)


def read_def(path):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    if "#" in text:
        text = re.sub(r"^[ \t]*#.*$", "", text, flags=re.MULTILINE)
    design = re.search(r"^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;", text, re.MULTILINE)

    # Components, one statement per instance
    declared, start, body = def_section(text, "COMPONENTS", path)
    statements = body.split(";")
    if statements[-1].strip():
        raise CheckError(f"{path}, line {statement_line(text, start, statements, len(statements) - 1)}: "
                         "the last component has no closing ';'")
    instances = []
    for index, statement in enumerate(statements[:-1]):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-" or (len(fields) > 3 and fields[3] != "+"):
            raise CheckError(f"{path}, line {statement_line(text, start, statements, index)}: "
                             f"cannot read component {' '.join(fields)!r}")
        instances.append((fields[1], fields[2]))
    if len(instances) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} but holds {len(instances)}")

    # Nets, where only the connections ahead of the first + are read
    declared, start, body = def_section(text, "NETS", path)
    statements = body.split(";")
    if statements[-1].strip():
        raise CheckError(f"{path}, line {statement_line(text, start, statements, len(statements) - 1)}: "
                         "the last net has no closing ';'")
    nets = defaultdict(list)
    pins = defaultdict(set)
    for index, statement in enumerate(statements[:-1]):
        fields = statement.split("+", 1)[0].split()
        if (len(fields) < 2 or fields[0] != "-" or len(fields) % 4 != 2
                or any(mark != "(" for mark in fields[2::4]) or any(mark != ")" for mark in fields[5::4])):
            raise CheckError(f"{path}, line {statement_line(text, start, statements, index)}: "
                             f"cannot read net {' '.join(fields[:8])!r}")
        for name, pin in zip(fields[3::4], fields[4::4]):
            if name != "PIN":
                nets[fields[1]].append((name, pin))
                pins[name].add(pin)
    if len(statements) - 1 != declared:
        raise CheckError(f"{path}: NETS declares {declared} but holds {len(statements) - 1}")

    return design and design.group(1), instances, nets, pins


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def classify(path, instances, nets, pins):
    kinds = {}
    for master in {master for _, master in instances}:
        cell, _ = kit_cell(master)
        if master == PARTITION:
            kinds[master] = ("partition", None)
        elif MACRO.match(master):
            kinds[master] = ("macro", None)
        elif cell is None:
            kinds[master] = (None, None)
        elif PHYSICAL.match(cell):
            kinds[master] = ("physical", cell)
        elif FLOP.match(cell):
            kinds[master] = ("flop", cell)
        elif GATE.match(cell):
            kinds[master] = ("clock", cell)
        elif cell.startswith("TIE"):
            kinds[master] = ("tie", cell)
        else:
            kinds[master] = ("logic", cell)
    masters = dict(instances)

    # Flop outputs
    flops = {name for name, master in instances if kinds[master][0] == "flop"}
    for name in flops:
        if "QN" not in pins.get(name, ()):
            raise CheckError(f"{path}: flop {name} ({masters[name]}) has no QN pin on any net")
    flop_inverters = set()
    for connections in nets.values():
        if not any(pin == "QN" and name in flops for name, pin in connections):
            continue
        for name, pin in connections:
            if pin == "A" and name in masters and (kinds[masters[name]][1] or "").startswith("INV"):
                flop_inverters.add(name)

    counts = Counter()
    prefixes = Counter()
    for name, master in instances:
        master_kind, cell = kinds[master]
        if master_kind in ("partition", "macro"):
            counts[master_kind] += 1
            continue
        if master_kind is None:
            raise CheckError(f"{path}: {name} is a {master}, which is no kit cell, SRAM or partition")

        prefix, kind = name_class(name)
        if kind is None:
            raise CheckError(f"{path}: instance {name} ({master}) has a name prefix that is not in the class table")
        prefixes[prefix] += 1
        if (kind == "physical") != (master_kind == "physical"):
            raise CheckError(f"{path}: instance {name} is a {master}, which does not fit its name")

        # Inverters named by the flow stay in their own class, so a repair
        # inverter behind a flop is counted as a repair cell.
        if master_kind == "clock":
            counts[gate_class(name)] += 1
        elif master_kind != "logic":
            counts[master_kind] += 1
        elif kind != "synthesis":
            counts[kind] += 1
        elif name in flop_inverters:
            counts["flop_inv"] += 1
        else:
            counts["logic"] += 1
    counts["cells"] = sum(counts[key] for key, _ in CLASSES)
    return counts, prefixes


def count_file(level, stage, path):
    if not os.path.isfile(path):
        raise CheckError(f"{level} {stage}: {path} does not exist")
    if stage == "synth":
        design, instances, nets, pins = read_synthesis(path)
    else:
        design, instances, nets, pins = read_def(path)
    if design != level:
        raise CheckError(f"{path} holds design {design}, not {level}")
    return classify(path, instances, nets, pins)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
ROWS = [*CLASSES, ("cells", "cells"), *APART]


def table(title, stages, columns):
    width = max(32, len(title) + 2)
    lines = [f"{title:<{width}}" + "".join(f"{stage:>10}" for stage in stages)]
    for key, label in ROWS:
        if key == "cells":
            lines.append("-" * len(lines[0]))
        lines.append(f"{label:<{width}}" + "".join(f"{columns[stage][key]:>10}" for stage in stages))
    return lines


def name_table(level, stages, prefixes):
    found = Counter()
    for stage in stages:
        found.update(prefixes[level, stage])
    title = f"{level} names after synthesis"
    width = max(32, len(title) + 2)
    lines = [f"{title:<{width}}{'class':<10}" + "".join(f"{stage:>10}" for stage in stages)]
    for prefix, _, kind in FLOW_NAMES:
        if found[prefix]:
            lines.append(f"{prefix:<{width}}{kind:<10}"
                         + "".join(f"{prefixes[level, stage][prefix]:>10}" for stage in stages))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cell counts by class for each level and stage")
    parser.add_argument("--build", help="build folder holding every level and stage")
    parser.add_argument("--input", nargs=3, action="append", default=[], metavar=("LEVEL", "STAGE", "FILE"),
                        help="one level's file for one stage, replacing the build folder's")
    parser.add_argument("--out", help="report file, written as well as printed")
    arguments = parser.parse_args()

    stage_names = [stage for stage, _ in STAGES]
    files = {}
    if arguments.build:
        for level in LEVELS:
            for stage, relative in STAGES:
                files[level, stage] = os.path.join(arguments.build, level, relative)
    for level, stage, path in arguments.input:
        if level not in LEVELS or stage not in stage_names:
            print(f"FAIL cell_classes: no level {level} with stage {stage}")
            return 1
        files[level, stage] = path
    if not files:
        print("FAIL cell_classes: give --build or --input")
        return 1

    # The top's final DEF alone takes about half a minute, so the files are
    # read in parallel to keep the check under a minute.
    counts = {}
    prefixes = {}
    try:
        with ProcessPoolExecutor(max_workers=min(len(files), os.cpu_count() or 1)) as pool:
            jobs = {key: pool.submit(count_file, *key, path) for key, path in files.items()}
            for key, job in jobs.items():
                counts[key], prefixes[key] = job.result()
    except (OSError, NetlistError, CheckError) as error:
        print(f"FAIL cell_classes: {error}")
        return 1

    lines = HEADER.splitlines()
    for level in LEVELS:
        stages = [stage for stage in stage_names if (level, stage) in counts]
        if not stages:
            continue
        columns = {stage: counts[level, stage] for stage in stages}
        lines += ["", *table(level, stages, columns)]

    # The slice takes as many partitions as the top holds at that stage
    slice_stages = [stage for stage in stage_names if all((level, stage) in counts for level in LEVELS)]
    if slice_stages:
        columns = {}
        copies = set()
        for stage in slice_stages:
            top = counts[TOP, stage]
            copies.add(top["partition"])
            columns[stage] = Counter({key: top[key] + top["partition"] * counts[PARTITION, stage][key]
                                      for key, _ in ROWS if key != "partition"})
            columns[stage]["partition"] = top["partition"]
        title = f"slice ({'/'.join(str(copy) for copy in sorted(copies))} x {PARTITION} + {TOP})"
        lines += ["", *table(title, slice_stages, columns)]

    for level in LEVELS:
        stages = [stage for stage in stage_names if (level, stage) in prefixes]
        if stages:
            lines += ["", *name_table(level, stages, prefixes)]

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
        with open(arguments.out, "w", encoding="utf-8") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
