#!/usr/bin/env python3
"""Trace the scan chains of a flat gate netlist from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule"}

# cells that pass the scan bit on, with the pin pair and whether they invert
PASSING = [
    (re.compile(r"^(BUF|HB)\w*_ASAP7"), "A", "Y", 0),
    (re.compile(r"^INV\w*_ASAP7"), "A", "Y", 1),
]
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7")
TIE = re.compile(r"^TIE\w*_ASAP7")
# only the synchronizer wrappers name their registers stage1 and stage2
SYNCHRONIZER = re.compile(r"\.stage[12](\[[0-9]+\])?(\$|$)")
SPARE = re.compile(r"^spare_[0-9]+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",")]
    return [text] if text else []


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
        for statement in body.split(";"):
            match = ASSIGN.match(statement)
            if match:
                target, source = match.groups()
                self.loads[source].append(("assign", target))
                self.drivers[target] = ("assign", source)
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name, connections = match.groups()
            pins = {pin: split_nets(nets) for pin, nets in PIN.findall(connections)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                    self.loads[net].append((name, bit))
                    if pin in ("Y", "QN", "GCLK"):
                        self.drivers[net] = (name, pin)

    def net(self, instance, pin, bit=None):
        nets = self.pins[instance].get(pin, [])
        if bit is not None:
            return nets[len(nets) - 1 - bit] if bit < len(nets) else None
        return nets[0] if nets else None

    def tied(self, instance, pin):
        """Whether the pin's net is driven by a tie cell."""
        net = self.net(instance, pin)
        return net is not None and any(other != "assign" and TIE.match(self.cells[other])
                                       for other, _ in self.loads.get(net, []))

    def reach(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if SCAN_OUT.match(net):
                found.append(("port", net, inversions))
                continue
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    stack.append((pin, inversions))
                    continue
                cell = self.cells[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                    continue
                if pin.startswith("scan_in["):
                    found.append(("block", f"{instance}.{pin}", inversions))
                    continue
                for kind, input_pin, output_pin, inverts in PASSING:
                    if kind.match(cell) and pin == input_pin:
                        output = self.net(instance, output_pin)
                        if output:
                            stack.append((output, inversions + inverts))
        return found

    def clock_of(self, instance):
        net = self.net(instance, "CLK")
        for _ in range(64):
            if net is None:
                return "none"
            if net not in self.drivers:
                return net
            driver, pin = self.drivers[net]
            if driver == "assign":
                net = pin
                continue
            cell = self.cells[driver]
            if CLOCK_GATE.match(cell):
                net = self.net(driver, "CLK")
            elif any(kind.match(cell) for kind, _, _, _ in PASSING):
                net = self.net(driver, "A")
            else:
                return f"{driver} ({cell})"
        return "unresolved"


def trace(netlist, chain):
    """Length, inversion parity and clocks of one chain, or the reason it is broken."""
    port = f"scan_in[{chain}]"
    net = port
    flops = []
    inversions = 0
    members = set()
    while True:
        found = netlist.reach(net)
        if len(found) != 1:
            where = flops[-1] if flops else port
            targets = ", ".join(name for _, name, _ in found) or "nothing"
            return None, f"after {where} the chain reaches {targets}"
        kind, name, count = found[0]
        inversions += count
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"the chain ends at {name}"
            return {"flops": flops, "parity": inversions % 2}, None
        if name in members:
            return None, f"the chain loops at {name}"
        members.add(name)
        flops.append(name)
        inversions += 1
        net = netlist.net(name, "QN")
        if net is None:
            return None, f"{name} has no QN net"


def check_blocks(netlist, block, offset):
    """Scan ports of each hardened block, wired straight through to the level's ports."""
    instances = sorted(name for name, cell in netlist.cells.items() if cell == block)
    if not instances:
        print(f"scan: no instance of {block}")
        return 1
    faults = 0
    port = offset
    for instance in instances:
        width = len(netlist.pins[instance].get("scan_in", []))
        for bit in range(width):
            found = netlist.reach(f"scan_in[{port + bit}]")
            wanted = ("block", f"{instance}.scan_in[{bit}]", 0)
            if found != [wanted]:
                print(f"scan: scan_in[{port + bit}] reaches {found}, not {instance}.scan_in[{bit}]")
                faults += 1
            found = netlist.reach(netlist.net(instance, "scan_out", bit) or "")
            wanted = ("port", f"scan_out[{port + bit}]", 0)
            if found != [wanted]:
                print(f"scan: {instance}.scan_out[{bit}] reaches {found}, not scan_out[{port + bit}]")
                faults += 1
        print(f"scan: {instance} on scan_in and scan_out [{port + width - 1}:{port}]")
        port += width
    return faults


def chain_list(text):
    chains = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.extend(range(int(first), int(last or first) + 1))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain numbers, such as 0-7 or 0-3")
    parser.add_argument("--out", help="table for the bench: chain, length, parity")
    parser.add_argument("--members", help="flops of each chain in shift order")
    parser.add_argument("--block", help="hardened block whose chains are checked on its own netlist")
    parser.add_argument("--block-offset", type=int, default=0, help="first scan port of the first block")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    table = []
    broken = 0
    listed = set()
    for chain in chain_list(arguments.chains):
        result, reason = trace(netlist, chain)
        if result is None:
            print(f"scan: chain {chain} is broken: {reason}")
            broken += 1
            continue
        flops = result["flops"]
        listed.update(flops)
        clocks = sorted({netlist.clock_of(flop) for flop in flops})
        print(f"scan: chain {chain}, {len(flops)} flops, parity {result['parity']}, clock {' '.join(clocks)}")
        table.append((chain, len(flops), result["parity"], flops))
        if len(clocks) > 1:
            print(f"scan: chain {chain} mixes clocks")
            broken += 1

    if arguments.block:
        broken += check_blocks(netlist, arguments.block, arguments.block_offset)

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    outside = len(scan_flops) - len(listed)
    print(f"scan: {len(scan_flops)} scan flops, {len(listed)} in the traced chains, {outside} outside them")

    # plain flops: synchronizer stages, and spares with clock and data tied
    plain = [name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell)]
    synchronizers = [name for name in plain if SYNCHRONIZER.search(name)]
    spares = [name for name in plain if SPARE.match(name) and netlist.tied(name, "CLK") and netlist.tied(name, "D")]
    for name in spares:
        print(f"scan: {name} ({netlist.cells[name]}) is outside the chains, "
              "a spare cell for metal-only changes with clock and data tied")
    stray = [name for name in plain if name not in synchronizers and name not in spares]
    for name in stray:
        print(f"scan: {name} ({netlist.cells[name]}) is a plain flop outside the chains")
    print(f"scan: {len(plain)} plain flops, {len(synchronizers)} synchronizer stages, {len(spares)} spares, "
          f"{len(stray)} others")

    if broken or outside or stray or not table:
        return 1
    if arguments.out:
        with open(arguments.out, "w") as out:
            for chain, length, parity, _ in table:
                out.write(f"{chain} {length} {parity}\n")
    if arguments.members:
        with open(arguments.members, "w") as out:
            for chain, _, _, flops in table:
                for position, flop in enumerate(flops):
                    out.write(f"{chain} {position} {flop}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
