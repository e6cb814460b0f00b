#!/usr/bin/env python3
"""Count the registers from the top's ingress ports to the write pins of every stream-buffer bank, through the top's
netlist and the partition's netlist under each of its instances, and hold them to the ingress bound."""
import argparse
import re
import sys

import design_graph
import gate_netlist

BANK = "fakeram_256x64"


def placements(def_path, blocks):
    """South or north, west or east, for each partition instance, from the top's DEF."""
    if not def_path:
        return {block: "" for block in blocks}
    text = open(def_path).read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    middle_x = (int(die.group(1)) + int(die.group(3))) / 2
    middle_y = (int(die.group(2)) + int(die.group(4))) / 2
    result = {}
    for block in blocks:
        name = re.escape(block)
        found = re.search(rf"-\s+{name}\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.S)
        if not found:
            result[block] = "unplaced"
            continue
        x, y, orientation = int(found.group(1)), int(found.group(2)), found.group(3)
        side = "south" if y < middle_y else "north"
        column = "west" if x < middle_x else "east"
        result[block] = f"{side}-{column} {orientation}"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_netlist")
    parser.add_argument("block_netlist")
    parser.add_argument("--top", default="rld_top")
    parser.add_argument("--block", default="rld_part")
    parser.add_argument("--def", dest="def_path", help="the top's placed DEF, to name each placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-registers", type=int, default=4,
                        help="registers allowed before a bank's write pin (the write happens on the next edge)")
    args = parser.parse_args()

    directions = design_graph.kit_directions(args.lef)
    block_module = gate_netlist.read_netlist(args.block_netlist)[args.block]
    top_module = gate_netlist.read_netlist(args.top_netlist)[args.top]
    hierarchy = design_graph.Hierarchy(top_module, block_module, directions)
    if not hierarchy.blocks():
        sys.exit(f"{args.top} places no {args.block}")
    for design in (hierarchy.top, hierarchy.designs[hierarchy.blocks()[0]]):
        if design.unknown:
            sys.exit(f"no pin directions for {', '.join(sorted(design.unknown))}")
    where = placements(args.def_path, hierarchy.blocks())

    data_ports = top_module.bits("s_axis_tdata")
    valid_port = top_module.bits("s_axis_tvalid")
    # each bank pin group with the ports whose every bit must reach it
    groups = [("wd_in", data_ports), ("we_in", valid_port), ("addr_in", valid_port)]
    search_limit = args.max_registers + 4

    # a bit's count is the shortest path, the edge on which it first reaches a bank. the longest path has no bound,
    # because the credit counters and s_axis_tready feed back into the input register's enable.
    failures = []
    worst = {}
    print("registers on each port bit's shortest path to the pins, least and most over the bits")
    print(f"{'partition':10} {'placement':16} {'pins':8} {'ports':14} {'least':>5} {'most':>5} {'unreached':>9}")
    for block in hierarchy.blocks():
        design = hierarchy.designs[block]
        banks = [instance for instance in design.module.instances if instance.master == BANK]
        if len(banks) != 4:
            failures.append(f"{block}: {len(banks)} {BANK} instances, 4 expected")
        for pin, ports in groups:
            targets = [(block, net) for bank in banks for net in bank.pins.get(pin, []) if not net.startswith("'")]
            distance = design_graph.registers_back(hierarchy, targets, search_limit)
            counts = {port: distance.get(("", port)) for port in ports}
            reached = [count for count in counts.values() if count is not None]
            missing = [port for port, count in counts.items() if count is None]
            fewest = min(reached) if reached else None
            most = max(reached) if reached else None
            port_name = ports[0].split("[")[0]
            if most is not None:
                worst[block] = max(worst.get(block, 0), most)
            print(f"{block:10} {where[block]:16} {pin:8} {port_name:14} {fewest if fewest is not None else '-':>5} "
                  f"{most if most is not None else '-':>5} {len(missing):>9}")
            if missing:
                failures.append(f"{block} {pin}: {len(missing)} bits of {port_name} reach no bank within "
                                f"{search_limit} registers, first {missing[0]}")
            if most is not None and most > args.max_registers:
                late = [port for port, count in counts.items() if count is not None and count > args.max_registers]
                failures.append(f"{block} {pin}: {port_name} needs {most} registers, above {args.max_registers} "
                                f"({len(late)} bits, first {late[0]})")

    print()
    for block in hierarchy.blocks():
        if block in worst:
            print(f"{block} ({where[block] or 'unplaced'}): {worst[block]} registers, the bank write on edge "
                  f"{worst[block] + 1} counting the edge that accepts the beat as edge 1")
    if failures:
        print("\n".join(failures))
        sys.exit(f"ingress bound missed: {len(failures)} failures")
    print(f"ingress bound met: every ingress bit reaches the banks' write pins of each partition through at most "
          f"{args.max_registers} registers")


if __name__ == "__main__":
    main()
