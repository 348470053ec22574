# ----------------------------------------------------------------------------
# views_gds.py
# Reads the GDS back into KLayout
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as kdb


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


views = os.environ["VIEWS"]
out_dir = os.environ["CHECK_OUT"]

layout = kdb.Layout()
try:
    layout.read(os.path.join(views, "tso.gds"))
except RuntimeError as error:
    fail(f"tso.gds cannot be read: {error}")

tops = sorted(cell.name for cell in layout.top_cells())
if tops != ["tso"]:
    fail(f"tso.gds has top cells {tops or 'none'}, not tso alone")
top = layout.cell("tso")

shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
if top.bbox().empty() or shapes == 0:
    fail("top cell tso is empty")

# Outline against the abstract
with open(os.path.join(out_dir, "lef_size.txt")) as source:
    width, height = (float(value) for value in source.read().split())
box = top.dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"tso is {box.width():.3f} x {box.height():.3f} um, the LEF {width:.3f} x {height:.3f} um")

print(f"read: top cell tso {box.width():.3f} x {box.height():.3f} um, "
      f"{shapes} shapes and {top.child_instances()} instances at the top")
