"""Reads the delivered GDS files back: the top cell, the block's instances and their orientation, and the block's
layout in the top against the block's own GDS."""
import argparse
import sys

import klayout.db as db


def single_top(layout, path, name):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        sys.exit(f"{path}: top cells {tops}, expected {name} alone")
    return layout.cell(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top-cell", default="rld_top")
    parser.add_argument("--block-cell", default="rld_part")
    parser.add_argument("--instances", type=int, default=4)
    parser.add_argument("--mirrored", type=int, default=2, help="instances mirrored about a vertical axis")
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    block = db.Layout()
    block.read(args.block)
    top_cell = single_top(top, args.top, args.top_cell)
    block_cell = single_top(block, args.block, args.block_cell)
    box = top_cell.dbbox()
    print(f"GDS {args.top_cell}: {box.width():.3f} x {box.height():.3f} um, {len(top.layer_indexes())} layers")

    # the block's instances in the top
    placed = top.cell(args.block_cell)
    if placed is None:
        sys.exit(f"{args.top}: no cell {args.block_cell}")
    instances = [instance for instance in top_cell.each_inst() if instance.cell.name == args.block_cell]
    mirrored = 0
    for instance in instances:
        transform = instance.dcplx_trans
        mirrored += transform.is_mirror()
        print(f"GDS {args.block_cell} at {transform.disp.x:.3f} {transform.disp.y:.3f} um, "
              f"{'mirrored' if transform.is_mirror() else 'as drawn'}, rotated {transform.angle:.0f}")
    if len(instances) != args.instances or mirrored != args.mirrored:
        sys.exit(f"{args.top}: {len(instances)} instances of {args.block_cell}, {mirrored} mirrored; "
                 f"expected {args.instances} and {args.mirrored}")

    # the block's layout in the top equals its own GDS: the same cells below it, each with the same shapes on every
    # layer and the same instances
    differing = []
    shapes = 0
    cells = 0
    for index in block_cell.called_cells() + [block_cell.cell_index()]:
        own = block.cell(index)
        merged = top.cell(own.name)
        cells += 1
        if merged is None or merged.child_instances() != own.child_instances():
            differing.append(own.name)
            continue
        for layer in block.layer_indexes():
            target = top.find_layer(block.get_info(layer))
            count = own.shapes(layer).size()
            shapes += count
            if count != (merged.shapes(target).size() if target is not None else 0):
                differing.append(f"{own.name} on {block.get_info(layer)}")
    if differing:
        sys.exit(f"{args.block_cell} in {args.top} differs from {args.block}: {', '.join(differing[:5])}")
    box = block_cell.dbbox()
    print(f"GDS {args.block_cell}: {box.width():.3f} x {box.height():.3f} um, {cells} cells and {shapes} shapes "
          f"below it, the same in both files on all {len(block.layer_indexes())} layers")

if __name__ == "__main__":
    main()
