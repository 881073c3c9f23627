#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Power of a level in an idle window of the testbench
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter

from cell_classes import CheckError
from netlist_reader import NetlistError
from power_classes import (COMPONENTS, build_table, class_sums, compare_with_classify, format_row, match_instances,
                           plain, read_layout, read_power_table)

DUMP_ROOT = "bulwark_fe_tb.dut"
LINK_SIGNAL = re.compile(r"^link\d+_(?:valid|sop|credit)$")
WINDOW_LINE = re.compile(r"^IDLE_DUMP (from|to)_ns (\S+) step (.*)$")
REGISTER = re.compile(r"^(?P<path>.*?)(?P<inverted>_inverted)?(?P<indices>(?:\[\d+\])*)$")
INDEX = re.compile(r"\[(\d+)\]")
RANGE = re.compile(r"^\[(\d+)(?::(\d+))?\]$")
PIN = re.compile(r"^(?P<name>\w+)(?:\[(?P<bit>\d+)\])?$")
REGIONAL_GATE = re.compile(r"(?:^|\.)u_icg$")


# ----------------------------------------------------------------------------
# Dump reader
# ----------------------------------------------------------------------------
class Dump:

    def __init__(self):
        self.variables = {}
        self.scopes = set()
        self.changes = {}
        self.start = None
        self.end = None


TIME_UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_dump(path):
    dump = Dump()
    scope = []
    time = None
    timescale = []
    with open(path, encoding="utf-8", errors="replace") as stream:
        # Declarations
        for line_number, line in enumerate(stream, start=1):
            words = line.split()
            if not words:
                continue
            if timescale and timescale[-1] != "$end":
                timescale += words
                continue
            if words[0] == "$timescale":
                timescale = words
            elif words[0] == "$scope":
                scope.append(words[2])
                dump.scopes.add(".".join(scope))
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if words[-1] != "$end" or len(words) < 6:
                    raise CheckError(f"{path}, line {line_number}: cannot read '{line.strip()}'")
                width, code, reference = int(words[2]), words[3], words[4:-1]
                msb, lsb = width - 1, 0
                if len(reference) > 1 and RANGE.match(reference[-1]):
                    bounds = RANGE.match(reference.pop())
                    msb = int(bounds.group(1))
                    lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
                if abs(msb - lsb) + 1 != width:
                    raise CheckError(f"{path}, line {line_number}: range of {' '.join(reference)} is not {width} bits")
                dump.variables[".".join(scope + ["".join(reference)])] = (code, width, msb, lsb)
                dump.changes.setdefault(code, [])
            elif words[0] == "$enddefinitions":
                break
        else:
            raise CheckError(f"{path} ends in its declarations")

        # Times are kept in ns
        match = re.fullmatch(r"\$timescale\s*(1|10|100)\s*(s|ms|us|ns|ps|fs)\s*\$end", " ".join(timescale))
        if match is None:
            raise CheckError(f"{path} has no timescale that can be read")
        scale = int(match.group(1)) * TIME_UNITS_NS[match.group(2)]

        # Value changes, in order of time
        widths = {code: width for code, width, _, _ in dump.variables.values()}
        for line_number, line in enumerate(stream, start=line_number + 1):
            line = line.strip()
            if not line or line[0] == "$":
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:]) * scale
                if dump.start is None:
                    dump.start = time
                dump.end = time
                continue
            if head in "01xXzZ":
                value, code = head.lower(), line[1:]
            elif head in "bB":
                value, _, code = line[1:].partition(" ")
                value = value.lower()
            elif head in "rR":
                continue
            else:
                raise CheckError(f"{path}, line {line_number}: cannot read '{line}'")
            if code not in widths or time is None:
                raise CheckError(f"{path}, line {line_number}: value for an unknown signal '{code}'")
            width = widths[code]
            if len(value) < width:
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
            dump.changes[code].append((time, value))
    if dump.start is None or dump.end is None or dump.end <= dump.start:
        raise CheckError(f"{path} holds no window of time")
    return dump


