#!/usr/bin/env python3
# ============================================================================
# check_scan.py
# Scan shift simulation inputs and verdict
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from netlist_reader import BUFFER, NetlistError, kit_cell, read_netlist, simulation_copy, top_module

LISTING_ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
RESULT_ROW = re.compile(r"^scan chain (\d+) length (\d+) first_known (-?\d+) compared (\d+) mismatches (\d+)$")
MARGIN = 64


class CheckError(Exception):
    pass


def read_listing(path):
    chains = {}
    lines = Path(path).read_text(encoding="utf-8").splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "clock", "length"]:
        raise CheckError(f"{path}: no heading row")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = LISTING_ROW.match(line)
        if match is None:
            raise CheckError(f"{path}, line {number}: row not read: {line!r}")
        chain = int(match.group(1))
        chains[chain] = {"clock": match.group(2), "length": int(match.group(3)),
                         "first": match.group(4), "last": match.group(5)}
    if not chains:
        raise CheckError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------
def chain_members(netlist, chain):
    """Flops of one chain, traced from scan_in through buffers and SI pins."""
    module = top_module(read_netlist(netlist))
    sinks = {}
    for instance in module.instances:
        for pin, connection in instance.pins.items():
            if connection is not None and connection[0] == "net":
                sinks.setdefault(connection[1], []).append((instance, pin))

    def next_stage(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks.get(current, []):
                base, _ = kit_cell(instance.cell)
                if pin == "SI":
                    found.append(instance)
                elif base is not None and BUFFER.match(base) and pin == "A":
                    output = instance.pins.get("Y")
                    if output is not None and output[0] == "net":
                        pending.append(output[1])
        if len(found) > 1:
            raise CheckError(f"net {net} reaches {len(found)} scan inputs")
        return found[0] if found else None

    members = []
    stage = next_stage(f"scan_in[{chain}]")
    while stage is not None:
        members.append(stage)
        output = stage.pins.get("QN")
        if output is None or output[0] != "net" or len(members) > 100000:
            break
        stage = next_stage(output[1])
    return members


def break_chain(text, netlist, rule_path):
    """Tie the scan input of one stage low, as a case file names it."""
    rule = Path(rule_path).read_text(encoding="utf-8").split()
    if len(rule) != 4 or rule[0] != "chain" or rule[2] != "stage":
        raise CheckError(f"{rule_path}: expected 'chain N stage K'")
    chain = int(rule[1])
    stage = int(rule[3])
    members = chain_members(netlist, chain)
    if not 1 <= stage <= len(members):
        raise CheckError(f"chain {chain} has {len(members)} stages, no stage {stage}")
    name = members[stage - 1].name
    spelled = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) \
        else re.escape(name) + r"\s"
    statement = re.compile(r"(\s" + spelled + r"[^;]*?\.SI\()([^)]*)(\))", re.DOTALL)
    text, count = statement.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise CheckError(f"scan input of {name} not found in the netlist text")
    print(f"chain {chain} broken at stage {stage} ({name})")
    return text


def prepare(arguments):
    chains = read_listing(arguments.chains)
    text = Path(arguments.netlist).read_text(encoding="utf-8")
    if arguments.break_rule:
        text = break_chain(text, arguments.netlist, arguments.break_rule)

    text = simulation_copy(text)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist.v").write_text(text, encoding="utf-8")
    (out / "lengths.f").write_text(
        "".join(f"+length{chain}={row['length']}\n" for chain, row in sorted(chains.items())), encoding="utf-8")
    print(f"{len(chains)} chains, longest {max(row['length'] for row in chains.values())} flops")
    return 0


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def judge(arguments):
    chains = read_listing(arguments.chains)
    failures = []
    status_path = Path(arguments.status)
    if not status_path.exists():
        raise CheckError(f"{status_path}: simulation left no exit status")
    status = status_path.read_text(encoding="utf-8").strip()
    if status != "0":
        failures.append(f"simulation exited with {status}")

    results = {}
    done = False
    for line in Path(arguments.log).read_text(encoding="utf-8", errors="replace").splitlines():
        match = RESULT_ROW.match(line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.strip() == "scan done":
            done = True
    if not done:
        failures.append("simulation did not finish the shift")

    print(f"{'chain':>5} {'clock':<10} {'length':>6} {'first':>6} {'compared':>8} {'mismatches':>10}")
    for chain, row in sorted(chains.items()):
        if chain not in results:
            failures.append(f"chain {chain}: no result")
            continue
        length, first_known, compared, mismatches = results[chain]
        print(f"{chain:>5} {row['clock']:<10} {row['length']:>6} {first_known:>6} {compared:>8} {mismatches:>10}")
        if length != row["length"]:
            failures.append(f"chain {chain}: simulated with length {length}, listed with {row['length']}")
        if first_known != row["length"]:
            failures.append(f"chain {chain}: first known bit after {first_known} edges, listed length {row['length']}")
        if mismatches != 0:
            failures.append(f"chain {chain}: {mismatches} of {compared} bits wrong")
        if compared < MARGIN:
            failures.append(f"chain {chain}: only {compared} bits compared")
    extra = sorted(set(results) - set(chains))
    if extra:
        failures.append(f"results for chains {extra} that the listing does not hold")

    for failure in failures:
        print(f"FAIL scan: {failure}")
    if failures:
        return 1
    print(f"PASS scan: {len(chains)} chains shift their listed length")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of one level")
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_command = commands.add_parser("prepare", help="netlist copy and chain lengths for the simulation")
    prepare_command.add_argument("--netlist", required=True)
    prepare_command.add_argument("--chains", required=True)
    prepare_command.add_argument("--out", required=True)
    prepare_command.add_argument("--break", dest="break_rule")

    judge_command = commands.add_parser("judge", help="verdict from the simulation log")
    judge_command.add_argument("--chains", required=True)
    judge_command.add_argument("--log", required=True)
    judge_command.add_argument("--status", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except (OSError, CheckError, NetlistError, ValueError) as error:
        print(f"FAIL scan: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
