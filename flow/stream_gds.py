# ==============================================================================
# stream_gds.py : merge the routed DEF with cell layouts into GDS
# ==============================================================================

import os
import re
import sys

import pya

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------
# LEF paths are taken from the DEF's folder unless they are absolute
lef_files = [os.path.abspath(path) for path in lefs.split()]
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"read {design}: top cell {top.name}, {layout.cells()} cells")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# Every LEF macro in the design takes its own layout. Macros without one must
# match the empty pattern (the kit's fake memories) and keep the pins that
# their LEF gives, so that the block's wires land on them.
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

libraries = []
sources = {}
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)

empty_pattern = re.compile(empty)
missing = set()
replaced = 0
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    if cell.name in sources:
        cell.clear()
        cell.copy_tree(sources[cell.name])
        replaced += 1
    elif not empty_pattern.fullmatch(cell.name):
        missing.add(cell.name)

if missing:
    print(f"no layout for {len(missing)} masters: {' '.join(sorted(missing))}")
    sys.exit(1)
print(f"masters replaced by their layouts: {replaced}")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
layout.cleanup()
layout.write(output)
layers = sorted({(info.layer, info.datatype) for info in layout.layer_infos()})
print(f"wrote {output}: layers {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
