#!/usr/bin/env python3
"""Show that the start check passes copies of the start's DEF and GDS, also one whose header dates differ, and fails a
DEF with one instance moved and a GDS with one shape moved."""
import argparse
import re
import shutil
import struct
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent / "scripts"
CHECK = SCRIPTS / "layout_digest.py"
sys.path.insert(0, str(SCRIPTS))
import layout_digest  # noqa: E402

BOUNDARY = 0x08
XY = 0x10
ENDEL = 0x11


class Unapplied(Exception):
    pass


def move_instance(text):
    """Moves the first placed cell that is not a filler or tap by one site to the east."""
    start = text.index("\nCOMPONENTS ")
    found = re.compile(r"^\s*- (\S+) (?!FILLER|TAPCELL)\S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                       re.M).search(text, start)
    if not found:
        raise Unapplied("no placed cell")
    site = 54 * int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1)) // 1000
    moved = f"{int(found.group(2)) + site} {found.group(3)}"
    return text[:found.start(2)] + moved + text[found.end(3):], found.group(1)


def move_shape(data):
    """Moves the first polygon of the stream by one database unit to the east, every point of it."""
    data = bytearray(data)
    position = 0
    inside = False
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            break
        if kind == BOUNDARY:
            inside = True
        elif kind == ENDEL:
            inside = False
        elif kind == XY and inside:
            for offset in range(position + 4, position + length, 8):
                x, = struct.unpack_from(">i", data, offset)
                struct.pack_into(">i", data, offset, x + 1)
            return bytes(data), position
        position += length
    raise Unapplied("no polygon")


def redate(data):
    """Gives the library and every cell the dates of another run."""
    data = bytearray(data)
    words, headers = layout_digest.header_records(bytes(data), "the GDS")
    changed = 0
    for position in headers:
        if words[position + 1] >> 8 in (layout_digest.BGNLIB, layout_digest.BGNSTR):
            offset = 2 * position + 4
            dates = list(struct.unpack_from(">12H", data, offset))
            dates[0] += 1
            dates[6] += 1
            struct.pack_into(">12H", data, offset, *dates)
            changed += 1
    return bytes(data), changed


def run(files, digests):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, files), "--check", str(digests)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the start's DEF")
    parser.add_argument("--gds", type=Path, required=True, help="the start's GDS")
    parser.add_argument("--digests", type=Path, required=True, help="the committed digests of both")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)

    def folder(name):
        path = args.work / name
        path.mkdir(parents=True)
        return path

    # case, files checked, text that a failing report must hold (None: the check must pass)
    cases = []
    unchanged = folder("unchanged")
    shutil.copyfile(args.def_file, unchanged / args.def_file.name)
    shutil.copyfile(args.gds, unchanged / args.gds.name)
    cases.append(("copy of both files", [unchanged / args.def_file.name, unchanged / args.gds.name], None))

    gds = args.gds.read_bytes()
    redated, cells = redate(gds)
    dated = folder("other_dates") / args.gds.name
    dated.write_bytes(redated)
    cases.append((f"GDS copy with the dates of another run in its library and {cells - 1} cell headers",
                  [args.def_file, dated], None))

    text, name = move_instance(args.def_file.read_text())
    moved = folder("instance_moved") / args.def_file.name
    moved.write_text(text)
    cases.append((f"DEF copy with {name} moved by one site", [moved, args.gds], f"{moved} differs"))

    changed, offset = move_shape(gds)
    shape = folder("shape_moved") / args.gds.name
    shape.write_bytes(changed)
    cases.append((f"GDS copy with the polygon at byte {offset} moved by one unit", [args.def_file, shape],
                  f"{shape} differs"))

    with ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda case: run(case[1], args.digests), cases))
    failures = 0
    for (name, _, message), (status, output) in zip(cases, results):
        if message is None:
            good = status == 0
            print(f"{'pass' if good else 'FAIL'}: the {name} is accepted")
        else:
            good = status != 0 and message in output
            reason = next((line for line in output.splitlines() if message in line), "")
            print(f"{'pass' if good else 'FAIL'}: the {name} is refused" + (f" ({reason})" if good else ""))
        if not good:
            print(output)
            failures += 1
    if failures:
        sys.exit(f"{failures} of {len(cases)} cases went wrong")
    print(f"the start check accepted {sum(1 for case in cases if case[2] is None)} copies and refused "
          f"{sum(1 for case in cases if case[2])}")


if __name__ == "__main__":
    main()
