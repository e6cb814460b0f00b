#!/usr/bin/env python3
"""Draw the congestion map of one global-route trial of the top as a PNG.

The map shows the die, the partitions (grey), the top's cells (blue), the edge pins (black), the gcells that the
global route left over capacity (red, darker for more tracks over) and the places where the router's forecast of
detailed routing expects violations (orange outlines). It reads the trial's DEF, congestion report and forecast
table, and is drawn with KLayout's layout view.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from route_trial import Trial, read_lef_sizes  # noqa: E402

LAYERS = {  # layer: (fill colour, frame colour, dither pattern, drawn width); the first is drawn on top
    "overflow_6": (0x990000, 0x990000, 0, 0),
    "overflow_3": (0xcc0000, 0xcc0000, 0, 0),
    "overflow_1": (0xff4d4d, 0xff4d4d, 0, 0),
    "forecast": (0xff9900, 0xff9900, 1, 1),
    "pin": (0x000000, 0x000000, 0, 0),
    "cell": (0x9fc5e8, 0x9fc5e8, 0, 0),
    "partition": (0xe0e0e0, 0x808080, 0, 1),
    "die": (0xffffff, 0x000000, 1, 1),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=500)
    parser.add_argument("--end", choices=("north", "south"), help="draw only this end of the die")
    parser.add_argument("--depth", type=float, default=40.0, help="how far the end reaches into the die, in um")
    args = parser.parse_args()

    trial = Trial(args.dir, read_lef_sizes(args.lef))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    index = {name: layout.layer(number, 0) for number, name in enumerate(LAYERS, 1)}

    def box(name, x0, y0, x1, y1):
        top.shapes(index[name]).insert(db.DBox(x0, y0, x1, y1))

    x0, y0, x1, y1 = trial.die
    top.shapes(index["die"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                              db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.4))
    for part in trial.partitions:
        box("partition", *part)
    for master, x, y, w, h in trial.cells:
        if not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            box("cell", x, y, x + w, y + h)
    for name, x, y in trial.edge_pins:
        box("pin", x - 0.03, y - 0.6, x + 0.03, y + 0.6)
    for direction, gx0, gy0, gx1, gy1, overflow in trial.congestion:
        level = "overflow_6" if overflow >= 6 else "overflow_3" if overflow >= 3 else "overflow_1"
        box(level, gx0, gy0, gx1, gy1)
    for fx0, fy0, fx1, fy1, count in trial.crowded:
        top.shapes(index["forecast"]).insert(db.DPath([db.DPoint(fx0, fy0), db.DPoint(fx1, fy0), db.DPoint(fx1, fy1),
                                                       db.DPoint(fx0, fy1), db.DPoint(fx0, fy0)], 0.3))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cell_view = view.cellview(view.create_layout(False))
    view.cellview(0).layout().assign(layout)
    view.cellview(0).cell_name = "congestion"
    for number, (name, (fill, frame, dither, width)) in enumerate(LAYERS.items(), 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    del cell_view
    view.max_hier()
    wx0, wy0, wx1, wy1 = {
        "north": (x0 - 1, y1 - args.depth, x1 + 1, y1 + 1),
        "south": (x0 - 1, y0 - 1, x1 + 1, y0 + args.depth),
        None: (x0 - 2, y0 - 2, x1 + 2, y1 + 2),
    }[args.end]
    view.zoom_box(db.DBox(wx0, wy0, wx1, wy1))
    height = int(args.width * (wy1 - wy0) / (wx1 - wx0))
    view.save_image(args.output, args.width, height)
    print(f"wrote {args.output}: {len(trial.congestion)} gcells over capacity, {len(trial.crowded)} crowded places")


if __name__ == "__main__":
    main()
