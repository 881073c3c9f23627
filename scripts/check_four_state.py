#!/usr/bin/env python3
# ============================================================================
# check_four_state.py
# Verdict of the four-state reset simulation
# ============================================================================

import re
import sys
from pathlib import Path

PHASES = ["power-up", "core_rst_n", "pg_rst_n0", "pg_rst_n1", "pg_rst_n2", "pg_rst_n3", "mgmt_rst_n"]
PHASE_ROW = re.compile(r"^four_state phase (\S+) checks (\d+) unknown (\d+)$")


def main():
    if len(sys.argv) != 2:
        print("usage: check_four_state.py RUN_FOLDER", file=sys.stderr)
        return 1
    folder = Path(sys.argv[1])
    failures = []

    status_path = folder / "status"
    log_path = folder / "sim.log"
    if not status_path.exists() or not log_path.exists():
        print(f"FAIL four_state: {folder} holds no finished simulation")
        return 1
    status = status_path.read_text(encoding="utf-8").strip()
    if status != "0":
        failures.append(f"simulation exited with {status}")

    results = {}
    done = False
    for line in log_path.read_text(encoding="utf-8", errors="replace").splitlines():
        match = PHASE_ROW.match(line.strip())
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.strip() == "four_state done":
            done = True
    if not done:
        failures.append("simulation did not reach its end")

    print(f"{'phase':<12} {'checks':>8} {'unknown':>8}")
    for phase in PHASES:
        if phase not in results:
            failures.append(f"phase {phase}: no result")
            continue
        checks, unknowns = results[phase]
        print(f"{phase:<12} {checks:>8} {unknowns:>8}")
        if checks == 0:
            failures.append(f"phase {phase}: no output was checked")
        if unknowns != 0:
            failures.append(f"phase {phase}: {unknowns} samples of control outputs unknown")

    for failure in failures:
        print(f"FAIL four_state: {failure}")
    if failures:
        return 1
    print(f"PASS four_state: control outputs known after every reset, {sum(c for c, _ in results.values())} samples")
    return 0


if __name__ == "__main__":
    sys.exit(main())
