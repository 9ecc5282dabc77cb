#!/usr/bin/env python3
"""Summary of a skew trace: reads the flop and tree-cell tables that flow/trace/skew.tcl writes and prints where the
earliest and latest flops of clk hang in the tree (runs/skew-1.rst).

Usage: skew.py FLOPS_CSV TREE_CSV [LATE_PS]
"""
import csv
import statistics
import sys
from collections import defaultdict


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    flops = list(csv.DictReader(open(sys.argv[1])))
    tree = {row["cell"]: row for row in csv.DictReader(open(sys.argv[2]))}
    if not flops or not tree:
        sys.exit("empty table")
    for flop in flops:
        if flop["arrival_ps"] == "":
            sys.exit(f"no arrival at {flop['flop']}")
        flop["arrival"] = float(flop["arrival_ps"])
        flop["cells"] = [step.split(":")[0] for step in flop["path"].split()]
    arrivals = [flop["arrival"] for flop in flops]
    low, high = min(arrivals), max(arrivals)
    late = float(sys.argv[3]) if len(sys.argv) == 4 else high - 12.5
    print(f"FLOPS {len(flops)}, arrival {low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps, "
          f"{sum(a >= late for a in arrivals)} at {late:.1f} ps or later")

    # The tree level whose branches spread the latest flops least: the branch that holds most of them
    late_flops = [flop for flop in flops if flop["arrival"] >= late]
    for level in range(1, max(len(flop["cells"]) for flop in flops)):
        groups = defaultdict(list)
        for flop in flops:
            if len(flop["cells"]) > level:
                groups[flop["cells"][level]].append(flop["arrival"])
        branch_late = defaultdict(int)
        for flop in late_flops:
            if len(flop["cells"]) > level:
                branch_late[flop["cells"][level]] += 1
        if not branch_late:
            break
        name, count = max(branch_late.items(), key=lambda item: item[1])
        values = groups[name]
        others = [a for key, group in groups.items() if key != name for a in group]
        if not others:
            print(f"LEVEL {level}: one branch, {name}")
            continue
        print(f"LEVEL {level}: {len(groups)} branches; {name} holds {count} of the {len(late_flops)} late flops, "
              f"{len(values)} flops, mean {statistics.mean(values):.1f} ps against {statistics.mean(others):.1f} "
              f"elsewhere")

    # The latest and earliest flop's paths, stage by stage
    for label, flop in (("LATEST", max(flops, key=lambda f: f["arrival"])),
                        ("EARLIEST", min(flops, key=lambda f: f["arrival"]))):
        print(f"{label} {flop['flop']} at ({flop['x_um']}, {flop['y_um']}) um, {flop['arrival']:.1f} ps")
        for cell in flop["cells"]:
            row = tree[cell]
            print(f"  {cell:60s} {row['master']:22s} ({row['x_um']:>7s}, {row['y_um']:>7s})  in {float(row['input_arrival_ps']):6.1f} "
                  f"slew {row['input_slew_ps']:>6s}  out {float(row['output_arrival_ps']):6.1f}  net {row['net_um']:>6s} um, "
                  f"{row['sinks']} sinks")
        print(f"  leaf net {flop['leaf_net_um']} um to the flop")

    # Leaf nets: arrival by the length of the net into the flop
    bands = [(0, 15), (15, 30), (30, 45), (45, 60), (60, 1e9)]
    for lo, hi in bands:
        values = [f["arrival"] for f in flops if lo <= float(f["leaf_net_um"]) < hi]
        if values:
            top = "more" if hi > 1e8 else f"{hi:.0f}"
            print(f"LEAF NET {lo:.0f} to {top} um: {len(values)} flops, mean {statistics.mean(values):.1f} ps, "
                  f"max {max(values):.1f} ps, {sum(a >= late for a in values)} late")
    spares = [f["arrival"] for f in flops if f["flop"].startswith("spare_")]
    if spares:
        print(f"SPARE FLOPS {len(spares)}, arrival {min(spares):.1f} to {max(spares):.1f} ps")


if __name__ == "__main__":
    main()
