#!/usr/bin/env python3
"""Show that check_spares.py passes a level's DEF, and a copy that a patch changed with the patch's list, and fails each
copy broken for one of its rules."""
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent / "scripts"
CHECK = SCRIPTS / "check_spares.py"
sys.path.insert(0, str(SCRIPTS))
import check_spares  # noqa: E402


def nets_start(text):
    return text.index("\nNETS ")


def bump_count(text, section, change):
    def bump(match):
        return f"{section} {int(match.group(1)) + change} ;"
    return re.sub(rf"^{section} (\d+) ;", bump, text, count=1, flags=re.M)


def insert_after_header(text, section, lines):
    header = re.search(rf"^{section} \d+ ;\n", text, re.M)
    return text[:header.end()] + "".join(f"    {line}\n" for line in lines) + text[header.end():]


def move_pin(text, instance, pin, net):
    """Takes a pin off its net, if it has one, and puts it on another net."""
    token = f" ( {instance} {pin} )"
    start = nets_start(text)
    found = text.find(token, start)
    if found >= 0:
        text = text[:found] + text[found + len(token):]
    entry = re.compile(rf"^\s*- {re.escape(net)}(?= )", re.M).search(text, start)
    return text[:entry.end()] + token + text[entry.end():]


def remove_component(text, name):
    line = re.compile(rf"^\s*- {re.escape(name)} .*?;\n", re.M).search(text)
    text = bump_count(text[:line.start()] + text[line.end():], "COMPONENTS", -1)
    start = nets_start(text)
    return text[:start] + re.sub(rf" \( {re.escape(name)} \S+ \)", "", text[start:])


def move_component(text, name, x, y):
    return re.sub(rf"(- {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)", rf"\g<1>( {x} {y} )", text,
                  count=1)


