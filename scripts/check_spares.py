#!/usr/bin/env python3
"""Hold a level's spare cells to the groups, mix, connections and reach that its flow settings give, and after an ECO
to the spares that its patch list takes."""
import argparse
import math
import re
import sys
from pathlib import Path

BLOCKS = ("rld_part",)
MEMORY_PREFIX = "fake"
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
SCAN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]")
# repair puts inverter pairs as well as buffers on scan enable trees and on the flop outputs that feed a chain
PASSES = ("BUF", "CKINV", "INV")


class Unreadable(Exception):
    pass


def read_settings(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.lstrip().startswith("#")]
    text = "\n".join(lines)
    values = {}
    for name in ("spare_groups", "spare_reach", "spare_cells"):
        match = re.search(rf"^\s*set\s+{name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
        if not match:
            raise Unreadable(f"{path} sets no {name}")
        values[name] = match.group(1)
    try:
        groups = int(values["spare_groups"])
        reach = float(values["spare_reach"])
    except ValueError:
        raise Unreadable(f"{path}: spare_groups {values['spare_groups']} or spare_reach {values['spare_reach']} "
                         f"is not a number")
    words = values["spare_cells"].strip("{}").split()
    if not words or len(words) % 2:
        raise Unreadable(f"{path}: spare_cells is not a list of role and master pairs")
    mix = dict(zip(words[0::2], words[1::2]))
    if len(mix) != len(words) // 2:
        raise Unreadable(f"{path}: spare_cells names a role twice")
    return groups, reach, mix


def read_lefs(paths):
    """Size and signal pin directions of every macro."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "supplies": set()}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macros[name]["pins"].pop(pin, None)
                macros[name]["supplies"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not macros:
        raise Unreadable("the LEF files hold no macros")
    return macros


def section(text, name):
    header = re.search(rf"^{name} (\d+) ;[ \t]*$", text, re.M)
    if not header:
        raise Unreadable(f"the DEF has no {name} section")
    end = text.find(f"\nEND {name}", header.end())
    if end < 0:
        raise Unreadable(f"the {name} section has no END {name}: the DEF is cut off")
    entries = [" ".join(entry.split()) for entry in text[header.end():end].split(";")]
    if entries[-1]:
        raise Unreadable(f"the last entry of {name} has no closing semicolon")
    entries = entries[:-1]
    if len(entries) != int(header.group(1)):
        raise Unreadable(f"{name} holds {len(entries)} entries where its header says {header.group(1)}")
    return entries


CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
PLACEMENT = re.compile(r"\( (-?\d+) (-?\d+) \) (\S+)")


class Design:
    def __init__(self, path, macros):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise Unreadable("the DEF has no UNITS or DIEAREA line")
        scale = float(units.group(1))
        x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
        self.die_area = (x1 - x0) * (y1 - y0)
        self.macros = macros
        self.unknown = []
        self.strays = []

        self.components = {}
        for entry in section(text, "COMPONENTS"):
            match = re.fullmatch(r"- (\S+) (\S+)((?: \+ [A-Z]+[^+]*)*)", entry)
            if not match:
                raise Unreadable(f"component line cannot be read: {entry[:120]}")
            name, master, options = match.groups()
            status, place = "UNPLACED", None
            for keyword, value in re.findall(r"\+ ([A-Z]+)([^+]*)", options):
                if keyword in ("PLACED", "FIXED", "COVER", "FIRM"):
                    point = PLACEMENT.fullmatch(value.strip())
                    if not point or point.group(3) not in ORIENTS:
                        raise Unreadable(f"placement of {name} cannot be read: {value.strip()}")
                    status = keyword
                    place = (int(point.group(1)) / scale, int(point.group(2)) / scale, point.group(3))
            if master not in macros and master not in BLOCKS and not master.startswith(MEMORY_PREFIX):
                self.unknown.append((name, master))
            self.components[name] = {"master": master, "status": status, "place": place}

        self.ports = {}
        for entry in section(text, "PINS"):
            match = re.match(r"- (\S+)", entry)
            if not match or "+ NET " not in entry:
                raise Unreadable(f"pin line cannot be read: {entry[:120]}")
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            self.ports[match.group(1)] = direction.group(1) if direction else "INOUT"

        self.net_pins = {}
        self.pin_net = {}
        for entry in section(text, "NETS"):
            match = re.match(r"- (\S+)", entry)
            if not match:
                raise Unreadable(f"net line cannot be read: {entry[:120]}")
            net = match.group(1)
            position = match.end()
            pins = []
            while True:
                connection = CONNECTION.match(entry, position)
                if not connection:
                    break
                pins.append(connection.groups())
                position = connection.end()
            rest = entry[position:].strip()
            if rest and not rest.startswith("+"):
                raise Unreadable(f"net {net} cannot be read at: {rest[:80]}")
            self.net_pins[net] = pins
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN" or instance == "*":
                    continue
                macro = macros.get(self.master(instance))
                if instance not in self.components:
                    self.strays.append(f"net {net} names {instance}, which is no component")
                elif macro and pin not in macro["pins"] and pin not in macro["supplies"]:
                    self.strays.append(f"net {net} names pin {pin} of {instance}, which its master "
                                       f"{self.master(instance)} lacks")

    def master(self, instance):
        return self.components.get(instance, {}).get("master", "")

    def direction(self, instance, pin):
        """INPUT, OUTPUT or INOUT; None for a pin of a block without LEF, which is taken for a load."""
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        macro = self.macros.get(self.master(instance))
        if macro is None:
            return None
        return macro["pins"].get(pin)

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.net_pins.get(net, [])
                if instance != "*" and self.direction(instance, pin) in ("OUTPUT", "INOUT")]

    def describe(self, instance, pin):
        if instance == "PIN":
            return f"port {pin}"
        return f"{instance} {pin} ({self.master(instance)})"

    def box(self, instance):
        component = self.components[instance]
        if component["place"] is None:
            return None
        x, y, orient = component["place"]
        width, height = (self.macros.get(component["master"]) or {}).get("size") or (0.0, 0.0)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def centre(self, instance):
        box = self.box(instance)
        return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def area(self, instance):
        size = (self.macros.get(self.master(instance)) or {}).get("size") or (0.0, 0.0)
        return size[0] * size[1]


def tie_only(design, net):
    """None when every driver of the net is a tie cell, else what drives it."""
    drivers = design.drivers(net)
    if not drivers:
        return f"net {net} has no driver"
    others = [design.describe(*driver) for driver in drivers if not design.master(driver[0]).startswith("TIE")]
    if others:
        return f"net {net} is driven by {others[0]}, not by a tie cell"
    return None


def trace_back(design, net, port):
    """Follows a net back through buffers and inverters to a port; None when it reaches the port through an even
    number of inversions, else where and why it stops."""
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = design.drivers(net)
        if len(drivers) != 1:
            return f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            if pin != port:
                return f"it reaches port {pin}"
            return None if inversions % 2 == 0 else f"it reaches port {port} inverted"
        master = design.master(instance)
        if master.startswith("ICG"):
            return f"it is behind clock gate {instance} ({master})"
        if pin != "Y" or not master.startswith(PASSES):
            return f"net {net} is driven by {design.describe(instance, pin)}"
        if "INV" in master:
            inversions += 1
        net = design.pin_net.get((instance, "A"))
    return "its net is unconnected" if net is None else f"net {net} closes a loop"


def trace_chains(design, scan_flops):
    """Each scan_in port's chain: its flops in order and where it ends."""
    chains = {}
    inputs = sorted((int(match.group(2)), port) for port in design.ports
                    if (match := SCAN_PORT.fullmatch(port)) and match.group(1) == "in")
    for _, port in inputs:
        flops = []
        seen = set()
        net = design.pin_net.get(("PIN", port))
        end = "at an unconnected port"
        while net is not None:
            found = {"SI": [], "port": [], "block": []}
            queue = [net]
            visited = set()
            while queue:
                current = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                for instance, pin in design.net_pins.get(current, []):
                    master = design.master(instance)
                    if instance == "PIN":
                        if SCAN_PORT.fullmatch(pin) and pin.startswith("scan_out"):
                            found["port"].append(pin)
                    elif pin == "SI" and instance in scan_flops:
                        found["SI"].append(instance)
                    elif master in BLOCKS:
                        found["block"].append(f"{instance} {pin}")
                    elif pin == "A" and master.startswith(PASSES):
                        queue.append(design.pin_net.get((instance, "Y")))
            if len(found["SI"]) == 1 and found["SI"][0] not in seen:
                flop = found["SI"][0]
                seen.add(flop)
                flops.append(flop)
                net = design.pin_net.get((flop, "QN"))
                end = f"at {flop} QN, which is unconnected"
                continue
            if len(found["SI"]) > 1:
                end = f"in {len(found['SI'])} scan inputs after {len(flops)} flops"
            elif found["port"]:
                end = found["port"][0]
            elif found["block"]:
                end = f"at partition pin {found['block'][0]}"
            else:
                end = f"after {len(flops)} flops"
            break
        chains[port] = (flops, end)
    return chains


def check_groups(design, groups, mix, failures, report):
    """The spare instances by group and role, with each one's expected master."""
    expected = {}
    stray = []
    beyond = set()
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if match and int(match.group(1)) >= groups:
            beyond.add(int(match.group(1)))
        elif not match or match.group(2) not in mix:
            stray.append(f"{name} ({component['master']})")
        else:
            expected[name] = (int(match.group(1)), match.group(2))
    if beyond:
        failures.append(f"stray spare groups {', '.join(map(str, sorted(beyond)))} beyond the {groups} of the "
                        f"settings")
    if stray:
        failures.append(f"stray spare instances ({len(stray)}), first {stray[0]}")

    present = {group for group, _ in expected.values()}
    empty = [str(group) for group in range(groups) if group not in present]
    if empty:
        failures.append(f"{len(empty)} of the {groups} spare groups have no cells: {', '.join(empty)}")
    for group in sorted(present):
        for role, master in mix.items():
            name = f"spare_{group}_{role}"
            if name not in design.components:
                failures.append(f"group {group} lacks its {role} ({master})")
                continue
            actual = design.master(name)
            flop = re.fullmatch(r"(SDFH)x\d+(_ASAP7_75t_\w+)", master)
            if flop and re.fullmatch(rf"{flop.group(1)}x\d+{flop.group(2)}", actual):
                continue
            if actual != master:
                failures.append(f"{name} is {actual}, not {master}")

    area = sum(design.area(name) for name in design.components if name.startswith("spare_"))
    count = sum(1 for name in design.components if name.startswith("spare_"))
    report.append(f"spare groups {len(present)} of {groups}, {count} cells, {area:.1f} um2 "
                  f"({100 * area / design.die_area:.2f}% of the die)")
    report.append("group mix: " + ", ".join(f"{role} {master}" for role, master in mix.items()))
    flops = {}
    for name, (_, role) in expected.items():
        if design.master(name).startswith("SDF"):
            flops[design.master(name)] = flops.get(design.master(name), 0) + 1
    report.append("spare flops: " + (", ".join(f"{count} {master}" for master, count in sorted(flops.items()))
                                     or "none"))
    return expected


def off_chain_load(design, flop):
    """The first load of a flop's output that is not its scan chain (a scan input or a scan_out port, also behind
    buffers and inverters of the chain), or None."""
    queue = [design.pin_net.get((flop, "QN"))]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in design.net_pins.get(net, []):
            if instance == "*" or design.direction(instance, pin) in ("OUTPUT", "INOUT"):
                continue
            master = design.master(instance)
            if instance == "PIN" and SCAN_PORT.fullmatch(pin) and pin.startswith("scan_out"):
                continue
            if pin == "SI" and master.startswith("SDF"):
                continue
            if pin == "A" and master.startswith(PASSES) and not instance.startswith("spare_"):
                queue.append(design.pin_net.get((instance, "Y")))
                continue
            return design.describe(instance, pin)
    return None


def judge_use(name, findings, taken, failures, idle):
    """Findings are (text, use) pairs, where use is False for an input left unconnected. Without a patch list every
    finding fails; with one, a spare that it takes must have a use, and any other must have none."""
    uses = [text for text, use in findings if use]
    if taken is None:
        failures.extend(f"{name} {text}" for text, _ in findings)
    elif name in taken:
        if not uses:
            failures.append(f"{name} is taken in the patch list but unused: {idle}")
    else:
        failures.extend(f"{name} {text}" for text, use in findings if not use)
        if uses:
            failures.append(f"{name} is used but not taken in the patch list: {uses[0]}" +
                            (f", and {len(uses) - 1} more" if len(uses) > 1 else ""))


def check_connections(design, expected, routed, failures, taken=None):
    for name, (group, role) in sorted(expected.items()):
        master = design.master(name)
        macro = design.macros.get(master)
        if macro is None:
            continue
        if design.components[name]["place"] is None:
            failures.append(f"{name} is not placed")
        findings = []

        # ties
        if master.startswith(("TIELO", "TIEHI")):
            level = "low" if master.startswith("TIELO") else "high"
            for pin, direction in macro["pins"].items():
                if direction != "OUTPUT":
                    continue
                net = design.pin_net.get((name, pin))
                if net != f"spare_{group}_{level}":
                    failures.append(f"{name} {pin} is not on net spare_{group}_{level}")
                elif taken is not None:
                    loads = [pin_of for pin_of in design.net_pins[net]
                             if pin_of[0] not in ("*", name) and not pin_of[0].startswith("spare_")]
                    if loads:
                        findings.append((f"output {pin} reaches {design.describe(*loads[0])}, which is no spare",
                                         True))
            if taken is not None:
                judge_use(name, findings, taken, failures, "its output reaches spares alone")
            continue

        # flops
        if master.startswith("SDF"):
            for pin in ("D", "SI", "SE", "CLK", "QN"):
                if pin not in macro["pins"]:
                    failures.append(f"{name} ({master}) has no pin {pin}")
            net = design.pin_net.get((name, "D"))
            if net is None:
                findings.append(("data input is not tied: D is unconnected", False))
            elif fault := tie_only(design, net):
                findings.append((f"data input is not tied: {fault}", True))
            if taken is not None and (load := off_chain_load(design, name)):
                findings.append((f"output QN reaches {load}, off the scan chain", True))
            judge_use(name, findings, taken, failures, "its data input is tied and QN drives its scan chain alone")
            fault = trace_back(design, design.pin_net.get((name, "SE")), "scan_en")
            if fault:
                failures.append(f"{name} SE does not reach port scan_en: {fault}")
            fault = trace_back(design, design.pin_net.get((name, "CLK")), "clk")
            if fault:
                failures.append(f"{name} CLK is not on an ungated branch from port clk: {fault}")
            if routed and design.components[name]["status"] != "FIXED":
                failures.append(f"{name} is {design.components[name]['status']}, not FIXED")
            continue

        # gates
        for pin, direction in sorted(macro["pins"].items()):
            net = design.pin_net.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    findings.append((f"input {pin} is not tied: it is unconnected", False))
                elif fault := tie_only(design, net):
                    findings.append((f"input {pin} is not tied: {fault}", True))
            elif net is not None:
                others = [pin_of for pin_of in design.net_pins[net] if pin_of != (name, pin)]
                if others:
                    findings.append((f"output {pin} is not open: net {net} reaches {design.describe(*others[0])}" +
                                     (f" and {len(others) - 1} more pins" if len(others) > 1 else ""), True))
        judge_use(name, findings, taken, failures, "its inputs are tied and its output is open")


def read_patch_list(path):
    """The spares that an ECO's patch list takes, in its order; words after a taken cell's name, such as the register
    that it stands for, and the lines of new nets and taps are only read."""
    taken = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "take" and len(words) >= 2:
                taken.append(words[1])
            elif not (words[0] == "net" and len(words) >= 4 or words[0] == "tap" and len(words) >= 3):
                raise Unreadable(f"{path}:{number}: line not read: {line.strip()}")
    return list(dict.fromkeys(taken))


def check_taken(design, expected, taken, failures, report):
    strays = [name for name in taken if name not in expected]
    if strays:
        failures.append(f"the patch list takes {strays[0]}, which is no spare of the level" +
                        (f", and {len(strays) - 1} more such cells" if len(strays) > 1 else ""))
    report.append(f"taken spares ({len(taken) - len(strays)}, as the patch list names them): " +
                  (" ".join(name for name in taken if name in expected) or "none"))
    free = {}
    for name, (group, role) in expected.items():
        if name not in taken:
            free.setdefault(group, []).append(role)
    touched = sorted({expected[name][0] for name in taken if name in expected})
    report.append(f"free spares: {sum(map(len, free.values()))} of {len(expected)}, "
                  f"{len(free) - len([group for group in touched if group in free])} groups whole")
    for group in touched:
        report.append(f"group {group} keeps: " + (" ".join(free.get(group, [])) or "nothing"))


def check_chains(design, expected, failures, report):
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    chains = trace_chains(design, scan_flops)
    spare_flops = {name for name in expected if design.master(name).startswith("SDF")}
    on_chain = {}
    counts = []
    for port, (flops, end) in chains.items():
        spares = [flop for flop in flops if flop in spare_flops]
        for flop in spares:
            on_chain[flop] = (port, end)
        if flops:
            counts.append(f"{port} {len(spares)} of {len(flops)}")
    for flop in sorted(spare_flops):
        if flop not in on_chain:
            failures.append(f"{flop} is on no scan chain from a scan_in port")
            continue
        port, end = on_chain[flop]
        if not end.startswith("scan_out"):
            failures.append(f"{flop} is on the chain from {port}, which ends {end}, not at a scan_out port")
    report.append("spare flops on each chain: " + (", ".join(counts) or "no chain holds flops"))


def check_reach(design, reach, expected, failures, report):
    members = {}
    for name, (group, _) in expected.items():
        centre = design.centre(name)
        if centre is not None:
            members.setdefault(group, []).append(centre)
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in members.items()}
    registers = [name for name, component in design.components.items()
                 if component["master"].startswith("SDFH") and not name.startswith("spare_")]
    if not centres or not registers:
        failures.append(f"reach cannot be measured: {len(centres)} placed groups, {len(registers)} registers")
        return

    worst = (-1.0, None, None)
    beyond = []
    unplaced = [name for name in registers if design.centre(name) is None]
    if unplaced:
        failures.append(f"{len(unplaced)} registers are not placed, first {unplaced[0]}")
    for name in registers:
        centre = design.centre(name)
        if centre is None:
            continue
        distance, group = min((math.dist(centre, point), group) for group, point in centres.items())
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > reach:
            beyond.append(name)
    distance, name, group = worst
    report.append(f"worst register {name} at {distance:.2f} um from the centre of group {group} "
                  f"(reach {reach} um, {len(registers)} registers)")
    if beyond:
        failures.append(f"registers over {reach} um from every spare group centre ({len(beyond)}), worst {name} "
                        f"at {distance:.2f} um from group {group}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, and any memory LEFs")
    parser.add_argument("--routed", action="store_true", help="the routed level, whose spare flops must be FIXED")
    parser.add_argument("--patch-list", help="an ECO's patch list: the spares that it takes must be used, and every "
                                             "other spare stays tied with an open output")
    args = parser.parse_args()

    try:
        groups, reach, mix = read_settings(args.setup)
        design = Design(args.def_file, read_lefs(args.lef))
        taken = read_patch_list(args.patch_list) if args.patch_list else None
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        sys.exit(f"{args.def_file}: the spare check cannot run")

    failures = []
    report = []
    if design.unknown:
        name, master = design.unknown[0]
        failures.append(f"{len(design.unknown)} components have a master that no LEF holds, first {name} ({master})")
    if design.strays:
        failures.append(f"{len(design.strays)} net connections name no pin of a component, first {design.strays[0]}")
    expected = check_groups(design, groups, mix, failures, report)
    if taken is not None:
        check_taken(design, expected, taken, failures, report)
    check_connections(design, expected, args.routed, failures, taken)
    check_chains(design, expected, failures, report)
    check_reach(design, reach, expected, failures, report)
    for line in report:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"{args.def_file}: {len(failures)} spare checks failed")
    print(f"{args.def_file}: spare checks pass")


if __name__ == "__main__":
    main()
