#!/usr/bin/env python3
# ============================================================================
# remove_port.py
# Turn output ports of a netlist's top into wires
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_port.py NETLIST OUTPUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]

    with open(source) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_port.py: module {top} not found in {source}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_port.py: {top} has no port {port}")
        names.remove(port)

        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_port.py: {port} is not declared once as an output of {top}")

    port_list = ",\n    ".join(names)
    text = (text[:header.start(1)] + port_list + text[header.end(1):header.end()]
            + body + text[end:])

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
