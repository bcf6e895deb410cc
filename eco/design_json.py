#!/usr/bin/env python3
"""Writes the design description of the ECO's patched copy.

Usage: design_json.py DESIGN_JSON COPY_DIR > COPY_DIR/design.json

The copy holds the project's rtl/, model/, tb/ and tests/ with the ECO's
patches applied. Every path that the description gives (RTL files, include
folders, the bench's files and data, the specification stays the project's)
is moved into the copy, and the rest is kept as it is.
"""
import json
import sys


def main():
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        return f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