def build_cases(text, design, groups, reach, mix):
    """Each case: name, broken text and the failure that the check must print for it."""
    spares = sorted(name for name in design.components if check_spares.SPARE_NAME.fullmatch(name))
    flop = next(name for name in spares if design.master(name).startswith("SDF"))
    group = check_spares.SPARE_NAME.fullmatch(flop).group(1)
    gate = next(name for name in spares if not design.master(name).startswith(("SDF", "TIE")))
    pins = design.macros[design.master(gate)]["pins"]
    gate_input = sorted(pin for pin, direction in pins.items() if direction == "INPUT")[0]
    gate_output = sorted(pin for pin, direction in pins.items() if direction == "OUTPUT")[0]
    registers = sorted(name for name, component in design.components.items()
                       if component["master"].startswith("SDFH") and not name.startswith("spare_"))
    register = next(name for name in registers if design.pin_net.get((name, "D")))
    logic_net = design.pin_net[(registers[0], "QN")]
    gates = sorted(name for name, component in design.components.items() if component["master"].startswith("ICG"))
    gated_clock = next(design.pin_net[(name, "GCLK")] for name in gates if design.pin_net.get((name, "GCLK")))
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # a gate output without a net gets one
    output_net = design.pin_net.get((gate, gate_output))
    driven = text
    if output_net is None:
        output_net = f"{gate}_{gate_output}"
        driven = insert_after_header(text, "NETS", [f"- {output_net} ( {gate} {gate_output} ) ;"])
        driven = bump_count(driven, "NETS", 1)
    driven = move_pin(driven, register, "D", output_net)

    missing_role = [role for role, master in mix.items() if not master.startswith(("SDF", "TIE"))][-1]
    missing_group = min(1, groups - 1)

    centres = [design.centre(name) for name in spares if design.centre(name)]
    far_x = max(x for x, _ in centres) + 3 * reach
    far_y = sum(y for _, y in centres) / len(centres)

    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    stray = [re.sub(r"^- spare_0_", f"- spare_{groups}_", line.strip())
             for line in re.findall(r"^ *- spare_0_\S+ .*;$", components, re.M)]

    nets = nets_start(text)
    cut = text.index("\n", nets + (len(text) - nets) // 2)

    # an ECO that uses the gate and the flop, with and without the gate in its patch list
    patched = move_pin(driven, flop, "D", logic_net)
    flop_only = f"# the gate is used but not taken\ntake {flop}\nnet {output_net} {gate}/{gate_output} {register}/D\n"
    both = f"take {gate}  # output to {register}\ntake {flop}\n\nnet {output_net} {gate}/{gate_output} {register}/D\n"

    return [
        ("scan enable tied low", move_pin(text, flop, "SE", f"spare_{group}_low"),
         f"{flop} SE does not reach port scan_en"),
        ("scan input taken off its chain", move_pin(text, flop, "SI", f"spare_{group}_low"),
         f"{flop} is on no scan chain"),
        ("gate input on a logic net", move_pin(text, gate, gate_input, logic_net),
         f"{gate} input {gate_input} is not tied"),
        ("gate output driving a logic pin", driven, f"{gate} output {gate_output} is not open"),
        ("group missing a cell", remove_component(text, f"spare_{missing_group}_{missing_role}"),
         f"group {missing_group} lacks its {missing_role}"),
        ("register far from every group",
         move_component(text, registers[0], round(far_x * scale), round(far_y * scale)),
         f"registers over {reach} um from every spare group"),
        ("spare clock behind a clock gate", move_pin(text, flop, "CLK", gated_clock),
         f"{flop} CLK is not on an ungated branch from port clk: it is behind clock gate"),
        ("stray extra group", bump_count(insert_after_header(text, "COMPONENTS", stray), "COMPONENTS", len(stray)),
         f"stray spare groups {groups}"),
        ("NETS section cut off", text[:cut + 1], "the NETS section has no END NETS"),
        ("spare used but left out of the patch list", patched, f"{gate} is used but not taken in the patch list",
         flop_only),
        ("taken spare left unused", text, f"{gate} is taken in the patch list but unused", f"take {gate}\n"),
        ("patch list taking a register", text, f"the patch list takes {register}, which is no spare",
         f"take {register}\n"),
        ("the patch with its spares taken", patched, None, both),
    ]


def run(def_file, patch_list, args):
    options = (["--routed"] if args.routed else []) + (["--patch-list", str(patch_list)] if patch_list else [])
    result = subprocess.run([sys.executable, str(CHECK), str(def_file), "--setup", str(args.setup), "--lef",
                             *args.lef, *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--setup", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--routed", action="store_true")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    text = args.def_file.read_text()
    design = check_spares.Design(args.def_file, check_spares.read_lefs(args.lef))
    groups, reach, mix = check_spares.read_settings(args.setup)
    failures = 0
    jobs = [("the good DEF", args.def_file, None, None)]
    for name, broken, message, *patch in build_cases(text, design, groups, reach, mix):
        stem = args.work / name.replace(" ", "_")
        patch_list = None
        if patch:
            patch_list = stem.with_suffix(".txt")
            patch_list.write_text(patch[0])
        if broken == text and not patch:
            print(f"FAIL: the {name} case left the DEF unchanged")
            failures += 1
            continue
        path = args.def_file if broken == text else stem.with_suffix(".def")
        if broken != text:
            path.write_text(broken)
        jobs.append((name, path, message, patch_list))

    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda job: run(job[1], job[3], args), jobs))
    for (name, _, message, _), (status, output) in zip(jobs, results):
        if message is None:
            good = status == 0
            print(f"{'pass' if good else 'FAIL'}: {name} passes")
        else:
            good = status != 0 and message in output
            reason = next((line for line in output.splitlines() if message in line), "")
            print(f"{'pass' if good else 'FAIL'}: a {name} is refused" + (f" ({reason})" if good else ""))
        if not good:
            print(output)
            failures += 1
    if failures:
        sys.exit(f"{failures} cases went wrong")


if __name__ == "__main__":
    main()
