#!/usr/bin/env python3

import csv
import json
import re
import sys
from pathlib import Path

CLASSES = [
    ("clock", "clock network (clock buffers, clock gates)"),
    ("sequential", "sequential (flops, their clock pins included)"),
    ("logic", "combinational logic and ties"),
    ("buffers", "buffers (hold, repair, port)"),
    ("macro_liberty", "SRAMs, from their Liberty"),
    ("fill", "fillers and taps"),
]
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def cell_class(instance, cell):
    if "_ASAP7_75t_" not in cell:
        return "macro_liberty"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "fill"
    if cell.startswith("ICG"):
        return "clock"
    if re.match(r"(SDF|DFF)", cell):
        return "sequential"
    if cell.startswith("BUF"):
        # Clock tree and SRAM clock buffers are named by the clock tree stage.
        return "clock" if re.match(r"(clkbuf|delaybuf)", instance) else "buffers"
    return "logic"


def main():
    if len(sys.argv) != 2:
        fail("usage: power_breakdown.py SIGNOFF_RUN_FOLDER")
    folder = Path(sys.argv[1])
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report):
        if not path.is_file():
            fail(f"{path} is missing")

    figures = json.loads(report.read_text()).get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{report} has no figure {key}")

    sums = {name: [0.0] * len(COLUMNS) for name, _ in CLASSES}
    counts = {name: 0 for name, _ in CLASSES}
    with table.open() as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell"] + COLUMNS:
            fail(f"{table} has an unexpected header: {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{table} line {number} has {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{table} line {number} has a value that is not a number")
            name = cell_class(row[0], row[1])
            counts[name] += 1
            sums[name] = [total + value for total, value in zip(sums[name], values)]

    # The table must hold every instance that the run's own totals cover.
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        listed = 1e3 * sum(values[index] for values in sums.values())
        if abs(listed - figures[key]) > 1e-3 * max(1.0, figures[key]):
            fail(f"{table} sums to {listed:.3f} mW of {key}, the run reports {figures[key]:.3f} mW")

    listed_total = 1e3 * sum(values[3] for values in sums.values())
    added = figures["power_mw"] - listed_total
    if added < -1e-3:
        fail(f"the run's total {figures['power_mw']:.3f} mW is below the table's {listed_total:.3f} mW")

    line = "{:<48} {:>7} {:>10} {:>10} {:>10} {:>10}"
    print(line.format("class", "cells", "internal", "switching", "leakage", "total mW"))
    for name, label in CLASSES:
        internal, switching, leakage, total = (1e3 * value for value in sums[name])
        print(line.format(label, counts[name], f"{internal:.3f}", f"{switching:.3f}",
                          f"{leakage:.3f}", f"{total:.3f}"))
    print(line.format("SRAMs, stated figure added by the run", "", "", "", "", f"{added:.3f}"))
    print(line.format("total, fillers and taps aside", sum(counts.values()) - counts["fill"],
                      f"{figures['internal_power_mw']:.3f}",
                      f"{figures['switching_power_mw']:.3f}", f"{figures['leakage_power_mw']:.3f}",
                      f"{figures['power_mw']:.3f}"))


if __name__ == "__main__":
    main()
