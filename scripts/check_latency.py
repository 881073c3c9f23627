#!/usr/bin/env python3
# ============================================================================
# check_latency.py
# Verdict of the intake-to-descriptor latency run
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^latency_(\w+) (-?\d+)$")


def main():
    parser = argparse.ArgumentParser(description="intake to first descriptor write, in core cycles")
    parser.add_argument("folder")
    parser.add_argument("--limit", type=int, required=True, help="most core cycles allowed")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    status_path = folder / "status"
    log_path = folder / "sim.log"
    if not status_path.exists() or not log_path.exists():
        print(f"FAIL latency: {folder} holds no finished simulation")
        return 1

    failures = []
    status = status_path.read_text(encoding="utf-8").strip()
    if status != "0":
        failures.append(f"simulation exited with {status}")

    figures = {}
    for line in log_path.read_text(encoding="utf-8", errors="replace").splitlines():
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))

    if "cycles" not in figures:
        failures.append("no latency was measured")
    else:
        print(f"latency_cycles {figures['cycles']}")
        print(f"descriptor writes {figures.get('descriptor_writes', 0)}, first in queue {figures.get('first_queue', -1)}")
        if figures["cycles"] > arguments.limit:
            failures.append(f"first descriptor written {figures['cycles']} cycles after E0, over the limit of {arguments.limit}")
        if figures["cycles"] < 1:
            failures.append(f"first descriptor written {figures['cycles']} cycles after E0, before the cell")

    for failure in failures:
        print(f"FAIL latency: {failure}")
    if failures:
        return 1
    print(f"PASS latency: {figures['cycles']} core cycles, limit {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
