#!/usr/bin/env python3
"""Show that each of the project's own netlist checks passes the placed design and fails a copy broken for it."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent / "scripts"
sys.path.insert(0, str(SCRIPTS))
import gate_netlist  # noqa: E402


class Unapplied(Exception):
    pass


def replace_once(text, old, new):
    if old not in text:
        raise Unapplied(f"{old!r} not found")
    return text.replace(old, new, 1)


def add_instance(text, module, lines):
    """Adds declarations and instances just before the module's endmodule."""
    start = text.index(f"module {module}")
    end = text.index("endmodule", start)
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def instance_text(text, name):
    """Start and end of one instance statement, found by its (escaped) name."""
    start = text.find(f" {name} ")
    if start < 0:
        raise Unapplied(f"no instance {name}")
    return start, text.index(";", start)


def set_pin(text, name, pin, net):
    start, end = instance_text(text, name)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", statement, count=1)
    if not count:
        raise Unapplied(f"{name} has no pin {pin}")
    return text[:start] + changed + text[end:]


def pin_net(text, name, pin):
    start, end = instance_text(text, name)
    found = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not found:
        raise Unapplied(f"{name} has no pin {pin}")
    return found.group(1).strip()


def flop_names(text, pattern):
    return re.findall(rf"^\s*SDFH\w+\s+(\\\S*{pattern}\S*)\s", text, re.M)


def output_flop(netlist_path, module, port, lef):
    """The flop that drives an output port through buffers and inverters."""
    design = gate_netlist.Design(gate_netlist.read_netlist(netlist_path)[module],
                                 gate_netlist.lef_vectors(gate_netlist.read_lef_directions(lef), lef))
    net = port
    while True:
        index, _ = design.drivers[net]
        instance = design.instance(index)
        if gate_netlist.is_flop(instance.master):
            return instance.name
        net = design.inputs[index][0][1]


# breakers: each takes the text of a netlist or RTL file and returns it broken

def extra_ingress_stage(text):
    text = replace_once(text, "(s_axis_tdata[0])", "(extra_stage_qn)")
    return add_instance(text, "rld_top", [
        " wire extra_stage_qn;",
        " SDFHx1_ASAP7_75t_R extra_stage (.CLK(clk), .D(s_axis_tdata[0]), .SE(1'b0), .SI(1'b0), "
        ".QN(extra_stage_qn));"])


def cut_ingress_bit(text):
    return replace_once(text, "(s_axis_tdata[7])", "(1'b0)")


def registered_request(text):
    name = flop_names(text, r"g_lane\[1\]\.u_lane\.read_word\[3\]")
    if not name:
        raise Unapplied("no flop for lane 1 read_word[3]")
    output = pin_net(text, name[0], "QN")
    text = set_pin(text, name[0], "QN", "request_early")
    return add_instance(text, "rld_part", [
        " wire request_early;",
        f" SDFHx1_ASAP7_75t_R request_stage (.CLK(clk), .D(request_early), .SE(1'b0), .SI(1'b0), .QN({output}));"])


