#!/usr/bin/env python3
"""Report one global-route trial of the top's floorplan.

Reads a trial's folder (the DEF, guides, congestion report and log of its global-route stage) and prints the die and
channels, the overflow by layer (from the router's table) and by region (from its congestion report), the placement
density of the spine's rows, the track budget of each strip and each side of the gap against the guides that cross
it, and setup at the slow corner after global route. A figure that can't be read stops the report with an error.

Regions: the spine is the channel between the partition columns and, within it, its north and south ends (the
spine's width and END um from the die's edge past each pair), its two edges (EDGE um from each column, where the
partition pins land) and its middle; the strips lie north and south of the pairs and the gap between them, west
and east of the spine; anything over a partition is its own region.
"""
import argparse
import re
import sys
from pathlib import Path

END = 15.0
EDGE = 3.0
HORIZONTAL = ("M2", "M4", "M6")
BUDGET_LAYERS = ("M4", "M6")


def fail(message):
    sys.exit(f"route_trial: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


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


class Trial:
    def __init__(self, folder, sizes):
        stem = folder / "5_1_trial_route"
        for suffix in (".def", ".guide", ".log"):
            if not Path(f"{stem}{suffix}").is_file():
                fail(f"missing {stem}{suffix}")
        text = Path(f"{stem}.def").read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [float(v) / self.scale for v in
                    re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        self.partitions = []
        self.cells = []
        for entry in components.split(";"):
            match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"no size for master {master}")
            width, height = sizes[master]
            x, y = float(x) / self.scale, float(y) / self.scale
            if master == "rld_part":
                self.partitions.append((x, y, x + width, y + height))
            else:
                self.cells.append((master, x, y, width, height))
        if len(self.partitions) != 4:
            fail(f"expected four partitions, found {len(self.partitions)}")
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            x0, y0 = float(x) / self.scale, float(y) / self.scale
            self.rows.append((x0, y0, x0 + int(count) * float(step) / self.scale))
        self.row_height = 0.27
        self.tracks = {}
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            if axis == "Y":
                self.tracks.setdefault(layer, []).extend(
                    (int(start) + i * int(step)) / self.scale for i in range(int(count)))
        self.straps = []
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        if special:
            for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                     special.group(1)):
                layer, width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                self.straps.append((layer, float(width) / self.scale, *(float(v) / self.scale for v in (x0, y0, x1, y1))))
        self.log = Path(f"{stem}.log").read_text()
        self.guides = self.read_guides(Path(f"{stem}.guide"))
        report = Path(f"{stem}.congestion.rpt")
        self.congestion = self.read_congestion(report) if report.is_file() else []
        crowded = Path(f"{stem}.crowded.csv")
        if not crowded.is_file():
            fail(f"missing {crowded}")
        self.crowded = self.read_crowded(crowded)
        self.edge_pins = []
        pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
        for entry in pins.split(";"):
            if "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if place:
                self.edge_pins.append((entry.split()[1], float(place.group(1)) / self.scale,
                                       float(place.group(2)) / self.scale))

        xs = sorted({box[0] for box in self.partitions} | {box[2] for box in self.partitions})
        self.west = max(box[2] for box in self.partitions if box[0] < self.die[2] / 2)
        self.east = min(box[0] for box in self.partitions if box[0] > self.die[2] / 2)
        self.south_top = max(box[3] for box in self.partitions if box[1] < self.die[3] / 2)
        self.north_bottom = min(box[1] for box in self.partitions if box[1] > self.die[3] / 2)
        self.south_bottom = min(box[1] for box in self.partitions)
        self.north_top = max(box[3] for box in self.partitions)
        del xs

    def read_guides(self, path):
        guides = []
        net = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                x0, y0, x1, y1 = (float(v) / self.scale for v in words[:4])
                guides.append((net, words[4], x0, y0, x1, y1))
        if not guides:
            fail(f"no guides in {path}")
        return guides

    def read_congestion(self, path):
        """Overflowing gcells, each with its direction (the report gives no layer) and overflow in tracks."""
        text = path.read_text()
        markers = []
        for block in re.split(r"(?=violation type:)", text):
            if not block.strip():
                continue
            kind = re.match(r"violation type: (\w+) congestion", block)
            box = re.search(r"bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\)", block)
            overflow = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
            if not kind or not box or not overflow:
                fail(f"a congestion marker in {path} can't be read: {block.strip()[:120]}")
            markers.append((kind.group(1).lower(), *(float(v) for v in box.groups()), int(overflow.group(3))))
        return markers

    def read_crowded(self, path):
        lines = path.read_text().splitlines()
        if not lines or lines[0] != "x0,y0,x1,y1,violations,nets":
            fail(f"{path} is not a table of crowded places")
        markers = []
        for line in lines[1:]:
            fields = line.split(",")
            if len(fields) != 6:
                fail(f"a line of {path} can't be read: {line}")
            markers.append((*(float(v) for v in fields[:4]), int(fields[4])))
        return markers

    def region(self, x, y):
        for box in self.partitions:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                return "over a partition"
        if self.west <= x <= self.east:
            if y >= self.north_top - END:
                return "north end"
            if y <= self.south_bottom + END:
                return "south end"
            if x <= self.west + EDGE or x >= self.east - EDGE:
                return "spine edges"
            return "spine middle"
        side = "west" if x < self.west else "east"
        if y >= self.north_top:
            return f"north strip {side}"
        if y <= self.south_bottom:
            return f"south strip {side}"
        return f"gap {side}"


