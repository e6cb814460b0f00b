#!/usr/bin/env python3
"""Digests of layout files: a DEF by its bytes, a GDS by its bytes without the dates in its library and cell headers.
Writes them to a list, or checks files against one and names every file that differs."""
import argparse
import array
import hashlib
import os
import re
import sys
from pathlib import Path

# GDS record types whose data is only the modification and access dates (twelve 2-byte words)
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


class Unreadable(Exception):
    pass


def header_records(data, path):
    """Word offsets of the stream's records of types 0 to 5 (header, library, units, cell starts and ENDLIB), found by
    walking every record, the last one being ENDLIB."""
    words = array.array("H")
    words.frombytes(data[:len(data) - len(data) % 2])
    if sys.byteorder == "little":
        words.byteswap()
    found = []
    position = 0
    end = len(words) - 1
    while position < end:
        step = words[position] >> 1
        if step < 2:
            raise Unreadable(f"{path}: record of {words[position]} bytes at byte {2 * position} cannot be read")
        if words[position + 1] < 0x0600:
            found.append(position)
            if words[position + 1] >> 8 == ENDLIB:
                return words, found
        position += step
    raise Unreadable(f"{path} has no ENDLIB record: the file is cut off")


def gds_digest(path):
    """SHA-256 of the stream with the date words of BGNLIB and every BGNSTR left out, since the writer stamps them
    with the time of the run and nothing else in the merged layout differs between builds."""
    data = Path(path).read_bytes()
    words, headers = header_records(data, path)
    digest = hashlib.sha256()
    start = 0
    dated = 0
    for position in headers:
        kind = words[position + 1] >> 8
        if kind not in (BGNLIB, BGNSTR):
            continue
        if words[position] != 4 + DATES:
            raise Unreadable(f"{path}: header record at byte {2 * position} holds {words[position] - 4} bytes, "
                             f"not {DATES}")
        digest.update(data[start:2 * position + 4])
        start = 2 * position + 4 + DATES
        dated += 1
    if not dated:
        raise Unreadable(f"{path} has no library header")

    # writers pad the stream to a whole block after ENDLIB
    end = 2 * headers[-1] + 4
    if data[end:].strip(b"\0"):
        raise Unreadable(f"{path}: data after ENDLIB")
    digest.update(data[start:end])
    return digest.hexdigest()


def def_digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    if path.endswith(".def"):
        return def_digest(path)
    raise Unreadable(f"{path} is neither a DEF nor a GDS file")


def read_list(path):
    listed = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            found = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not found:
                raise Unreadable(f"{path}:{number}: line not read: {line.rstrip()}")
            listed[found.group(2)] = found.group(1)
    if not listed:
        raise Unreadable(f"{path} lists no digests")
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="DEF and GDS files, named in the list by their file names")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", help="the list to write")
    action.add_argument("--check", help="the list to check against")
    parser.add_argument("--comment", default="", help="the first line of a written list, after its '#'")
    args = parser.parse_args()

    names = [os.path.basename(path) for path in args.files]
    if (args.write or args.check) and len(set(names)) != len(names):
        sys.exit(f"layout digest: two of the files share a name: {' '.join(args.files)}")
    try:
        values = [digest(path) for path in args.files]
        listed = read_list(args.check) if args.check else None
    except (OSError, Unreadable) as error:
        sys.exit(f"layout digest: {error}")
    found = dict(zip(names, values))

    if args.write:
        temporary = args.write + ".new"
        with open(temporary, "w") as output:
            output.write(f"# {args.comment}\n" if args.comment else "")
            for name, value in found.items():
                output.write(f"{value}  {name}\n")
        os.replace(temporary, args.write)
        print(f"{len(found)} layout digests written to {args.write}")
        return
    if listed is None:
        for path, value in zip(args.files, values):
            print(f"{value}  {path}")
        return

    differences = []
    for name, path in zip(names, args.files):
        if name not in listed:
            differences.append(f"{path}: {name} is not in {args.check}")
        elif listed[name] != found[name]:
            differences.append(f"{path} differs from {args.check}: {found[name]} where {listed[name]} is listed")
        else:
            print(f"{path}: {found[name]} as listed")
    differences += [f"{name}: listed in {args.check} but not given" for name in listed if name not in found]
    if differences:
        print("\n".join(differences))
        sys.exit(f"layout digests differ from {args.check} for {len(differences)} of {len(set(names) | set(listed))} "
                 f"files")
    print(f"every file is as listed in {args.check}")


if __name__ == "__main__":
    main()
