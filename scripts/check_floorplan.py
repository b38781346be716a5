#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import bisect
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# only the synchronizer wrappers name their registers stage1 and stage2
SYNCHRONIZER = re.compile(r"\.stage[12](\[[0-9]+\])?(\$|$)")
SPARE = re.compile(r"spare_[0-9]+$")
# pin edge of an SRAM whose pins sit on its west side in R0, by DEF orientation
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        value = value.strip()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                rect = tuple(float(value) for value in words[1:5])
                macros[name]["pins"].setdefault(pin, []).append((layer, rect))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "wire_layers": set(), "nets": {}}
    section = None
    statements = []
    current = []
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        if stripped.startswith("END ") and not current:
            statements.append(stripped)
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            statements.append(" ".join(current)[:-1])
            current = []
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            continue
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in words if value.lstrip("-").isdigit()]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y, orient = int(words[3]), int(words[4]), words[5]
                count = int(words[7])
                step = int(words[11])
                design["rows"].append((y, x, x + count * step, orient))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            continue
        parse_item(design, section, words)
    return design


def parse_item(design, section, words):
    if not words or words[0] != "-":
        return
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = (master, placed)
    elif section == "PINS":
        name = words[1]
        layer = None
        location = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                location = (int(words[index + 2]), int(words[index + 3]))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        design["pins"][name] = (layer, location, use)
    elif section == "NETS":
        connections = []
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["wire_layers"].add(words[index + 1])
            elif word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
        design["nets"][words[1]] = connections


