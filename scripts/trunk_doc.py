#!/usr/bin/env python3
# ============================================================================
# trunk_doc.py
# Clock trunk datasheet from the top's trunk reports
# ============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

HEADER = re.compile(r"^Corner (\w+), times in ps from the core_clk pin")
GATE = re.compile(r"^gate\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s")
FLAT = re.compile(r"^flat\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
CHECK = re.compile(r"^(PASS|FAIL|-)\s+(\S+)\s+(\S+)\s+([<>]=\s+\S+)\s+(.*?)\s*$")

REGIONS = [
    (re.compile(r"^u_gate_lookup\b"), "Lookup and split"),
    (re.compile(r"^g_bank_gate\[(\d+)\]"), "Buffer bank {0}"),
    (re.compile(r"^u_port_group(\d+)/"), "Partition core side {0}"),
]


def read_report(path, corner):
    """Gates, flat sink rows and checks of one corner's report."""
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except OSError as error:
        sys.exit(f"trunk_doc: cannot read {path}: {error.strerror}")
    header = HEADER.match(lines[0]) if lines else None
    if not header or header.group(1) != corner:
        sys.exit(f"trunk_doc: {path} is not a top trunk report of corner {corner}")

    report = {"gates": {}, "flat": {}, "checks": {}}
    for line in lines:
        if match := GATE.match(line):
            name, _, _, arrival, slack = match.groups()
            report["gates"][name] = (float(arrival), float(slack))
        elif match := FLAT.match(line):
            clock, region, count, low, _, high = match.groups()
            report["flat"][region] = (clock, int(count), low, high)
        elif match := CHECK.match(line):
            result, name, figure, limit, method = match.groups()
            report["checks"][name] = (result, figure, limit.replace(" ", ""), method)

    if len(report["gates"]) != 9:
        sys.exit(f"trunk_doc: {path} lists {len(report['gates'])} regional gates, not nine")
    if not any(clock.startswith("pg_clk") for clock, *_ in report["flat"].values()):
        sys.exit(f"trunk_doc: {path} holds no pg_clk figures")
    for needed in ("enable_slack", "gate_arrival_min", "gate_arrival_max", "gate_spread",
                   "insertion_max", "slice_skew", "flat_insertion_max", "flat_slice_skew"):
        if needed not in report["checks"]:
            sys.exit(f"trunk_doc: {path} has no {needed} check")
    for clock, *_ in report["flat"].values():
        for figure in ("insertion", "skew"):
            if clock != "core_clk" and f"{clock}_{figure}" not in report["checks"]:
                sys.exit(f"trunk_doc: {path} has no {clock}_{figure} check")
    return report


def region_of(gate):
    for pattern, text in REGIONS:
        if match := pattern.match(gate):
            return text.format(*match.groups())
    return "-"


def table(header, rows):
    """reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def prose(text):
    return textwrap.fill(" ".join(text.split()), 78)


def number(text):
    """Limit without a trailing zero decimal, such as 350 for 350.0."""
    return text[:-2] if text.endswith(".0") else text


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def figure_row(label, name, slow, fast, unit="ps"):
    limit = slow["checks"][name][2]
    limit = f"{limit[:2]} {number(limit[2:])}"
    values = []
    for report in (slow, fast):
        result, figure, _, _ = report["checks"][name]
        values.append(f"{figure} ({result})" if result != "-" else f"{figure} (not judged)")
    return [label, f"{limit} {unit}", *values]


def main():
    parser = argparse.ArgumentParser(description="write the trunk datasheet from the SS and FF trunk reports")
    parser.add_argument("--slow", required=True, help="top trunk report at SS")
    parser.add_argument("--fast", required=True, help="top trunk report at FF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", help="the run that built the layout, such as 'run K at commit e83a177'")
    arguments = parser.parse_args()

    slow = read_report(arguments.slow, "SS")
    fast = read_report(arguments.fast, "FF")
    if set(slow["gates"]) != set(fast["gates"]):
        sys.exit("trunk_doc: the two reports list different regional gates")
    if set(slow["flat"]) != set(fast["flat"]):
        sys.exit("trunk_doc: the two reports list different partition copies")

    gate_rows = []
    for gate in sorted(slow["gates"], key=lambda name: (region_of(name), name)):
        gate_rows.append([region_of(gate), f"``{gate}``",
                          f"{slow['gates'][gate][0]:.1f}", f"{fast['gates'][gate][0]:.1f}",
                          f"{slow['gates'][gate][1]:.1f}", f"{fast['gates'][gate][1]:.1f}"])

    trunk_rows = [
        figure_row("Earliest gate arrival", "gate_arrival_min", slow, fast),
        figure_row("Latest gate arrival", "gate_arrival_max", slow, fast),
        figure_row("Spread of the nine gates", "gate_spread", slow, fast),
        figure_row("Worst enable slack", "enable_slack", slow, fast),
        figure_row("Insertion delay, partition report added", "insertion_max", slow, fast),
        figure_row("Skew across the slice, partition report added", "slice_skew", slow, fast),
        figure_row("Insertion delay, flat", "flat_insertion_max", slow, fast),
        figure_row("Skew across the slice, flat", "flat_slice_skew", slow, fast),
    ]

    partition_rows = []
    insertion_limit = skew_limit = ""
    for region, (clock, count, _, _) in slow["flat"].items():
        if clock == "core_clk":
            continue
        insertion = f"{clock}_insertion"
        skew = f"{clock}_skew"
        insertion_limit = number(slow["checks"][insertion][2].removeprefix("<="))
        skew_limit = number(slow["checks"][skew][2].removeprefix("<="))
        partition_rows.append([f"``{region}``", clock, count,
                               slow["checks"][insertion][1], fast["checks"][insertion][1],
                               slow["checks"][skew][1], fast["checks"][skew][1]])
    partition_rows.append(["Limit", "", "", f"<= {insertion_limit}", f"<= {insertion_limit}",
                           f"<= {skew_limit}", f"<= {skew_limit}"])
    core_sinks = f"{slow['flat']['slice'][1]:,}" if "slice" in slow["flat"] else "-"

    failed = [f"{name} at {corner}" for corner, report in (("SS", slow), ("FF", fast))
              for name, (result, *_) in report["checks"].items() if result == "FAIL"]
    verdict = ("Every judged figure is within its limit at both corners."
               if not failed else "The following figures miss their limits: " + ", ".join(failed) + ".")

    sources = f"{arguments.slow} and {arguments.fast}"
    run_text = f" The layout is that of {arguments.run}." if arguments.run else ""
    parts = [
        f".. Generated by scripts/trunk_doc.py from {sources}.",
        "..\n   " + "=" * 75 + "\n   trunk_report.rst\n   Clock trunk and partition clock figures\n   " + "=" * 75,
        "=" * 29 + "\nBulwark-FE Clock Trunk Report\n" + "=" * 29,
        heading("1 Design", "="),
        prose(f"""core_clk enters the slice at the inner corner of the notch and drives a
            trunk of placed buffers to nine regional gates, one per partition core side,
            one per buffer bank and one for lookup and split. Each copy of the partition
            ``port_group`` also has its own pg_clk, which enters the top on pin pg_clkN
            and reaches the pg_clk pin of copy ``u_port_groupN``. The figures below were
            measured on the routed top with the slow (SS) and fast (FF) libraries, each
            corner in a session of its own. Times are in ps from the clock pin of the
            slice, and an arrival is the mean of the early and late rising edges with
            the on-chip variation derates applied.{run_text} {verdict}"""),
        heading("2 Regional gates", "="),
        prose("""The arrival of core_clk at the clock pin of every regional gate, and the
            setup slack of its enable, are listed in the following table. The window of
            the arrivals is judged at the slow corner, from which the enable budget is
            derived, and the enable slack at both corners (section 3). At the fast
            corner every delay is shorter, so the arrivals are listed there without a
            limit."""),
        table(["Region", "Gate", "Arrival SS", "Arrival FF", "Enable slack SS", "Enable slack FF"], gate_rows),
        prose("""The top's five gates and their enables are timed on the routed top database
            with the partition seen as a macro. The gate of each partition copy is the
            partition's own report, measured from the partition's core_clk pin on its
            own database, added to the arrival at that copy's pin. Its enable slack is
            the partition's own figure."""),
        heading("3 Trunk and core_clk sinks", "="),
        prose("""The arrivals and spread of the nine gates, the worst enable slack, the
            largest core_clk insertion delay to any sink in the top or the partitions
            and the skew across the slice are listed in the following table, with the
            result of each check."""),
        table(["Figure", "Limit", "SS", "FF"], trunk_rows),
        prose(f"""The sinks are the clock pins of the registers and SRAMs. The figures marked
            "partition report added" take the sinks of each copy from the partition's
            own report, added to the arrival at the copy's pin, as the gates are in
            section 2. The figures marked "flat" are measured on the routed netlists of
            both levels linked as one design, with the top's extracted parasitics and the
            partition's parasitics read once for every copy, and they see all
            {core_sinks} core_clk sinks directly."""),
        heading("4 Partition clocks", "="),
        prose("""The largest pg_clk insertion delay from the top's pg_clkN pin to any
            register clock pin inside the copy, and the skew among those registers, are
            listed in the following table, measured in the flat session of section 3.
            The last row gives the limits, which hold for each copy at both corners."""),
        table(["Instance", "Clock", "Sinks", "Insertion SS", "Insertion FF", "Skew SS", "Skew FF"], partition_rows),
        heading("5 Coverage", "="),
        prose("""The figures are those of the functional mode at the SS and FF corners. The
            typical corner and the scan shift mode are not reported. The extraction has
            one set of rules for the kit, so both corners use the same parasitics. The
            SRAM models are typical only, so the SRAM clock pins enter the core_clk
            figures as estimates."""),
    ]
    text = "\n\n".join(parts) + "\n"
    Path(arguments.out).write_text(text, encoding="utf-8")
    return 0


if __name__ == "__main__":
    sys.exit(main())
