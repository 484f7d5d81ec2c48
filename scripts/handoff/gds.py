# ============================================================================
# gds.py  Level layout merged with its partition
# ============================================================================

import re
import sys

import klayout.db as db

# Variables from the command line (klayout -rd)
level = globals()["level"]
source = globals()["source"]
partition = globals().get("partition", "")
lef = globals()["lef"]
out = globals()["out"]

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(source)

# The partition's own hand-off layout replaces whatever cell of that name the
# level's stream holds, so the two hand-offs match.
if partition:
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(partition, options)

layout.write(out)

# ----------------------------------------------------------------------------
# Checks on the written stream
# ----------------------------------------------------------------------------

written = db.Layout()
written.read(out)
failures = []


def shape_count(cell):
    return sum(cell.shapes(index).size() for index in written.layer_indexes())


tops = [cell.name for cell in written.top_cells()]
if tops != [level]:
    failures.append(f"top cells {tops}, expected {level}")
top = written.cell(level)

# The outline must be the abstract's.
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
box = top.dbbox()
if not size or abs(box.width() - float(size[1])) > 1e-3 or abs(box.height() - float(size[2])) > 1e-3:
    failures.append(f"outline {box.width():.3f} x {box.height():.3f} differs from the abstract")

# The fakeram and fakeregfile views have no layout, so the SRAMs stay empty
# cells. Any other empty cell is a fault.
for cell in written.each_cell():
    empty = shape_count(cell) == 0 and cell.child_cells() == 0
    if empty and cell.name.startswith("fake"):
        print(f"NOTE {cell.name} is an empty cell, because its view has no layout")
    elif empty:
        failures.append(f"empty cell {cell.name}")

if partition:
    merged = written.cell("tdf_slice")
    source_layout = db.Layout()
    source_layout.read(partition)
    expected = sum(source_layout.top_cell().shapes(index).size() for index in source_layout.layer_indexes())
    placed = len([inst for inst in top.each_inst() if inst.cell.name == "tdf_slice"])
    print(f"INFO partition cell tdf_slice: {shape_count(merged)} shapes, placed {placed} times")
    if placed != 4:
        failures.append(f"tdf_slice placed {placed} times, expected 4")
    if shape_count(merged) != expected:
        failures.append(f"tdf_slice holds {shape_count(merged)} shapes, its hand-off {expected}")

print(f"INFO {level}: {written.cells()} cells, top {shape_count(top)} shapes, outline {box.width():.3f} x {box.height():.3f} um")
for failure in failures:
    print(f"FAIL gds {level}: {failure}")
if failures:
    sys.exit(1)
print(f"PASS gds {level}")
