"""Spacing of M1 to M3 on a whole GDS, by the kit's edge-length classes.

The design rule manual of the kit (M1-M3 Design Rules, Table 3.12.1) sets
the least spacing between two facing edges of M1, M2 or M3 by the lengths
of those edges:

    S.1  both edges over 36 nm                                18 nm
    S.2  one edge of 36 nm or less, the other over 36 nm       25 nm
    S.3  both edges from 24 to 36 nm                           27 nm
    S.4  both edges under 24 nm                                31 nm
    S.5  one edge from 24 to 36 nm, the other under 24 nm      31 nm

The sign-off DRC deck drops every marker that touches an edge of a class
other than its rule's, so that a gap between a short and a long edge is
never reported, nor a gap between long edges beside a line end, and it
reads only a sample of a large die's windows.

This check measures every facing pair of edges of the merged metal,
projected onto each other, on the whole die, tile by tile:

    --rules floor   any two edges closer than 18 nm, the least spacing of
                    every class (S.1 and the part of S.2 to S.5 below it)
    --rules tips    S.2 to S.5 at their own spacing

Corner-to-corner spacing (S.6) and every other rule are the sign-off
deck's. Prints 'KEY pass: ...' or 'KEY fail: ...' and exits 1 on a failure.
"""

import argparse
import collections
import sys
import time

import klayout.db as db

LAYERS = (("M1", 19), ("M2", 20), ("M3", 30))

# a class is a half-open range of edge lengths in nm
ANY = (0, None)
LONG = (37, None)
SHORT = (0, 37)
MID = (24, 37)
TINY = (0, 24)

# (rule, first class, second class, least spacing in nm)
RULES = {
    "floor": (("18nm", ANY, ANY, 18),),
    "tips": (
        ("S.2", LONG, SHORT, 25),
        ("S.3", MID, MID, 27),
        ("S.4", TINY, TINY, 31),
        ("S.5", MID, TINY, 31),
    ),
}
TEXT = {
    "floor": "no two M1-M3 edges closer than 18 nm",
    "tips": "no M1-M3 gap at an edge of 36 nm or less under its spacing S.2-S.5 (25, 27, 31, 31 nm)",
}


def length_range(span, dbu):
    low, high = span
    low = round(low * 0.001 / dbu)
    high = "nil" if high is None else str(round(high * 0.001 / dbu))
    return f"{low}, {high}"


def measure(layout, top, layer, rules, threads, tile_um, dbu):
    """Edge pairs closer than their rule allows, for each rule, on one layer.

    Each tile gets the whole shapes that touch it or its border of 0.2 um,
    so that an edge reaching into the tile keeps its true class; a pair seen
    from two tiles is counted once.
    """
    processor = db.TilingProcessor()
    processor.input("metal", layout, top.cell_index(), layer)
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.tile_border(0.2, 0.2)
    outputs = {}
    script = ["var edges = metal.merged.edges;"]
    for rule, first, second, spacing in rules:
        name = "pairs_" + rule.replace(".", "_")
        outputs[rule] = db.EdgePairs()
        processor.output(name, outputs[rule])
        distance = round(spacing * 0.001 / dbu)
        one = f"edges.with_length({length_range(first, dbu)}, false)"
        if first == second:
            check = f"{one}.space_check({distance}, false, Metrics.Projection, nil, nil, nil)"
        else:
            other = f"edges.with_length({length_range(second, dbu)}, false)"
            check = f"{one}.separation_check({other}, {distance}, false, Metrics.Projection, nil, nil, nil)"
        script.append(f"_output({name}, {check}, false);")
    processor.queue("\n".join(script))
    processor.execute("metal gaps")
    results = {}
    for rule, pairs in outputs.items():
        unique = {}
        for pair in pairs.each():
            ends = sorted((edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y) for edge in (pair.first, pair.second))
            unique[tuple(ends)] = pair
        results[rule] = sorted(unique.values(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("key")
    parser.add_argument("--rules", choices=sorted(RULES), required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile size in um")
    parser.add_argument("--places", help="file to list every gap in, one a line")
    parser.add_argument("--show", type=int, default=5, help="places to print")
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        print(f"{args.key} fail: can't read {args.gds}: {error}")
        return 1
    if not layout.has_cell(args.top):
        print(f"{args.key} fail: {args.gds} has no cell {args.top}")
        return 1
    top = layout.cell(args.top)
    dbu = layout.dbu
    box = top.dbbox()
    counts = collections.Counter()
    narrowest = {}
    lines = []
    for name, number in LAYERS:
        layer = layout.find_layer(number, 0)
        if layer is None or top.bbox_per_layer(layer).empty():
            print(f"{args.key} fail: {args.gds} has no {name} ({number}/0) under {args.top}")
            return 1
        results = measure(layout, top, layer, RULES[args.rules], args.threads, args.tile, dbu)
        for rule, pairs in results.items():
            key = f"{name}.{rule}" if args.rules == "tips" else name
            counts[key] += len(pairs)
            for pair in pairs:
                gap = pair.distance() * dbu * 1000
                narrowest[key] = min(narrowest.get(key, gap), gap)
                centre = pair.bbox().center().to_dtype(dbu)
                short = min(pair.first.length(), pair.second.length()) * dbu * 1000
                lines.append(f"{key} {gap:.1f} nm at ({centre.x:.3f}, {centre.y:.3f}), shorter edge {short:.1f} nm")
        print(f"{name}: " + ", ".join(f"{rule} {len(pairs)}" for rule, pairs in results.items()), flush=True)

    if args.places:
        with open(args.places, "w") as places:
            places.write("".join(line + "\n" for line in lines))
    total = sum(counts.values())
    where = f"{box.width():.1f} x {box.height():.1f} um, {time.time() - start:.0f} s"
    if total:
        for line in lines[:args.show]:
            print(line)
        found = ", ".join(f"{key} {count} (narrowest {narrowest[key]:.1f} nm)" for key, count in sorted(counts.items()) if count)
        print(f"{args.key} fail: {total} gaps against {TEXT[args.rules]}: {found}; whole die {where}")
        return 1
    print(f"{args.key} pass: {TEXT[args.rules]}, on the whole die {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
