#!/usr/bin/env python3
"""Where the global router's overflow lies against the spare-cell islands (runs/congestion-3.rst).

Reads the router's congestion report, the layout's DEF (islands are the spare_<island>_<cell> components) and the
layout's Verilog netlist (the nets that touch a spare cell), and prints the overflow by direction, by 20 um square,
its share within 1, 2 and 3 um of an island against the share of standard cells there, and how many of the nets on
overflowing edges touch a spare cell.

Usage: congestion.py CONGESTION_RPT FINAL_DEF FINAL_V
"""
import re
import sys
from collections import Counter, defaultdict

ENTRY = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
COMPONENT = re.compile(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
SPARE = re.compile(r"spare_(chan\d+_\d+|[a-z]+\d+)_\S+")


def read_def(path):
    units, cells, islands = None, [], defaultdict(list)
    inside = False
    for line in open(path):
        line = line.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("- "):
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            spare = SPARE.fullmatch(name)
            if spare:
                islands[spare.group(1)].append((x, y))
            elif not master.startswith(("fake", "TAPCELL", "FILLER", "DECAP")):
                cells.append((x, y))
    if units is None or not islands or not cells:
        sys.exit(f"{path}: no units, islands or cells")
    return cells, islands


def spare_nets(path):
    nets, statement = set(), ""
    for line in open(path):
        statement += line
        if ";" not in line:
            continue
        text, statement = statement, ""
        match = re.match(r"\s*(\S+)\s+(\S+)\s*\((.*)\)\s*;", text, re.S)
        if match and match.group(2).lstrip("\\").startswith("spare_"):
            for _, net in re.findall(r"\.(\w+)\(([^)]*)\)", match.group(3)):
                nets.add(net.strip().lstrip("\\").strip())
    if not nets:
        sys.exit(f"{path}: no net touches a spare cell")
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    entries = ENTRY.findall(open(sys.argv[1]).read())
    if not entries:
        sys.exit(f"{sys.argv[1]}: no congestion entry read")
    cells, islands = read_def(sys.argv[2])
    touched = spare_nets(sys.argv[3])
    boxes = [(min(x for x, _ in p), min(y for _, y in p), max(x for x, _ in p) + 1.5, max(y for _, y in p) + 0.27)
             for p in islands.values()]

    def distance(x, y):
        return min(max(x0 - x, 0, x - x1, y0 - y, 0, y - y1) for x0, y0, x1, y1 in boxes)

    total = sum(int(e[4]) for e in entries)
    by_direction = Counter()
    by_square = Counter()
    near = Counter()
    listed = listed_spare = 0
    edges_with_spare = 0
    for kind, sources, _, _, over, x0, y0, x1, y1 in entries:
        over = int(over)
        by_direction[kind] += over
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        by_square[(int(x // 20) * 20, int(y // 20) * 20)] += over
        d = distance(x, y)
        for r in (1, 2, 3):
            if d <= r:
                near[r] += over
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        listed += len(nets)
        hits = sum(net in touched for net in nets)
        listed_spare += hits
        if hits:
            edges_with_spare += over
    print(f"OVERFLOW {total} tracks on {len(entries)} edges: " +
          ", ".join(f"{kind.lower()} {count}" for kind, count in sorted(by_direction.items())))
    print("SQUARES (20 um, lower-left corner): " +
          ", ".join(f"({x}, {y}) {count}" for (x, y), count in by_square.most_common(8)))
    for r in (1, 2, 3):
        share = sum(distance(x, y) <= r for x, y in cells[::10]) / len(cells[::10])
        print(f"NEAR ISLAND within {r} um: {near[r]} tracks ({100 * near[r] / total:.1f}%), "
              f"standard cells there {100 * share:.1f}%")
    print(f"SPARE NETS {listed_spare} of {listed} nets listed on overflowing edges touch a spare cell; "
          f"edges with one carry {edges_with_spare} tracks; {len(islands)} islands, {len(touched)} spare nets")


if __name__ == "__main__":
    main()
