#!/usr/bin/env python3
"""Count a level's placed cells by kind, from its synthesized netlist and its stage DEFs."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STAGES = ["floorplan", "scan", "pdn", "place", "cts", "groute", "route", "eco", "final"]
# stages whose scripts run the router's repair commands
REPAIR_STAGES = {"place", "cts", "groute", "eco"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
# The kit has no two-input multiplexer, so the spare set has none. Its
# flip-flop comes in no SLVT flavour in the approved view.
SPARE_MASTERS = {f"{function}_ASAP7_75t_{vt}" for function in ("INVx2", "BUFx2", "NAND2x1", "NOR2x1", "AOI22x1")
                 for vt in ("R", "L", "SL")} | {f"DFFHQNx1_ASAP7_75t_{vt}" for vt in ("R", "L")}
HOLD_KINDS = ("hold buffers", "hold buffers at failing ends")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam"}
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^{IDENTIFIER}\s+{IDENTIFIER}\s*\(", re.S)
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


class InputError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", Path(path).read_text(errors="replace"), flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
        if len(modules) != 1:
            raise InputError(f"{path}: a flat netlist of one module is needed, found {len(modules)} modules")
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.cells = {}
        self.ports = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                self.declare(statement, path)
            elif word in KEYWORDS:
                continue
            else:
                match = INSTANCE.match(statement)
                if not match:
                    raise InputError(f"{path}: cannot read the statement '{statement[:60]}'")
                self.cells[match.group(2).lstrip("\\")] = match.group(1).lstrip("\\")
        if not self.cells:
            raise InputError(f"{path}: no cell instances")

    def declare(self, statement, path):
        match = DECLARATION.match(statement)
        if not match:
            raise InputError(f"{path}: cannot read the declaration '{statement[:60]}'")
        direction, high, low, names = match.groups()
        for name in (part.strip().lstrip("\\") for part in names.split(",")):
            if high is None:
                self.ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                self.ports[f"{name}[{bit}]"] = direction


def read_components(path):
    """Return the count in the section header and [(name, master, status)]."""
    components = []
    declared = None
    statement = []
    with open(path, errors="replace") as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise InputError(f"{path}: component without ';' before END COMPONENTS")
                if len(components) != declared:
                    raise InputError(f"{path}: header gives {declared} components, the section holds {len(components)}")
                return declared, components
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    raise InputError(f"{path}: cannot read the component '{' '.join(statement[:4])}'")
                status = next((word for word in statement if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "")
                components.append((statement[1].replace("\\", ""), statement[2], status))
                statement = []
    raise InputError(f"{path}: no complete COMPONENTS section")


def read_names(path):
    _, components = read_components(path)
    return {name for name, _, _ in components}


def stage_of(path):
    stage = Path(path).stem
    if stage not in STAGES:
        raise InputError(f"{path}: the file name names no stage ({', '.join(STAGES)})")
    return stage


def numbered(prefix):
    return re.compile(rf"^{prefix}\d+$")


def port_key(name):
    return name.replace("[", "_").replace("]", "")


class Rules:
    """Each rule gives a kind, how it is recognised, the stages whose scripts
    make it (None where the stage does not matter) and a test."""

    def __init__(self, netlist, components):
        self.port_keys = {}
        for port, direction in netlist.ports.items():
            self.port_keys.setdefault(port_key(port), set()).add(direction)
        macros = [name for name, master, _ in components
                  if name in netlist.cells and not STANDARD_CELL.search(master)]
        self.sram_copies = {re.sub(r"[.\[\]]", "_", name) + suffix for name in macros
                            for suffix in ("_clock_buffer", "_clock_pin_buffer")}
        in_netlist = netlist.cells.__contains__
        hold = numbered("hold")
        spare_tie = numbered("spare_tie_")
        eco_hold = numbered("eco_hold")
        detour = numbered("detour")
        rebuffer = numbered("rebuffer")
        design_repair = re.compile(r"^(load_slew|wire)\d+$")
        remap = numbered("remap")
        enable = re.compile(r"^scan_enable(_inverted)?(_\d+)?$")
        delay = numbered("core_clk_delay_")
        spare = numbered("spare_")

        def swapped(name, master):
            return in_netlist(name) and master.startswith("SDF") and netlist.cells[name].startswith("DFF")

        self.placed = [
            ("scan flops from synthesis", "netlist name, a plain flop there", None, swapped),
            ("logic from synthesis", "netlist name", None,
             lambda name, master: in_netlist(name) and STANDARD_CELL.search(master) and not swapped(name, master)),
            ("data inverters of scan flops", "``<flop>_d_inverter``", {"scan"},
             lambda name, master: name.endswith("_d_inverter") and in_netlist(name[:-len("_d_inverter")])
             and master.startswith("INV")),
            ("logic rebuilt by repair", "``remap<n>``", REPAIR_STAGES,
             lambda name, master: remap.match(name) and STANDARD_CELL.search(master)),
            ("tie cells", "tie master, not a netlist name", {"place", "eco"},
             lambda name, master: master.startswith("TIE") and not in_netlist(name) and not spare_tie.match(name)),
            ("spare tie cells", "``spare_tie_<n>``, tie master", set(STAGES),
             lambda name, master: master.startswith("TIE") and spare_tie.match(name)),
            ("port buffers, inputs", "``port_<port><n>``, input port", {"place"},
             lambda name, master: BUFFER.match(master) and self.port_of(name) == {"input"}),
            ("port buffers, outputs", "``port_<port><n>``, output port", {"place"},
             lambda name, master: BUFFER.match(master) and self.port_of(name) == {"output"}),
            ("port buffers, scan outputs", "``scan_output_<port>_buffer``", {"eco"},
             lambda name, master: BUFFER.match(master) and self.scan_output_of(name) == {"output"}),
            ("port buffers, inputs without one", "``port_input_<port>_buffer``", {"eco"},
             lambda name, master: BUFFER.match(master) and self.port_input_of(name) == {"input"}),
            ("scan enable tree", "``scan_enable_<n>``", {"place"},
             lambda name, master: REPEATER.match(master)
             and enable.match(name)),
            ("clock tree, registers", "``clkbuf_*``", {"cts"},
             lambda name, master: REPEATER.match(master) and name.startswith("clkbuf_")
             and "core_clk_partitions" not in name),
            ("clock tree, partition pins", "``core_clk_partition_root``, ``clkbuf_*core_clk_partitions*``",
             {"cts"},
             lambda name, master: REPEATER.match(master) and (name == "core_clk_partition_root" or (
                 name.startswith("clkbuf_") and "core_clk_partitions" in name))),
            ("clock delay line", "``core_clk_delay_<n>``", {"cts", "groute", "eco"},
             lambda name, master: BUFFER.match(master) and delay.match(name)),
            ("SRAM clock buffers", "``<SRAM>_clock_buffer``, ``<SRAM>_clock_pin_buffer``", {"cts"},
             lambda name, master: BUFFER.match(master) and name in self.sram_copies),
            ("hold buffers", "``hold<n>``", REPAIR_STAGES,
             lambda name, master: BUFFER.match(master) and hold.match(name)),
            ("hold buffers at failing ends", "``eco_hold<n>``", {"eco"},
             lambda name, master: BUFFER.match(master) and eco_hold.match(name)),
            ("buffers on nets routed round the SRAMs", "``detour<n>``", {"eco"},
             lambda name, master: BUFFER.match(master) and detour.match(name)),
            ("setup repair buffers", "``rebuffer<n>``, buffer or inverter", REPAIR_STAGES,
             lambda name, master: REPEATER.match(master) and rebuffer.match(name)),
            ("slew and load repair buffers", "``load_slew<n>``, ``wire<n>``", REPAIR_STAGES,
             lambda name, master: REPEATER.match(master) and design_repair.match(name)),
            ("spare cells", "``spare_<n>``, spare master", set(STAGES),
             lambda name, master: spare.match(name) and master in SPARE_MASTERS),
        ]
        self.outside = [
            ("tap cells, rows", "``TAP_TAPCELL_ROW_*``", {"floorplan"},
             lambda name, master: master.startswith("TAPCELL") and name.startswith("TAP_TAPCELL_ROW_")),
            ("tap cells, short pieces", "``TAP_SHORT_ROW_<n>``", {"floorplan"},
             lambda name, master: master.startswith("TAPCELL") and re.match(r"^TAP_SHORT_ROW_\d+$", name)),
            ("fill and decap cells", "filler or decap master", {"final"},
             lambda name, master: re.match(r"^(FILLER|DECAP)", master)),
        ]
        for master in sorted({master for name, master, _ in components if name in macros}):
            self.outside.append((f"macros {master}", "netlist name, not a standard cell", None,
                                 lambda name, master, wanted=master: master == wanted and in_netlist(name)))

    def port_of(self, name):
        return self.directions(re.match(r"^port_(.+)$", name), r"\d*")

    def scan_output_of(self, name):
        return self.directions(re.match(r"^scan_output_(.+)_buffer$", name), "")

    def port_input_of(self, name):
        return self.directions(re.match(r"^port_input_(.+)_buffer$", name), "")

    def directions(self, match, tail):
        """Directions of every port whose key, then tail, spells the match."""
        if not match:
            return set()
        text = match.group(1)
        found = set()
        for end in range(1, len(text) + 1):
            if text[:end] in self.port_keys and re.fullmatch(tail, text[end:]):
                found |= self.port_keys[text[:end]]
        return found

    def classify(self, name, master, stage):
        matched = []
        for placed, rules in ((True, self.placed), (False, self.outside)):
            for kind, recognised, stages, test in rules:
                if test(name, master) and (stages is None or stage in stages):
                    matched.append((kind, recognised, "netlist" if stages is None else stage, placed))
        return matched


def read_hold_trace(path):
    """Return {buffer: path kind} from the hold trace's list of buffers."""
    kinds = {}
    with open(path, errors="replace") as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:3] != ["buffer", "master", "kind"]:
            raise InputError(f"{path}: not a hold trace list (buffer, master, kind, ...)")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[2]:
                raise InputError(f"{path}, line {number}: cannot read '{line.strip()[:60]}'")
            kinds[fields[0]] = fields[2]
    if not kinds:
        raise InputError(f"{path}: no hold buffers")
    return kinds