def bit_activity(dump, code, position):
    toggles = 0
    high = 0.0
    value = None
    since = dump.start
    for time, word in dump.changes[code]:
        bit = word[position]
        if value == "1":
            high += time - since
        if value in ("0", "1") and bit in ("0", "1") and bit != value:
            toggles += 1
        value = bit
        since = time
    if value == "1":
        high += dump.end - since
    length = dump.end - dump.start
    return toggles / length, high / length


def signal_activity(dump, name, bit=None):
    code, width, msb, lsb = dump.variables[name]
    if bit is None:
        if width != 1:
            raise CheckError(f"{name} is {width} bits wide")
        position = 0
    else:
        if not min(msb, lsb) <= bit <= max(msb, lsb):
            return None
        position = msb - bit if msb >= lsb else bit - msb
    return bit_activity(dump, code, position)


def high_time(dump, name):
    code, width, _, _ = dump.variables[name]
    return max(bit_activity(dump, code, position)[1] for position in range(width)) * (dump.end - dump.start)


def edges(dump, name):
    code = dump.variables[name][0]
    return round(bit_activity(dump, code, 0)[0] * (dump.end - dump.start))


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
def read_window(log_path, status_path, dump):
    failures = []
    if not os.path.isfile(status_path) or not os.path.isfile(log_path):
        raise CheckError(f"{os.path.dirname(log_path)} holds no finished simulation")
    with open(status_path, encoding="utf-8") as stream:
        status = stream.read().strip()
    if status != "0":
        failures.append(f"simulation exited with {status}")
    window = {}
    with open(log_path, encoding="utf-8", errors="replace") as stream:
        lines = stream.read().splitlines()
    for line in lines:
        match = WINDOW_LINE.match(line.strip())
        if match:
            window[match.group(1)] = (float(match.group(2)), match.group(3))
        if line.startswith("BENCH FAIL"):
            failures.append(f"the testbench failed: {line}")
    if "IDLE_DUMP done" not in (line.strip() for line in lines) or len(window) != 2:
        failures.append(f"{log_path} holds no whole window")
    elif abs(window["from"][0] - dump.start) > 0.001 or abs(window["to"][0] - dump.end) > 0.001:
        failures.append(f"the dump runs {dump.start:.3f} to {dump.end:.3f} ns, the window "
                        f"{window['from'][0]:.3f} to {window['to'][0]:.3f} ns")
    return window, failures


def judge_window(dump, gates_expected):
    failures = []
    notes = []

    # Regional gates: every wrapped ICG of the slice in the dump
    gates = sorted(name[:-len(".u_icg")] for name in dump.scopes
                   if name.startswith(DUMP_ROOT + ".") and name.endswith(".u_icg"))
    if len(gates) != gates_expected:
        failures.append(f"{len(gates)} regional gates in the dump, not {gates_expected}")
    for gate in gates:
        enable = f"{gate}.u_icg.ENA"
        clock = f"{gate}.u_icg.GCLK"
        if enable not in dump.variables or clock not in dump.variables:
            failures.append(f"regional gate {gate[len(DUMP_ROOT) + 1:]} has no ENA or GCLK in the dump")
            continue
        high = high_time(dump, enable)
        if high > 0.0:
            failures.append(f"regional gate {gate[len(DUMP_ROOT) + 1:]}.u_icg: enable high in the window "
                            f"for {high:.3f} ns")
        passed = edges(dump, clock)
        if passed:
            failures.append(f"regional gate {gate[len(DUMP_ROOT) + 1:]}.u_icg passed {passed} clock transitions")
    notes.append(f"regional gates   {len(gates)} in the dump, enables low and no clock edge passed"
                 if not failures else f"regional gates   {len(gates)} in the dump")

    # Links at the top's ports
    links = sorted(name for name in dump.variables
                   if name.rpartition(".")[0] == DUMP_ROOT and LINK_SIGNAL.match(name.rpartition(".")[2]))
    if not links:
        failures.append(f"no link signals under {DUMP_ROOT} in the dump")
    busy = []
    for name in links:
        high = high_time(dump, name)
        if high > 0.0:
            busy.append(f"{name.rpartition('.')[2]} high for {high:.3f} ns")
    if busy:
        failures.append("link traffic in the window: " + ", ".join(busy[:8]) + (" and more" if len(busy) > 8 else ""))
    notes.append(f"links            {len(links)} valid, sop and credit signals, "
                 + ("low throughout" if not busy else f"{len(busy)} of them active"))
    return notes, failures


