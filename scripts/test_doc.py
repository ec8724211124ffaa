#!/usr/bin/env python3
# ============================================================================
# test_doc.py : fill the test document template with generated tables
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

FIELD = re.compile(r"@([A-Z][A-Z0-9_]*)@")


def pairs(items):
    values = {}
    for item in items:
        key, _, value = item.partition("=")
        values[key] = value
    return values


def main():
    parser = argparse.ArgumentParser(description="Fill @NAME@ fields of a template.")
    parser.add_argument("template", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--set", action="append", default=[], help="NAME=TEXT, replaced inline")
    parser.add_argument("--part", action="append", default=[], help="NAME=FILE, a line of its own")
    args = parser.parse_args()

    values = pairs(args.set)
    for key, path in pairs(args.part).items():
        part = Path(path)
        if not part.is_file():
            print(f"test_doc: no part {path}")
            return 1
        values[key] = part.read_text().rstrip("\n")

    text = args.template.read_text()
    unknown = sorted(set(FIELD.findall(text)) - set(values))
    if unknown:
        print(f"test_doc: nothing given for {', '.join(unknown)}")
        return 1
    text = FIELD.sub(lambda match: values[match.group(1)], text)
    args.out.write_text(text)
    print(f"test_doc: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
