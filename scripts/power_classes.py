#!/usr/bin/env python3
# ============================================================================
# power_classes.py
# Sign-off power at the workload by cell class
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import sys
import tomllib
from collections import Counter, defaultdict

from cell_classes import (APART, CLASSES, MACRO, PARTITION, CheckError, classify, gate_class, name_class,
                          read_def)
from netlist_reader import FLOP, GATE, PHYSICAL, kit_cell

TOLERANCE_PCT = 0.5
COMPONENTS = ("internal", "switching", "leakage", "total")


# ----------------------------------------------------------------------------
# Class of each instance
# ----------------------------------------------------------------------------
# classify() in cell_classes.py returns counts only. This function applies the
# same rules to each instance, and the counts are compared with classify()'s
# below, so that a rule changed there and not here stops the check.
def master_kind(master):
    cell, _ = kit_cell(master)
    if master == PARTITION:
        return "partition", None
    if MACRO.match(master):
        return "macro", None
    if cell is None:
        return None, None
    if PHYSICAL.match(cell):
        return "physical", cell
    if FLOP.match(cell):
        return "flop", cell
    if GATE.match(cell):
        return "clock", cell
    if cell.startswith("TIE"):
        return "tie", cell
    return "logic", cell


def instance_classes(instances, nets):
    kinds = {master: master_kind(master) for master in {master for _, master in instances}}
    masters = dict(instances)

    flops = {name for name, master in instances if kinds[master][0] == "flop"}
    flop_inverters = set()
    for connections in nets.values():
        if not any(pin == "QN" and name in flops for name, pin in connections):
            continue
        for name, pin in connections:
            if pin == "A" and name in masters and (kinds[masters[name]][1] or "").startswith("INV"):
                flop_inverters.add(name)

    classes = {}
    for name, master in instances:
        kind, _ = kinds[master]
        if kind in ("partition", "macro", "physical", None):
            classes[name] = kind
            continue
        _, name_kind = name_class(name)
        if name_kind is None or name_kind == "physical":
            classes[name] = None
        elif kind == "clock":
            classes[name] = gate_class(name)
        elif kind != "logic":
            classes[name] = kind
        elif name_kind != "synthesis":
            classes[name] = name_kind
        elif name in flop_inverters:
            classes[name] = "flop_inv"
        else:
            classes[name] = "logic"
    return classes


def compare_with_classify(path, instances, nets, pins, classes):
    counts, _ = classify(path, instances, nets, pins)
    own = Counter(kind for kind in classes.values() if kind is not None)
    keys = [key for key, _ in CLASSES] + [key for key, _ in APART]
    differing = [f"{key} {own[key]} against {counts[key]}" for key in keys if own[key] != counts[key]]
    if differing:
        raise CheckError("the classes per instance differ from cell_classes.py's counts ("
                         + ", ".join(differing) + "), so its rules have changed")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_layout(path, level):
    design, instances, nets, pins = read_def(path)
    if design != level:
        raise CheckError(f"{path} holds design {design}, not {level}")
    classes = instance_classes(instances, nets)
    for name, master in instances:
        if classes[name] is None and master_kind(master)[0] is None:
            raise CheckError(f"{path}: {name} is a {master}, which is no kit cell, SRAM or partition")
    return instances, nets, pins, classes


# The sign-off writes names without the DEF's escapes
def plain(name):
    return name.replace("\\", "")


