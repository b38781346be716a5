#!/usr/bin/env python3
"""Audit a level's netlist, and its layout where given, against the approved view.

With --layout-dir, the layout is the DEF of the last layout stage that has
run in that folder (the final layout, else the ECO stage's, and so on back to
the floorplan): every cell that the layout added, the clock tree, hold, ECO
and spare cells among them, is audited. A stage whose database is there but
whose DEF is not fails the audit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
    "parameter", "localparam", "defparam", "specify", "endspecify", "integer", "genvar",
    "wand", "wor", "tri0", "tri1", "signed", "real", "time", "event",
}
TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r'|"[^"]*"'
    r"|[()\[\]{};,.#:=]"
    r"|\S"
)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


def read_modules(path):
    """Return {module: Counter(cell -> instances)} of a structural netlist."""
    text = COMMENTS.sub(" ", Path(path).read_text(errors="replace"))
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1].lstrip("\\")
        position += 2
        depth = 0
        while position < len(tokens) and not (tokens[position] == ";" and depth == 0):
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
        position += 1
        cells = Counter()
        statement = []
        while position < len(tokens) and tokens[position] != "endmodule":
            token = tokens[position]
            position += 1
            if token == ";" and not open_brackets(statement):
                count_instances(statement, cells, name)
                statement = []
            else:
                statement.append(token)
        if statement:
            raise NetlistError(f"module {name}: statement without ';' before endmodule")
        if position >= len(tokens):
            raise NetlistError(f"module {name}: no endmodule")
        modules[name] = cells
        position += 1
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def open_brackets(tokens):
    depth = 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
    return depth != 0


def count_instances(statement, cells, module):
    if not statement or statement[0] in KEYWORDS:
        return
    if statement[0] in ("begin", "end", "generate", "endgenerate", "always", "initial"):
        raise NetlistError(f"module {module}: behavioural code ({statement[0]}) in a netlist")
    cell = statement[0].lstrip("\\")
    position = 1
    if position < len(statement) and statement[position] == "#":
        position = skip_group(statement, position + 1)
    while position < len(statement):
        position += 1
        width = 1
        if position < len(statement) and statement[position] == "[":
            end = skip_group(statement, position)
            bounds = [token for token in statement[position + 1:end - 1] if token.isdigit()]
            if len(bounds) == 2:
                width = abs(int(bounds[0]) - int(bounds[1])) + 1
            position = end
        if position >= len(statement) or statement[position] != "(":
            raise NetlistError(f"module {module}: cannot read the instance statement of {cell}")
        position = skip_group(statement, position)
        cells[cell] += width
        if position < len(statement):
            if statement[position] != ",":
                raise NetlistError(f"module {module}: cannot read the instance statement of {cell}")
            position += 1


def skip_group(tokens, position):
    """Index after the bracketed group that opens at tokens[position]."""
    depth = 0
    while position < len(tokens):
        if tokens[position] in "([{":
            depth += 1
        elif tokens[position] in ")]}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise NetlistError("unbalanced brackets in an instance statement")


def flatten(modules, top):
    leaves = Counter()

    def walk(name, multiple, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        for cell, count in modules[name].items():
            if cell in modules:
                walk(cell, multiple * count, path + (name,))
            else:
                leaves[cell] += multiple * count

    walk(top, 1, ())
    return leaves


def find_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            raise NetlistError(f"top module {wanted} is not in the netlist")
        return wanted
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"name the top module with --top (found {', '.join(tops) or 'none'})")
    return tops[0]


def read_def_components(path):
    cells = Counter()
    inside = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return cells
        elif inside and words[0] == "-" and len(words) >= 3:
            cells[words[2]] += 1
    raise NetlistError(f"{path}: no complete COMPONENTS section")


LAYOUT_STAGES = ["final", "eco", "route", "groute", "cts", "place", "pdn", "scan", "floorplan"]


def last_layout(folder):
    """DEF of the last layout stage that has run under a level's build folder,
    or None where none has."""
    for stage in LAYOUT_STAGES:
        if (folder / stage / f"{stage}.odb").exists():
            def_file = folder / stage / f"{stage}.def"
            if not def_file.exists():
                raise NetlistError(f"{folder}: the {stage} stage has run, but its layout {def_file} is missing")
            return def_file
    return None


def read_list(path):
    return {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}


def audit(source, cells, approved, physical, blocks, cap):
    unapproved = Counter({cell: count for cell, count in cells.items()
                          if cell not in approved and cell not in blocks})
    standard = sum(count for cell, count in cells.items()
                   if STANDARD_CELL.search(cell) and cell not in physical)
    slvt = sum(count for cell, count in cells.items() if SLVT.search(cell) and cell not in physical)
    macros = sum(count for cell, count in cells.items()
                 if not STANDARD_CELL.search(cell) and cell not in blocks)
    share = 100.0 * slvt / standard if standard else 0.0
    print(f"  {source}: {sum(cells.values())} instances, {standard} standard cells, "
          f"{sum(cells[cell] for cell in physical if cell in cells)} physical-only, {macros} macros, "
          f"{sum(cells[block] for block in blocks)} hardened blocks")
    print(f"  {source}: unapproved instances {sum(unapproved.values())}")
    for cell, count in sorted(unapproved.items()):
        print(f"    {count:8d}  {cell}")
    print(f"  {source}: SLVT {slvt} of {standard} standard cells ({share:.2f}%, cap {cap:g}%)")
    failures = []
    if unapproved:
        failures.append(f"{source} has {sum(unapproved.values())} unapproved instances")
    if share > cap:
        failures.append(f"{source} SLVT share {share:.2f}% is over the cap of {cap:g}%")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--layout-dir", type=Path, help="a level's build folder: audit its last layout")
    parser.add_argument("--approved", type=Path, default=Path("build/kit/approved_cells.txt"))
    parser.add_argument("--physical", type=Path)
    parser.add_argument("--level", help="the level's name in the report (default: the top module)")
    parser.add_argument("--top")
    parser.add_argument("--block", action="append", default=[], help="a hardened block of the level")
    parser.add_argument("--slvt-cap", type=float, default=25.0, help="percent of standard cells")
    options = parser.parse_args()

    physical_path = options.physical or options.approved.with_name("physical_cells.txt")
    try:
        approved = read_list(options.approved)
        physical = read_list(physical_path)
        modules = read_modules(options.netlist)
        top = find_top(modules, options.top)
        cells = flatten(modules, top)
        def_file = options.def_file
        if options.layout_dir and not def_file:
            def_file = last_layout(options.layout_dir)
        layout = read_def_components(def_file) if def_file else None
    except (OSError, NetlistError) as error:
        print(f"FAIL {options.level or options.netlist}: {error}")
        sys.exit(1)

    level = options.level or top
    print(f"level {level}")
    if def_file:
        print(f"  layout: {def_file}")
    else:
        print("  layout: none, since no layout stage has run; the netlist alone is audited")
    failures = audit("netlist", cells, approved, physical, set(options.block), options.slvt_cap)
    if layout is not None:
        failures += audit("def", layout, approved, physical, set(options.block), options.slvt_cap)
    if failures:
        for failure in failures:
            print(f"FAIL {level}: {failure}")
        sys.exit(1)
    print(f"PASS {level}")


if __name__ == "__main__":
    main()
