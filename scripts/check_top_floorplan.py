#!/usr/bin/env python3
"""Hold the top's layout to its floorplan: channels, edges and the partitions' airspace.

Checks the top's DEF (placed or routed) with the partition's abstract:
- four partitions on the partitions' grid, the west pair unmirrored and the east pair mirrored (MY) to face the spine;
- the south strip, the north strip and the gap between the pairs at most 10 um each; the spine is reported;
- ingress, reset, clock, ready and scan ports on the south edge, egress, status and the interrupt on the north edge;
- no signal wire or via of the top over a partition, but where it meets a pin of the partition's abstract on that
  pin's layer: each level is extracted alone, so a top wire over a partition is timed by no one;
- no cell of the top in the gap beside the spine, where nothing connects to a pin of the gap; the cells that stand
  in the strips beside the spine are reported with their distance from it (their area too, given the cells' LEFs).
Any line of the DEF's nets that can't be read fails the check.
"""
import argparse
import re
import sys
from pathlib import Path

MAX_CHANNEL = 10.0
GRID = 0.192
PARTITION = "rld_part"
SOUTH = ("s_axis_", "scan_", "clk", "rst_n")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
NORTH = ("m_axis_", "stat_", "irq")


class Abstract:
    """The partition's size and its signal pins' shapes, by layer, from its LEF."""

    def __init__(self, path):
        self.size = None
        self.pins = []
        pin = None
        layer = None
        in_macro = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == PARTITION
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                layer = None
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                self.pins = [shape for shape in self.pins if shape[0] != pin]
                pin = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                self.pins.append((pin, layer, *(float(v) for v in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
        if self.size is None:
            sys.exit(f"{path}: no MACRO {PARTITION} with a SIZE")
        if not self.pins:
            sys.exit(f"{path}: the abstract has no signal pin shapes")


def placed_box(x, y, orient, size):
    return (x, y, x + size[0], y + size[1]) if orient in ("N", "FS", "S", "FN") else (x, y, x + size[1], y + size[0])


def pin_shapes(abstract, x, y, orient):
    """Pin shapes of a placed partition in the top's coordinates, for N (R0) and FN (MY) placements."""
    width = abstract.size[0]
    shapes = []
    for pin, layer, x0, y0, x1, y1 in abstract.pins:
        if orient == "N":
            shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
        elif orient == "FN":
            shapes.append((layer, x + width - x1, y + y0, x + width - x0, y + y1))
        else:
            sys.exit(f"a partition placed {orient} is neither R0 nor MY")
    return shapes


def read_layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
    return widths


def routed_shapes(entry, scale, widths, via_layers):
    """The wire rectangles and via points of one net of the DEF, in microns: (layer, x0, y0, x1, y1)."""
    shapes = []
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", entry)
    for part in routing[1:]:
        part = re.split(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)", part)[0]
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            raise ValueError("an empty routing statement")
        layer = tokens[0]
        if layer not in widths:
            raise ValueError(f"unknown layer {layer}")
        half = widths[layer] / 2
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER", "VIRTUAL"):
                index += 1
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                    raise ValueError("a RECT that can't be read")
                dx0, dy0, dx1, dy1 = (float(v) / scale for v in tokens[index + 2:index + 6])
                shapes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index += 7
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    raise ValueError(f"a point that can't be read: {' '.join(values)}")
                x = last[0] if values[0] == "*" else float(values[0]) / scale
                y = last[1] if values[1] == "*" else float(values[1]) / scale
                if last is not None and (x, y) != last:
                    shapes.append((layer, min(x, last[0]) - half, min(y, last[1]) - half,
                                   max(x, last[0]) + half, max(y, last[1]) + half))
                elif last is None:
                    shapes.append((layer, x - half, y - half, x + half, y + half))
                last = (x, y)
                index = close + 1
                continue
            # a via at the last point: it touches the layers of its name, or the layer above the statement's
            if last is None:
                raise ValueError(f"via {token} before any point")
            for via_layer in via_layers(token, layer):
                shapes.append((via_layer, last[0], last[1], last[0], last[1]))
            index += 1
    return shapes


def via_layers_from(widths):
    names = sorted(widths, key=lambda name: int(re.sub(r"\D", "", name) or 0))

    def layers(via, layer):
        found = [name for name in names if re.search(rf"(?<![A-Za-z0-9]){name}(?![0-9])", via, re.I)]
        if len(found) >= 2:
            return found
        numbers = re.findall(r"(\d)(\d)", via)
        if numbers:
            return [f"M{numbers[0][0]}", f"M{numbers[0][1]}"]
        level = int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
        return [layer, f"M{level + 1}"]
    return layers


def inside(box, area, tolerance=1e-3):
    return (box[0] >= area[0] - tolerance and box[1] >= area[1] - tolerance and
            box[2] <= area[2] + tolerance and box[3] <= area[3] + tolerance)


def overlap(a, b, tolerance=1e-3):
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    if x1 - x0 < -tolerance or y1 - y0 < -tolerance:
        return None
    # a shape that only reaches the partition's edge is beside it, not over it
    if (x1 - x0 <= tolerance and (abs(x0 - b[0]) <= tolerance or abs(x0 - b[2]) <= tolerance)) or \
       (y1 - y0 <= tolerance and (abs(y0 - b[1]) <= tolerance or abs(y0 - b[3]) <= tolerance)):
        return None
    return (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--abstract", required=True, help="the partition's LEF abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--routed", action="store_true", help="the DEF must hold routed signal wires")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="cell LEFs, for the area of cells outside the spine")
    args = parser.parse_args()

    abstract = Abstract(args.abstract)
    widths = read_layer_widths(args.tech_lef)
    text = Path(args.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    failures = []
    report = [f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {(die[2] - die[0]) * (die[3] - die[1]):.1f} um2"]

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    partitions = []
    for match in re.finditer(rf"- (\S+) {PARTITION}\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, x, y, orient = match.groups()
        x, y = float(x) / scale, float(y) / scale
        partitions.append((name, placed_box(x, y, orient, abstract.size), orient, pin_shapes(abstract, x, y, orient)))
    if len(partitions) != 4:
        failures.append(f"{len(partitions)} partitions, not four")
    else:
        middle_x = (die[0] + die[2]) / 2
        middle_y = (die[1] + die[3]) / 2
        for name, box, orient, _ in partitions:
            want = "N" if box[0] < middle_x else "FN"
            if orient != want:
                failures.append(f"{name} is placed {orient}, not {want} (the east pair is mirrored to face the spine)")
            for value in (box[0], box[1]):
                if abs(value / GRID - round(value / GRID)) > 1e-3:
                    failures.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) is off the {GRID} um grid")
        west = max(box[2] for _, box, _, _ in partitions if box[0] < middle_x)
        east = min(box[0] for _, box, _, _ in partitions if box[0] >= middle_x)
        south_top = max(box[3] for _, box, _, _ in partitions if box[1] < middle_y)
        north_bottom = min(box[1] for _, box, _, _ in partitions if box[1] >= middle_y)
        channels = {
            "south strip": min(box[1] for _, box, _, _ in partitions) - die[1],
            "gap between the pairs": north_bottom - south_top,
            "north strip": die[3] - max(box[3] for _, box, _, _ in partitions),
        }
        report.append(f"spine {east - west:.3f} um; " + ", ".join(f"{name} {value:.3f} um"
                                                                 for name, value in channels.items()))
        for name, value in channels.items():
            if value > MAX_CHANNEL + 1e-6:
                failures.append(f"the {name} is {value:.3f} um, over {MAX_CHANNEL} um")
            if value < 0:
                failures.append(f"the {name} is negative ({value:.3f} um): partitions overlap or leave the die")

        sizes = {}
        for path in args.cell_lef:
            macro = None
            for line in Path(path).read_text().splitlines():
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
        outside = {"south strip": [], "north strip": [], "gap": []}
        for match in re.finditer(r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", components):
            name, master, x, y = match.groups()
            if master == PARTITION or master.startswith(PHYSICAL):
                continue
            x, y = float(x) / scale, float(y) / scale
            if west <= x < east:
                continue
            if y < min(box[1] for _, box, _, _ in partitions):
                region = "south strip"
            elif y >= max(box[3] for _, box, _, _ in partitions):
                region = "north strip"
            elif south_top <= y < north_bottom:
                region = "gap"
            else:
                region = None
            if region is None:
                failures.append(f"cell {name} ({master}) stands over a partition")
                continue
            outside[region].append((name, master, west - x if x < west else x - east))
        for region, cells in outside.items():
            if not cells:
                report.append(f"cells in the {region} beside the spine: none")
                continue
            area = sum(sizes.get(master, 0.0) for _, master, _ in cells)
            unknown = sorted({master for _, master, _ in cells if master not in sizes})
            if args.cell_lef and unknown:
                failures.append(f"no size in the cell LEFs for {', '.join(unknown[:5])}")
            report.append(f"cells in the {region} beside the spine: {len(cells)}"
                          + (f", {area:.1f} um2" if args.cell_lef else "")
                          + f", up to {max(distance for _, _, distance in cells):.1f} um from it")
        for name, master, distance in outside["gap"][:10]:
            failures.append(f"cell {name} ({master}) stands in the gap, {distance:.1f} um from the spine")
        if len(outside["gap"]) > 10:
            failures.append(f"and {len(outside['gap']) - 10} more cells in the gap")

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    edges = {"south": 0, "north": 0}
    for entry in pins.split(";"):
        if not entry.strip() or "+ SPECIAL" in entry:
            continue
        name = entry.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            failures.append(f"port {name} is not placed")
            continue
        y = float(place.group(2)) / scale
        edge = "south" if abs(y - die[1]) < 1.0 else "north" if abs(y - die[3]) < 1.0 else "other"
        want = "south" if name.startswith(SOUTH) or name == "s_axis_tready" else \
            "north" if name.startswith(NORTH) else None
        if want is None:
            failures.append(f"port {name} belongs to no edge of the pin order")
        elif edge != want:
            failures.append(f"port {name} is on the {edge} edge, not the {want}")
        else:
            edges[edge] += 1
    report.append(f"ports: {edges['south']} on the south edge, {edges['north']} on the north edge")

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets is None:
        failures.append("the DEF has no NETS section")
        nets_text = ""
    else:
        nets_text = nets.group(1)
    via_layers = via_layers_from(widths)
    wired = 0
    over = {}
    for entry in nets_text.split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        if not re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry):
            continue
        try:
            shapes = routed_shapes(entry, scale, widths, via_layers)
        except (ValueError, IndexError) as error:
            failures.append(f"net {name}: routing can't be read ({error})")
            continue
        wired += 1
        for layer, x0, y0, x1, y1 in shapes:
            for part, box, _, shapes_of_pins in partitions:
                area = overlap((x0, y0, x1, y1), box)
                if area is None:
                    continue
                if any(pin_layer == layer and inside(area, pin[0:4], 0.002)
                       for pin_layer, *pin in shapes_of_pins):
                    continue
                length = max(area[2] - area[0], area[3] - area[1])
                over.setdefault(name, []).append((layer, part, length))
    if args.routed and not wired:
        failures.append("the DEF holds no routed signal net")
    report.append(f"routed signal nets {wired}; nets with wires over a partition {len(over)}")
    for name, wires in sorted(over.items())[:20]:
        layers = sorted({layer for layer, _, _ in wires})
        failures.append(f"net {name} has {len(wires)} shapes over {wires[0][1]} on {', '.join(layers)} "
                        f"(longest {max(length for _, _, length in wires):.3f} um)")
    if len(over) > 20:
        failures.append(f"and {len(over) - 20} more nets over a partition")

    for line in report:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"{args.def_file}: {len(failures)} top floorplan checks failed")
    print(f"{args.def_file}: top floorplan checks pass")


if __name__ == "__main__":
    main()