def read_power_table(path):
    table = {}
    with open(path, encoding="utf-8", newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise CheckError(f"{path}: header {header} is not {expected}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise CheckError(f"{path}, line {line}: {len(row)} fields instead of 6")
            try:
                values = tuple(1000.0 * float(value) for value in row[2:])
            except ValueError:
                raise CheckError(f"{path}, line {line}: cannot read the power of {row[0]}") from None
            if row[0] in table:
                raise CheckError(f"{path}, line {line}: {row[0]} is listed twice")
            table[row[0]] = (row[1], values)
    if not table:
        raise CheckError(f"{path} lists no instance")
    return table


def read_report(path):
    with open(path, encoding="utf-8") as stream:
        report = json.load(stream)
    try:
        figures = report["checks"]["power"]["figures"]
        values = {component: float(figures[f"{component}_power_mw" if component != "total" else "power_mw"]["value"])
                  for component in COMPONENTS}
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path} has no power figure") from None
    return report, values


# A report that names the DEF by its checksum must have measured this DEF
def check_layout_checksum(report, report_path, def_path):
    recorded = report.get("inputs", {}).get(os.path.relpath(def_path))
    if recorded is None:
        return
    digest = hashlib.sha256()
    with open(def_path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        raise CheckError(f"{def_path} is not the layout that {report_path} measured (checksum differs)")


def read_macro_figures(path):
    with open(path, "rb") as stream:
        settings = tomllib.load(stream)
    figures = settings.get("power", {}).get("macro_mw")
    if not isinstance(figures, dict):
        raise CheckError(f"{path} has no [power] macro_mw table")
    return {name: float(value) for name, value in figures.items()}


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
def match_instances(instances, classes, table, def_path, table_path):
    failures = []
    in_layout = {}
    for name, master in instances:
        in_layout[plain(name)] = (name, master)

    for name, (cell, _) in table.items():
        if name not in in_layout:
            base, _ = kit_cell(cell)
            if base is None or not PHYSICAL.match(base):
                failures.append(f"instance {name} ({cell}) of {table_path} is not in {def_path}")
            continue
        layout_name, master = in_layout[name]
        if master != cell:
            failures.append(f"instance {name} is a {cell} in {table_path} but a {master} in {def_path}")
        elif classes[layout_name] is None:
            failures.append(f"instance {name} ({cell}) of {table_path} is unclassified")

    for name, (layout_name, master) in in_layout.items():
        if name not in table and classes[layout_name] != "physical":
            failures.append(f"instance {name} ({master}) of {def_path} has no row in {table_path}")
    return failures


def class_sums(instances, classes, table):
    sums = defaultdict(lambda: [0.0] * len(COMPONENTS))
    counts = Counter()
    for name, _ in instances:
        kind = classes[name]
        counts[kind] += 1
        row = table.get(plain(name))
        if row is None:
            continue
        for index, value in enumerate(row[1]):
            sums[kind][index] += value
    return sums, counts


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def format_row(label, count, values, total):
    cells = [f"{label:<34}", f"{'' if count is None else count:>9}"]
    for value in values:
        cells.append(f"{'-':>12}" if value is None else f"{value:>12.3f}")
    share = values[-1]
    cells.append(f"{'-':>7}" if share is None or total == 0 else f"{100.0 * share / total:>6.1f}%")
    return " ".join(cells)


def build_table(level, sums, counts, extras, total):
    header = " ".join([f"{'class':<34}", f"{'instances':>9}"] + [f"{component + '_mw':>12}" for component in COMPONENTS]
                      + [f"{'share':>7}"])
    lines = [header, "-" * len(header)]
    cell_sum = [0.0] * len(COMPONENTS)
    cell_count = 0
    for key, label in CLASSES:
        lines.append(format_row(label, counts[key], sums[key], total))
        cell_sum = [a + b for a, b in zip(cell_sum, sums[key])]
        cell_count += counts[key]
    lines.append(format_row("cells", cell_count, cell_sum, total))
    lines.append("")

    rows = [("physical only (not in cells)", counts["physical"], sums["physical"])]
    if counts["macro"]:
        rows.append(("SRAM macros, Liberty view", counts["macro"], sums["macro"]))
    rows += extras
    for label, count, values in rows:
        lines.append(format_row(label, count, values, total))

    grand = list(cell_sum)
    for _, _, values in rows:
        grand = [a + (b or 0.0) for a, b in zip(grand, values)]
    lines.append("-" * len(header))
    lines.append(format_row(f"sum, {level}", cell_count + sum(count or 0 for _, count, _ in rows), grand, total))
    return lines, grand


def finish(lines, path, status):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if path:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w", encoding="utf-8") as stream:
            stream.write(text)
    return status


def main():
    parser = argparse.ArgumentParser(description="Sign-off power at the workload by cell class")
    parser.add_argument("--level", required=True)
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--report", required=True, help="sign-off report holding the power total")
    parser.add_argument("--partition-report", help="the partition's sign-off report, for each partition instance")
    parser.add_argument("--macro-figures", help="settings with the sign-off's [power] macro_mw table")
    parser.add_argument("--out", help="report file, written as well as printed")
    arguments = parser.parse_args()

    try:
        report, reported = read_report(arguments.report)
        check_layout_checksum(report, arguments.report, arguments.def_path)
        table = read_power_table(arguments.power)
        instances, nets, pins, classes = read_layout(arguments.def_path, arguments.level)
        failures = match_instances(instances, classes, table, arguments.def_path, arguments.power)
        if failures:
            lines = [f"FAIL power_classes: {failure}" for failure in failures[:20]]
            if len(failures) > 20:
                lines.append(f"FAIL power_classes: {len(failures) - 20} more instances as above")
            return finish(lines, arguments.out, 1)
        compare_with_classify(arguments.def_path, instances, nets, pins, classes)
        sums, counts = class_sums(instances, classes, table)

        # Each partition instance counts with its own run's power, and each
        # SRAM with the sign-off's fixed figure on top of its Liberty view
        extras = []
        if counts["partition"]:
            if not arguments.partition_report:
                raise CheckError(f"{arguments.def_path} holds {counts['partition']} partitions: give --partition-report")
            _, partition = read_report(arguments.partition_report)
            extras.append((f"partition instances ({counts['partition']} x {partition['total']:.3f})",
                           counts["partition"], [counts["partition"] * partition[key] for key in COMPONENTS]))
        if counts["macro"] and arguments.macro_figures:
            figures = read_macro_figures(arguments.macro_figures)
            macros = Counter(master for name, master in instances if classes[name] == "macro")
            missing = sorted(set(macros) - set(figures))
            if missing:
                raise CheckError(f"{arguments.macro_figures} gives no figure for {', '.join(missing)}")
            fixed = sum(count * figures[master] for master, count in macros.items())
            extras.append(("SRAM macros, fixed figures", None, [None, None, None, fixed]))
    except (OSError, ValueError, CheckError) as error:
        return finish([f"FAIL power_classes: {error}"], arguments.out, 1)

    lines = [
        f"Power at the workload by cell class, {arguments.level}, in mW",
        f"power table  {arguments.power}",
        f"layout       {arguments.def_path}",
        f"report       {arguments.report}",
        "",
    ]
    body, grand = build_table(arguments.level, sums, counts, extras, reported["total"])
    grand = grand[-1]
    lines += body
    # The report's internal, switching and leakage figures cover the rows of
    # its own table, without partitions and fixed SRAM figures
    own = [reported[key] for key in COMPONENTS[:3]]
    lines.append(format_row("sign-off, rows of its table", None, own + [sum(own)], reported["total"]))
    lines.append(format_row("sign-off total", None, [None, None, None, reported["total"]], reported["total"]))
    difference = 100.0 * (grand - reported["total"]) / reported["total"] if reported["total"] else float("inf")
    lines += ["", f"power_classes_sum_mw {grand:.3f}", f"power_classes_difference_pct {difference:+.3f}"]
    if abs(difference) > TOLERANCE_PCT:
        lines.append(f"FAIL power_classes: the classes sum to {grand:.3f} mW, {difference:+.2f}% off the sign-off's "
                     f"{reported['total']:.3f} mW (limit {TOLERANCE_PCT}%)")
        return finish(lines, arguments.out, 1)
    lines.append(f"PASS power_classes: {arguments.level} sums to {grand:.3f} mW, {difference:+.3f}% off the "
                 f"sign-off's {reported['total']:.3f} mW")
    return finish(lines, arguments.out, 0)


if __name__ == "__main__":
    sys.exit(main())
