#!/usr/bin/env python3
"""Write one Verilog file with the kit's models of the cells that some netlists use.

The kit gives behavioural models for its RVT cells only; the LVT and SLVT cells have the same function, so their
models are the RVT ones renamed. The kit's files repeat their primitives, which are written once here. Modules that
the project models itself (the memories and the clock gate) are left out, and their files are given beside this
one."""
import argparse
import glob
import os
import re
import sys

import gate_netlist

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--own", nargs="*", default=[], help="the project's models, which take precedence")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    own = set()
    for path in args.own:
        own.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

    modules = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v"))):
        for found in BLOCK.finditer(open(path).read()):
            kind, name = found.group(1), found.group(2)
            (modules if kind == "module" else primitives).setdefault(name, found.group(0))

    used = set()
    for path in args.netlist:
        for module in gate_netlist.read_netlist(path).values():
            used.update(instance.master for instance in module.instances)
    defined = set()
    for path in args.netlist:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

    missing = []
    texts = []
    for master in sorted(used - own - defined):
        flavor = FLAVOR.match(master)
        source = flavor.group(1) + "R" if flavor else master
        if source not in modules:
            missing.append(master)
            continue
        texts.append(re.sub(rf"\bmodule\s+{source}\b", f"module {master}", modules[source], count=1))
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
