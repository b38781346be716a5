#!/usr/bin/env python3
"""Copy a gate netlist with one XOR2 or XNOR2 cell turned into its complement."""

import argparse
import re
import sys
from pathlib import Path

GATE = re.compile(r"^(\s*)(XOR2|XNOR2)(x\w+_ASAP7_75t_\w+)(\s+)(\S+)(\s*\()", re.M)
COMPLEMENT = {"XOR2": "XNOR2", "XNOR2": "XOR2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist to copy")
    parser.add_argument("output", help="netlist with the flipped gate")
    parser.add_argument("--instance", help="gate to flip (default: the first XOR2 or XNOR2)")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    for match in GATE.finditer(text):
        if arguments.instance is None or match.group(5).lstrip("\\") == arguments.instance.lstrip("\\"):
            break
    else:
        sys.exit(f"no XOR2 or XNOR2 gate {arguments.instance or ''} in {arguments.netlist}")

    indent, kind, variant, space, name, opening = match.groups()
    flipped = f"{indent}{COMPLEMENT[kind]}{variant}{space}{name}{opening}"
    Path(arguments.output).write_text(text[:match.start()] + flipped + text[match.end():])
    print(f"{name}: {kind}{variant} turned into {COMPLEMENT[kind]}{variant}")


if __name__ == "__main__":
    main()