# ----------------------------------------------------------------------------
# Flops and ports against the dump
# ----------------------------------------------------------------------------
# Synthesis keeps register names, with the bit indices and a suffix of the
# form $_DFF_P_, and a register stored inverted takes _inverted after its
# base name. Wrapped kit cells keep their instance names.
def register_value(dump, scope, instance):
    cell_scope = f"{scope}.{instance}"
    if f"{cell_scope}.QN" in dump.variables:
        return "QN", signal_activity(dump, f"{cell_scope}.QN"), False

    match = REGISTER.match(instance.split("$", 1)[0])
    if match is None:
        return None, None, False
    indices = [int(index) for index in INDEX.findall(match.group("indices"))]
    inverted = match.group("inverted") is not None
    for kept in range(len(indices), -1, -1):
        name = f"{scope}.{match.group('path')}" + "".join(f"[{index}]" for index in indices[:kept])
        if name not in dump.variables:
            continue
        rest = indices[kept:]
        if len(rest) > 1:
            return None, None, inverted
        activity = signal_activity(dump, name, rest[0] if rest else None)
        return "D", activity, inverted
    return None, None, inverted


def flop_activity(dump, scope, instances, classes, pins):
    lines = []
    matched = 0
    unmatched = []
    for name, _ in instances:
        if classes[name] != "flop":
            continue
        instance = plain(name)
        source, activity, inverted = register_value(dump, scope, instance)
        if activity is None:
            unmatched.append(instance)
            continue
        density, duty = activity
        outputs = [pin for pin in ("Q", "QN") if pin in pins.get(name, ())]
        if not outputs:
            raise CheckError(f"flop {instance} drives no net")
        for pin in outputs:
            # The kit's flops hold the register's value, or its inverse when
            # it was stored inverted, and QN drives the inverse of that.
            if source == "QN":
                high = duty
            else:
                stored_high = 1.0 - duty if inverted else duty
                high = stored_high if pin == "Q" else 1.0 - stored_high
            lines.append(f"pin\t{instance}\t{pin}\t{density:.6g}\t{high:.6g}")
        matched += 1
    return lines, matched, unmatched


def gate_activity(dump, scope, instances):
    lines = []
    for name, master in instances:
        instance = plain(name)
        if not master.startswith("ICG") or not REGIONAL_GATE.search(instance):
            continue
        enable = f"{scope}.{instance}.ENA"
        if enable not in dump.variables:
            raise CheckError(f"regional gate {instance} has no enable in the dump")
        density, duty = signal_activity(dump, enable)
        lines.append(f"pin\t{instance}\tENA\t{density:.6g}\t{duty:.6g}")
    if not lines:
        raise CheckError("the layout holds no regional gate")
    return lines


