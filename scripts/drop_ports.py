#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires, for a comparison that leaves them out."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: no port {port}")
        ports.remove(port)
        text, count = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
        if not count:
            sys.exit(f"{args.netlist}: no output declaration of {port}")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
