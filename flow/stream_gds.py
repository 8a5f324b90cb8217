# ============================================================================
# stream_gds.py
# Merges the routed DEF with the cell and SRAM layouts
# ============================================================================

# Run by KLayout: klayout -zz -r flow/stream_gds.py -rd def_file=... -rd gds_file=...
# -rd tech_file=... -rd lef_files="..." -rd cell_gds="..." -rd top=dcf

import sys

import pya

METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# ============================================================================
# Routed design
# ============================================================================

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The LEF files are given with full paths, because the technology file counts
# its own from the DEF's folder and a missing one only costs the vias.
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# The cells read from LEF are outlines only: they are emptied and filled from
# the kit's layouts. Vias and fill made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A read replaces a cell of the same name, which also keeps the bit cells
# that both SRAM layouts hold from being drawn twice.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds.split():
    layout.read(path, gds_options)

# ============================================================================
# Pin shapes
# ============================================================================

# The DEF's pins land on the pin datatype alone, and the DRC deck counts only
# drawn metal, so each pin shape is copied to the drawing datatype.
for layer_number in METAL_LAYERS:
    pins = layout.find_layer(layer_number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(layer_number, DRAWING_DATATYPE)
    top_cell.shapes(drawing).insert(top_cell.shapes(pins))

# ============================================================================
# Output
# ============================================================================

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

empty = [cell.name for cell in merged.each_cell()
         if cell.cell_index() != merged_top.cell_index() and cell.is_empty()
         and not cell.name.startswith("VIA_")]
if empty:
    fail(f"{len(empty)} cells have no layout, among them {', '.join(sorted(empty)[:5])}")

merged.write(gds_file)
print(f"wrote {gds_file}: {merged.cells()} cells")
