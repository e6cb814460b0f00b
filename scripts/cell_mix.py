#!/usr/bin/env python3
"""Count the cells of a netlist by threshold flavour and hold SLVT to its share of the cells."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share of the cells, in percent")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flavors = collections.Counter()
    kinds = collections.Counter()
    others = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        match = FLAVOR.search(master)
        if not match:
            others[master] += 1
            continue
        if master.startswith(PHYSICAL):
            kinds["physical"] += 1
            continue
        flavors[match.group(1)] += 1
        if master.startswith(("DFF", "SDF")):
            kinds["flops"] += 1
        elif master.startswith("ICG"):
            kinds["clock gates"] += 1

    cells = sum(flavors.values())
    if not cells:
        sys.exit(f"no kit cells found in {args.netlist}")
    slvt = 100.0 * flavors["SL"] / cells
    print(f"cells {cells}: LVT {flavors['L']}, RVT {flavors['R']}, SLVT {flavors['SL']} ({slvt:.1f}%); "
          f"flops {kinds['flops']}, clock gates {kinds['clock gates']}; fill, tap and decap cells "
          f"{kinds['physical']} not counted")
    print("memories and blocks: " + (", ".join(f"{master} {count}" for master, count in sorted(others.items()))
                                     or "none"))
    if slvt > args.max_slvt:
        sys.exit(f"SLVT is {slvt:.1f}% of the cells, above {args.max_slvt}%")


if __name__ == "__main__":
    main()