REGIONS = ("north end", "south end", "spine edges", "spine middle", "north strip west", "north strip east",
           "south strip west", "south strip east", "gap west", "gap east", "over a partition")


def layer_table(log):
    tables = re.findall(r"Final congestion report:\n(.*?)\n-{20,}\nTotal[^\n]*", log, re.S)
    if not tables:
        fail("the log has no final congestion report")
    rows = {}
    for line in tables[-1].splitlines():
        match = re.match(r"(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)", line)
        if match:
            layer, resource, demand, usage, _, _, total = match.groups()
            rows[layer] = (int(resource), int(demand), float(usage), int(total))
    if not rows:
        fail("no layer of the final congestion report could be read")
    return rows


def spine_density(trial):
    x0, x1 = trial.west, trial.east
    y0, y1 = trial.south_bottom, trial.north_top
    rows = 0.0
    for rx0, ry, rx1 in trial.rows:
        if y0 <= ry < y1:
            rows += max(0.0, min(rx1, x1) - max(rx0, x0)) * trial.row_height
    used = sum(w * h for master, x, y, w, h in trial.cells
               if x0 <= x + w / 2 <= x1 and y0 <= y + h / 2 <= y1 and not master.startswith(("FILLER", "DECAP")))
    if rows <= 0:
        fail("the spine has no rows")
    return used, rows


def free_tracks(trial, layer, y0, y1, cut, widths):
    """Tracks of a horizontal layer between y0 and y1 that no strap across the cut covers."""
    pitch_tracks = sorted(trial.tracks.get(layer, []))
    if not pitch_tracks:
        fail(f"no {layer} tracks in the DEF")
    pitch = pitch_tracks[1] - pitch_tracks[0]
    blocked = [(min(sy0, sy1) - width / 2 - pitch, max(sy0, sy1) + width / 2 + pitch)
               for strap_layer, width, sx0, sy0, sx1, sy1 in trial.straps
               if strap_layer == layer and min(sx0, sx1) <= cut <= max(sx0, sx1)]
    half = widths.get(layer, 0.0) / 2
    return sum(1 for y in pitch_tracks if y0 + half < y < y1 - half and not any(lo < y < hi for lo, hi in blocked))