def table(rows, placed_total, rst):
    header = ("kind", "stage", "count", "share", "recognised by")
    lines = [(kind, stage, f"{count:,}", f"{100.0 * count / placed_total:.1f}%" if placed and placed_total else "-",
              recognised if rst else recognised.replace("``", ""))
             for kind, stage, count, placed, recognised in rows]
    return render_table(header, lines, (False, False, True, True, False), rst)


def hold_table(path_kinds, hold_stages, placed_total, rst):
    """Hold buffers by the kind of path they pad, and the stage that placed them."""
    stages = [stage for stage in STAGES if stage in hold_stages.values()]
    counts = Counter((path_kinds[name], stage) for name, stage in hold_stages.items())
    totals = Counter(path_kinds[name] for name in hold_stages)
    header = ("hold buffers by path", "count", "share") + tuple(stages)
    lines = [(kind, f"{total:,}", f"{100.0 * total / placed_total:.1f}%")
             + tuple(f"{counts[(kind, stage)]:,}" for stage in stages)
             for kind, total in sorted(totals.items(), key=lambda item: (-item[1], item[0]))]
    lines.append(("all hold buffers", f"{len(hold_stages):,}", f"{100.0 * len(hold_stages) / placed_total:.1f}%")
                 + tuple(f"{sum(counts[(kind, stage)] for kind in totals):,}" for stage in stages))
    return render_table(header, lines, (False,) + (True,) * (len(header) - 1), rst)