# SRAMs and partition instances keep their RTL instance names, so each pin
# is found as a signal of that instance. The session checks the outputs.
def macro_activity(dump, scope, instances, classes, pins):
    lines = []
    for name, _ in instances:
        if classes[name] not in ("macro", "partition"):
            continue
        instance = plain(name)
        for pin in sorted(plain(pin) for pin in pins.get(name, ())):
            match = PIN.match(pin)
            signal = f"{scope}.{instance}.{match.group('name')}" if match else None
            if signal not in dump.variables:
                continue
            bit = match.group("bit")
            if bit is None and dump.variables[signal][1] != 1:
                continue
            activity = signal_activity(dump, signal, None if bit is None else int(bit))
            if activity is not None:
                lines.append(f"macro\t{instance}\t{pin}\t{activity[0]:.6g}\t{activity[1]:.6g}")
    return lines


# Tie outputs are constants, which the kit's Liberty does not say
def tie_activity(instances, classes):
    lines = []
    for name, master in instances:
        if classes[name] != "tie":
            continue
        pin, level = ("H", 1) if master.startswith("TIEHI") else ("L", 0)
        lines.append(f"pin\t{plain(name)}\t{pin}\t0\t{level}")
    return lines


def port_activity(dump, scope):
    lines = []
    for name, (code, width, msb, lsb) in dump.variables.items():
        parent, _, signal = name.rpartition(".")
        if parent != scope:
            continue
        if width == 1:
            density, duty = bit_activity(dump, code, 0)
            lines.append(f"port\t{signal}\t\t{density:.6g}\t{duty:.6g}")
            continue
        step = -1 if msb >= lsb else 1
        for position, bit in enumerate(range(msb, lsb + step, step)):
            density, duty = bit_activity(dump, code, position)
            lines.append(f"port\t{signal}[{bit}]\t\t{density:.6g}\t{duty:.6g}")
    return lines


# ----------------------------------------------------------------------------
# Power session
# ----------------------------------------------------------------------------
def run_session(arguments, activity_path, work):
    environment = dict(os.environ,
                       CORNER=arguments.corner, PLATFORM_DIR=arguments.platform, THREADS=str(arguments.threads),
                       MACRO_NAMES=" ".join(arguments.macro), BLOCK_LIB=arguments.block_lib or "",
                       NETLIST=arguments.netlist, DESIGN=arguments.level, SPEF=arguments.spef, SDC=arguments.sdc,
                       ACTIVITY=activity_path, POWER_REPORT=os.path.join(work, "report_power.txt"),
                       POWER_TABLE=os.path.join(work, "instances.tsv"), PIN_REPORT=os.path.join(work, "pins.txt"))
    log_path = os.path.join(work, "session.log")
    with open(log_path, "w", encoding="utf-8") as log:
        status = subprocess.run([*arguments.sta.split(), "-no_splash", "-exit", "scripts/idle_power.tcl"],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, check=False).returncode
    with open(log_path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    if status != 0 or "IDLE_POWER session done" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        raise CheckError(f"power session stopped (exit {status}): {errors[-1] if errors else 'see ' + log_path}")


def read_report_total(path):
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "Total" and len(words) >= 5:
                try:
                    values = [1000.0 * float(word) for word in words[1:5]]
                except ValueError:
                    break
                if all(math.isfinite(value) for value in values):
                    return dict(zip(COMPONENTS, values))
    raise CheckError(f"{path} holds no total power figure")


def read_pins(path):
    clocks = []
    counts = Counter()
    facts = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "clock":
                clocks.append(f"{words[1]} ({words[2]} ns)")
            elif words[0] == "origin":
                counts[words[1], words[2]] = int(words[3])
            else:
                facts[words[0]] = words[1:]
    return clocks, counts, facts


def read_partition_result(path):
    figures = {}
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0].startswith("idle_") and words[0].endswith("_mw"):
                figures[words[0][len("idle_"):-len("_mw")]] = float(words[1])
            if line.startswith("FAIL"):
                raise CheckError(f"{path} records a failed run: {line.strip()}")
    if set(figures) != set(COMPONENTS):
        raise CheckError(f"{path} holds no idle power of the partition")
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def finish(lines, path, status):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(text)
    return status


