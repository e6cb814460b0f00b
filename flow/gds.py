"""Streams a routed DEF to GDS with the cells' own layouts merged in, and the pin shapes drawn as metal."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the technology's layer map, with the LEF files named in full, since the .lyt finds its own relative to the DEF
    # and a DEF read without them loses its vias with only a warning
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # the LEF views of the cells are dropped and their layouts read in their place; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # pin shapes come in on the pin datatype alone; the same shapes on the drawn layer make them metal that the
    # wires of the level above can join
    pin_datatype = 251
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawn = layout.layer(info.layer, 0)
        region = db.Region(top.shapes(index))
        region += db.Region(top.shapes(drawn))
        top.shapes(drawn).clear()
        top.shapes(drawn).insert(region.merged())

    # only the design's own tree is written
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in output.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.is_empty():
            print(f"gds: cell {cell.name} has no layout, which is allowed")
        if cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    # no timestamps, so that the same layout streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    output.write(args.output, save)
    print(f"gds: wrote {args.output}, {output.cells()} cells")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
