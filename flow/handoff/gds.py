# ============================================================================
# gds.py : assembled top GDS with four routed slices
# ============================================================================

import sys
import pya


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")

top_cells = [cell for cell in layout.top_cells()]
if len(top_cells) != 1 or top_cells[0].name != "uyuni_rfa":
    fail(f"top cells {[cell.name for cell in top_cells]}, expected uyuni_rfa alone")
top = top_cells[0]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

slice_cell = layout.cell("rfa_slice")
if slice_cell is None:
    fail("no rfa_slice cell")
placements = [instance for instance in top.each_inst() if instance.cell_index == slice_cell.cell_index()]
if len(placements) != 4:
    fail(f"{len(placements)} rfa_slice placements, expected 4")


# top-gds leaves the slices empty, so an empty slice cell is the unmerged view
if all(slice_cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes()):
    fail("rfa_slice is empty, so the routed slice was not merged")

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

box = top.dbbox()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"gds         {gds}")
print(f"top         uyuni_rfa {box.width():.3f} x {box.height():.3f} um")
print(f"slices      4 placements, {slice_cell.child_instances()} instances in rfa_slice")
print(f"empty cells {' '.join(empty) if empty else 'none'}")
print("PASS  assembled top with four merged slices")
