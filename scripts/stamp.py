#!/usr/bin/env python3
"""Write a digest of the named files' contents and settings, touching the stamp only when it changes."""
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    parser.add_argument("--setting", action="append", default=[], help="a NAME=VALUE that the stage depends on")
    args = parser.parse_args()

    lines = [f"setting {setting}" for setting in args.setting]
    for path in args.files:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}")
    text = "\n".join(lines) + "\n"

    if args.stamp.exists() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)


if __name__ == "__main__":
    main()
