"""How the worst timing paths of a layout would share a clock tree of tiles made by binary splits.

Reads the CSVs of flow/trace/paths.tcl (setup at SS, hold at FF) and the flops' places, splits the flops into
2^levels tiles by the given order of split directions (each split at the median of its part's flops), and prints,
for each kind of path, how many paths have their common point at each depth of the tree (0: they part at the first
split; levels: launch and capture lie in one tile).

usage: paths.py FLOPS.csv SETUP.csv HOLD.csv ORDER [ORDER ...]
       paths.py --tiles TREE.log SETUP.csv HOLD.csv
  ORDER: directions of the splits from the root, such as yxyx (y: a horizontal line, x: a vertical one)
  TREE.log: the tree stage's log, whose TILE lines give each tile's path and box (flow/clock_tree.tcl)
"""
import csv
import re
import sys

SETUP_CRITICAL = 30.0   # ps at SS
HOLD_CRITICAL = 20.0    # ps at FF

KINDS = ["shift", "port", "channel read", "add/subtract", "staging and digit", "lane slot", "multiplier", "control"]


def kind(start, end):
    """The kind of a path from its start and end pins' names."""
    if end.endswith("/SI"):
        return "shift"
    if "." not in start or "." not in end:
        return "port"
    if start.startswith("u_reg_file") and end.startswith("gen_lane"):
        return "channel read"
    if "gen_addsub" in start or "gen_addsub" in end:
        return "add/subtract"
    if re.search(r"gen_staging|operand_[xy]|\.digit", end):
        return "staging and digit"
    if "gen_slot" in end or "gen_slot" in start:
        return "lane slot"
    if "u_multiplier" in end or "u_multiplier" in start:
        return "multiplier"
    return "control"


