# -----------------------------------------------------------------------------
# gds.py : stream a routed DEF and its cells into one GDS
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/gds.py -rd tech=LYT -rd def=DEF -rd design=NAME
#   -rd lefs="LEF ..." -rd streams="GDS ..." -rd out=GDS [-rd allow_empty=REGEX]
#
# The DEF is read with every LEF given by absolute path, so that the signal
# vias survive wherever the DEF lies. Cells that the LEFs made are emptied
# and filled again from the cell streams; a cell left empty is an error
# unless its name matches allow_empty.

import re
import sys

import pya


def fail(message):
    print(f"gds: ERROR {message}")
    sys.exit(1)


options = globals()
for key in ("tech", "def", "design", "lefs", "streams", "out"):
    if key not in options:
        fail(f"missing -rd {key}")

technology = pya.Technology()
technology.load(tech)
load_options = technology.load_layout_options
load_options.lefdef_config.lef_files = lefs.split()
load_options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(options["def"], load_options)
if not layout.has_cell(design):
    fail(f"no cell {design} in {options['def']}")
top_index = layout.cell(design).cell_index()

# LEF views out, streams in
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

# A partition's stream brings the standard cells again: the last copy stands
stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for stream in streams.split():
    layout.read(stream, stream_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

allowed = re.compile(options.get("allow_empty", "")) if options.get("allow_empty") else None
errors = 0
for cell in result.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
    if not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        print(f"gds: empty cell {cell.name} allowed")
        continue
    print(f"gds: ERROR cell {cell.name} has no stream")
    errors += 1

if errors:
    fail(f"{errors} errors, nothing written")

# No date in the library header: a layout streamed again from the same
# database then gives the same file, which sign-off's levels check compares
# by digest (run R17e: the bank's GDS, streamed again after its sign-off,
# differed only in its date)
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out, save)
print(f"gds: wrote {out} with {result.cells()} cells")
