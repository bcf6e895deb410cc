# Usage: openroad -python flow/rc_fit.py ROUTED.odb EXTRACTED.spef
#
# Fits wire resistance and capacitance per unit length on each routing layer
# to an extraction of the same routed database, by least squares over every
# signal and clock net with more than 20 um of wire. The figures in
# flow/setup.tcl came from this script on run R11.
import collections
import sys

import numpy as np
import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# ROUTED LENGTH PER LAYER
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
lengths = {}
vias = {}
clock_nets = set()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    paths.begin(wire)
    per_layer = collections.Counter()
    via_count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                via_count += 1
                continue
            width = min(shape.getDX(), shape.getDY())
            per_layer[shape.getTechLayer().getName()] += (max(shape.getDX(), shape.getDY()) - width) / dbu
    name = net.getName().replace("\\", "")
    lengths[name] = per_layer
    vias[name] = via_count
    if net.getSigType() == "CLOCK":
        clock_nets.add(name)

# EXTRACTED TOTALS PER NET
names = {}
capacitance = {}
resistance = collections.Counter()
section = None
net = None
with open(sys.argv[2]) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif section == "map" and line.startswith("*") and not line.startswith(("*D_NET", "*PORTS")):
            key, value = line.split(None, 1)
            names[key] = value.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            _, key, total = line.split()
            net = names.get(key, key)
            capacitance[net] = float(total) * 1000.0
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
        elif section == "res" and line[:1].isdigit():
            resistance[net] += float(line.split()[3])

# FIT
rows = []
caps = []
resistances = []
is_clock = []
for name, total in capacitance.items():
    per_layer = lengths.get(name)
    if per_layer is None or sum(per_layer.values()) < 20.0:
        continue
    rows.append([per_layer.get(layer, 0.0) for layer in LAYERS] + [vias[name]])
    caps.append(total)
    resistances.append(resistance[name])
    is_clock.append(name in clock_nets)
rows = np.array(rows)
caps = np.array(caps)
resistances = np.array(resistances)
is_clock = np.array(is_clock)
print(f"nets {len(caps)}, of which clock {is_clock.sum()}")
for label, mask in (("signal", ~is_clock), ("clock", is_clock)):
    lengths_only = rows[mask][:, :len(LAYERS)]
    cap_fit = np.linalg.lstsq(lengths_only, caps[mask], rcond=None)[0]
    res_fit = np.linalg.lstsq(rows[mask], resistances[mask], rcond=None)[0]
    share = lengths_only.sum(0) / lengths_only.sum()
    for index, layer in enumerate(LAYERS):
        print(f"{label} {layer}: {res_fit[index]:6.2f} ohm/um {cap_fit[index]:.4f} fF/um, {100 * share[index]:4.1f}% of length")
    print(f"{label} via: {res_fit[-1]:.1f} ohm")
    total = lengths_only.sum()
    print(f"{label} per um of routed wire, vias included: {resistances[mask].sum() / total:.2f} ohm {caps[mask].sum() / total:.4f} fF")
