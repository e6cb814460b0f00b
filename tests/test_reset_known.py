#!/usr/bin/env python3
"""Show that the four-state reset check holds registers named with --known: it passes the ECO's patched RTL with its
mask and the ECO's netlist with the spare flops that the patch takes for the mask, and fails the RTL without the
mask's reset and the netlist with such a flop's data input left floating."""
import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent / "scripts"


class Unapplied(Exception):
    pass


def drop_mask_reset(text):
    line = re.compile(r"^\s*irq_mask <= '0;\n", re.M).search(text)
    if not line:
        raise Unapplied("no reset of irq_mask")
    return text[:line.start()] + text[line.end():]


def float_data_input(flop):
    def breaker(text):
        start = text.find(f" {flop} (")
        if start < 0:
            raise Unapplied(f"no instance {flop}")
        end = text.index(";", start)
        statement, count = re.subn(r"\.D\([^()]*\)", ".D(reset_test_floating)", text[start:end], count=1)
        if not count:
            raise Unapplied(f"{flop} has no pin D")
        module = max(text.rfind("\nmodule ", 0, start), 0)
        header = text.index(");", module) + 2
        return text[:header] + "\n wire reset_test_floating;" + text[header:start] + statement + text[end:]
    return breaker


def slug(name):
    return re.sub(r"\W+", "_", name)


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run([str(item) for item in command], stdout=output, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="the patched RTL")
    parser.add_argument("--register", default="u_status.irq_mask", help="the new register in the RTL")
    parser.add_argument("--top", required=True, help="the ECO's netlist")
    parser.add_argument("--part", required=True, help="the partition's netlist")
    parser.add_argument("--flops", nargs="+", required=True, help="the spare flops that the patch takes for it")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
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
    source = next(path for path in args.rtl if path.endswith("rld_top.sv"))
    status_file = next(path for path in args.rtl if path.endswith("rld_status.sv"))

    def rtl(files, folder):
        return [python, SCRIPTS / "check_reset_x.py", "--level", "rld_top", "--source", source, "--files", *files,
                *args.macro_models, "--known", args.register, "--simulator", args.simulator, "--work", folder]

    def netlist(top, folder):
        known = [option for flop in args.flops for option in ("--known", f"{flop}.QN")]
        return [python, SCRIPTS / "check_reset_x.py", "--level", "rld_top", "--source", top, "--files", cells,
                *args.macro_models, top, args.part, *known, "--simulator", args.simulator, "--work", folder]

    # case, command, text that a failing report must hold (None: the check must pass)
    cases = [("patched RTL", rtl(args.rtl, work / "rtl"), None),
             ("ECO netlist", netlist(args.top, work / "netlist"), None)]
    broken = work / "mask_reset_removed"
    broken.mkdir()
    copy = broken / Path(status_file).name
    copy.write_text(drop_mask_reset(Path(status_file).read_text()))
    cases.append(("RTL without the reset of the mask", rtl([str(copy) if path == status_file else path
                                                            for path in args.rtl], broken / "run"),
                  f"{args.register} is unknown"))
    flop = args.flops[0]
    broken = work / "data_input_floating"
    broken.mkdir()
    copy = broken / Path(args.top).name
    copy.write_text(float_data_input(flop)(Path(args.top).read_text()))
    cases.append((f"netlist with the data input of {flop} floating", netlist(copy, broken / "run"),
                  f"{flop}.QN is unknown"))

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = [pool.submit(run, command, work / f"{slug(name)}.log") for name, command, _ in cases]
        status = [future.result() for future in futures]

    failed = 0
    for (name, _, reason), code in zip(cases, status):
        log = (work / f"{slug(name)}.log").read_text()
        if reason is None:
            good = code == 0
            print(f"{'pass' if good else 'FAIL'}: the {name} passes")
        else:
            good = code != 0 and reason in log
            line = next((line for line in log.splitlines() if reason in line), "")
            print(f"{'pass' if good else 'FAIL'}: the {name} is refused" + (f" ({line})" if good else ""))
        if not good:
            print(log[-3000:])
            failed += 1
    if failed:
        sys.exit(f"{failed} of {len(cases)} cases went wrong")


if __name__ == "__main__":
    main()
