import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# die annotations, drawn once in the top cell and in no mask
ANNOTATIONS = ("TEXT", "Die Area")


def platform_layers(lyp):
    names = {}
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            names[(int(source.group(1)), int(source.group(2)))] = name.strip()
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"xor: can't read {path}: {error}")
    if not layout.has_cell(top_name):
        sys.exit(f"xor: {path} has no cell {top_name}")
    return layout, layout.cell(top_name)


parser = argparse.ArgumentParser(description="XOR of the layers below M1 of two GDS files")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("top")
parser.add_argument("--lyp", required=True, help="the platform's layer properties")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
start = time.time()

# layers below M1
names = platform_layers(args.lyp)
metal1 = next((pair[0] for pair, name in names.items() if name.split()[:1] == ["M1"]), None)
if metal1 is None:
    sys.exit(f"xor: {args.lyp} names no M1")
stack = {pair[0] for pair, name in names.items() if re.match(r"[MV][1-9]\d*\b", name)}
annotations = {pair[0] for pair, name in names.items() if name.startswith(ANNOTATIONS)}

first, first_top = read(args.first, args.top)
second, second_top = read(args.second, args.top)
if first.dbu != second.dbu:
    sys.exit(f"xor: database units differ, {first.dbu} and {second.dbu} um")
loaded = time.time()

present = {(info.layer, info.datatype) for layout in (first, second)
           for info in (layout.get_info(index) for index in layout.layer_indexes())}
front_end = {pair[0] for pair, name in names.items() if name and pair[0] not in stack | annotations}
compared = sorted(pair for pair in present if pair[0] < metal1 or pair[0] in front_end)
skipped = sorted(present - set(compared))
absent = sorted({pair[0] for pair in names if pair[0] in front_end} - {pair[0] for pair in present})
if not compared:
    sys.exit("xor: neither file has a layer below M1")

# hierarchical XOR of each layer
store = db.DeepShapeStore()
store.threads = args.threads
first_counts = {}
second_counts = {}
results = {}
for pair in compared:
    first_region = db.Region(first_top.begin_shapes_rec(first.layer(*pair)), store)
    second_region = db.Region(second_top.begin_shapes_rec(second.layer(*pair)), store)
    first_counts[pair] = first_region.count()
    second_counts[pair] = second_region.count()
    results[pair] = first_region ^ second_region
if not sum(first_counts.values()) or not sum(second_counts.values()):
    sys.exit("xor: a file has no shape below M1, so there is nothing to compare")

unit = first.dbu * first.dbu
print(f"{'layer':<8} {'name':<18} {'shapes first':>13} {'shapes second':>14} {'xor shapes':>11} {'xor um2':>12}")
different = []
for pair in compared:
    region = results[pair]
    area = region.area() * unit
    name = names.get(pair, "(not in the layer map)")
    print(f"{pair[0]:>3}/{pair[1]:<4} {name:<18} {first_counts[pair]:>13} {second_counts[pair]:>14} {region.count():>11} {area:>12.6f}")
    if not region.is_empty():
        different.append(f"{pair[0]}/{pair[1]} {name}")
for pair in skipped:
    print(f"{pair[0]:>3}/{pair[1]:<4} {names.get(pair, '(not in the layer map)'):<18} not compared, at or above M1 or a die annotation")
if absent:
    print("in neither file: " + ", ".join(f"{number} {names.get((number, 0), '')}".strip() for number in absent))
print(f"read in {loaded - start:.1f} s, compared in {time.time() - loaded:.1f} s on {args.threads} threads")

if different:
    print(f"base layers differ on {len(different)} of {len(compared)} layers: {', '.join(different)}")
    sys.exit(1)
print(f"base layers identical on {len(compared)} layers, {sum(first_counts.values())} shapes")
