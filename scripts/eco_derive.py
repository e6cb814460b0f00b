#!/usr/bin/env python3
"""Functional ECO support by random simulation of two gate netlists whose registers match by name.

cut: walks the fan-in cones of named registers in the new netlist, and names for each net a net of the old netlist
with the same function (or its complement) over random register states and inputs, so that the patch can tap it.
check: applies a patch list to the old netlist and compares the data input of every register that it changes or
adds with the new netlist's, on the same random states. Neither is a proof; equivalence checking is."""
import argparse
import collections
import fnmatch
import gzip
import random
import re
import sys

import design_graph
import gate_netlist

WIDTH = 2048
MASK = (1 << WIDTH) - 1


def read_functions(paths):
    """Output pin functions of every cell: {cell: {pin: python expression}}; flops and clock gates are left out."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
                    functions.setdefault(cell, {})[pin] = text
    return functions


class Simulation:
    """Every net's value over WIDTH random patterns: register states, ports and block outputs drawn by name."""

    def __init__(self, design, functions, seed, states=None):
        self.design = design
        self.functions = functions
        self.values = {}
        self.seed = seed
        self.states = states if states is not None else {}
        self.held = {"scan_en"}
        self.missing = set()

    def draw(self, key):
        rng = random.Random(f"{self.seed}:{key}")
        return rng.getrandbits(WIDTH)

    def state(self, register):
        name = self.states.get(register, register).split("$")[0]
        return self.draw("register:" + name)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.values[top] = 0
                stack.pop()
                continue
            if top in ("1'b1", "1'h1"):
                self.values[top] = MASK
                stack.pop()
                continue
            driver = self.design.drivers.get(top)
            if driver is None:
                self.values[top] = 0 if top in self.held else self.draw("port:" + top)
                stack.pop()
                continue
            index, pin_bit = driver
            if index is None:
                source = pin_bit
                if source in self.values:
                    self.values[top] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            instance = self.design.instance(index)
            name = instance.name.lstrip("\\")
            if gate_netlist.is_flop(instance.master):
                stored = self.state(name)
                self.values[top] = stored if pin_bit == "Q" else ~stored & MASK
                stack.pop()
                continue
            pins = self.functions.get(instance.master)
            if pins is None or pin_bit not in pins:
                self.values[top] = self.draw(f"block:{name}/{pin_bit}")
                if instance.master not in design_graph.MEMORIES and instance.master != "rld_part":
                    self.missing.add(instance.master)
                stack.pop()
                continue
            inputs = dict(self.design.inputs.get(index, []))
            pending = [net for net in inputs.values() if net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            scope = {pin: self.values[net] for pin, net in inputs.items()}
            scope["MASK"] = MASK
            self.values[top] = eval(pins[pin_bit], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def registers(design, patterns):
    found = []
    for index, instance in enumerate(design.module.instances):
        name = instance.name.lstrip("\\")
        if gate_netlist.is_flop(instance.master) and any(fnmatch.fnmatchcase(name, p) for p in patterns):
            found.append((name, index))
    return found


def data_net(design, index):
    return dict(design.inputs[index])["D"]


def next_state(simulation, design, index):
    """A register's next state: its data input, or its own state where its clock gate is closed."""
    pins = dict(design.inputs[index])
    data = simulation.value(pins["D"])
    driver = design.drivers.get(pins["CLK"])
    while driver is not None and driver[0] is not None:
        gate = design.instance(driver[0])
        gate_pins = dict(design.inputs.get(driver[0], []))
        if gate_netlist.is_clock_gate(gate.master):
            enable = simulation.value(gate_pins["ENA"]) | simulation.value(gate_pins["SE"])
            state = simulation.state(design.instance(index).name.lstrip("\\"))
            return (enable & data) | (~enable & state & MASK)
        if "A" not in gate_pins:
            break
        driver = design.drivers.get(gate_pins["A"])
    return data


def signature_index(simulation, design):
    index = collections.defaultdict(list)
    for net in list(design.drivers):
        value = simulation.value(net)
        index[value].append(net)
    return index


def driver_name(design, net):
    driver = design.drivers.get(net)
    if driver is None:
        return f"port {net}"
    index, pin_bit = driver
    if index is None:
        return f"assign {pin_bit}"
    instance = design.instance(index)
    return f"{instance.name.lstrip(chr(92))}/{pin_bit} ({instance.master})"


def cut(args, old, new, functions):
    old_simulation = Simulation(old, functions, args.seed)
    new_simulation = Simulation(new, functions, args.seed)
    old_index = signature_index(old_simulation, old)
    for name, index in registers(new, args.register):
        print(f"{name}")
        seen = set()

        def walk(net, depth):
            value = new_simulation.value(net)
            same = old_index.get(value, [])
            inverse = old_index.get(~value & MASK, [])
            pad = "  " * depth
            if same or inverse:
                taps = [f"= {driver_name(old, n)}" for n in same[:3]] + \
                       [f"= not {driver_name(old, n)}" for n in inverse[:3]]
                print(f"{pad}{net} from {driver_name(new, net)}: {'; '.join(taps)}")
                return
            print(f"{pad}{net} from {driver_name(new, net)}: no net of the old netlist")
            driver = new.drivers.get(net)
            if driver is None or driver[0] is None or net in seen:
                return
            seen.add(net)
            instance = new.instance(driver[0])
            if gate_netlist.is_flop(instance.master):
                return
            for pin, input_net in new.inputs.get(driver[0], []):
                print(f"{pad}  {pin}:")
                walk(input_net, depth + 2)

        walk(data_net(new, index), 1)


def read_patch(path):
    takes, nets, taps = {}, [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "take" and len(words) in (2, 3):
            takes[words[1]] = words[2] if len(words) == 3 else None
        elif words[0] == "net" and len(words) >= 4:
            nets.append((words[1], words[2], words[3:]))
        elif words[0] == "tap" and len(words) >= 3:
            taps.append((words[2 - 1], words[2:]))
        else:
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return takes, nets, taps


def apply_patch(design, directions, takes, nets, taps):
    """The old design with the patch's connections: loads leave their nets, new nets get their drivers."""
    by_name = {instance.name.lstrip("\\"): index for index, instance in enumerate(design.module.instances)}

    def pin(text):
        instance, _, pin_bit = text.replace("\\", "").rpartition("/")
        if instance not in by_name:
            sys.exit(f"patch: no instance {instance}")
        return by_name[instance], pin_bit

    def move_load(text, net):
        index, pin_bit = pin(text)
        inputs = design.inputs[index]
        for position, (name, old_net) in enumerate(inputs):
            if name == pin_bit:
                design.loads[old_net] = [load for load in design.loads[old_net] if load != (index, pin_bit)]
                inputs[position] = (pin_bit, net)
                design.loads[net].append((index, pin_bit))
                return
        sys.exit(f"patch: {text} is not an input")

    for name, driver, loads in nets:
        index, pin_bit = pin(driver)
        outputs = design.outputs.setdefault(index, [])
        master = design.instance(index).master
        if directions.get(master, {}).get(pin_bit) != "output":
            sys.exit(f"patch: {driver} is not an output")
        for position, (output, old_net) in enumerate(outputs):
            if output == pin_bit:
                if design.loads.get(old_net):
                    sys.exit(f"patch: {driver} drives {old_net} already")
                design.drivers.pop(old_net, None)
                outputs.pop(position)
                break
        outputs.append((pin_bit, name))
        design.drivers[name] = (index, pin_bit)
        for load in loads:
            move_load(load, name)
    for driver, loads in taps:
        index, pin_bit = pin(driver)
        net = dict(design.outputs[index]).get(pin_bit)
        if net is None:
            sys.exit(f"patch: {driver} is not an output")
        for load in loads:
            move_load(load, net)


def check(args, old, new, functions, directions):
    takes, nets, taps = read_patch(args.patch)
    states = {spare: register for spare, register in takes.items() if register}
    apply_patch(old, directions, takes, nets, taps)
    failures = 0
    old_by_name = {instance.name.lstrip("\\"): index for index, instance in enumerate(old.module.instances)}
    pairs = [(spare, register) for spare, register in states.items()]
    pairs += [(name, name) for name, _ in registers(new, args.register) if name in old_by_name]
    for seed in range(args.seeds):
        old_simulation = Simulation(old, functions, seed, states)
        new_simulation = Simulation(new, functions, seed)
        new_by_name = dict(registers(new, ["*"]))
        for name, index in list(new_by_name.items()):
            new_by_name.setdefault(name.split("$")[0], index)
        for old_name, new_name in pairs:
            if new_name not in new_by_name:
                sys.exit(f"check: no register {new_name} in the new netlist")
            old_value = next_state(old_simulation, old, old_by_name[old_name])
            new_value = next_state(new_simulation, new, new_by_name[new_name])
            if old_value != new_value:
                failures += 1
                print(f"CHECK FAIL seed {seed}: {old_name} D differs from {new_name} D in "
                      f"{bin(old_value ^ new_value).count('1')} of {WIDTH} patterns")
        for master in sorted(old_simulation.missing | new_simulation.missing):
            print(f"CHECK FAIL no function for cell {master}")
            failures += 1
    if failures:
        sys.exit(f"check: {failures} differences")
    print(f"check: {len(pairs)} registers agree on {args.seeds} x {WIDTH} random patterns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("cut", "check"))
    parser.add_argument("--old", required=True, help="netlist of the layout that the patch changes")
    parser.add_argument("--new", required=True, help="the new RTL synthesized")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", action="append", default=[])
    parser.add_argument("--patch")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, default=4)
    args = parser.parse_args()

    directions = design_graph.kit_directions(args.lef)
    functions = read_functions(args.liberty)
    old = gate_netlist.Design(gate_netlist.read_netlist(args.old)[args.top], directions)
    new = gate_netlist.Design(gate_netlist.read_netlist(args.new)[args.top], directions)
    if args.mode == "cut":
        cut(args, old, new, functions)
    else:
        if not args.patch:
            sys.exit("check needs --patch")
        check(args, old, new, functions, directions)


if __name__ == "__main__":
    main()
