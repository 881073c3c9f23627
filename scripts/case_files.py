#!/usr/bin/env python3
# ============================================================================
# case_files.py
# RTL file list with a case's files in place
# ============================================================================

import sys
from pathlib import Path


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: case_files.py FILE_LIST [CASE_FOLDER]", file=sys.stderr)
        return 1
    files = [line.strip() for line in Path(sys.argv[1]).read_text(encoding="utf-8").splitlines() if line.strip()]
    replacements = {}
    if len(sys.argv) == 3 and sys.argv[2]:
        replacements = {path.name: path for path in sorted(Path(sys.argv[2]).glob("*.sv"))}

    # A case file that replaces nothing would leave the case testing the
    # unchanged design, so it stops the run.
    unused = set(replacements)
    for file in files:
        name = Path(file).name
        if name in replacements:
            print(replacements[name])
            unused.discard(name)
        else:
            print(file)
    if unused:
        print(f"case files {sorted(unused)} replace no file of {sys.argv[1]}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
