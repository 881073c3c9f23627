#!/usr/bin/env python3
# ============================================================================
# check_slvt.py
# Share of SLVT cells in a level's netlist
# ============================================================================

import argparse
import fnmatch
import sys

from netlist_reader import NetlistError, PHYSICAL, kit_cell, read_netlist, top_module

MACROS = ["fakeram*"]


def count_cells(path, blocks, counts):
    module = top_module(read_netlist(path))
    cells = 0
    slvt = 0
    instances = {}
    for instance in module.instances:
        base, vt = kit_cell(instance.cell)
        if base is not None:
            if PHYSICAL.match(base):
                continue
            cells += 1
            slvt += vt == "SL"
        elif instance.cell in blocks:
            instances[instance.cell] = instances.get(instance.cell, 0) + 1
        elif not any(fnmatch.fnmatch(instance.cell, pattern) for pattern in MACROS):
            raise NetlistError(f"{path}: {instance.name} is a {instance.cell}, which is no kit cell, macro or given block")
    counts[module.name] = (cells, slvt)
    return module.name, cells, slvt, instances


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level, with its partitions")
    parser.add_argument("netlist")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "NETLIST"))
    parser.add_argument("--limit", type=float, required=True, help="highest share in percent")
    arguments = parser.parse_args()

    blocks = dict(arguments.block)
    counts = {}
    try:
        for block, path in blocks.items():
            block_name, _, _, _ = count_cells(path, {}, counts)
            if block_name != block:
                raise NetlistError(f"{path} holds {block_name}, not {block}")
        name, cells, slvt, instances = count_cells(arguments.netlist, blocks, counts)
    except (OSError, NetlistError) as error:
        print(f"FAIL slvt: {error}")
        return 1

    for block in blocks:
        if instances.get(block, 0) == 0:
            print(f"FAIL slvt: {name} holds no instance of {block}")
            return 1

    # Every level is held to the limit, and the top also with its partitions
    rows = [(block, count, *counts[block]) for block, count in sorted(instances.items())]
    rows.append((name, 1, cells, slvt))
    total_cells = sum(count * row_cells for _, count, row_cells, _ in rows)
    total_slvt = sum(count * row_slvt for _, count, _, row_slvt in rows)
    if len(rows) > 1:
        rows.append(("all", 1, total_cells, total_slvt))

    failures = []
    print(f"{'netlist':<14} {'count':>5} {'cells':>9} {'slvt':>8} {'share':>7}")
    for row_name, count, row_cells, row_slvt in rows:
        if row_cells == 0:
            failures.append(f"{row_name} has no cells")
            continue
        share = 100.0 * row_slvt / row_cells
        print(f"{row_name:<14} {count:>5} {row_cells:>9} {row_slvt:>8} {share:>6.1f}%")
        if share > arguments.limit:
            failures.append(f"{share:.1f}% of the cells of {row_name} are SLVT, over the limit of {arguments.limit:g}%")

    if total_cells:
        print(f"slvt_share_pct {100.0 * total_slvt / total_cells:.1f}")
    for failure in failures:
        print(f"FAIL slvt: {failure}")
    if failures:
        return 1
    print(f"PASS slvt: {100.0 * total_slvt / total_cells:.1f}% of cells are SLVT, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
