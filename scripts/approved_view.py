#!/usr/bin/env python3
"""Derive the approved cell view from the installed ASAP7 kit."""

import argparse
import concurrent.futures
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

RULES = [
    ("below_unit_drive", "logic cell below unit drive"),
    ("andor_over_six", "AND-OR or OR-AND cell with more than six inputs"),
    ("adder_majority", "full-adder or majority cell"),
    ("slvt_sequential", "SLVT flip-flop, latch or clock gate"),
]

STANDARD_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
DRIVE = re.compile(r"^(?P<function>.+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)$")
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}

TOKEN = re.compile(
    r'"[^"\\]*(?:\\.[^"\\]*)*"'
    r'|/\*.*?\*/'
    r'|(?P<open>\{)'
    r'|(?P<close>\})'
    r'|(?P<attribute>direction|clock_gating_integrated_cell)\s*:\s*"?(?P<value>[\w.]+)"?\s*;',
    re.S,
)
IDENTIFIER = re.compile(r"[A-Za-z_][\w.]*$")


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        return handle.read()


def group_header(text, brace):
    """The kind and name of the group whose body opens at text[brace]."""
    close = brace
    while close > 0 and text[close - 1] in " \t\r\n":
        close -= 1
    if close == 0 or text[close - 1] != ")":
        return None
    open_paren = text.rfind("(", max(0, close - 400), close - 1)
    if open_paren < 0:
        return None
    kind = IDENTIFIER.search(text[max(0, open_paren - 80):open_paren].rstrip())
    if not kind:
        return None
    return kind.group(0), text[open_paren + 1:close - 1].strip().strip('"')


def parse_liberty(path):
    """Return {cell: {"inputs", "pins", "sequential"}} for one Liberty file."""
    text = read_text(path)
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in TOKEN.finditer(text):
        if match.group("open"):
            header = group_header(text, match.start())
            if not header:
                stack.append(("?", ""))
                if cell is not None:
                    cell["broken"].append("a group without a header")
                continue
            kind, name = header
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                if name in cells:
                    raise LibertyError(f"{path.name}: cell {name} given twice")
                cell = {"name": name, "pins": {}, "sequential": False, "broken": []}
                cells[name] = cell
            elif cell is not None:
                if kind in ("pin", "bus", "bundle") and len(stack) == 3:
                    pin = {"direction": None, "kind": kind}
                    cell["pins"][name] = pin
                elif kind in SEQUENTIAL_GROUPS:
                    cell["sequential"] = True
        elif match.group("close"):
            if not stack:
                raise LibertyError(f"{path.name}: unbalanced '}}' at offset {match.start()}")
            kind, _ = stack.pop()
            if len(stack) == 2 and kind in ("pin", "bus", "bundle"):
                pin = None
            elif len(stack) == 1 and kind == "cell":
                cell = None
        elif match.group("attribute") and cell is not None:
            if match.group("attribute") == "clock_gating_integrated_cell":
                cell["sequential"] = True
            elif pin is not None and len(stack) == 3:
                pin["direction"] = match.group("value")
    if stack:
        raise LibertyError(f"{path.name}: {len(stack)} groups left open at the end")

    result = {}
    for name, cell in cells.items():
        problems = list(cell["broken"])
        if not cell["pins"]:
            problems.append("no signal pins")
        for pin_name, pin in cell["pins"].items():
            if pin["direction"] not in ("input", "output", "inout", "internal"):
                problems.append(f"pin {pin_name} has no direction")
        if problems:
            raise LibertyError(f"{path.name}: cell {name} not parsed: {'; '.join(problems)}")
        inputs = sum(1 for pin in cell["pins"].values() if pin["direction"] == "input")
        result[name] = {"inputs": inputs, "pins": len(cell["pins"]), "sequential": cell["sequential"]}
    return result


def parse_lef_macros(path):
    """Return {macro: has_signal_pins} for one LEF file."""
    macros = {}
    name = None
    pin_use = None
    in_pin = False
    in_properties = False
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "MACRO" and len(words) > 1:
            name = words[1]
            macros[name] = False
        elif name and words[0] == "PIN":
            in_pin = True
            pin_use = "SIGNAL"
        elif name and in_pin and words[0] == "USE" and len(words) > 1:
            pin_use = words[1].rstrip(";")
        elif name and in_pin and words[0] == "END" and len(words) > 1 and words[1] != name:
            if pin_use not in ("POWER", "GROUND"):
                macros[name] = True
            in_pin = False
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return macros