def main():
    parser = argparse.ArgumentParser(description="Power of a level in an idle window of the testbench")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="simulation folder with sim.log, status and the dump")
    parser.add_argument("--scope", default="", help="instance of the level under the testbench's design")
    parser.add_argument("--gates", type=int, required=True, help="regional gates of the slice")
    parser.add_argument("--min-flops-pct", type=float, required=True, help="least share of flops found in the dump")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--macro", nargs="*", default=[])
    parser.add_argument("--block-lib")
    parser.add_argument("--partition-result", help="the partition's own idle result, for each partition instance")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    name = f"idle_power {arguments.level}"
    scope = ".".join(part for part in (DUMP_ROOT, arguments.scope) if part)
    work = os.path.join(os.path.dirname(arguments.out) or ".", f"idle_power_{arguments.level}")
    os.makedirs(work, exist_ok=True)

    # Window, judged before any layout is read
    try:
        dump = read_dump(os.path.join(arguments.run, "idle.vcd"))
        window, failures = read_window(os.path.join(arguments.run, "sim.log"), os.path.join(arguments.run, "status"),
                                       dump)
        notes, idle_failures = judge_window(dump, arguments.gates)
        failures += idle_failures
    except (OSError, ValueError, CheckError) as error:
        return finish([f"FAIL {name}: {error}"], arguments.out, 1)
    length = dump.end - dump.start
    lines = [
        f"Power at idle, {arguments.level}" + (f" (signals of {arguments.scope})" if arguments.scope else "")
        + f", corner {arguments.corner}, in mW",
        f"dump         {os.path.join(arguments.run, 'idle.vcd')}",
        f"window       {dump.start:.3f} to {dump.end:.3f} ns ({length:.1f} ns)"
        + (f", from '{window['from'][1]}' to '{window['to'][1]}'" if len(window) == 2 else ""),
        f"netlist      {arguments.netlist}",
        f"parasitics   {arguments.spef}",
        f"layout       {arguments.def_path}",
        "",
        "Idle window",
        *(f"  {note}" for note in notes),
    ]
    if failures:
        return finish(lines + [f"FAIL {name}: {failure}" for failure in failures], arguments.out, 1)

    try:
        # Activity of the flops, the gate enables and the input ports
        instances, nets, pins, classes = read_layout(arguments.def_path, arguments.level)
        compare_with_classify(arguments.def_path, instances, nets, pins, classes)
        flop_lines, matched, unmatched = flop_activity(dump, scope, instances, classes, pins)
        gate_lines = gate_activity(dump, scope, instances)
        macro_lines = macro_activity(dump, scope, instances, classes, pins)
        tie_lines = tie_activity(instances, classes)
        port_lines = port_activity(dump, scope)
        flops = matched + len(unmatched)
        share = 100.0 * matched / flops if flops else 0.0
        activity_path = os.path.join(work, "activity.txt")
        with open(activity_path, "w", encoding="utf-8") as stream:
            stream.write("\n".join(flop_lines + gate_lines + macro_lines + tie_lines + port_lines) + "\n")

        lines += ["", "Activity"]
        lines.append(f"  flops            {matched} of {flops} matched to registers in the dump ({share:.1f}%)")
        for instance in unmatched[:10]:
            lines.append(f"    not in the dump: {instance}")
        if share < arguments.min_flops_pct:
            return finish(lines + [f"FAIL {name}: {matched} of {flops} flops ({share:.1f}%) found in the dump, "
                                   f"under {arguments.min_flops_pct:g}%"], arguments.out, 1)

        # The top's nets take gigabytes and are not needed past this point
        del nets, pins
        run_session(arguments, activity_path, work)
        reported = read_report_total(os.path.join(work, "report_power.txt"))
        table = read_power_table(os.path.join(work, "instances.tsv"))
        clocks, origins, facts = read_pins(os.path.join(work, "pins.txt"))
        mismatches = match_instances(instances, classes, table, arguments.def_path, arguments.netlist)
        if mismatches:
            raise CheckError(mismatches[0] + (f" (and {len(mismatches) - 1} more)" if len(mismatches) > 1 else ""))
        sums, counts = class_sums(instances, classes, table)

        # Partition instances count with the partition's own idle figure, in
        # place of their timing view's figure in this session
        extras = []
        if counts["partition"]:
            if not arguments.partition_result:
                raise CheckError(f"{arguments.def_path} holds {counts['partition']} partitions: "
                                 "give --partition-result")
            partition = read_partition_result(arguments.partition_result)
            copies = [counts["partition"] * partition[key] for key in COMPONENTS]
            extras.append((f"partition instances ({counts['partition']} x {partition['total']:.3f})",
                           counts["partition"], copies))
            view = sums.pop("partition", [0.0] * len(COMPONENTS))
            reported = {key: reported[key] - view[index] + copies[index] for index, key in enumerate(COMPONENTS)}
    except (OSError, ValueError, NetlistError, CheckError) as error:
        return finish(lines + [f"FAIL {name}: {error}"], arguments.out, 1)

    # What the activity rests on
    ports = int(facts.get("annotated_ports", ["0"])[0])
    defaults = facts.get("default_ports", ["0"])
    lines.append(f"  from the dump    {matched} flop outputs, {len(gate_lines)} regional gate enables, "
                 f"{ports} input ports")
    lines.append(f"  constants        {len(tie_lines)} tie cell outputs")
    lines.append(f"  from the clocks  {', '.join(clocks)}, propagated through the trees and the regional gates")
    static_outputs = int(facts.get("static_outputs", ["0"])[0])
    if static_outputs:
        lines.append(f"  static           {static_outputs} SRAM and partition outputs, static in the dump, and the "
                     "cells that only they feed")
    if int(defaults[0]):
        lines.append(f"  left at defaults {defaults[0]} input ports without a signal in the dump: {' '.join(defaults[1:])}")
    names = {"user": "set", "propagated": "propagated", "clock": "clock", "constant": "constant",
             "input": "default input activity", "macro": "SRAM or partition, static",
             "unknown": "not reached, static"}
    for direction in ("output", "input"):
        found = {origin: count for (pin_direction, origin), count in origins.items() if pin_direction == direction}
        lines.append(f"  {direction + ' pins':<16} " + ", ".join(f"{count} {names.get(origin, origin)}" for origin, count
                                                            in sorted(found.items(), key=lambda item: -item[1])))
    lines.append("")

    body, grand = build_table(arguments.level, sums, counts, extras, reported["total"])
    lines += body
    lines.append(format_row("power report", None, [reported[key] for key in COMPONENTS], reported["total"]))
    if counts["macro"]:
        lines.append("The SRAM rows are the Liberty view's power with the macros' clocks stopped. The sign-off's")
        lines.append("fixed figure per SRAM, which stands for a macro at 1.0 GHz, is not added.")
    if counts["partition"]:
        lines.append("The partition instances count with the partition's own idle result, in place of their")
        lines.append("timing view's figure in this session.")

    lines.append("")
    lines += [f"idle_{key}_mw {value:.6f}" for key, value in zip(COMPONENTS, grand)]
    difference = 100.0 * (grand[-1] - reported["total"]) / reported["total"] if reported["total"] else float("inf")
    status = 0
    if abs(difference) > 0.5:
        lines.append(f"FAIL {name}: the instances sum to {grand[-1]:.3f} mW, {difference:+.2f}% off the power "
                     f"report's {reported['total']:.3f} mW")
        status = 1
    else:
        lines.append(f"PASS {name}: {grand[-1]:.3f} mW at idle over {length:.1f} ns, {matched} of {flops} flops "
                     "from the dump")

    return finish(lines, arguments.out, status)


if __name__ == "__main__":
    sys.exit(main())