def render_table(header, lines, right, rst):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]

    def render(row):
        cells = [str(value).rjust(width) if align else str(value).ljust(width)
                 for value, width, align in zip(row, widths, right)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    output = [rule, render(header), rule] if rst else [render(header)]
    output += [render(line) for line in lines]
    if rst:
        output.append(rule)
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="the level's synthesized netlist")
    parser.add_argument("defs", type=Path, nargs="+",
                        help="the stage DEFs (<stage>.def) in flow order, the last being the one counted")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    parser.add_argument("--hold-trace", type=Path,
                        help="the hold trace's list of buffers, to split the hold buffers by path kind")
    options = parser.parse_args()

    try:
        stages = [stage_of(path) for path in options.defs]
        order = [STAGES.index(stage) for stage in stages]
        if order != sorted(set(order)):
            raise InputError(f"the DEFs must follow the flow's order ({', '.join(STAGES)})")
        netlist = Netlist(options.netlist)
        declared, components = read_components(options.defs[-1])
        first_stage = {}
        for path, stage in zip(options.defs[:-1], stages):
            for name in read_names(path):
                first_stage.setdefault(name, stage)
        path_kinds = read_hold_trace(options.hold_trace) if options.hold_trace else None
    except (OSError, ValueError, InputError) as error:
        sys.exit(f"error: {error}")

    rules = Rules(netlist, components)
    counts = Counter()
    recognised = {}
    unplaced = 0
    failures = []
    hold_stages = {}
    for name, master, status in components:
        stage = first_stage.get(name, stages[-1])
        matched = rules.classify(name, master, stage)
        if len(matched) != 1:
            kinds = ", ".join(kind for kind, _, _, _ in matched) or "no rule"
            failures.append(f"{name} ({master}), first in {stage}.def: {kinds}")
            continue
        kind, how, shown_stage, placed = matched[0]
        counts[(kind, shown_stage, placed)] += 1
        recognised[kind] = how
        unplaced += status == "UNPLACED"
        if kind in HOLD_KINDS:
            hold_stages[name] = stage
    if failures:
        for failure in failures[:50]:
            print(f"unclassified: {failure}", file=sys.stderr)
        if len(failures) > 50:
            print(f"unclassified: {len(failures) - 50} more", file=sys.stderr)
        print(f"FAIL: {len(failures)} of {declared} components fit no single kind", file=sys.stderr)
        sys.exit(1)

    order = {kind: index for index, (kind, _, _, _) in enumerate(rules.placed + rules.outside)}
    rows = sorted(((kind, stage, count, placed, recognised[kind]) for (kind, stage, placed), count in counts.items()),
                  key=lambda row: (order[row[0]], STAGES.index(row[1]) if row[1] in STAGES else -1))
    placed_total = sum(row[2] for row in rows if row[3])
    outside_total = sum(row[2] for row in rows if not row[3])
    total = placed_total + outside_total
    if total != declared:
        print(f"FAIL: the kinds add up to {total}, the DEF holds {declared} components", file=sys.stderr)
        sys.exit(1)

    if path_kinds is not None:
        missing = sorted(set(hold_stages) - set(path_kinds))
        extra = sorted(set(path_kinds) - set(hold_stages))
        if missing or extra:
            parts = [f"{len(names):,} {where}, first {', '.join(names[:5])}"
                     for names, where in ((missing, "not traced"), (extra, "not in the DEF")) if names]
            print(f"FAIL: the DEF holds {len(hold_stages):,} hold buffers and the trace lists {len(path_kinds):,} "
                  f"({' and '.join(parts)})", file=sys.stderr)
            sys.exit(1)
        left = sum(1 for kind in path_kinds.values() if kind == "unclassified")
        if left:
            print(f"FAIL: the trace leaves {left:,} hold buffers unclassified", file=sys.stderr)
            sys.exit(1)

    netlist_standard = sum(1 for cell in netlist.cells.values() if STANDARD_CELL.search(cell))
    names = {name for name, _, _ in components}
    kept = sum(1 for name, cell in netlist.cells.items() if STANDARD_CELL.search(cell) and name in names)
    print(f"{options.defs[-1]}, stages {', '.join(stages)}")
    print(table(rows, placed_total, options.rst))
    if path_kinds is not None:
        print(f"\n{options.hold_trace}")
        print(hold_table(path_kinds, hold_stages, placed_total, options.rst))
    print(f"placed cells {placed_total:,} (100.0%), fill, taps and macros {outside_total:,}, "
          f"components {total:,} of {declared:,} in the DEF, {unplaced:,} unplaced")
    print(f"netlist standard cells {netlist_standard:,}: {kept:,} kept, {netlist_standard - kept:,} gone")


if __name__ == "__main__":
    main()
