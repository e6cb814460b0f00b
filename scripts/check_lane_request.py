#!/usr/bin/env python3
"""Find the registers that drive the address and enable pins of the partition's stream-buffer banks, and check that
every lane's request registers reach those pins through logic alone, so that a request, its arbitration and the
bank address take one cycle."""
import argparse
import collections
import re
import sys

import design_graph
import gate_netlist

BANK = "fakeram_256x64"
REGISTER_NAME = re.compile(r"^\\?(.*?)(\$_\w+_)?$")


def register_name(instance_name):
    """The RTL register of a flop, without its bit index and synthesis suffix."""
    name = REGISTER_NAME.match(instance_name).group(1)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", default="rld_part")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--request", default=r"g_lane\[(\d+)\]\.u_lane\.read_(request|word)\b",
                        help="pattern of a lane's request flops; its first group is the lane")
    parser.add_argument("--lanes", type=int, default=3)
    args = parser.parse_args()

    directions = design_graph.kit_directions(args.lef)
    module = gate_netlist.read_netlist(args.netlist)[args.module]
    hierarchy = design_graph.Hierarchy(module, None, directions)
    design = hierarchy.top
    if design.unknown:
        sys.exit(f"no pin directions for {', '.join(sorted(design.unknown))}")

    banks = [instance for instance in module.instances if instance.master == BANK]
    targets = [("", net) for bank in banks for pin in ("addr_in", "ce_in") for net in bank.pins.get(pin, [])
               if not net.startswith("'")]
    # a request flop also reaches the pins a cycle later through the lane's next request, so its shortest path is
    # the one held to no register.
    distance = design_graph.registers_back(hierarchy, targets, 2)

    # flops whose output reaches a bank's address or enable pin
    direct = collections.defaultdict(int)
    lanes = collections.defaultdict(lambda: {"direct": [], "late": []})
    pattern = re.compile(args.request)
    for index, instance in enumerate(module.instances):
        if not gate_netlist.is_flop(instance.master):
            continue
        outputs = [net for _, net in design.outputs[index]]
        reach = min((distance[("", net)] for net in outputs if ("", net) in distance), default=None)
        if reach == 0:
            direct[register_name(instance.name)] += 1
        found = pattern.search(instance.name)
        if found and reach is not None:
            lanes[int(found.group(1))]["direct" if reach == 0 else "late"].append(instance.name)

    print(f"{len(banks)} banks; registers that drive their address and enable pins through logic alone:")
    print(f"{'register':60} {'bits':>4}")
    for name in sorted(direct):
        print(f"{name:60} {direct[name]:>4}")

    failures = []
    if len(banks) != 4:
        failures.append(f"{len(banks)} {BANK} instances, 4 expected")
    print(f"\n{'lane':4} {'request flops':>13} {'one cycle':>9} {'behind a register':>17}")
    for lane in range(args.lanes):
        flops = lanes.get(lane, {"direct": [], "late": []})
        total = len(flops["direct"]) + len(flops["late"])
        print(f"{lane:4} {total:>13} {len(flops['direct']):>9} {len(flops['late']):>17}")
        if not any("read_request" in name for name in flops["direct"]):
            failures.append(f"lane {lane}: no read_request flop reaches the bank pins through logic alone")
        if not any("read_word" in name for name in flops["direct"]):
            failures.append(f"lane {lane}: no read_word flop reaches the bank pins through logic alone")
        for name in flops["late"]:
            failures.append(f"lane {lane}: {name} reaches the bank pins only through another register")
    extra = sorted(set(lanes) - set(range(args.lanes)))
    if extra:
        failures.append(f"request flops of lanes {extra}, beyond the {args.lanes} expected")

    if failures:
        print("\n".join(failures))
        sys.exit(f"one-cycle lane request missed: {len(failures)} failures")
    print("one-cycle lane request met: every lane request flop drives the bank address and enable pins "
          "with no register between")


if __name__ == "__main__":
    main()
