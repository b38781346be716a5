#!/usr/bin/env python3
"""Split a level's sign-off power by kind of cell, from the per-instance power of its last sign-off run."""
import argparse
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

from cell_breakdown import HOLD_KINDS, InputError, Netlist, Rules, read_components

KINDS = ("clock network", "hold buffers", "flip-flops", "SRAMs", "spare cells", "the rest")
CLOCK_KINDS = {"clock tree, registers", "clock tree, partition pins", "clock delay line", "SRAM clock buffers"}
CLOCK_GATE = re.compile(r"^ICG")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
SRAM = "fakeram7_64x256"
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
# the report gives its figure unrounded, so this only absorbs the sum's order
TOLERANCE_MW = 0.01


def read_power(path):
    """Return {instance: (cell, total mW)} from the sign-off run's instance table."""
    power = {}
    with open(path, errors="replace") as file:
        if file.readline().split() != POWER_COLUMNS:
            raise InputError(f"{path}: the header is not {' '.join(POWER_COLUMNS)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_COLUMNS):
                    raise ValueError
                power[fields[0]] = (fields[1], 1e3 * float(fields[5]))
            except ValueError:
                raise InputError(f"{path}, line {number}: cannot read '{line.strip()[:60]}'") from None
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_block_split(path):
    """Return {kind: (cells, mW)} from a partition's split, as this script writes it."""
    split = {}
    with open(path) as file:
        if file.readline().rstrip("\n").split("\t")[:3] != ["kind", "cells", "mw"]:
            raise InputError(f"{path}: not a power split (kind, cells, mw)")
        for line in file:
            kind, cells, milliwatts = line.rstrip("\n").split("\t")[:3]
            split[kind] = (int(cells), float(milliwatts))
    if set(split) != set(KINDS) | {"total"}:
        raise InputError(f"{path}: the kinds are not {', '.join(KINDS)} and total")
    return split


def kind_of(name, master, rules):
    matched = {kind for kind, _, _, test in rules.placed + rules.outside if test(name, master)}
    if matched & {"spare cells", "spare tie cells"}:
        return "spare cells"
    if matched & CLOCK_KINDS or CLOCK_GATE.match(master):
        return "clock network"
    if matched & set(HOLD_KINDS):
        return "hold buffers"
    if FLIP_FLOP.match(master):
        return "flip-flops"
    if master == SRAM:
        return "SRAMs"
    return "the rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", type=Path, required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--report", type=Path, required=True, help="the sign-off run's report.json")
    parser.add_argument("--limits", type=Path, required=True, help="the level's sign-off limits, for macro power")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the level's final DEF")
    parser.add_argument("--netlist", type=Path, required=True, help="the level's synthesized netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=SPLIT",
                        help="a hardened block's own split, counted once for each instance")
    parser.add_argument("--out", type=Path, required=True, help="the split, as a table for a level above")
    options = parser.parse_args()

    try:
        power = read_power(options.power)
        _, components = read_components(options.def_file)
        netlist = Netlist(options.netlist)
        reported = json.loads(options.report.read_text())["figures"]["power_mw"]
        macro_mw = tomllib.loads(options.limits.read_text()).get("power", {}).get("macro_mw", {})
        blocks = {}
        for text in options.block:
            master, _, path = text.partition("=")
            blocks[master] = read_block_split(Path(path))
    except (OSError, KeyError, ValueError, InputError) as error:
        sys.exit(f"error: {error}")

    # the power table and the DEF name the same instances and masters
    masters = {name: master for name, master, _ in components}
    missing = sorted(set(masters) - set(power))
    extra = sorted(set(power) - set(masters))
    changed = sorted(name for name in set(masters) & set(power) if masters[name] != power[name][0])
    failures = [f"{len(names):,} instances {what}, first {', '.join(names[:3])}"
                for names, what in ((missing, "of the DEF have no power"), (extra, "have power but are not in the DEF"),
                                    (changed, "have another master in the power table")) if names]

    rules = Rules(netlist, components)
    cells = Counter()
    milliwatts = Counter()
    block_counts = Counter()
    for name, (master, total) in power.items():
        if master in blocks:
            block_counts[master] += 1
            if total != 0.0:
                failures.append(f"{name} ({master}) has {total:.3f} mW of its own, which its split counts again")
            continue
        kind = kind_of(name, master, rules)
        cells[kind] += 1
        milliwatts[kind] += total + macro_mw.get(master, 0.0)
    for master in blocks:
        if not block_counts[master]:
            failures.append(f"no instance of {master}")

    table_total = sum(total for _, total in power.values())
    assumed = sum(macro_mw.get(master, 0.0) for master, _ in power.values())
    own_total = sum(milliwatts.values())
    if abs(own_total - table_total - assumed) > TOLERANCE_MW:
        failures.append(f"the kinds add up to {own_total:.3f} mW, the instances to {table_total + assumed:.3f} mW")
    whole = Counter(milliwatts)
    for master, split in blocks.items():
        for kind in KINDS:
            whole[kind] += block_counts[master] * split[kind][1]
    whole_total = sum(whole.values())
    verdict = "pass" if abs(whole_total - reported) <= TOLERANCE_MW else "FAIL"
    if verdict == "FAIL":
        failures.append(f"the split gives {whole_total:.3f} mW, the report {reported:.3f} mW")

    # the level's own cells, then each block and the whole
    columns = ["kind", "cells", "mW", "share"]
    for master in blocks:
        columns += [f"{master} mW", f"x{block_counts[master]} mW"]
    if blocks:
        columns += ["whole mW", "whole share"]
    rows = []
    for kind in KINDS + ("total",):
        own = own_total if kind == "total" else milliwatts[kind]
        count = sum(cells.values()) if kind == "total" else cells[kind]
        row = [kind, f"{count:,}", f"{own:.2f}", f"{100.0 * own / own_total:.1f}%"]
        for master, split in blocks.items():
            row += [f"{split[kind][1]:.2f}", f"{block_counts[master] * split[kind][1]:.2f}"]
        if blocks:
            amount = whole_total if kind == "total" else whole[kind]
            row += [f"{amount:.2f}", f"{100.0 * amount / whole_total:.1f}%"]
        rows.append(row)
    widths = [max(len(row[column]) for row in [columns] + rows) for column in range(len(columns))]
    for row in [columns] + rows:
        print("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    if assumed:
        print(f"SRAMs include the assumed {assumed:.2f} mW of the sign-off limits "
              f"({', '.join(f'{master} {mw} mW each' for master, mw in macro_mw.items())})")

    with open(options.out, "w") as file:
        file.write("kind\tcells\tmw\n")
        for kind in KINDS:
            file.write(f"{kind}\t{cells[kind]}\t{milliwatts[kind]:.6f}\n")
        file.write(f"total\t{sum(cells.values())}\t{own_total:.6f}\n")

    for failure in failures:
        print(f"power: FAIL {failure}", file=sys.stderr)
    print(f"power: {options.power}, {whole_total:.2f} mW split against {reported:.2f} mW reported "
          f"{'FAIL' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
