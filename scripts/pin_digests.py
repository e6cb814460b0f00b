#!/usr/bin/env python3
"""Digests of the pins of both levels: the PINS sections of the routed partition and top DEF files, and the PIN
sections of the partition's abstract LEF reduced to what the top sees of each pin. Writes them, or checks them
against a list written before and names every view and pin that differs."""
import argparse
import hashlib
import os
import re
import sys

# abstract pin lines kept, and those left out because they follow the partition's inside (antenna figures) or only
# frame the shapes
LEF_KEPT = ("DIRECTION", "USE", "LAYER", "RECT", "POLYGON", "VIA")
LEF_LEFT_OUT = ("PORT", "END", "CLASS", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "PROPERTY")


class Unreadable(Exception):
    pass


def digest(lines):
    return hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest()


def def_pins(path):
    """The PINS section of a DEF, one whitespace-normalized line each, and the lines of each pin by name."""
    section = []
    inside = False
    declared = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "PINS":
                    inside = True
                    declared = int(words[1])
                    section.append(" ".join(words))
                continue
            section.append(" ".join(words))
            if words[:2] == ["END", "PINS"]:
                break
    if not inside:
        raise Unreadable(f"{path} has no PINS section")
    if section[-1] != "END PINS":
        raise Unreadable(f"{path}: the PINS section has no end")

    pins = {}
    name = None
    for line in section[1:-1]:
        if line.startswith("- "):
            name = line.split()[1]
            if name in pins:
                raise Unreadable(f"{path}: pin {name} is listed twice")
            pins[name] = [line]
        elif name is None or not line.startswith("+"):
            raise Unreadable(f"{path}: line not read in the PINS section: {line}")
        else:
            pins[name].append(line)
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins and lists {len(pins)}")
    return section, pins


def lef_pins(path, macro):
    """The reduced lines of every PIN section of a macro in a LEF, by pin name, in the file's order."""
    pins = {}
    name = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                inside = words[:2] == ["MACRO", macro]
                continue
            if name is None:
                if words[:2] == ["END", macro]:
                    break
                if words[0] == "PIN":
                    name = words[1]
                    if name in pins:
                        raise Unreadable(f"{path}: pin {name} is listed twice")
                    pins[name] = [f"PIN {name}"]
                continue
            if words[:2] == ["END", name]:
                name = None
            elif words[0] in LEF_KEPT:
                pins[name].append(" ".join(words))
            elif words[0].startswith("ANTENNA") or words[0] in LEF_LEFT_OUT:
                continue
            else:
                raise Unreadable(f"{path}: line not read in pin {name}: {' '.join(words)}")
    if not inside:
        raise Unreadable(f"{path} has no macro {macro}")
    if name is not None:
        raise Unreadable(f"{path}: pin {name} has no end")
    if not pins:
        raise Unreadable(f"{path}: macro {macro} has no pins")
    return pins


def digests(args):
    """(view, item) to digest, the whole section of each view first and then each of its pins."""
    found = {}
    for view, path in (("rld_part.def", args.part_def), ("rld_top.def", args.top_def)):
        section, pins = def_pins(path)
        found[(view, "PINS")] = digest(section)
        for name, lines in pins.items():
            found[(view, f"pin {name}")] = digest(lines)
    pins = lef_pins(args.abstract, args.macro)
    found[("rld_part.lef", "PIN")] = digest([line for lines in pins.values() for line in lines])
    for name, lines in pins.items():
        found[("rld_part.lef", f"pin {name}")] = digest(lines)
    return found


def read_list(path):
    listed = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            found = re.fullmatch(r"([0-9a-f]{64})  (\S+) (PINS|PIN|pin \S+)\n?", line)
            if not found:
                raise Unreadable(f"{path}:{number}: line not read: {line.rstrip()}")
            listed[(found.group(2), found.group(3))] = found.group(1)
    if not listed:
        raise Unreadable(f"{path} lists no digests")
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-def", required=True, help="the routed partition's DEF")
    parser.add_argument("--top-def", required=True, help="the routed top's DEF")
    parser.add_argument("--abstract", required=True, help="the partition's abstract LEF")
    parser.add_argument("--macro", default="rld_part")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", help="the list to write")
    action.add_argument("--check", help="the list to check against")
    parser.add_argument("--comment", default="", help="the first line of a written list, after its '#'")
    args = parser.parse_args()

    try:
        found = digests(args)
        if args.write:
            temporary = args.write + ".new"
            with open(temporary, "w") as output:
                output.write(f"# {args.comment}\n" if args.comment else "")
                for (view, item), value in found.items():
                    output.write(f"{value}  {view} {item}\n")
            os.replace(temporary, args.write)
            print(f"{len(found)} pin digests written to {args.write}")
            return
        listed = read_list(args.check)
    except (OSError, ValueError, Unreadable) as error:
        sys.exit(f"pin digests: {error}")

    differences = []
    for view in sorted({view for view, _ in listed}):
        section = "PIN" if view.endswith(".lef") else "PINS"
        if listed.get((view, section)) == found.get((view, section)):
            print(f"{view}: {section} as listed")
            continue
        differences.append(f"{view}: {section} differs from {args.check}")
        for key in sorted(set(listed) | set(found)):
            if key[0] != view or key[1] == section:
                continue
            if key not in found:
                differences.append(f"{view}: {key[1]} is missing")
            elif key not in listed:
                differences.append(f"{view}: {key[1]} is new")
            elif listed[key] != found[key]:
                differences.append(f"{view}: {key[1]} differs")
    missing = {view for view, _ in found} - {view for view, _ in listed}
    differences += [f"{view}: not in {args.check}" for view in sorted(missing)]
    if differences:
        print("\n".join(differences))
        sys.exit(f"pins differ from {args.check}: {len(differences)} differences")
    print(f"every pin of both levels is as listed in {args.check}")


if __name__ == "__main__":
    main()
