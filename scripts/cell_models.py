#!/usr/bin/env python3
"""Write one Verilog file with the kit's models of the cells that some netlists use.

The kit gives behavioural models for its RVT cells only; the LVT and SLVT cells have the same function, so their
models are the RVT ones renamed. The kit's files repeat their primitives, which are written once here. Fill, tap and
decap cells, which a routed netlist lists, take the kit's empty modules. Modules that the project models itself (the
memories and the clock gate) are left out, and their files are given beside this one; the other thresholds of such a
module are its model renamed."""
import argparse
import glob
import os
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "primitive", "input", "output", "inout", "wire", "assign"}
FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--own", nargs="*", default=[], help="the project's models, which take precedence")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    own = {}
    for path in args.own:
        for found in BLOCK.finditer(open(path).read()):
            own[found.group(2)] = found.group(0)

    modules = {}
    primitives = {}
    # dff.v repeats three of the kit's flops, so it is left out
    paths = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v"))) + [os.path.join(args.kit, "empty.v")]
    for path in paths:
        for found in BLOCK.finditer(open(path).read()):
            kind, name = found.group(1), found.group(2)
            (modules if kind == "module" else primitives).setdefault(name, found.group(0))

    used = set()
    defined = set()
    for path in args.netlist:
        text = open(path).read()
        used.update(INSTANCE.findall(text))
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    used -= KEYWORDS

    missing = []
    texts = []
    for master in sorted(used - set(own) - defined):
        flavor = FLAVOR.match(master)
        source = flavor.group(1) + "R" if flavor else master
        model = own.get(source, modules.get(source))
        if model is None:
            missing.append(master)
            continue
        texts.append(re.sub(rf"\bmodule\s+{source}\b", f"module {master}", model, count=1))
    if missing:
        sys.exit(f"no model for {', '.join(missing)}")

    with open(args.output, "w") as output:
        output.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for text in texts:
            output.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    print(f"{len(texts)} cell models, {len(primitives)} primitives in {args.output}")


if __name__ == "__main__":
    main()
