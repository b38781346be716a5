import re
import sys
from collections import defaultdict

EDGES = ["west", "north", "east", "south"]
GAP = 20.0
BIT = re.compile(r"^(.*)\[(\d+)\]$")
KNOWN = {"DIRECTION", "USE", "SHAPE", "PORT", "CLASS", "LAYER", "RECT", "END"}


def fail(message):
    print(f"pin_edges: {message}", file=sys.stderr)
    sys.exit(1)


# LEF reading: the block's outline and each pin's direction, use and shapes
def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path}: no MACRO ... END block")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    starts = re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M)
    blocks = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
    if not blocks or len(blocks) != len(starts):
        fail(f"{path}: {len(starts)} PIN statements but {len(blocks)} complete PIN blocks")
    pins = []
    for pin, block in blocks:
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", block)
        use = re.search(r"USE\s+(\w+)\s*;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] not in KNOWN and not words[0].startswith("ANTENNA"):
                fail(f"{path}: pin {pin} has a statement this script does not read: {line.strip()}")
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                except ValueError:
                    fail(f"{path}: pin {pin} has a RECT that is not four numbers: {line.strip()}")
                if layer is None:
                    fail(f"{path}: pin {pin} has a RECT before any LAYER")
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if not shapes:
            fail(f"{path}: pin {pin} has no shape")
        if not direction:
            fail(f"{path}: pin {pin} has no DIRECTION")
        pins.append({"name": pin, "direction": direction.group(1).lower(),
                     "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes})
    return name, width, height, pins


# edge of a shape: the one side of the outline that it touches
def edge_of(shape, width, height, tolerance=0.001):
    _, x1, y1, x2, y2 = shape
    touched = [edge for edge, hit in (("west", x1 <= tolerance), ("east", x2 >= width - tolerance),
                                      ("south", y1 <= tolerance), ("north", y2 >= height - tolerance)) if hit]
    return touched[0] if len(touched) == 1 else None


# bit ranges of a bus, highest first: [447:0] or [35:28],[19:0]
def ranges(bits):
    bits = sorted(bits, reverse=True)
    runs = [[bits[0], bits[0]]]
    for bit in bits[1:]:
        if bit == runs[-1][1] - 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"[{high}:{low}]" if high != low else f"[{high}]" for high, low in runs)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_edges.py BLOCK.lef")
    name, width, height, pins = read_lef(sys.argv[1])

    # signal pins by edge, layer, bus and direction; supply pins by layer
    groups = defaultdict(list)
    supplies = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                supplies[(pin["name"], pin["use"].lower(), layer)].append((x1, y1, x2, y2))
            continue
        edges = {edge_of(shape, width, height) for shape in pin["shapes"]}
        if len(edges) != 1 or None in edges:
            fail(f"{name}: pin {pin['name']} lies on no single edge of the {width:g} x {height:g} um outline")
        edge = edges.pop()
        layers = "/".join(sorted({shape[0] for shape in pin["shapes"]}))
        _, x1, y1, x2, y2 = pin["shapes"][0]
        along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        match = BIT.match(pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[(edge, layers, bus, pin["direction"])].append((along, bit))

    # a bus splits into rows where its pins lie more than GAP um apart along the edge
    rows = []
    for (edge, layer, bus, direction), members in groups.items():
        members.sort()
        runs = [[members[0]]]
        for member in members[1:]:
            if member[0] - runs[-1][-1][0] > GAP:
                runs.append([])
            runs[-1].append(member)
        for run in runs:
            bits = [bit for _, bit in run if bit is not None]
            low, high = run[0][0], run[-1][0]
            label = f"``{bus}{ranges(bits)}``" if bits else f"``{bus}``"
            if ranges(bits or [0]).count(",") > 2:
                label = f"``{bus}[{max(bits)}:{min(bits)}]``, mixed bits"
            span = f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"
            rows.append((EDGES.index(edge), low, (edge, layer, label, direction, len(run), span)))
    rows = [row for _, _, row in sorted(rows)]
    print(f"{name}: {width:g} x {height:g} um, {len(pins)} pins")
    print()
    print(table(("Edge", "Layer", "Pins", "Dir", "Bits", "At (um along the edge)"), rows))

    # supply straps by net and layer, with their width and pitch
    # shapes on one centre line are the pieces of one strap
    rows = []
    for (pin, use, layer), boxes in sorted(supplies.items()):
        vertical = all(x2 - x1 < y2 - y1 for x1, y1, x2, y2 in boxes)
        widths = sorted({round((x2 - x1) if vertical else (y2 - y1), 3) for x1, y1, x2, y2 in boxes})
        centres = sorted({round((x1 + x2) / 2 if vertical else (y1 + y2) / 2, 3) for x1, y1, x2, y2 in boxes})
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        pieces = len(boxes) / len(centres)
        rows.append((f"``{pin}``", use, layer, len(centres), f"{pieces:g}", "vertical" if vertical else "horizontal",
                     "/".join(f"{value:g}" for value in widths), "/".join(f"{value:g}" for value in steps) or "-"))
    if rows:
        print()
        print(table(("Pin", "Use", "Layer", "Straps", "Pieces", "Run", "Width (um)", "Pitch (um)"), rows))


if __name__ == "__main__":
    main()