def cut_scan_input(text):
    names = flop_names(text, "")
    return set_pin(text, names[len(names) // 2], "SI", "1'b0")


def stop_scan_clock(text):
    names = flop_names(text, "")
    return set_pin(text, names[len(names) // 3], "CLK", "1'b0")


def clock_gate_test_off(text):
    names = re.findall(r"^\s*ICG\w+\s+(\S+)\s", text, re.M)
    if not names:
        raise Unapplied("no clock gate")
    return set_pin(text, names[0], "SE", "1'b0")


def stop_output_clock(port, module, lef, path):
    def breaker(text):
        return set_pin(text, output_flop(path, module, port, lef), "CLK", "1'b0")
    return breaker


def drop_status_reset(text):
    return replace_once(text, "      stat_done <= '0;", "      stat_done <= stat_done;")


def all_slvt(text):
    return re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text)


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    python = sys.executable
    cells = work / "cells.v"
    subprocess.run([python, SCRIPTS / "cell_models.py", "--kit", args.kit_models, "--own", *args.macro_models,
                    "--netlist", args.top, args.part, "-o", cells], check=True, stdout=subprocess.DEVNULL)
    models = [str(cells), *args.macro_models]

    def ingress(top, part, folder):
        return [python, SCRIPTS / "check_ingress_bound.py", top, part, "--def", args.top_def, "--lef", *args.lef]

    def lane(top, part, folder):
        return [python, SCRIPTS / "check_lane_request.py", part, "--lef", *args.lef]

    def scan_part(top, part, folder):
        return [python, SCRIPTS / "check_scan.py", part, "--module", "rld_part", "--chains", "8", "--lef", *args.lef,
                "--models", *models, "--simulator", args.simulator, "--work", folder / "run"]

    def scan_top(top, part, folder):
        return [python, SCRIPTS / "check_scan.py", top, "--module", "rld_top", "--block-netlist", part, "--chains",
                "36", "--lef", *args.lef, "--models", *models, "--simulator", args.simulator, "--work", folder / "run"]

    def reset_part(top, part, folder):
        return [python, SCRIPTS / "check_reset_x.py", "--level", "rld_part", "--source", part, "--files", *models,
                part, "--simulator", args.simulator, "--work", folder / "run"]

    def reset_rtl(rtl, folder):
        top = next(path for path in rtl if path.endswith("rld_top.sv"))
        return [python, SCRIPTS / "check_reset_x.py", "--level", "rld_top", "--source", top, "--files", *rtl,
                *args.macro_models, "--simulator", args.simulator, "--work", folder / "run"]

    def slvt(top, part, folder):
        return [python, SCRIPTS / "cell_mix.py", part]

    # case, check, file broken (top, part or an RTL file), breaker, text expected in the failing report
    cases = [
        ("extra ingress station", ingress, "top", extra_ingress_stage, "s_axis_tdata[0]"),
        ("ingress bit cut", ingress, "top", cut_ingress_bit, "reach no bank"),
        ("lane request re-registered", lane, "part", registered_request, "only through another register"),
        ("scan input tied off", scan_part, "part", cut_scan_input, "has no driver"),
        ("scan flop clock stopped", scan_part, "part", stop_scan_clock, "unknown bits"),
        ("clock gate test enable tied off", scan_part, "part", clock_gate_test_off, "unknown bits"),
        ("top scan flop clock stopped", scan_top, "top", stop_scan_clock, "unknown bits"),
        ("out_last flop clock stopped", reset_part, "part",
         stop_output_clock("out_last", "rld_part", args.lef, args.part), "out_last is unknown"),
        ("stat_done reset removed", reset_rtl, "rtl/rld_status.sv", drop_status_reset, "stat_done is unknown"),
        ("every cell SLVT", slvt, "part", all_slvt, "above 35.0%"),
    ]

    results = []
    baseline = {}
    for name, check, target, breaker, reason in cases:
        folder = work / re.sub(r"\W+", "_", name)
        folder.mkdir()
        top, part, rtl = args.top, args.part, list(args.rtl)
        if check not in baseline:
            if check is reset_rtl:
                command = check(rtl, work / "baseline_rtl")
            else:
                command = check(top, part, work / f"baseline_{check.__name__}")
            baseline[check] = run([str(item) for item in command], work / f"baseline_{check.__name__}.log")
        try:
            if target == "top":
                top = folder / "top.v"
                top.write_text(breaker(open(args.top).read()))
            elif target == "part":
                part = folder / "part.v"
                part.write_text(breaker(open(args.part).read()))
            else:
                copy = folder / Path(target).name
                copy.write_text(breaker(open(target).read()))
                rtl = [str(copy) if path == target else path for path in rtl]
        except Unapplied as error:
            results.append((name, check.__name__, baseline[check], None, False, f"not applied: {error}"))
            continue
        command = check(rtl, folder) if check is reset_rtl else check(top, part, folder)
        log = folder / "check.log"
        status = run([str(item) for item in command], log)
        found = reason in log.read_text()
        results.append((name, check.__name__, baseline[check], status, found, str(log)))

    failed = 0
    print(f"{'broken input':32} {'check':11} {'good input':>10} {'broken':>7} {'reason':>7}  result")
    for name, check, good, broken, found, note in results:
        ok = good == 0 and broken not in (0, None) and found
        failed += not ok
        print(f"{name:32} {check:11} {'passes' if good == 0 else 'FAILS':>10} "
              f"{'-' if broken is None else 'fails' if broken else 'PASSES':>7} {'found' if found else 'MISSED':>7}  "
              f"{'ok' if ok else 'WRONG'}" + ("" if ok else f"  ({note})"))
    if failed:
        sys.exit(f"{failed} of {len(results)} cases did not behave")
    print(f"every check passed the design and failed its {len(results)} broken copies")


if __name__ == "__main__":
    main()