def removal_rules(name, cell):
    match = STANDARD_CELL.match(name)
    if not match:
        return []
    base, vt = match.group("base"), match.group("vt")
    drive = DRIVE.match(base)
    if not drive:
        raise LibertyError(f"cell {name}: no drive strength in its name")
    function = drive.group("function")
    rules = []
    if drive.group("drive").startswith("p"):
        rules.append("below_unit_drive")
    if function.startswith(("AO", "OA")) and cell["inputs"] > 6:
        rules.append("andor_over_six")
    if function.startswith(("FA", "MAJ")):
        rules.append("adder_majority")
    if vt == "SL" and cell["sequential"]:
        rules.append("slvt_sequential")
    return rules


def compress(removed, approved):
    """Glob patterns, one per base name where every threshold variant is removed."""
    variants = {}
    for name in sorted(removed | approved):
        match = STANDARD_CELL.match(name)
        key = match.group("base") if match else name
        variants.setdefault(key, []).append(name)
    patterns = []
    for key, names in sorted(variants.items()):
        gone = [name for name in names if name in removed]
        if not gone:
            continue
        pattern = f"{key}_ASAP7_75t_*"
        if len(gone) == len(names) and STANDARD_CELL.match(names[0]):
            patterns.append(pattern)
        else:
            patterns.extend(gone)
    for pattern in patterns:
        hit = [name for name in approved if fnmatch.fnmatchcase(name, pattern)]
        if hit:
            raise LibertyError(f"pattern {pattern} would also bar {hit[0]}")
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--liberty-dir", type=Path, default=platform / "lib" / "NLDM")
    parser.add_argument("--lef-dir", type=Path, default=platform / "lef")
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    liberty_files = sorted(path for path in options.liberty_dir.iterdir()
                           if path.name.endswith((".lib", ".lib.gz")))
    lef_files = sorted(options.lef_dir.glob("*.lef"))
    if not liberty_files or not lef_files:
        sys.exit(f"error: no Liberty or LEF files under {options.liberty_dir} and {options.lef_dir}")

    cells = {}
    sources = {}
    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=options.jobs) as pool:
            parsed = list(pool.map(parse_liberty, liberty_files))
        for path, file_cells in zip(liberty_files, parsed):
            for name, cell in file_cells.items():
                known = cells.get(name)
                if known and (known["inputs"], known["sequential"]) != (cell["inputs"], cell["sequential"]):
                    raise LibertyError(f"cell {name} differs between {sources[name]} and {path.name}")
                cells.setdefault(name, cell)
                sources.setdefault(name, path.name)
    except LibertyError as error:
        sys.exit(f"error: {error}")

    physical = set()
    lef_only = set()
    for path in lef_files:
        for name, has_signals in parse_lef_macros(path).items():
            if name in cells:
                continue
            if has_signals:
                lef_only.add(name)
            else:
                physical.add(name)

    removed = {}
    try:
        for name, cell in cells.items():
            rules = removal_rules(name, cell)
            if rules:
                removed[name] = rules
    except LibertyError as error:
        sys.exit(f"error: {error}")

    # every cell of an SLVT sequential library must have been caught as sequential
    for name, source in sources.items():
        if "_SEQ_SLVT_" in source and "slvt_sequential" not in removed.get(name, []):
            sys.exit(f"error: {name} of {source} was not recognised as sequential")

    approved = (set(cells) - set(removed)) | physical
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "approved_cells.txt").write_text("".join(f"{name}\n" for name in sorted(approved)))
    (options.out / "physical_cells.txt").write_text("".join(f"{name}\n" for name in sorted(physical)))
    (options.out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(removed)))
    (options.out / "removed.tsv").write_text(
        "cell\trules\n" + "".join(f"{name}\t{','.join(rules)}\n" for name, rules in sorted(removed.items())))
    try:
        patterns = compress(set(removed), approved)
    except LibertyError as error:
        sys.exit(f"error: {error}")
    (options.out / "dont_use_patterns.txt").write_text("".join(f"{pattern}\n" for pattern in patterns))
    (options.out / "dont_use.mk").write_text("export DONT_USE_CELLS = " + " ".join(patterns) + "\n")

    print(f"liberty files {len(liberty_files)}, lef files {len(lef_files)}")
    print(f"library cells {len(cells)}, physical-only cells {len(physical)}")
    for key, text in RULES:
        count = sum(1 for rules in removed.values() if key in rules)
        print(f"removed {count:4d}  {key}: {text}")
    print(f"removed {len(removed):4d}  in all (a cell may meet several rules)")
    print(f"approved {len(approved):4d}")
    if lef_only:
        print(f"outside the view, LEF without Liberty: {' '.join(sorted(lef_only))}")


if __name__ == "__main__":
    main()
