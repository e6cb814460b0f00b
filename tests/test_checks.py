#!/usr/bin/env python3
"""Show that each of the project's own netlist checks, and the check of the pins, passes the final design and fails a
copy broken for it."""
import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent / "scripts"
sys.path.insert(0, str(SCRIPTS))
import check_scan  # noqa: E402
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


def connection(net):
    """A net as a pin connection; an escaped name ends at a space."""
    return net + " " if net.startswith("\\") else net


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


def tie_spare_scan_enable(text):
    return set_pin(text, "spare_0_flop0", "SE", "1'b0")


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


def move_scan_flop(path, module, lef, source=0, target=1):
    """Takes a flop from the middle of one chain and stitches it into the middle of another, so that the chains
    still shift but differ by two flops more than before."""
    def breaker(text):
        directions = gate_netlist.lef_vectors(gate_netlist.read_lef_directions(lef), lef)
        # the top's own chains pass no partition, so the partition's pins need no directions here
        directions["rld_part"] = {}
        tracer = check_scan.Tracer(gate_netlist.read_netlist(path)[module], directions)
        chains = [tracer.trace(chain) for chain in (source, target)]
        if any(fault for _, _, _, fault in chains):
            raise Unapplied(f"chains {source} and {target} do not trace")
        source_flops, target_flops = chains[0][2], chains[1][2]
        moved = source_flops[len(source_flops) // 2]
        after = source_flops[len(source_flops) // 2 - 1]
        place = target_flops[len(target_flops) // 2]
        text = set_pin(text, after, "SI", connection(pin_net(text, moved, "SI")))
        text = set_pin(text, moved, "SI", connection(pin_net(text, place, "SI")))
        return set_pin(text, place, "SI", connection(pin_net(text, moved, "QN")))
    return breaker


def move_def_pin(pin, dx, dy):
    """Moves a pin of a DEF by dx and dy database units."""
    def breaker(text):
        start = text.index("\nPINS ")
        end = text.index("\nEND PINS", start)
        found = re.compile(rf"\n\s*- {re.escape(pin)} \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                           re.S).search(text, start, end)
        if not found:
            raise Unapplied(f"no placed pin {pin} in the PINS section")
        x, y = int(found.group(1)), int(found.group(2))
        return text[:found.start(1)] + f"{x + dx} {y + dy}" + text[found.end(2):]
    return breaker


def move_lef_pin(pin):
    """Moves the first shape of an abstract's pin 0.192 um along the partition's edge."""
    def breaker(text):
        found = re.compile(rf"PIN {re.escape(pin)}\n.*?RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;",
                           re.S).search(text)
        if not found:
            raise Unapplied(f"no pin {pin} with a shape")
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        moved = f"{x0:g} {y0 + 0.192:g} {x1:g} {y1 + 0.192:g}"
        return text[:found.start(1)] + moved + text[found.end(4):]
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
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--abstract", required=True, help="the partition's abstract LEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="checks run at a time")
    args = parser.parse_args()

    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    python = sys.executable
    cells = work / "cells.v"
    subprocess.run([python, SCRIPTS / "cell_models.py", "--kit", args.kit_models, "--own", *args.macro_models,
                    "--netlist", args.top, args.part, "-o", cells], check=True, stdout=subprocess.DEVNULL)
    models = [str(cells), *args.macro_models]

    # the pin check compares with digests of the good views, written here
    good = {"top": args.top, "part": args.part, "part_def": args.part_def, "top_def": args.top_def,
            "abstract": args.abstract, "rtl": list(args.rtl)}
    pin_list = work / "pins.sha256"
    subprocess.run([python, SCRIPTS / "pin_digests.py", "--part-def", args.part_def, "--top-def", args.top_def,
                    "--abstract", args.abstract, "--write", pin_list], check=True, stdout=subprocess.DEVNULL)

    def ingress(files, folder):
        return [python, SCRIPTS / "check_ingress_bound.py", files["top"], files["part"], "--def", files["top_def"],
                "--lef", *args.lef]

    def lane(files, folder):
        return [python, SCRIPTS / "check_lane_request.py", files["part"], "--lef", *args.lef]

    def scan_part(files, folder):
        return [python, SCRIPTS / "check_scan.py", files["part"], "--module", "rld_part", "--chains", "8", "--lef",
                *args.lef, "--models", *models, "--simulator", args.simulator, "--work", folder / "run"]

    def scan_top(files, folder):
        return [python, SCRIPTS / "check_scan.py", files["top"], "--module", "rld_top", "--block-netlist",
                files["part"], "--chains", "36", "--lef", *args.lef, "--models", *models, "--simulator",
                args.simulator, "--work", folder / "run"]

    def reset_part(files, folder):
        return [python, SCRIPTS / "check_reset_x.py", "--level", "rld_part", "--source", files["part"], "--files",
                *models, files["part"], "--simulator", args.simulator, "--work", folder / "run"]

    def reset_rtl(files, folder):
        top = next(path for path in files["rtl"] if path.endswith("rld_top.sv"))
        return [python, SCRIPTS / "check_reset_x.py", "--level", "rld_top", "--source", top, "--files",
                *files["rtl"], *args.macro_models, "--simulator", args.simulator, "--work", folder / "run"]

    def slvt(files, folder):
        return [python, SCRIPTS / "cell_mix.py", files["part"]]

    def pins(files, folder):
        return [python, SCRIPTS / "pin_digests.py", "--part-def", files["part_def"], "--top-def", files["top_def"],
                "--abstract", files["abstract"], "--check", pin_list]

    # case, check, file broken (a key of the good files or an RTL file), breaker, text expected in the failing report
    cases = [
        ("extra ingress station", ingress, "top", extra_ingress_stage, "s_axis_tdata[0]"),
        ("ingress bit cut", ingress, "top", cut_ingress_bit, "reach no bank"),
        ("lane request re-registered", lane, "part", registered_request, "only through another register"),
        ("scan input tied off", scan_part, "part", cut_scan_input, "has no driver"),
        ("scan flop clock stopped", scan_part, "part", stop_scan_clock, "unknown bits"),
        ("spare flop scan enable tied low", scan_part, "part", tie_spare_scan_enable, "wrong and"),
        ("clock gate test enable tied off", scan_part, "part", clock_gate_test_off, "unknown bits"),
        ("scan flop moved to another chain", scan_part, "part", move_scan_flop(args.part, "rld_part", args.lef),
         "chains unbalanced"),
        ("top scan flop clock stopped", scan_top, "top", stop_scan_clock, "unknown bits"),
        ("top scan flop moved to another chain", scan_top, "top", move_scan_flop(args.top, "rld_top", args.lef),
         "chains unbalanced"),
        ("out_last flop clock stopped", reset_part, "part",
         stop_output_clock("out_last", "rld_part", args.lef, args.part), "out_last is unknown"),
        ("stat_done reset removed", reset_rtl, "rtl/rld_status.sv", drop_status_reset, "stat_done is unknown"),
        ("every cell SLVT", slvt, "part", all_slvt, "above 35.0%"),
        ("top pin moved", pins, "top_def", move_def_pin("irq", 192, 0), "rld_top.def: pin irq differs"),
        ("partition pin moved", pins, "part_def", move_def_pin("st_busy", 0, 192), "rld_part.def: pin st_busy differs"),
        ("abstract pin moved", pins, "abstract", move_lef_pin("st_busy"), "rld_part.lef: pin st_busy differs"),
    ]

    # broken copies first, then every check on its good and broken inputs, a few at a time
    jobs = {}
    prepared = []
    for name, check, target, breaker, reason in cases:
        folder = work / re.sub(r"\W+", "_", name)
        folder.mkdir()
        if ("good", check.__name__) not in jobs:
            baseline = work / f"baseline_{check.__name__}"
            jobs[("good", check.__name__)] = (check(good, baseline), work / f"baseline_{check.__name__}.log")
        files = dict(good, rtl=list(good["rtl"]))
        try:
            if target in good:
                copy = folder / Path(good[target]).name
                copy.write_text(breaker(open(good[target]).read()))
                files[target] = str(copy)
            else:
                copy = folder / Path(target).name
                copy.write_text(breaker(open(target).read()))
                files["rtl"] = [str(copy) if path == target else path for path in good["rtl"]]
        except Unapplied as error:
            prepared.append((name, check.__name__, reason, None, f"not applied: {error}"))
            continue
        jobs[("broken", name)] = (check(files, folder), folder / "check.log")
        prepared.append((name, check.__name__, reason, ("broken", name), str(folder / "check.log")))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(run, [str(item) for item in command], log)
                   for key, (command, log) in jobs.items()}
        status = {key: future.result() for key, future in futures.items()}

    results = []
    for name, check, reason, key, note in prepared:
        if key is None:
            results.append((name, check, status[("good", check)], None, False, note))
            continue
        found = reason in jobs[key][1].read_text()
        results.append((name, check, status[("good", check)], status[key], found, note))

    failed = 0
    print(f"{'broken input':38} {'check':11} {'good input':>10} {'broken':>7} {'reason':>7}  result")
    for name, check, good, broken, found, note in results:
        ok = good == 0 and broken not in (0, None) and found
        failed += not ok
        print(f"{name:38} {check:11} {'passes' if good == 0 else 'FAILS':>10} "
              f"{'-' if broken is None else 'fails' if broken else 'PASSES':>7} {'found' if found else 'MISSED':>7}  "
              f"{'ok' if ok else 'WRONG'}" + ("" if ok else f"  ({note})"))
    if failed:
        sys.exit(f"{failed} of {len(results)} cases did not behave")
    print(f"every check passed the design and failed its {len(results)} broken copies")


if __name__ == "__main__":
    main()
