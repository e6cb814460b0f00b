#!/usr/bin/env python3
"""Replace the touched nets of the patched DEF with their wiring from the ECO's routing session."""
import argparse
import pathlib
import re
import sys


def section(lines, name):
    """First and last line index of a DEF section, without its header and END lines."""
    start = next(i for i, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start + 1, end


def statements(lines, first, last):
    """Each '- NAME ... ;' statement of a section by name, as its lines."""
    found = {}
    index = first
    while index < last:
        if not lines[index].lstrip().startswith("- "):
            sys.exit(f"splice: no statement begins at line {index + 1}: {lines[index][:80]}")
        begin = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        found[lines[begin].split()[1]] = lines[begin:index]
    return found


def connections(statement):
    text = " ".join(statement)
    head = text.split(" + ", 1)[0].rstrip(" ;")
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", type=pathlib.Path, required=True)
    parser.add_argument("--routed", type=pathlib.Path, required=True)
    parser.add_argument("--nets", type=pathlib.Path, required=True, help="touched nets, one name a line")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--patch-only", type=pathlib.Path, help="the spliced DEF with no wiring but the touched nets', "
                        "for a picture of the patch")
    args = parser.parse_args()

    touched = {line.split("#")[0].strip() for line in args.nets.read_text().splitlines()} - {""}
    patched = args.patched.read_text().splitlines(keepends=True)
    routed = args.routed.read_text().splitlines(keepends=True)

    # the router may define vias of its own, which the patched DEF must then carry too
    patched_vias = statements(patched, *section(patched, "VIAS"))
    routed_vias = statements(routed, *section(routed, "VIAS"))
    new_vias = []
    for name, via in routed_vias.items():
        if name not in patched_vias:
            new_vias.append(via)
        elif via != patched_vias[name]:
            sys.exit(f"splice: via {name} differs between the patched and the routed DEF")

    patched_first, patched_last = section(patched, "NETS")
    patched_nets = statements(patched, patched_first, patched_last)
    routed_nets = statements(routed, *section(routed, "NETS"))
    for name in sorted(touched):
        for label, nets in (("patched", patched_nets), ("routed", routed_nets)):
            if name not in nets:
                sys.exit(f"splice: touched net {name} is missing from the {label} DEF")
        if connections(patched_nets[name]) != connections(routed_nets[name]):
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        if any(" + ROUTED" in line or " + FIXED" in line for line in patched_nets[name]):
            sys.exit(f"splice: touched net {name} keeps wiring in the patched DEF")

    # the patched DEF, touched nets replaced in place
    output = patched[:patched_first]
    index = patched_first
    while index < patched_last:
        name = patched[index].split()[1]
        length = len(patched_nets[name])
        output.extend(routed_nets[name] if name in touched else patched[index:index + length])
        index += length
    output.extend(patched[patched_last:])

    if new_vias:
        first, last = section(output, "VIAS")
        count = int(output[first - 1].split()[1]) + len(new_vias)
        output[first - 1] = f"VIAS {count} ;\n"
        output[last:last] = [line for via in new_vias for line in via]
    args.output.write_text("".join(output))

    if args.patch_only:
        first, last = section(output, "NETS")
        bare = output[:first]
        for name, statement in statements(output, first, last).items():
            if name in touched:
                bare.extend(statement)
                continue
            kept = [line for line in statement if not line.lstrip().startswith(("+ ROUTED", "NEW "))]
            if kept != statement:
                kept[-1] = kept[-1].rstrip() + " ;\n"
            bare.extend(kept)
        bare.extend(output[last:])
        args.patch_only.write_text("".join(bare))
    print(f"splice: {len(touched)} nets from {args.routed}, {len(new_vias)} vias added, to {args.output}")


if __name__ == "__main__":
    main()
