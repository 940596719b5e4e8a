#!/usr/bin/env python3
# ==============================================================================
# copy_design.py : design description of a patched source copy
# ==============================================================================

import glob
import json
import sys


def relocate(value, root, folders, moved):
    if isinstance(value, dict):
        return {key: relocate(item, root, folders, moved) for key, item in value.items()}
    if isinstance(value, list):
        return [relocate(item, root, folders, moved) for item in value]
    if isinstance(value, str) and value.split("/", 1)[0] in folders and "/" in value:
        path = f"{root}/{value}"
        moved.append(path)
        return path
    return value


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: copy_design.py DESIGN_JSON COPY_ROOT FOLDER...")
    design_file, root, folders = sys.argv[1], sys.argv[2].rstrip("/"), set(sys.argv[3:])

    with open(design_file) as stream:
        design = json.load(stream)

    moved = []
    copy = relocate(design, root, folders, moved)

    # Every path must name files of the copy, so a folder left out of the
    # copy stops the build here rather than in a later check
    missing = [path for path in moved if not glob.glob(path)]
    if missing:
        sys.exit("copy_design.py: no file in the copy for " + ", ".join(missing))
    if not moved:
        sys.exit(f"copy_design.py: {design_file} names no file under {', '.join(sorted(folders))}")

    json.dump(copy, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
