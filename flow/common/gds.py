# ============================================================================
# gds.py : GDS stream-out of a routed DEF with the kit's cells
# ============================================================================

import os
import subprocess
import sys
import tempfile

import pya

# KLayout defines no variable for an empty -rd value, as for a level
# without partitions.
partitions = globals().get("partitions", "")

# The technology file's LEF paths count from the DEF's folder, and a DEF
# read from elsewhere loses its vias with a warning only, so the LEFs are
# given here by their full paths.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cell views
# The DEF brings every master as an empty LEF outline, which the kit's
# GDS replaces. Via cells made from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in gds.split():
    layout.read(library)

# Partitions
# Each hardened partition's own GDS fills the outline of its abstract. The
# outline is marked as a ghost cell, which the reader fills; every other
# cell of the partition's GDS whose name is here already (the kit's cells
# and vias of the same name) is skipped, so the partition's instances refer
# to the cells read above. Each partition is then compared with its own
# GDS, shape for shape through its whole tree.
errors = 0
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in partitions.split():
    source = pya.Layout()
    source.read(path)
    name = source.top_cell().name
    if not layout.has_cell(name):
        print(f"[ERROR] partition {name} is not placed in {top}")
        errors += 1
        continue
    target = layout.cell(name)
    target.clear()
    target.ghost_cell = True
    layout.read(path, skip)
    if target.is_ghost_cell() or target.is_empty():
        print(f"[ERROR] partition {name} was not filled from {path}")
        errors += 1
        continue
    # The comparison holds the merged copy, as it is streamed, to the
    # partition's own GDS, with KLayout's stream comparison.
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(name).copy_tree(target)
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, name + ".gds")
        merged.write(copy)
        compared = subprocess.run(["strmcmp", "-s", copy, path])
    if compared.returncode != 0:
        print(f"[ERROR] partition {name} differs from {path}")
        errors += 1
    else:
        print(f"[INFO] partition {name} equals {path}")

# Only the design's own tree is kept
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# The SRAMs have an abstract only, and the kit ships no layout for them
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"[WARNING] cell {cell.name} has no layout in the kit")
for cell in result.top_cells():
    if cell.name != top:
        print(f"[ERROR] cell {cell.name} is outside the design")
        errors += 1

if errors:
    sys.exit(1)
result.write(out)
print(f"[INFO] wrote {out}")
