"""A level's netlist with its hardened blocks' netlists under it, walked net by net with registers counted."""
import collections

import gate_netlist

MEMORIES = ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")


def kit_directions(lef_paths):
    directions = gate_netlist.read_lef_directions(lef_paths)
    return gate_netlist.lef_vectors(directions, lef_paths)


class Hierarchy:
    """The top and a copy of the block's netlist under each of its instances. A place is (instance path, net);
    the top's path is the empty string."""

    def __init__(self, top_module, block_module, directions):
        self.designs = {}
        self.top = gate_netlist.Design(top_module, dict(directions, **self.block_directions(block_module)))
        self.designs[""] = self.top
        self.block_name = block_module.name if block_module else None
        self.block_inputs = {}
        if block_module is None:
            return
        block = gate_netlist.Design(block_module, directions)
        pins = gate_netlist.module_directions(block_module)
        for instance in top_module.instances:
            if instance.master != block_module.name:
                continue
            self.designs[instance.name] = block
            for pin, bits in instance.pins.items():
                for offset, net in enumerate(bits):
                    pin_bit = f"{pin}[{len(bits) - 1 - offset}]" if gate_netlist.vector_pin(pins, pin) else pin
                    if pins.get(pin) == "input":
                        self.block_inputs[(instance.name, pin_bit)] = net

    @staticmethod
    def block_directions(block_module):
        if block_module is None:
            return {}
        return {block_module.name: gate_netlist.module_directions(block_module)}

    def blocks(self):
        return sorted(path for path in self.designs if path)

    def fanin(self, place):
        """The places that drive a place, each with the registers crossed: 0 through logic, 1 through a flop
        (its D pin, or its clock pin behind a clock gate's enable) or a memory."""
        path, net = place
        design = self.designs[path]
        module = design.module
        if path and module.directions.get(net.split("[")[0]) == "input":
            outer = self.block_inputs.get((path, net))
            return [(("", outer), 0)] if outer is not None else []
        driver = design.drivers.get(net)
        if driver is None:
            return []
        index, pin_bit = driver
        if index is None:
            return [((path, pin_bit), 0)]
        instance = design.instance(index)
        master = instance.master
        if master == self.block_name and not path:
            return [((instance.name, pin_bit), 0)]
        result = []
        if gate_netlist.is_flop(master):
            for pin in ("D", "CLK"):
                for bit in instance.pins.get(pin, []):
                    result.append(((path, bit), 1))
        elif gate_netlist.is_clock_gate(master):
            for bit in instance.pins.get("ENA", []):
                result.append(((path, bit), 0))
        else:
            weight = 1 if master in MEMORIES else 0
            for _, bit in design.inputs[index]:
                result.append(((path, bit), weight))
        return result


def registers_back(hierarchy, targets, limit):
    """Fewest registers from every place back to any of the target places, up to limit (0-1 breadth first)."""
    distance = {}
    queue = collections.deque()
    for place in targets:
        if place not in distance:
            distance[place] = 0
            queue.append(place)
    while queue:
        place = queue.popleft()
        here = distance[place]
        for previous, weight in hierarchy.fanin(place):
            step = here + weight
            if step > limit or distance.get(previous, limit + 1) <= step:
                continue
            distance[previous] = step
            if weight:
                queue.append(previous)
            else:
                queue.appendleft(previous)
    return distance
