import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_map_entries(technology):
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map
    return re.findall(r"^(\S+) : (\d+)/(\d+)$", layer_map.to_string(), re.MULTILINE)


def cell_names(path):
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    options.layer_map = db.LayerMap()
    names = db.Layout()
    names.read(str(path), options)
    return {cell.name for cell in names.each_cell()}


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' layout merged in")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lyt", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path, help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], type=Path, help="layout of the cells and blocks")
    parser.add_argument("--black-box", action="append", default=[], help="cell that has no layout")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    technology = db.Technology()
    technology.load(str(options.lyt))
    entries = layer_map_entries(technology)

    # The layer map's LEF paths count from the DEF's folder, and a DEF read
    # without the technology LEF loses its vias with only a warning, so every
    # LEF is given here by its full path.
    load = technology.load_layout_options
    config = load.lefdef_config
    config.lef_files = [str(path.resolve()) for path in options.lef]
    config.read_lef_with_def = False
    load.lefdef_config = config

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(str(options.def_file), load)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    # cell layout replaces the LEF views, and cells left without any are named
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in options.gds:
        drawn |= cell_names(path)
        layout.read(str(path), merge)
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            layout.delete_cell_rec(cell.cell_index())

    # the reader names the via cells VIA_ after the LEF's or the DEF's vias
    missing = {name for name in placed - drawn - set(options.black_box) if not name.startswith("VIA_")}
    if missing:
        print(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    # The top's pin shapes stand on the pin datatype alone. They are copied to
    # the drawn datatype so that a wire of the level above, which ends on the
    # pin, lands on metal.
    numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    copied = 0
    for name, (layer, datatype) in numbers.items():
        if not re.fullmatch(r"M\d+", name) or f"{name}.PIN" not in numbers:
            continue
        source = layout.find_layer(*numbers[f"{name}.PIN"])
        if source is None:
            continue
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(layout.layer(layer, datatype)).insert(shapes)

    # a DEF read without the technology LEF still streams, with no cuts
    cuts = 0
    for name, (layer, datatype) in numbers.items():
        index = layout.find_layer(layer, datatype)
        if re.fullmatch(r"V[1-9]", name) and index is not None:
            cuts += sum(layout.cell(cell).shapes(index).size() for cell in list(top.called_cells()) + [top.cell_index()])
    if cuts == 0:
        print("stream: the layout has no via cuts above M1, so the technology LEF was not read", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    options.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(options.out), save)
    print(f"stream: {options.out}, top cell {top.name}, {len(placed)} cells below it, "
          f"{len(drawn & placed)} drawn from GDS, black boxes {' '.join(sorted(set(options.black_box) & placed)) or 'none'}, "
          f"{copied} pin shapes copied to drawn metal, {cuts} via cuts in via cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
