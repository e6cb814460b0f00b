#!/usr/bin/env python3
"""Simulate a level in four states from an unknown start, with the shortest reset and then one short packet for every
stream, and fail where a control output, or a signal inside that the caller names, is unknown once the reset has
reached every register."""
import argparse
import os
import re
import subprocess
import sys

# one short repeat run of five values of two bytes (header, then 0x1234), three bytes in all
PACKET = 0x34120A
PACKET_BYTES = 3

LEVELS = {
    "rld_top": {
        "controls": ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "stat_busy", "stat_done", "stat_error",
                     "irq"],
        # the interface fixes these two from the cycle after the first edge that samples rst_n low
        "early": ["s_axis_tready", "m_axis_tvalid"],
        "latency": 3,
        "streams": 4,
    },
    "rld_part": {
        "controls": ["in_credit", "in_token_credit", "out_count", "out_last", "out_error", "out_config", "st_busy"],
        "early": [],
        "latency": 1,
        "streams": 1,
    },
}


def testbench(level, module_ports, cycles, reset_cycles, known):
    settings = LEVELS[level]
    controls = settings["controls"]
    sampled = controls + [f"dut.{name}" for name in known]
    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", "",
             "  logic clk = 1'b0;", "  logic rst_n = 1'b0;", "  int sent = 0;", ""]
    inputs = {}
    for name, direction, width in module_ports:
        if name in ("clk", "rst_n"):
            continue
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
        if direction == "input":
            inputs[name] = width
    lines.append("")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in module_ports))
    lines.append("  );")
    lines.append("")
    lines.append("  // inputs other than the packet's stay at 0, and the egress is always ready")
    lines.append("  task automatic idle();")
    for name in inputs:
        value = "'1" if name == "m_axis_tready" else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("  endtask")
    lines.append("")
    streams = settings["streams"]
    lines.append("  task automatic drive_packet(int stream);")
    if level == "rld_top":
        lines += ["    s_axis_tvalid = 1'b1;",
                  f"    s_axis_tdata = 256'h{PACKET:x};",
                  f"    s_axis_tkeep = 32'h{(1 << PACKET_BYTES) - 1:x};",
                  "    s_axis_tlast = 1'b1;",
                  "    s_axis_tdest = 2'(stream);"]
    else:
        lines += ["    in_valid = 1'b1;",
                  f"    in_data = 256'h{PACKET:x};",
                  f"    in_bytes = 6'd{PACKET_BYTES};",
                  "    in_last = 1'b1;"]
    lines.append("  endtask")
    lines.append("")
    ready = "s_axis_tready === 1'b1" if level == "rld_top" else "1'b1"
    sample = " ".join("%b" for _ in sampled)
    lines += ["  // outputs are sampled just before each rising edge, and inputs change after the sample",
              "  initial begin",
              "    idle();",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      #4;",
              f"      $display(\"SAMPLE %0d {sample}\", cycle, {', '.join(sampled)});",
              "      idle();",
              f"      rst_n = cycle >= {reset_cycles};",
              f"      if (cycle >= {reset_cycles + 8} && sent < {streams}) begin",
              "        drive_packet(sent);",
              f"        if ({ready}) sent++;",
              "      end",
              "      #1 clk = 1'b1;",
              "      #5 clk = 1'b0;",
              "    end",
              "    $display(\"SAMPLE DONE %0d\", sent);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def ports(path, top):
    """Ports of the level's top module as (name, direction, width), read from its source."""
    text = open(path).read()
    header = re.search(rf"module\s+{top}\b.*?\);", text, re.S)
    if header is None:
        sys.exit(f"no module {top} in {path}")
    result = []
    body = header.group(0)
    ansi = re.findall(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", body)
    if ansi:
        for direction, msb, lsb, name in ansi:
            result.append((name, direction, abs(int(msb) - int(lsb)) + 1 if msb else 1))
        return result
    names = re.findall(r"\w+", body[body.index("(") + 1:])
    for name in names:
        found = re.search(rf"\b(input|output)\s+(?:\[(\d+):(\d+)\])?\s*{name}\s*;", text)
        if found:
            direction, msb, lsb = found.groups()
            result.append((name, direction, abs(int(msb) - int(lsb)) + 1 if msb else 1))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--source", required=True, help="the file that holds the level's top module")
    parser.add_argument("--files", nargs="+", required=True, help="every source, models and netlists included")
    parser.add_argument("--simulator", required=True, help="command that takes a top, a file list and plusargs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reset-cycles", type=int, default=1, help="edges that sample rst_n low")
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--known", action="append", default=[], metavar="SIGNAL",
                        help="a signal inside the level by its path below the level (u_status.irq_mask, or "
                             "spare_24_flop0.QN in a netlist), which must be known after reset like the controls")
    args = parser.parse_args()

    settings = LEVELS[args.level]
    module_ports = ports(args.source, args.level)
    names = {name for name, _, _ in module_ports}
    missing = [name for name in settings["controls"] + ["clk", "rst_n"] if name not in names]
    if missing:
        sys.exit(f"{args.level} has no port {', '.join(missing)}")

    os.makedirs(args.work, exist_ok=True)
    bench_path = os.path.abspath(os.path.join(args.work, "reset_x_tb.sv"))
    with open(bench_path, "w") as output:
        output.write(testbench(args.level, module_ports, args.cycles, args.reset_cycles, args.known))
    list_path = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(list_path, "w") as output:
        output.write("\n".join(os.path.abspath(path) for path in args.files + [bench_path]) + "\n")
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        status = subprocess.run(args.simulator.split() + ["reset_x_tb", list_path], stdout=log,
                                stderr=subprocess.STDOUT, cwd=args.work).returncode

    samples = {}
    sent = None
    for line in open(log_path):
        words = line.split()
        if words[:2] == ["SAMPLE", "DONE"]:
            sent = int(words[2])
        elif words and words[0] == "SAMPLE":
            samples[int(words[1])] = words[2:]
    if status != 0 or sent is None or len(samples) != args.cycles:
        tail = "".join(open(log_path).readlines()[-15:])
        sys.exit(f"{tail}\nreset simulation did not run to its end (exit {status}); see {log_path}")

    # the sample of cycle c follows edge c - 1; registers leave reset on the edge that lies the level's latency
    # after the first edge that samples rst_n high
    leave_edge = args.reset_cycles + settings["latency"]
    settled = leave_edge + 1
    controls = settings["controls"]
    failures = []
    print(f"{args.level}: rst_n sampled low on edges 0 to {args.reset_cycles - 1}, registers leave reset on edge "
          f"{leave_edge}; controls checked from cycle {settled} to {args.cycles - 1}")
    width = max([16] + [len(name) for name in args.known])
    print(f"{'output':{width}} {'checked from':>12} {'known from':>10} {'unknown cycles':>14} {'last value':>10}")
    for position, name in enumerate(controls + args.known):
        start = 1 if name in settings["early"] else settled
        unknown = [cycle for cycle in range(start, args.cycles) if set(samples[cycle][position]) - set("01")]
        known_from = next((cycle for cycle in range(args.cycles, 0, -1)
                           if set(samples[cycle - 1][position]) - set("01")), 0)
        last = samples[args.cycles - 1][position]
        print(f"{name:{width}} {start:>12} {known_from:>10} {len(unknown):>14} {last:>10}")
        if unknown:
            failures.append(f"{name} is unknown in {len(unknown)} cycles from cycle {unknown[0]} "
                            f"({samples[unknown[0]][position]})")

    # the run must have carried its packets to the egress, or it proves little
    if args.level == "rld_top":
        valid, last = controls.index("m_axis_tvalid"), controls.index("m_axis_tlast")
        ends = sum(1 for cycle in range(args.cycles) if samples[cycle][valid] == "1" and samples[cycle][last] == "1")
        done = samples[args.cycles - 1][controls.index("stat_done")]
        print(f"packets sent {sent}, egress beats with TLAST {ends}, stat_done {done}")
        if sent != settings["streams"] or ends != settings["streams"] or done != "1111":
            failures.append(f"the packets did not all pass: {sent} sent, {ends} egress ends, stat_done {done}")
    else:
        valid = controls.index("out_last")
        ends = sum(1 for cycle in range(args.cycles) if samples[cycle][valid] == "1")
        print(f"packets sent {sent}, items with out_last {ends}")
        if sent != settings["streams"] or ends != settings["streams"]:
            failures.append(f"the packet did not pass: {sent} sent, {ends} items with out_last")

    if failures:
        print("\n".join(failures))
        sys.exit(f"four-state reset check failed: {len(failures)} failures")
    named = f" and none of its {len(args.known)} named signals" if args.known else ""
    print(f"four-state reset check passed: no control output of {args.level}{named} is unknown after reset")


if __name__ == "__main__":
    main()
