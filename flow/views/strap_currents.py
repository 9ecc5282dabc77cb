"""The current from each M9 strap down to M8, summed over its vias, from the sign-off's IR current tables (ir/NET.current.csv).

Usage: python3 flow/views/strap_currents.py VDD.current.csv VSS.current.csv
"""
import collections
import csv
import sys


def strap_currents(path):
    straps = collections.Counter()
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows)
        if header[0] != "Node0 Layer" or header[-1] != "Current":
            raise SystemExit(f"{path}: unexpected header {header}")
        for layer0, x0, _y0, layer1, x1, _y1, current in rows:
            if {layer0, layer1} == {"M8", "M9"}:
                x = x0 if layer0 == "M9" else x1
                straps[round(float(x), 3)] += abs(float(current))
    if not straps:
        raise SystemExit(f"{path}: no via between M8 and M9")
    return straps


for path in sys.argv[1:]:
    vias = strap_currents(path)
    # The vias of one strap lie within its width (1.6 um); straps are several um apart
    straps = {}
    first = None
    for x in sorted(vias):
        if first is None or x - last > 2.0:
            first = x
        straps[first] = straps.get(first, 0.0) + vias[x]
        last = x
    values = [straps[x] * 1000 for x in sorted(straps)]
    print(f"{path}: {len(values)} straps, {sum(values):.0f} mA in all, {min(values):.1f} to {max(values):.1f} mA a strap")
    print("  by x:", " ".join(f"{x:.1f}:{straps[x]*1000:.1f}" for x in sorted(straps)))
