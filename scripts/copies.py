#!/usr/bin/env python3
# ============================================================================
# copies.py : patched copies and design file of a level
# ============================================================================
"""Apply a level's patches to copies of the files that they change.

Every file named by a patch of the folders given by --patches is copied under
OUT, the patches of each folder are applied there in name order, folder after
folder, and a copy is rewritten only when its content changes, so that make's
content stamps see no change on a rerun. The RTL file list and the design
file of the level are written beside the copies, naming each patched copy in
place of its original and every other file as it is.
"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)
    print("copies: wrote %s" % path)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder of the level")
    parser.add_argument("--patches", action="append", required=True,
                        help="folder of patches, repeated in order of application")
    args = parser.parse_args()

    patches = []
    for folder in args.patches:
        found = sorted(glob.glob(os.path.join(folder, "*.patch")))
        if not found:
            sys.exit("copies: no patch in %s" % folder)
        patches += found
    changed = []
    for patch in patches:
        with open(patch) as handle:
            for line in handle:
                match = re.match(r"\+\+\+ b/(\S+)", line)
                if match and match.group(1) not in changed:
                    changed.append(match.group(1))

    # Patches applied to a scratch tree
    with tempfile.TemporaryDirectory(dir=args.out if os.path.isdir(args.out) else None) as scratch:
        for path in changed:
            os.makedirs(os.path.join(scratch, os.path.dirname(path)), exist_ok=True)
            shutil.copyfile(path, os.path.join(scratch, path))
        for patch in patches:
            result = subprocess.run(["patch", "--quiet", "--fuzz=0", "--reject-file=-", "-p1", "-d", scratch,
                                     "-i", os.path.abspath(patch)], capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit("copies: %s does not apply\n%s%s" % (patch, result.stdout, result.stderr))
        for path in changed:
            with open(os.path.join(scratch, path)) as handle:
                write_if_changed(os.path.join(args.out, path), handle.read())

    copy_of = {path: os.path.join(args.out, path) for path in changed}

    # RTL file list
    with open("rtl/files.f") as handle:
        lines = handle.read().splitlines()
    listed = [copy_of.get(line.strip(), line) if line.strip() and not line.startswith("//") else line
              for line in lines]
    write_if_changed(os.path.join(args.out, "rtl", "files.f"), "\n".join(listed) + "\n")

    # Design file
    with open("design.json") as handle:
        design = json.load(handle)
    design["files"] = [copy_of.get(path, path) for path in design["files"]]
    design["bench"]["files"] = [copy_of.get(path, path) for path in design["bench"]["files"]]
    if design.get("model") in copy_of:
        design["model"] = copy_of[design["model"]]
    write_if_changed(os.path.join(args.out, "design.json"), json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
