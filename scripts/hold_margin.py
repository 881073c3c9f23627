#!/usr/bin/env python3
# ============================================================================
# hold_margin.py
# Hold estimate of a stage against extracted hold per endpoint
# ============================================================================

import argparse
import sys


class MarginError(Exception):
    pass


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise MarginError(f"{path}: {error.strerror}")
    if not lines or lines[0].split() != ["endpoint", "slack_ps"]:
        raise MarginError(f"{path}: no heading row")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 2:
            raise MarginError(f"{path}, line {number}: row not read: {line!r}")
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            raise MarginError(f"{path}, line {number}: slack not read: {fields[1]!r}")
    if not slacks:
        raise MarginError(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="endpoint slacks by the stage's estimate")
    parser.add_argument("--extracted", required=True, help="endpoint slacks by extracted parasitics")
    parser.add_argument("--window", type=float, action="append", help="estimate bound in ps (repeatable)")
    arguments = parser.parse_args()

    try:
        estimate = read_slacks(arguments.estimate)
        extracted = read_slacks(arguments.extracted)
    except MarginError as error:
        print(f"FAIL hold_margin: {error}")
        return 1

    common = sorted(set(estimate) & set(extracted))
    if not common:
        print("FAIL hold_margin: the two files share no endpoint")
        return 1

    print(f"{'estimate under':<16}{'endpoints':>10}{'largest':>10}{'99.9%':>10}{'99%':>10}{'median':>10}  worst endpoint")
    for window in arguments.window or [20.0, 30.0]:
        gaps = sorted((estimate[name] - extracted[name], name) for name in common if estimate[name] < window)
        if not gaps:
            print(f"{window:<16.1f}{0:>10}")
            continue
        values = [gap for gap, _ in gaps]
        print(f"{window:<16.1f}{len(values):>10}{values[-1]:>10.1f}{values[int(0.999 * (len(values) - 1))]:>10.1f}"
              f"{values[int(0.99 * (len(values) - 1))]:>10.1f}{values[len(values) // 2]:>10.1f}  {gaps[-1][1]}")
    print(f"worst extracted slack {min(extracted.values()):.2f} ps, worst estimated slack {min(estimate.values()):.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
