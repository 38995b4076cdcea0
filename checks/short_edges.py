"""Spacing at the short edges of wires, measured over the whole die.

The kit's design rule manual sets the spacing of two edges of a metal layer by the lengths of both edges: side to
side, tip to side and tip to tip (M1 to M3, rules S.1 to S.5; M8 and M9, rules S.1 to S.4). The KLayout deck that
sign-off runs tests most of these rules by the edge pairs it finds, and then drops each pair that touches a long edge,
or keeps it by the length of the part that faces the other edge. A tip, whose ends are the corners of two long sides,
always touches a long edge, so a tip to side or tip to tip gap on M1 to M3 is never reported. This check classifies
each edge of the merged layer by its whole length and measures each pair of classes that a rule names, with the
projection metric (the part of each edge that faces the other).

It reads the GDS flat, every cell's drawing (datatype 0) included. M1 is the cells' own layer, and the kit's cells
break these rules among themselves and where they abut (sign-off leaves M1.S.2 and M1.S.4-5 to the stock blocks), so
on M1 a pair counts only where one edge lies on metal drawn in the top cell or in a via (the rails and the vias onto
the cells' pins).

Exit 0 and 'SHORT EDGES PASS' only when every rule was measured and no gap is under its bound.
"""

import argparse
import collections
import sys

import klayout.db as db

NM = 1e-3  # um

# layer: (GDS number, [(rule, first class, second class, bound in nm)]), with the classes' edge lengths in nm.
# Classes are half-open ranges [low, high) of the whole edge length.
THIN = {
    "side": (36.001, None),   # > 36 nm
    "tip": (0, 36.001),       # <= 36 nm
    "mid": (24, 36.001),      # 24 to 36 nm
    "short": (0, 24),         # < 24 nm
}
THIN_RULES = [
    ("S.1", "side", "side", 18),
    ("S.2", "tip", "side", 25),
    ("S.3", "mid", "mid", 27),
    ("S.4", "short", "short", 31),
    ("S.5", "mid", "short", 31),
]
WIDE = {
    "long": (80, None),       # >= 80 nm
    "short": (0, 80),         # < 80 nm
    "any": (0, None),
    "sixty": (60, 80),        # 60 to 80 nm
}
WIDE_RULES = [
    ("S.1", "long", "long", 40),
    ("S.2", "short", "long", 43),
    ("S.3", "short", "short", 46),
    ("S.4", "sixty", "any", 60),
]
LAYERS = {
    "M1": (19, THIN, THIN_RULES),
    "M2": (20, THIN, THIN_RULES),
    "M3": (30, THIN, THIN_RULES),
    "M8": (80, WIDE, WIDE_RULES),
    "M9": (90, WIDE, WIDE_RULES),
}
VIA_PREFIX = "VIA"


def edge_class(edges, bounds, dbu):
    low, high = bounds
    low = int(round(low * NM / dbu))
    high = None if high is None else int(round(high * NM / dbu))
    # with_length takes (low, high, inverse); with two arguments the second would read as 'inverse'
    return edges.with_length(low, high, False)


def pairs(first, second, same, bound, dbu):
    """Edge pairs of the two classes closer than the bound, facing each other in projection."""
    distance = int(round(bound * NM / dbu))
    if same:
        return first.space_check(distance, False, db.Metrics.Projection)
    return first.separation_check(second, distance, False, db.Metrics.Projection)


def own_metal(layout, top, index):
    """M1 drawn by the layout itself: the top cell's shapes and those of its via cells, merged."""
    region = db.Region(top.shapes(index))
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(VIA_PREFIX + "*")
    region.insert(shapes)
    return region.merged()


def on_own_metal(edges, own):
    """The edges of which a part of more than one database unit lies on the layout's own metal."""
    parts = (edges & own).with_length(2, None, False)
    return edges.interacting(parts)


def measure(layout, top, name, number, classes, rules):
    index = layout.find_layer(number, 0)
    if index is None:
        return None
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    edges = region.edges()
    grouped = {key: edge_class(edges, bounds, layout.dbu) for key, bounds in classes.items()}
    found = collections.OrderedDict()
    if name == "M1":
        own = own_metal(layout, top, index)
        owned = {key: on_own_metal(group, own) for key, group in grouped.items()}
    for rule, first, second, bound in rules:
        if name == "M1":
            # a pair with at least one edge on the layout's own metal
            result = pairs(owned[first], grouped[second], False, bound, layout.dbu)
            if first != second:
                result += pairs(owned[second], grouped[first], False, bound, layout.dbu)
        else:
            result = pairs(grouped[first], grouped[second], first == second, bound, layout.dbu)
        found[f"{name}.{rule}"] = (bound, sorted(set(normal(pair) for pair in result.each())))
    return found


def normal(pair):
    """One entry for a pair found from either side."""
    first, second = pair.first, pair.second
    return (min(first, second), max(first, second), pair.distance())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the top cell's name")
    parser.add_argument("--report", required=True, help="every gap under its bound, one a line")
    parser.add_argument("--layers", default=",".join(LAYERS), help="layers to measure")
    parser.add_argument("--show", type=int, default=5, help="places printed for each rule")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"SHORT EDGES FAIL: cannot run: {args.gds} holds no cell {args.top}")
        return 1
    total, missing = 0, []
    with open(args.report, "w") as report:
        for name in args.layers.split(","):
            number, classes, rules = LAYERS[name]
            found = measure(layout, top, name, number, classes, rules)
            if found is None:
                missing.append(name)
                continue
            for rule, (bound, markers) in found.items():
                total += len(markers)
                print(f"short_edges: {rule} (at least {bound} nm): {len(markers)} gaps under the bound")
                for at, (first, second, distance) in enumerate(markers):
                    box = db.EdgePair(first, second).bbox().to_dtype(layout.dbu)
                    gap = distance * layout.dbu / NM
                    report.write(f"{rule} {gap:.1f} nm at ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})\n")
                    if at < args.show:
                        print(f"short_edges:   {gap:.1f} nm at ({box.center().x:.3f}, {box.center().y:.3f}) um")
    if missing:
        print(f"SHORT EDGES FAIL: cannot run: {args.gds} has no drawing on {', '.join(missing)}")
        return 1
    if total:
        print(f"SHORT EDGES FAIL: {total} gaps under their bounds on {args.layers}; places in {args.report}")
        return 1
    print(f"SHORT EDGES PASS: no gap under its bound on {args.layers}, the whole die measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