class Checker:
    def __init__(self):
        self.violations = []

    def fail(self, check, message):
        self.violations.append((check, message))

    def report(self):
        shown = {}
        for check, message in self.violations:
            shown[check] = shown.get(check, 0) + 1
            if shown[check] <= 10:
                print(f"FAIL {check}: {message}")
        for check, count in shown.items():
            if count > 10:
                print(f"FAIL {check}: {count - 10} more")
        return 1 if self.violations else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limits", help="sign-off limits of the level (default signoff/DESIGN.limits.toml)")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    macros = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    level = design["name"]
    units = design["units"]
    limits_path = arguments.limits or f"signoff/{level}.limits.toml"
    limits = tomllib.loads(Path(limits_path).read_text())
    checker = Checker()

    def microns(value):
        return value / units

    die_lx, die_ly, die_ux, die_uy = design["die"]
    core_lx = min(row[1] for row in design["rows"])
    core_ux = max(row[2] for row in design["rows"])

    def bbox(name):
        master, placed = design["components"][name]
        width, height = macros[master]["size"]
        x, y, orient = placed
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * units), y + round(height * units))

    cells = []
    taps = []
    blocks = []
    flops = []
    for name, (master, placed) in design["components"].items():
        if master not in macros:
            checker.fail("lef", f"{name}: master {master} is in no LEF given")
            continue
        kind = macros[master]["class"]
        if placed is None:
            checker.fail("placement", f"{name} is not placed")
            continue
        if kind.startswith("BLOCK"):
            blocks.append(name)
        elif kind == "CORE WELLTAP":
            taps.append(name)
        elif kind != "CORE SPACER":
            cells.append(name)
            if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
                flops.append(name)

    # utilization
    cell_area = sum(macros[design["components"][name][0]]["size"][0] * macros[design["components"][name][0]]["size"][1] for name in cells + taps)
    row_area = sum(microns(row[2] - row[1]) * 0.27 for row in design["rows"])
    utilization = cell_area / row_area
    block_area = sum(microns(box[2] - box[0]) * microns(box[3] - box[1]) for box in map(bbox, blocks))
    core_area = microns(core_ux - core_lx) * microns(max(row[0] for row in design["rows"]) + 270 - min(row[0] for row in design["rows"]))
    print(f"utilization: cells {cell_area:.1f} um2 in rows of {row_area:.1f} um2 ({100 * utilization:.1f}%), "
          f"with macros {100 * (cell_area + block_area) / core_area:.1f}% of the core")
    limit = float(settings["utilization_limit"])
    if utilization > limit:
        checker.fail("utilization", f"{100 * utilization:.1f}% of the rows is over {100 * limit:.0f}%")
    if "core_utilization" in settings:
        start = float(settings["core_utilization"])
        whole = (cell_area + block_area) / core_area
        if whole < start - 0.02:
            checker.fail("utilization", f"{100 * whole:.1f}% of the core is under the starting {100 * start:.0f}%")

    # keep-outs round macros
    halo_x, halo_y = (round(float(value) * units) for value in settings["macro_halo"])
    keep_outs = [(name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)) for name, box in ((name, bbox(name)) for name in blocks)]
    for name in cells + taps:
        box = bbox(name)
        for block, area in keep_outs:
            if box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]:
                checker.fail("keep-out", f"{name} lies within the halo of {block}")

    # pin sides
    sides = {"west_pins": "west", "east_pins": "east", "north_pins": "north", "bus_in_pins": "north", "bus_out_pins": "south"}
    patterns = [(pattern, side) for key, side in sides.items() for pattern in settings.get(key, [])]
    tolerance = round(0.5 * units)
    for name, (layer, location, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            checker.fail("pins", f"{name} is not placed")
            continue
        x, y = location
        if x - die_lx <= tolerance:
            edge = "west"
        elif die_ux - x <= tolerance:
            edge = "east"
        elif y - die_ly <= tolerance:
            edge = "south"
        elif die_uy - y <= tolerance:
            edge = "north"
        else:
            edge = "inside"
        wanted = [side for pattern, side in patterns if fnmatch.fnmatchcase(name, pattern)]
        if not wanted:
            checker.fail("pins", f"{name} matches no edge of the settings")
        elif edge != wanted[0]:
            checker.fail("pins", f"{name} is on the {edge} edge, not the {wanted[0]}")
        if name == "core_clk" and level == "lbr_partition" and abs(y - (die_ly + die_uy) / 2) > units:
            checker.fail("pins", f"core_clk is {microns(y):.2f} um up the west edge, not at its middle")

    # macro orientation and arrangement
    srams = sorted((name for name in blocks if design["components"][name][0].startswith("fakeram")), key=lambda name: bbox(name)[0])
    for name in srams:
        orient = design["components"][name][1][2]
        if orient not in PIN_EDGE:
            checker.fail("macros", f"{name} is turned ({orient}), so its pins leave the vertical edge")
    partitions = sorted((name for name in blocks if design["components"][name][0] == "lbr_partition"))
    if level == "lbr_partition":
        edges = [(name, bbox(name), PIN_EDGE.get(design["components"][name][1][2])) for name in srams]
        # a turned macro stands up to one M4 pitch higher, to put its pins on the tracks
        lows = [box[1] for _, box, _ in edges]
        if len(edges) != 4 or max(lows) - min(lows) > round(0.048 * units):
            checker.fail("macros", "the four store SRAMs do not stand in one row")
        if edges and microns(edges[0][1][1] - min(row[0] for row in design["rows"])) > 1.0:
            checker.fail("macros", "the SRAM row does not stand on the south edge")
        for index in range(0, len(edges) - 1, 2):
            (left, left_box, left_edge), (right, right_box, right_edge) = edges[index], edges[index + 1]
            if left_edge != "east" or right_edge != "west" or right_box[0] <= left_box[2]:
                checker.fail("macros", f"{left} and {right} do not face one channel with their pins")
        if edges and edges[0][1][0] - core_lx > units:
            checker.fail("macros", f"{edges[0][0]} is not flush with the west edge of the core")
    else:
        for name in srams:
            if PIN_EDGE.get(design["components"][name][1][2]) != "east":
                checker.fail("macros", f"{name} does not face the column's logic with its pins")
        heights = [bbox(name)[1] for name in partitions]
        if len(partitions) != 4 or heights != sorted(heights, reverse=True):
            checker.fail("macros", "the partitions are not stacked north to south from u_part0")
        for name in partitions:
            if design["components"][name][1][2] != "N":
                checker.fail("macros", f"{name} is not in orientation R0")
        if abs((die_ux - die_lx) - (die_uy - die_ly)) > units // 10:
            checker.fail("outline", "the die is not square")

    # routing layers
    top_layer = limits.get("routing", {}).get("top_layer", "M9")
    flow_top = settings["signal_layers"][0].split("-")[1] if isinstance(settings["signal_layers"], list) else settings["signal_layers"].split("-")[1]
    if LAYER_ORDER.index(flow_top) > LAYER_ORDER.index(top_layer):
        checker.fail("layers", f"the flow routes signals up to {flow_top}, above {top_layer}")
    used = {layer for layer, _, use in design["pins"].values() if use not in ("POWER", "GROUND") and layer} | design["wire_layers"]
    for layer in sorted(used):
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            checker.fail("layers", f"signal pins or wires on {layer}, above {top_layer}")

    # tap distance along each row
    reach = round(float(settings["tap_reach"]) * units)
    rows = sorted(design["rows"])
    row_starts = {}
    for row in rows:
        row_starts.setdefault(row[0], []).append(row)
    tap_centres = {}
    for name in taps:
        box = bbox(name)
        tap_centres.setdefault(box[1], []).append((box[0] + box[2]) // 2)
    for centres in tap_centres.values():
        centres.sort()
    worst = 0
    for name in cells:
        box = bbox(name)
        centre = (box[0] + box[2]) // 2
        for row_y in range(box[1], box[3], 270 * units // 1000):
            segment = next((row for row in row_starts.get(row_y, []) if row[1] <= centre <= row[2]), None)
            centres = [value for value in tap_centres.get(row_y, []) if segment and segment[1] <= value <= segment[2]]
            if not centres:
                checker.fail("taps", f"{name} has no tap in its row at y {microns(row_y):.3f} um")
                continue
            index = bisect.bisect_left(centres, centre)
            distance = min(abs(centres[i] - centre) for i in (index - 1, index) if 0 <= i < len(centres))
            worst = max(worst, distance)
            if distance > reach:
                checker.fail("taps", f"{name} is {microns(distance):.2f} um from a tap along its row")
    print(f"taps: {len(taps)}, farthest cell {microns(worst):.2f} um from a tap along its row")

    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def tied(inst, pin):
        net = net_of.get((inst, pin))
        return net is not None and any(design["components"].get(other, ("", None))[0].startswith("TIE")
                                       for other, _ in design["nets"].get(net, []))

    # scan flops
    # spare flops of the settings' kinds stay out of the chains, with clock and data tied
    spare_cells = settings.get("spare_cells", [])
    spares = [name for name in flops if SPARE.match(name) and design["components"][name][0] in spare_cells
              and tied(name, "CLK") and tied(name, "D")]
    plain = [name for name in flops if not design["components"][name][0].startswith("SDF") and not SYNCHRONIZER.search(name)
             and name not in spares]
    scan = [name for name in flops if design["components"][name][0].startswith("SDF")]
    synchronizers = [name for name in flops if SYNCHRONIZER.search(name)]
    print(f"scan: {len(scan)} scan flops, {len(synchronizers)} synchronizer stages, {len(spares)} spare flops")
    for name in spares:
        print(f"scan: {name} ({design['components'][name][0]}) is outside the chains, "
              "a spare cell for metal-only changes with clock and data tied")
    for name in plain:
        checker.fail("scan", f"{name} ({design['components'][name][0]}) is no scan flop")
    for name in synchronizers:
        if design["components"][name][0].startswith("SDF"):
            checker.fail("scan", f"synchronizer stage {name} is a scan flop")

    # scan chains from their ports through buffers and inverters
    chains = re.findall(r"(\w+)\s+\{([^}]*)\}", " ".join(settings.get("scan_chains", [])))

    def loads(net, pin_names):
        return [(inst, pin) for inst, pin in design["nets"].get(net, []) if pin in pin_names and inst != "PIN"]

    def next_flop(net, depth=0):
        for inst, pin in loads(net, ("SI",)):
            return inst
        if depth < 12:
            for inst, pin in loads(net, ("A",)):
                if re.match(r"(BUF|INV)", design["components"].get(inst, ("", None))[0]):
                    found = next_flop(net_of.get((inst, "Y")), depth + 1)
                    if found:
                        return found
        return None

    def ports_reached(net, depth=0):
        found = {pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"}
        if depth < 12:
            for inst, pin in loads(net, ("A",)):
                if re.match(r"(BUF|INV)", design["components"].get(inst, ("", None))[0]):
                    found |= ports_reached(net_of.get((inst, "Y")), depth + 1)
        return found

    def clock_port(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            drivers = [inst for inst, pin in design["nets"].get(net, []) if pin in ("Y", "GCLK") and inst != "PIN"]
            if not drivers:
                return None
            driver = drivers[0]
            net = net_of.get((driver, "CLK")) or net_of.get((driver, "A"))
        return None

    chained = set()
    for clock, indices in chains:
        for index in indices.split():
            net = net_of.get(("PIN", f"scan_in[{index}]"))
            members = []
            seen = set()
            while net is not None:
                flop = next_flop(net)
                if flop is None or flop in seen:
                    break
                seen.add(flop)
                members.append(flop)
                net = net_of.get((flop, "QN"))
            print(f"scan: chain {index} on {clock}, {len(members)} flops")
            if not members:
                checker.fail("chains", f"scan_in[{index}] reaches no scan flop")
                continue
            if f"scan_out[{index}]" not in ports_reached(net):
                checker.fail("chains", f"chain {index} does not end at scan_out[{index}]")
            for flop in members:
                source = clock_port(flop)
                if source != clock:
                    checker.fail("chains", f"{flop} in chain {index} is clocked by {source}, not {clock}")
            chained |= set(members)
    if chains:
        for name in scan:
            if name not in chained:
                checker.fail("chains", f"{name} is in no chain")

    status = checker.report()
    print("check_floorplan:", "FAIL" if status else "PASS", f"({len(checker.violations)} violations)")
    return status


if __name__ == "__main__":
    sys.exit(main())
