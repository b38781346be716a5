#!/usr/bin/env python3
"""Copy a gate netlist with one scan connection cut or two swapped."""

import argparse
import re
import sys
from pathlib import Path

SCAN_INPUT = re.compile(r"\.SI\(\s*([^()]*?)\s*\)")


def statement_span(text, instance):
    start = text.find(f" {instance} ")
    if start < 0:
        start = text.find(f" {instance}(")
    if start < 0:
        sys.exit(f"no instance {instance} in the netlist")
    return start, text.index(";", start)


def scan_input(text, instance):
    start, end = statement_span(text, instance)
    match = SCAN_INPUT.search(text, start, end)
    if not match:
        sys.exit(f"{instance} has no scan input")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("members", help="flops of each chain in shift order, as the tracer writes them")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=("cut", "swap"), required=True)
    parser.add_argument("--chain", type=int, default=1)
    arguments = parser.parse_args()

    flops = [line.split(None, 2)[2] for line in Path(arguments.members).read_text().splitlines()
             if int(line.split()[0]) == arguments.chain]
    if len(flops) < 4:
        sys.exit(f"chain {arguments.chain} has {len(flops)} flops in {arguments.members}")
    middle = len(flops) // 2
    text = Path(arguments.netlist).read_text()

    if arguments.mode == "cut":
        # the scan input is left open, so the rest of the chain sees X
        match = scan_input(text, flops[middle])
        text = text[:match.start()] + ".SI()" + text[match.end():]
        print(f"scan: chain {arguments.chain} cut at the scan input of {flops[middle]}, "
              f"flop {middle + 1} of {len(flops)}")
    else:
        # neighbours trade scan inputs: the first then feeds itself and drops out
        first, second = flops[middle], flops[middle + 1]
        match_first = scan_input(text, first)
        match_second = scan_input(text, second)
        net_first, net_second = match_first.group(1), match_second.group(1)
        edits = sorted([(match_first, net_second), (match_second, net_first)],
                       key=lambda edit: edit[0].start(), reverse=True)
        for match, net in edits:
            text = text[:match.start()] + f".SI({net})" + text[match.end():]
        print(f"scan: chain {arguments.chain}, scan inputs of {first} and {second} swapped, "
              f"flops {middle + 1} and {middle + 2} of {len(flops)}")

    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
