"""Fills the empty cell of a hardened block in a top's GDS with the block's own layout."""
import argparse
import re
import sys

import klayout.db as db


def layer_map(source, target):
    return {index: target.layer(source.get_info(index)) for index in source.layer_indexes()}


def same_leaf(source, source_cell, target, target_cell, layers):
    """True where both cells hold no instances and the same geometry on every layer."""
    if source_cell.child_instances() or target_cell.child_instances():
        return False
    for source_layer, target_layer in layers.items():
        difference = db.Region(source_cell.shapes(source_layer)) ^ db.Region(target_cell.shapes(target_layer))
        if not difference.is_empty():
            return False
    drawn = {target_layer for target_layer in layers.values()}
    for index in target.layer_indexes():
        if index not in drawn and not target_cell.shapes(index).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="GDS of the top, in which the block's cell is empty")
    parser.add_argument("--block", required=True, help="GDS of the block")
    parser.add_argument("--cell", required=True, help="name of the block's cell in both")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    block = db.Layout()
    block.read(args.block)
    if abs(block.dbu - top.dbu) > 1e-12:
        block.transform(db.ICplxTrans(block.dbu / top.dbu))
        block.dbu = top.dbu

    target = top.cell(args.cell)
    source = block.cell(args.cell)
    if target is None or source is None:
        sys.exit(f"merge: no cell {args.cell} in both {args.top} and {args.block}")
    if not target.is_empty():
        sys.exit(f"merge: {args.cell} in {args.top} already has a layout")
    placements = sum(1 for _ in target.each_parent_inst())

    # cells under the block, deepest first; one that the top already holds with the same layout (a standard cell) is
    # shared, any other is copied, under a new name where the top uses its name for something else
    layers = layer_map(block, top)
    called = set(source.called_cells())
    mapping = {source.cell_index(): target.cell_index()}
    copied = [source.cell_index()]
    shared = renamed = 0
    for index in block.each_cell_bottom_up():
        if index not in called:
            continue
        cell = block.cell(index)
        existing = top.cell(cell.name)
        if existing is not None and same_leaf(block, cell, top, existing, layers):
            mapping[index] = existing.cell_index()
            shared += 1
            continue
        name = cell.name
        if existing is not None:
            name = f"{args.cell}_{cell.name}"
            renamed += 1
        mapping[index] = top.add_cell(name)
        copied.append(index)

    for index in copied:
        cell = block.cell(index)
        new = top.cell(mapping[index])
        for source_layer, target_layer in layers.items():
            new.shapes(target_layer).insert(cell.shapes(source_layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            new.insert(array)

    # copies of the block that overlap were placed without the block's outline, as from a LEF that was not found
    errors = 0
    boxes = [instance.child_inst().bbox() for instance in target.each_parent_inst()]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if boxes[first].overlaps(boxes[second]):
                print(f"merge: copies of {args.cell} at {boxes[first]} and {boxes[second]} overlap")
                errors += 1
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for index in copied[1:]:
        cell = top.cell(mapping[index])
        if cell.is_empty() and not (allowed and allowed.fullmatch(block.cell(index).name)):
            print(f"merge: cell {cell.name} has no layout")
            errors += 1
    top.write(args.output)
    print(f"merge: {args.cell} placed {placements} times below {', '.join(c.name for c in top.top_cells())}; "
          f"{len(copied) - 1} cells copied ({renamed} renamed), {shared} shared with the top")
    print(f"merge: wrote {args.output}, {top.cells()} cells")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