def crossings(trial, layers, y0, y1, cut):
    """Wires of the horizontal layers that cross a vertical cut between y0 and y1, one track each. A guide runs from
    the centre of its first gcell to that of its last; the one-gcell guides of vias cross nothing, and a net counts
    once for each layer and gcell row."""
    seen = set()
    for net, layer, gx0, gy0, gx1, gy1 in trial.guides:
        gcell = gy1 - gy0
        if layer in layers and gx0 + gcell / 2 < cut < gx1 - gcell / 2 and y0 < (gy0 + gy1) / 2 < y1:
            seen.add((net, layer, round(gy0, 3)))
    count = {layer: 0 for layer in layers}
    for net, layer, row in seen:
        count[layer] += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--spine", required=True, type=float)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    trial = Trial(args.dir, read_lef_sizes(args.lef))
    widths = read_layer_widths(args.tech_lef)
    die_w, die_h = trial.die[2] - trial.die[0], trial.die[3] - trial.die[1]
    spine = trial.east - trial.west
    if abs(spine - args.spine) > 0.001:
        fail(f"the trial asked for a spine of {args.spine} um and has {spine:.3f} um")
    print(f"TRIAL spine {spine:.3f} um: die {die_w:.3f} x {die_h:.3f} um, {die_w * die_h:.1f} um2")
    print(f"TRIAL channels: south strip {trial.south_bottom - trial.die[1]:.3f} um, "
          f"gap {trial.north_bottom - trial.south_top:.3f} um, north strip {trial.die[3] - trial.north_top:.3f} um")

    setup = re.findall(r"^STAGE trial_route: SS setup wns (\S+) tns (\S+)", trial.log, re.M)
    if not setup:
        fail("the log has no slow-corner setup after global route")
    print(f"TRIAL setup at SS after global route: wns {setup[-1][0]} ps, tns {setup[-1][1]} ps")

    table = layer_table(trial.log)
    total = sum(row[3] for row in table.values())
    print(f"TRIAL overflow {total} by layer: " +
          ", ".join(f"{layer} {row[3]} ({row[2]:.1f}% used)" for layer, row in table.items() if row[0]))

    by_region = {region: {} for region in REGIONS}
    for layer, x0, y0, x1, y1, overflow in trial.congestion:
        region = trial.region((x0 + x1) / 2, (y0 + y1) / 2)
        by_region[region][layer] = by_region[region].get(layer, 0) + overflow
    marked = sum(sum(layers.values()) for layers in by_region.values())
    print(f"TRIAL overflow by region ({len(trial.congestion)} gcells marked, {marked} in all): " + "; ".join(
        f"{region} {sum(layers.values())}" + (" (" + ", ".join(f"{layer} {value}" for layer, value in
                                                               sorted(layers.items())) + ")" if layers else "")
        for region, layers in by_region.items()))

    forecast = re.findall(r"^FORECAST (.*)", trial.log, re.M)
    if not forecast:
        fail("the log has no forecast of detailed routing")
    print(f"TRIAL forecast: {forecast[-1]}")
    crowded = {region: 0 for region in REGIONS}
    for x0, y0, x1, y1, count in trial.crowded:
        crowded[trial.region((x0 + x1) / 2, (y0 + y1) / 2)] += count
    print(f"TRIAL forecast violations by region ({len(trial.crowded)} crowded places): " +
          "; ".join(f"{region} {count}" for region, count in crowded.items()))

    used, rows = spine_density(trial)
    print(f"TRIAL spine rows {rows:.0f} um2, cells {used:.0f} um2: density {100 * used / rows:.1f}%")
    area = {}
    for master, x, y, w, h in trial.cells:
        if not master.startswith(("FILLER", "DECAP")):
            region = trial.region(x + w / 2, y + h / 2)
            region = "spine" if region in ("north end", "south end", "spine edges", "spine middle") else region
            area[region] = area.get(region, 0.0) + w * h
    print("TRIAL cell area by region: " + ", ".join(f"{region} {value:.0f} um2" for region, value in area.items()))

    strips = {
        "north strip": (trial.north_top, trial.die[3]),
        "gap": (trial.south_top, trial.north_bottom),
        "south strip": (trial.die[1], trial.south_bottom),
    }
    for name, (y0, y1) in strips.items():
        for side, cut in (("west", trial.west), ("east", trial.east)):
            budget = {layer: free_tracks(trial, layer, y0, y1, cut, widths) for layer in HORIZONTAL}
            use = crossings(trial, HORIZONTAL, y0, y1, cut)
            beyond = (lambda x: x < cut) if side == "west" else (lambda x: x > cut)
            escapes = sum(1 for pin, x, y in trial.edge_pins if y0 <= y <= y1 and beyond(x))
            print(f"TRIAL budget {name} {side} at x {cut:.3f}: {escapes} pin escapes; tracks used " + ", ".join(
                f"{layer} {use[layer]} of {budget[layer]}" for layer in HORIZONTAL) +
                f"; M4 and M6 {sum(use[l] for l in BUDGET_LAYERS)} of {sum(budget[l] for l in BUDGET_LAYERS)}")


if __name__ == "__main__":
    main()