def split(points, order, box):
    """Leaves of the split tree as (box, path of sides) for the flops in points."""
    leaves = []

    def recurse(pts, depth, path, box):
        if depth == len(order):
            leaves.append((box, path))
            return
        axis = 0 if order[depth] == "x" else 1
        values = sorted(p[axis] for p in pts)
        if not values:
            raise SystemExit("a tile holds no flop; use fewer levels")
        line = values[len(values) // 2]
        lo = [p for p in pts if p[axis] < line]
        hi = [p for p in pts if p[axis] >= line]
        box_lo = list(box)
        box_hi = list(box)
        box_lo[2 + axis] = line
        box_hi[axis] = line
        recurse(lo, depth + 1, path + "0", box_lo)
        recurse(hi, depth + 1, path + "1", box_hi)

    recurse(points, 0, "", box)
    return leaves


def tile_of(leaves, x, y):
    for box, path in leaves:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return path
    raise SystemExit(f"no tile holds ({x}, {y})")


def common_depth(a, b):
    depth = 0
    while depth < len(a) and a[depth] == b[depth]:
        depth += 1
    return depth


TILE_LINE = re.compile(r"^TILE ([01]+) box \(([-0-9.]+), ([-0-9.]+)\) to \(([-0-9.]+), ([-0-9.]+)\) um")


def tiles_from_log(name):
    leaves = []
    for line in open(name):
        m = TILE_LINE.match(line)
        if m:
            leaves.append(([float(v) for v in m.groups()[1:]], m.group(1)))
    if not leaves:
        raise SystemExit(f"no TILE lines in {name}")
    # The log prints the median tiles first and the final tiles last; keep the last set
    count = len(leaves)
    size = 1
    while size * 2 <= count:
        size *= 2
    return leaves[-size:]


def report(label_order, leaves, sets, depth_count):
    for label, limit, rows in sets:
        table = {}
        for r in rows:
            a = tile_of(leaves, float(r["start_x_um"]), float(r["start_y_um"]))
            b = tile_of(leaves, float(r["end_x_um"]), float(r["end_y_um"]))
            table.setdefault(kind(r["start"], r["end"]), [0] * (depth_count + 1))[common_depth(a, b)] += 1
        print(f"  {label}, slack under {limit:.0f} ps: paths by kind and common depth 0..{depth_count}")
        for k in KINDS:
            if k in table:
                print(f"    {k:18s} " + " ".join(f"{n:5d}" for n in table[k]))


def read_sets(setup, hold):
    sets = []
    for label, name, limit in (("setup SS", setup, SETUP_CRITICAL), ("hold FF", hold, HOLD_CRITICAL)):
        rows = [r for r in csv.DictReader(open(name)) if float(r["slack_ps"]) < limit]
        if not rows:
            raise SystemExit(f"no critical paths in {name}")
        sets.append((label, limit, rows))
    return sets


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    if sys.argv[1] == "--tiles":
        leaves = tiles_from_log(sys.argv[2])
        # Tiles cover the core; a port lies on the die's edge, so each box is widened to the nearest edge beyond
        far = 1e9
        xs0 = min(b[0] for b, p in leaves)
        ys0 = min(b[1] for b, p in leaves)
        xs1 = max(b[2] for b, p in leaves)
        ys1 = max(b[3] for b, p in leaves)
        widened = []
        for box, path in leaves:
            box = [(-far if box[0] == xs0 else box[0]), (-far if box[1] == ys0 else box[1]),
                   (far if box[2] == xs1 else box[2]), (far if box[3] == ys1 else box[3])]
            widened.append((box, path))
        depth = len(leaves[0][1])
        print(f"TILES from {sys.argv[2]}: {len(leaves)} tiles, {depth} splits")
        report("", widened, read_sets(sys.argv[3], sys.argv[4]), depth)
        return
    flops = [(float(r["x_um"]), float(r["y_um"])) for r in csv.DictReader(open(sys.argv[1]))]
    if not flops:
        raise SystemExit("no flops read")
    sets = []
    for label, name, limit in (("setup SS", sys.argv[2], SETUP_CRITICAL), ("hold FF", sys.argv[3], HOLD_CRITICAL)):
        rows = [r for r in csv.DictReader(open(name)) if float(r["slack_ps"]) < limit]
        if not rows:
            raise SystemExit(f"no critical paths in {name}")
        sets.append((label, limit, rows))
    far = 1e9
    for order in sys.argv[4:]:
        if set(order) - {"x", "y"}:
            raise SystemExit(f"bad order {order}")
        leaves = split(flops, order, [-far, -far, far, far])
        counts = {}
        for box, path in leaves:
            counts[path] = 0
        for x, y in flops:
            counts[tile_of(leaves, x, y)] += 1
        print(f"ORDER {order}: {len(leaves)} tiles, {min(counts.values())} to {max(counts.values())} flops a tile")
        lines = {}
        for box, path in leaves:
            for depth in range(len(order)):
                axis = 0 if order[depth] == "x" else 1
                key = path[:depth]
                side = box[2 + axis] if path[depth] == "0" else box[axis]
                lines.setdefault(depth, set()).add((key, order[depth], round(side, 2)))
        for depth in sorted(lines):
            print(f"  split {depth}: " + ", ".join(f"{axis} = {value}" for key, axis, value in sorted(lines[depth])))
        for label, limit, rows in sets:
            table = {}
            for r in rows:
                a = tile_of(leaves, float(r["start_x_um"]), float(r["start_y_um"]))
                b = tile_of(leaves, float(r["end_x_um"]), float(r["end_y_um"]))
                table.setdefault(kind(r["start"], r["end"]), [0] * (len(order) + 1))[common_depth(a, b)] += 1
            print(f"  {label}, slack under {limit:.0f} ps: paths by kind and common depth 0..{len(order)}")
            for k in KINDS:
                if k in table:
                    print(f"    {k:18s} " + " ".join(f"{n:5d}" for n in table[k]))


if __name__ == "__main__":
    main()
