#!/usr/bin/env python3
"""Cells and nets that an ECO changed, and the DRC windows that hold them.

Usage: eco1_changes.py START_DEF ECO_DEF [DRC_FOLDER ...]

Compares the start and the ECO's final DEF: cells added, removed or moved
(fillers aside, which the final stage places again), and nets whose routing
changed. The die is cut into sign-off's 24 x 15 DRC windows, and each window
that holds a new or changed cell, or a segment or via of a rerouted net that
the start does not have, is listed. Metal that a rerouted net keeps from
the start is left out, since it is the start's layout. A
DRC_FOLDER is the drc folder of a sign-off run (window*.gds): the windows it
drew are read from the via layers of each file (V2, else V1 or V3), and the script fails when
a window that holds a change was drawn by none of the folders given.

Run it under a Python that has the klayout module ($PYTHON_EXE).
"""
import glob
import re
import sys

COLUMNS = 24
ROWS = 15
HALO_UM = 1.0
VIAS = ((25, 0), (21, 0), (35, 0))           # V2, V1, V3: clipped to the window


def read_def(path):
    cells = {}
    nets = {}
    die = None
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = numbers[2], numbers[3]
            elif stripped.startswith("COMPONENTS "):
                section = "cells"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END "):
                section = None
            elif section == "cells" and stripped.startswith("- "):
                fields = stripped.split()
                name, master = fields[1], fields[2]
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                cells[name] = (master, location)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = [stripped]
                elif current is not None:
                    text.append(stripped)
                if current is not None and stripped.endswith(";"):
                    nets[current] = " ".join(text)
                    current = None
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, cells, nets


def segments(net_text):
    """Wire and via shapes of one net as (layer or via name, box), in DEF units."""
    shapes = set()
    for path in re.split(r"\+ ROUTED|\bNEW\b", net_text)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        patch = False
        for token in tokens[1:]:
            if token == "RECT":
                patch = True
                continue
            if token.startswith("(") and patch and last is not None:
                left, bottom, right, top = (int(value) for value in token.strip("()").split())
                shapes.add((layer, (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)))
                patch = False
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) < 2:
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None:
                    shapes.add((layer, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))))
                last = (x, y)
            elif last is not None and re.match(r"[A-Za-z]", token) and token not in ("RECT", "MASK", "VIRTUAL"):
                shapes.add((token, (last[0], last[1], last[0], last[1])))
            if token.startswith(";") or token in ("+",):
                break
    return shapes


def windows_of(box, die):
    width = die[0] / COLUMNS
    height = die[1] / ROWS
    first_column = max(0, int(box[0] // width))
    last_column = min(COLUMNS - 1, int(box[2] // width))
    first_row = max(0, int(box[1] // height))
    last_row = min(ROWS - 1, int(box[3] // height))
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def drawn_windows(folder, die, dbu_per_um):
    import klayout.db as kdb
    width = die[0] / COLUMNS / dbu_per_um
    height = die[1] / ROWS / dbu_per_um
    drawn = set()
    files = glob.glob(f"{folder}/window*.gds")
    if not files:
        raise SystemExit(f"{folder}: no window*.gds")
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        region = kdb.Region()
        for via in VIAS:
            layer = layout.find_layer(*via)
            if layer is not None:
                region = kdb.Region(layout.top_cell().begin_shapes_rec(layer))
            if not region.is_empty():
                break
        if region.is_empty():
            # Placed nowhere, so it covers no window here
            print(f"{path}: no via in the window, so its place is not known and it counts for none")
            continue
        box = region.bbox()
        left, bottom = box.left * layout.dbu, box.bottom * layout.dbu
        right, top = box.right * layout.dbu, box.top * layout.dbu
        column = int((left + right) / 2 // width)
        row = int((bottom + top) / 2 // height)
        if (left < column * width - HALO_UM or right > (column + 1) * width + HALO_UM
                or bottom < row * height - HALO_UM or top > (row + 1) * height + HALO_UM):
            raise SystemExit(f"{path}: its shapes ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f}) "
                             f"do not fit the {COLUMNS} x {ROWS} window grid")
        drawn.add((column, row))
    return drawn


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    die, start_cells, start_nets = read_def(sys.argv[1])
    eco_die, eco_cells, eco_nets = read_def(sys.argv[2])
    if die != eco_die:
        raise SystemExit(f"the die changed: {die} against {eco_die}")
    dbu_per_um = 1000

    def filler(master):
        return master.startswith("FILLER")

    added = sorted(name for name, (master, _) in eco_cells.items()
                   if name not in start_cells and not filler(master))
    removed = sorted(name for name, (master, _) in start_cells.items()
                     if name not in eco_cells and not filler(master))
    changed = sorted(name for name, cell in start_cells.items()
                     if name in eco_cells and not filler(cell[0]) and eco_cells[name] != cell)
    rerouted = sorted(name for name, text in eco_nets.items() if start_nets.get(name) != text)

    touched = set()
    for name in added + changed:
        master, location = eco_cells[name]
        if location:
            touched |= windows_of((location[0], location[1], location[0], location[1]), die)
    import klayout.db as kdb
    new_metal = 0
    for name in rerouted:
        layers = {}
        for side, text in ((0, start_nets.get(name, "")), (1, eco_nets[name])):
            for layer, box in segments(text):
                regions = layers.setdefault(layer, (kdb.Region(), kdb.Region()))
                regions[side].insert(kdb.Box(box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1))
        for before, after in layers.values():
            for polygon in (after - before).each():
                box = polygon.bbox()
                touched |= windows_of((box.left, box.bottom, box.right, box.top), die)
                new_metal += 1

    print(f"cells added {len(added)}: {' '.join(added)}")
    print(f"cells removed {len(removed)}: {' '.join(removed)}")
    print(f"cells resized or moved {len(changed)}: {' '.join(changed)}")
    print(f"nets rerouted {len(rerouted)}: {' '.join(rerouted)}")
    print(f"pieces of rerouted nets' wires and vias that the start does not have: {new_metal}")
    print(f"windows holding a change {len(touched)} (column, row of {COLUMNS} x {ROWS}): "
          + " ".join(f"({column},{row})" for column, row in sorted(touched)))

    undrawn = set(touched)
    for folder in sys.argv[3:]:
        drawn = drawn_windows(folder, die, dbu_per_um)
        hit = sorted(touched & drawn)
        undrawn -= drawn
        print(f"{folder}: {len(drawn)} windows drawn, {len(hit)} of them hold a change: "
              + " ".join(f"({column},{row})" for column, row in hit))
    if len(sys.argv) > 3:
        print(f"windows holding a change that no run drew: {len(undrawn)} "
              + " ".join(f"({column},{row})" for column, row in sorted(undrawn)))
        sys.exit(1 if undrawn else 0)


if __name__ == "__main__":
    main()
