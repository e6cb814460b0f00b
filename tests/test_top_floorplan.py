#!/usr/bin/env python3
"""Show that check_top_floorplan.py passes a small top of the floorplan's shape and fails each broken copy of it,
for the right reason: a gap or strip over 10 um, a top wire over a partition on M7 or past a pin on M4, a port on
the wrong edge, an east partition left unmirrored, a cell in the gap and routing that can't be read."""
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_top_floorplan.py"

TECH_LEF = """VERSION 5.8 ;
""" + "".join(f"LAYER M{level}\n  TYPE ROUTING ;\n  WIDTH {width} ;\nEND M{level}\n"
              for level, width in enumerate((0.018, 0.018, 0.018, 0.024, 0.032, 0.032, 0.032, 0.040, 0.040), 1))

# the partition: 92.124 x 178.2 um, one signal pin on M4 at its east (spine) edge, its supply pins on M6
PART_LEF = """VERSION 5.8 ;
MACRO rld_part
  CLASS BLOCK ;
  SIZE 92.124 BY 178.2 ;
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 91.9 9.36 92.124 9.384 ;
    END
  END in_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 1.0 92.124 1.288 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT 0 0 92.124 178.2 ;
  END
END rld_part
END LIBRARY
"""

# the top: a spine of 28.068 um, strips of 8.64 and 8.862 um and a gap of 9.768 um; a net from the south-west
# partition's pin into the spine, and two ports
GOOD_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rld_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212328 383670 ) ;
COMPONENTS 5 ;
- u_part0 rld_part + FIXED ( 0 8640 ) N ;
- u_part1 rld_part + FIXED ( 0 196608 ) N ;
- u_part2 rld_part + FIXED ( 120192 8640 ) FN ;
- u_part3 rld_part + FIXED ( 120192 196608 ) FN ;
- u_reg BUFx2_ASAP7_75t_R + PLACED ( 100008 100035 ) N ;
END COMPONENTS
PINS 3 ;
- s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -16 0 ) ( 16 96 ) + PLACED ( 100032 48 ) N ;
- m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 0 ) ( 16 96 ) + PLACED ( 106032 383622 ) S ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
NETS 2 ;
- n_in ( u_part0 in_data[0] ) ( u_reg Y ) + USE SIGNAL
  + ROUTED M4 ( 92100 18012 ) ( 100008 * ) M4_M3_via
  NEW M3 ( 100008 18012 ) ( * 100035 ) ;
- s_axis_tdata[0] ( PIN s_axis_tdata[0] ) ( u_reg A ) + USE SIGNAL
  + ROUTED M5 ( 100032 48 ) ( * 90000 ) M5_M4_via
  NEW M4 ( 100032 90000 ) ( 100100 * ) ;
END NETS
END DESIGN
"""


def move_north_pair(text, dy):
    def move(match):
        return f"{match.group(1)}( {match.group(2)} {int(match.group(3)) + dy} )"
    return re.sub(r"(- u_part[13] rld_part \+ FIXED )\( (\d+) (\d+) \)", move, text)


def raise_die(text, dy):
    return text.replace("DIEAREA ( 0 0 ) ( 212328 383670 )", f"DIEAREA ( 0 0 ) ( 212328 {383670 + dy} )")


def add_wire(text, statement):
    return text.replace("  NEW M3 ( 100008 18012 ) ( * 100035 ) ;", f"  NEW M3 ( 100008 18012 ) ( * 100035 )\n  {statement} ;")


CASES = [
    ("gap over 10 um", lambda t: move_north_pair(t, 2304), "gap between the pairs is 12.072 um"),
    ("north strip over 10 um", lambda t: raise_die(t, 2160), "north strip is 11.022 um"),
    ("M7 wire over a partition", lambda t: add_wire(t, "NEW M7 ( 50016 250000 ) ( * 260000 )"),
     "shapes over u_part1 on M7 (longest 10.032 um)"),
    ("M4 wire past the pin", lambda t: t.replace("ROUTED M4 ( 92100 18012 )", "ROUTED M4 ( 87000 18012 )"),
     "shapes over u_part0 on M4 (longest 5.136 um)"),
    ("port on the wrong edge", lambda t: t.replace("PLACED ( 100032 48 ) N", "PLACED ( 100032 383622 ) S"),
     "port s_axis_tdata[0] is on the north edge, not the south"),
    ("east partition unmirrored", lambda t: t.replace("- u_part2 rld_part + FIXED ( 120192 8640 ) FN",
                                                      "- u_part2 rld_part + FIXED ( 120192 8640 ) N"),
     "u_part2 is placed N, not FN"),
    ("cell in the gap", lambda t: t.replace("END COMPONENTS", "- u_gap BUFx2_ASAP7_75t_R + PLACED ( 50004 190026 ) N ;\nEND COMPONENTS"),
     "cell u_gap (BUFx2_ASAP7_75t_R) stands in the gap, 42.1 um from the spine"),
    ("unreadable routing", lambda t: t.replace("( * 100035 )", "( * 100035 7 8 )"), "routing can't be read"),
]


def run(folder, name, text):
    path = folder / f"{name}.def"
    path.write_text(text)
    return subprocess.run([sys.executable, str(CHECK), str(path), "--abstract", str(folder / "rld_part.lef"),
                           "--tech-lef", str(folder / "tech.lef"), "--routed"], capture_output=True, text=True)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as work:
        folder = Path(work)
        (folder / "tech.lef").write_text(TECH_LEF)
        (folder / "rld_part.lef").write_text(PART_LEF)
        result = run(folder, "good", GOOD_DEF)
        if result.returncode != 0 or "top floorplan checks pass" not in result.stdout:
            failures.append(f"the good top fails:\n{result.stdout}{result.stderr}")
        elif "spine 28.068 um" not in result.stdout or "routed signal nets 2;" not in result.stdout:
            failures.append(f"the good top is misread:\n{result.stdout}")
        for name, edit, reason in CASES:
            broken = edit(GOOD_DEF)
            if broken == GOOD_DEF:
                failures.append(f"{name}: the edit changed nothing")
                continue
            result = run(folder, name.replace(" ", "_"), broken)
            if result.returncode == 0:
                failures.append(f"{name}: the check passed a broken top")
            elif reason not in result.stdout:
                failures.append(f"{name}: failed without '{reason}':\n{result.stdout}{result.stderr}")
            else:
                print(f"fails as it should: {name}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"{len(failures)} of {len(CASES) + 1} cases of the top floorplan check went wrong")
    print(f"the top floorplan check passes the good top and fails all {len(CASES)} broken ones")


if __name__ == "__main__":
    main()
