# =============================================================================
# gds.py    GDS of a routed level with the cells' layouts
# =============================================================================
"""Run as: klayout -zz -rd def=DEF -rd out=GDS -rd lyt=LYT -rd lefs="A B"
   -rd cells="GDS ..." -rd empty="REGEX" -rd top=CELL -r flow/gds.py"""

import re

import klayout.db as db


# KLayout passes a script's exit without a status: a fault raises instead
def fail(message):
    raise RuntimeError(f"gds: {message}")


# Arguments of -rd arrive as globals
arguments = {name: globals().get(name, "") for name in ("def", "out", "lyt", "lefs", "cells", "empty", "top")}
for name in ("def", "out", "lyt", "lefs", "cells"):
    if not arguments[name]:
        fail(f"no {name} given")

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# The technology's LEF paths count from the DEF's folder, so every LEF is
# given by its full path here, or the vias are lost with a warning only.
technology = db.Technology()
technology.load(arguments["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments["lefs"].split()
lefdef.read_lef_with_def = False
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(arguments["def"], options)
top = layout.top_cell()
if arguments["top"] and top.name != arguments["top"]:
    fail(f"top cell {top.name}, {arguments['top']} expected")

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Each cell's drawn layout is read over the LEF abstract of the same name,
# so every placed cell stays one instance of one cell. Macros without a
# layout are left empty, by name.
with open(arguments["def"]) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in arguments["cells"].split():
    names = db.Layout()
    names.read(path)
    drawn.update(names.cell(index).name for index in range(names.cells()) if names.is_valid_cell_index(index))
    layout.read(path, merge)

empty = re.compile(arguments["empty"]) if arguments["empty"] else None
missing = []
for name in sorted(placed - drawn):
    if empty and empty.fullmatch(name):
        layout.cell(name).clear()
    else:
        missing.append(name)
if missing:
    fail(f"no layout for {len(missing)} cells, first {missing[0]}")

# Cells of the libraries that the level does not place
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

layout.write(arguments["out"])
print(f"gds: {arguments['out']}, {len(placed)} cells under {top.name}, {len(placed - drawn)} left empty")
