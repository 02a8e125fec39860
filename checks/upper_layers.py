import os
import re
import sys

import klayout.db as db

REMOVED = ("M8", "M9", "V7", "V8", "V9")


def fail(message):
    print(f"CHECK upper_layers FAIL {message}")
    sys.exit(1)


for variable in ("GDS", "LYT"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")
gds = os.environ["GDS"]
lyt = os.environ["LYT"]
if not os.path.isfile(gds):
    fail(f"no layout at {gds}")

# LAYER NUMBERS
# The kit's own layer map still names the removed layers. Every datatype of
# their layer numbers counts (drawing, label and pin).
with open(lyt) as handle:
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", handle.read())
numbers = {}
for name, layer, _ in entries:
    base = name.split(".")[0]
    if base in REMOVED:
        numbers.setdefault(int(layer), base)
missing = [name for name in REMOVED if name not in numbers.values()]
if missing:
    fail(f"the layer map {lyt} does not name {', '.join(missing)}")
print("upper_layers: layer numbers " + ", ".join(f"{name} {layer}" for layer, name in sorted(numbers.items())))

# SHAPES
layout = db.Layout()
layout.read(gds)
if layout.cells() == 0:
    fail(f"{gds} holds no cell")
counts = {name: 0 for name in REMOVED}
cells_with = {name: set() for name in REMOVED}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    name = numbers[info.layer]
    for cell in layout.each_cell():
        size = cell.shapes(index).size()
        if size:
            counts[name] += size
            cells_with[name].add(cell.name)

tops = [cell.name for cell in layout.top_cells()]
print(f"upper_layers: {gds}, {layout.cells()} cells, top {', '.join(tops[:3])}{' and others' if len(tops) > 3 else ''}")
for name in REMOVED:
    where = f" in {', '.join(sorted(cells_with[name])[:5])}" if counts[name] else ""
    print(f"upper_layers: {name} {counts[name]} shapes{where}")

total = sum(counts.values())
summary = ", ".join(f"{name} {counts[name]}" for name in REMOVED)
if total:
    print(f"CHECK upper_layers FAIL {total} shapes above M7 ({summary})")
    sys.exit(1)
print(f"CHECK upper_layers PASS no shape above M7 ({summary})")
