import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# Masters of the placed components, read from the DEF itself.
masters = set()
with open(def_file) as design:
    inside = False
    for line in design:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if found:
                masters.add(found.group(1))

# The technology names its LEF files with absolute paths, so the DEF may lie
# in any folder without losing its vias.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the DEF places gets the drawing from the kit's GDS in place
# of the abstract that the LEF gave it.
filled = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name not in masters or source.name in filled:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

missing = sorted(name for name in masters if name not in filled)
empty = re.compile(allow_empty)
blocked = [name for name in missing if not empty.fullmatch(name)]
if blocked:
    # klayout exits with 0 on a message, so the code is given.
    sys.stderr.write("stream: no GDS for %d cells: %s\n" % (len(blocked), " ".join(blocked[:10])))
    sys.exit(1)

layout.write(gds_file)
print("stream: %s from %s, %d cells drawn from the kit, %d left undrawn (%s)"
      % (gds_file, def_file, len(filled), len(missing), " ".join(missing)))
