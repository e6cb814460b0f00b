#!/usr/bin/env python3
"""The flat timing check and the IR sum pass on good inputs and fail on inputs broken for them."""
import json
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLAT_CHECK = ROOT / "scripts" / "flat_check.py"
IR_SUM = ROOT / "scripts" / "ir_sum.py"
PLACEMENTS = ["u_part0", "u_part1", "u_part2", "u_part3"]

SDC = """create_clock -name core_clk -period 943.000 [get_ports {clk}]
set_clock_uncertainty -setup 30.000 core_clk
set_clock_uncertainty -hold 8.000 core_clk
set_input_delay 0.000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {in_data[0]}]
set_input_delay 650.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {in_data[0]}]
set_output_delay 0.000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {out_last}]
set_output_delay 566.000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {out_last}]
"""

HEADER = ("mode,corner,period_ps,instance,port,direction,leaf_pin,latency_ps,arrival_max_ps,arrival_min_ps,"
          "required_max_ps,required_min_ps,slack_max_ps,slack_min_ps")


def report(mode, corner, setup_wns=10.0, spread=10.0):
    return (f"FLAT {mode} {corner} setup: wns {setup_wns:.1f} ps, tns 0.0 ps, failing endpoints "
            f"{1 if setup_wns < 0 else 0}\n"
            f"FLAT {mode} {corner} hold: wns 12.0 ps, tns 0.0 ps, failing endpoints 0\n"
            f"LATENCY {mode} {corner} top: 100 registers, insertion mean 270.0 min {270.0 - spread:.1f} "
            f"max 280.0 ps, skew {spread + 10:.1f} ps\n")


def rows(mode, corner, input_arrival=800.0):
    lines = [HEADER]
    for placement in PLACEMENTS:
        # input: outside uses arrival - latency; output: period + latency - 30 - required
        lines.append(f"{mode},{corner},943.0,{placement},in_data[0],input,{placement}/in/A,300.0,"
                     f"{input_arrival},320.0,,,100.0,20.0")
        lines.append(f"{mode},{corner},943.0,{placement},out_last,output,{placement}/out/Y,300.0,"
                     f"500.0,400.0,1000.0,250.0,500.0,40.0")
    return "\n".join(lines) + "\n"


def flat_check(work, **broken):
    files = []
    for corner in ("SS", "FF"):
        csv_path = work / f"func_{corner}.csv"
        csv_path.write_text(rows("func", corner, broken.get("arrival", 800.0)))
        txt_path = work / f"func_{corner}.txt"
        txt_path.write_text(report("func", corner, broken.get("wns", 10.0), broken.get("spread", 10.0))
                            if not (broken.get("no_report") and corner == "FF") else "")
        files.append((csv_path, txt_path))
    sdc = work / "func.sdc"
    sdc.write_text(SDC)
    command = [sys.executable, str(FLAT_CHECK), "--sdc", "func", str(sdc),
               "--flat", *[str(c) for c, _ in files], "--reports", *[str(t) for _, t in files],
               "--table", str(work / "table.csv")]
    return subprocess.run(command, capture_output=True, text=True).returncode


def ir_sum(work, part_vss=0.4, top_vss=1.0, drop_rail=False):
    reports = []
    for name, vss in (("rld_part", part_vss), ("rld_top", top_vss)):
        items = [{"name": "drop/VDD", "status": "pass", "text": "0.5 % (at most 2), 3 mV"}]
        if not (drop_rail and name == "rld_top"):
            items.append({"name": "drop/VSS", "status": "pass", "text": f"{vss} % (at most 2), 3 mV"})
        path = work / f"{name}.json"
        path.write_text(json.dumps({"name": name, "checks": {"ir": {"status": "pass", "items": items}}}))
        reports.append(str(path))
    return subprocess.run([sys.executable, str(IR_SUM), *reports], capture_output=True, text=True).returncode


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)
        cases = [
            ("flat: good inputs pass", flat_check(work), 0),
            ("flat: an input over its budget fails", flat_check(work, arrival=960.0), 1),
            ("flat: negative setup slack fails", flat_check(work, wns=-1.0), 1),
            ("flat: a register 40 ps from its level's mean fails", flat_check(work, spread=40.0), 1),
            ("flat: a session without its summary fails", flat_check(work, no_report=True), 1),
            ("ir: good inputs pass", ir_sum(work), 0),
            ("ir: a rail over 3% in sum fails", ir_sum(work, top_vss=2.7), 1),
            ("ir: a rail missing at one level fails", ir_sum(work, drop_rail=True), 1),
        ]
        for name, got, wanted in cases:
            verdict = "ok" if got == wanted else "WRONG"
            print(f"{verdict}: {name} (exit {got}, wanted {wanted})")
            if got != wanted:
                failures.append(name)
    if failures:
        sys.exit(f"{len(failures)} of the checks' tests went wrong")


if __name__ == "__main__":
    main()
