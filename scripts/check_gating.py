#!/usr/bin/env python3
# ============================================================================
# check_gating.py
# Share of clock flops behind a regional gate
# ============================================================================

import argparse
import fnmatch
import sys
from collections import defaultdict

from netlist_reader import (BUFFER, FLOP, GATE, NetlistError, PHYSICAL, kit_cell,
                            read_netlist, regional_gate, top_module)

MACROS = ["fakeram*"]
KIT_OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}


def expression_nets(expression):
    if expression is None:
        return []
    kind, value = expression
    if kind == "net":
        return [value]
    if kind == "concat":
        return [net for part in value for net in expression_nets(part)]
    return []


class Tree:
    """Flops reached from one clock port of one netlist."""

    def __init__(self, module, path, blocks):
        self.module = module
        self.path = path
        self.blocks = blocks
        self.sinks = defaultdict(list)
        for instance in module.instances:
            for pin, expression in instance.pins.items():
                for net in expression_nets(expression):
                    self.sinks[net].append((instance, pin))
        self.alias = defaultdict(list)
        for target, source in module.aliases:
            for net in expression_nets(source):
                self.alias[net].extend(expression_nets(target))

    # A flop is gated when a regional gate lies on its clock path. An inferred
    # gate passes on the state of its clock, so one that hangs on core_clk
    # ahead of every regional gate leaves its flops ungated.
    def trace(self, port):
        if port not in self.module.ports:
            raise NetlistError(f"{self.path}: no port {port}")
        flops = {"gated": 0, "ungated": 0}
        macros = {"gated": 0, "ungated": 0}
        gates = {"regional": [], "inferred": []}
        loose = {}
        stray = []
        block_pins = []
        pending = [(port, False, None)]
        seen = set()
        while pending:
            net, gated, loose_gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend((other, gated, loose_gate) for other in self.alias.get(net, []))
            key = "gated" if gated else "ungated"
            for instance, pin in self.sinks.get(net, []):
                base, _ = kit_cell(instance.cell)
                if base is not None and pin in KIT_OUTPUTS:
                    continue
                if base is None:
                    if instance.cell in self.blocks:
                        if self.blocks[instance.cell][0].ports.get(pin) == "output":
                            continue
                        block_pins.append((instance, pin, gated))
                    elif any(fnmatch.fnmatch(instance.cell, pattern) for pattern in MACROS) and pin == "clk":
                        macros[key] += 1
                    else:
                        stray.append(f"{instance.name}/{pin} ({instance.cell})")
                elif FLOP.match(base) and pin == "CLK":
                    flops[key] += 1
                    if loose_gate is not None:
                        loose[loose_gate] += 1
                elif GATE.match(base) and pin == "CLK":
                    outputs = expression_nets(instance.pins.get("GCLK"))
                    if regional_gate(instance.name):
                        gates["regional"].append(instance.name)
                        pending.extend((output, True, None) for output in outputs)
                    else:
                        gates["inferred"].append(instance.name)
                        if not gated and loose_gate is None:
                            loose[instance.name] = 0
                            pending.extend((output, False, instance.name) for output in outputs)
                        else:
                            pending.extend((output, gated, loose_gate) for output in outputs)
                elif BUFFER.match(base) and pin == "A":
                    pending.extend((output, gated, loose_gate) for output in expression_nets(instance.pins.get("Y")))
                elif PHYSICAL.match(base):
                    continue
                else:
                    stray.append(f"{instance.name}/{pin} ({instance.cell})")
        return flops, macros, gates, loose, stray, block_pins


def main():
    parser = argparse.ArgumentParser(description="share of a clock's flops behind a regional gate")
    parser.add_argument("netlist")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "NETLIST"))
    parser.add_argument("--limit", type=float, required=True, help="lowest share in percent")
    arguments = parser.parse_args()

    try:
        block_modules = {}
        for name, path in arguments.block:
            module = top_module(read_netlist(path))
            if module.name != name:
                raise NetlistError(f"{path} holds {module.name}, not {name}")
            block_modules[name] = (module, path)
        module = top_module(read_netlist(arguments.netlist))
        flops, macros, gates, loose, stray, block_pins = Tree(module, arguments.netlist,
                                                              block_modules).trace(arguments.clock)
    except (OSError, NetlistError) as error:
        print(f"FAIL gating: {error}")
        return 1

    rows = [(module.name, flops["gated"], flops["ungated"], len(gates["regional"]), len(gates["inferred"]))]
    loose_rows = [(module.name, gate, count) for gate, count in loose.items()]
    gated = flops["gated"]
    total = flops["gated"] + flops["ungated"]
    block_trees = {}
    for instance, pin, outside_gated in block_pins:
        block, path = block_modules[instance.cell]
        if (block.name, pin) not in block_trees:
            block_trees[(block.name, pin)] = Tree(block, path, {}).trace(pin)
        inner_flops, _, inner_gates, inner_loose, inner_stray, _ = block_trees[(block.name, pin)]
        stray.extend(f"{instance.name}/{item}" for item in inner_stray)
        inner_gated = inner_flops["gated"] + (inner_flops["ungated"] if outside_gated else 0)
        gated += inner_gated
        total += inner_flops["gated"] + inner_flops["ungated"]
        rows.append((instance.name, inner_gated, inner_flops["gated"] + inner_flops["ungated"] - inner_gated,
                     len(inner_gates["regional"]), len(inner_gates["inferred"])))
        if not outside_gated:
            loose_rows += [(instance.name, gate, count) for gate, count in inner_loose.items()]

    print(f"{'netlist or instance':<22} {'gated':>8} {'ungated':>8} {'regional':>9} {'inferred':>9}")
    for name, row_gated, row_ungated, row_regional, row_inferred in rows:
        print(f"{name:<22} {row_gated:>8} {row_ungated:>8} {row_regional:>9} {row_inferred:>9}")
    print(f"macro clock pins {macros['gated']} gated, {macros['ungated']} ungated")
    for name, gate, count in loose_rows[:20]:
        print(f"inferred gate {name}/{gate} is under no regional gate, {count} flops ungated")
    if loose_rows:
        print(f"{len(loose_rows)} inferred gates under no regional gate, "
              f"{sum(count for _, _, count in loose_rows)} flops")

    if stray:
        for item in stray[:20]:
            print(f"clock {arguments.clock} reaches {item}")
        print(f"FAIL gating: {arguments.clock} reaches {len(stray)} pins that are no buffer, gate, flop or macro clock")
        return 1
    if total == 0:
        print(f"FAIL gating: no flop on {arguments.clock}")
        return 1
    share = 100.0 * gated / total
    print(f"gated_flops {gated} of {total}")
    print(f"gated_share_pct {share:.1f}")
    if share < arguments.limit:
        print(f"FAIL gating: {share:.1f}% of {arguments.clock} flops are behind a regional gate, "
              f"under the limit of {arguments.limit:g}%")
        return 1
    print(f"PASS gating: {share:.1f}% of {arguments.clock} flops are behind a regional gate, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
