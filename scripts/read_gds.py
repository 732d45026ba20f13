# ==============================================================================
# read_gds.py: hand-off GDS read back in KLayout
# ==============================================================================

import re
import sys

import pya

EDGE_SEAL = (39, 4)
FILLER = 22


def argument(name):
    value = globals().get(name)
    if value is None or callable(value):
        print(f"READBACK FAIL klayout: missing -rd {name}=PATH")
        sys.exit(1)
    return str(value)


gds = argument("gds")
lef = argument("lef")
name = gds.rsplit("/", 1)[-1]
faults = []

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"READBACK FAIL klayout {name}: {error}")
    sys.exit(1)

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "magdalena":
    print(f"READBACK FAIL klayout {name}: top cells {', '.join(cell.name for cell in tops) or 'none'}, expected magdalena")
    sys.exit(1)
top = tops[0]
box = top.dbbox()

# ------------------------------------------------------------------------------
# Die against the abstract
# ------------------------------------------------------------------------------

with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
if size is None:
    faults.append("no SIZE in the LEF")
elif abs(box.width() - float(size[1])) > 0.001 or abs(box.height() - float(size[2])) > 0.001:
    faults.append(f"LEF size {size[1]} x {size[2]} um")

# ------------------------------------------------------------------------------
# Seal ring and fill
# ------------------------------------------------------------------------------

# The seal ring's boundary layer must outline the die in the top cell itself
seal = layout.find_layer(*EDGE_SEAL)
if seal is None or top.shapes(seal).is_empty():
    faults.append("no seal ring boundary in the top cell")
elif pya.Region(top.shapes(seal)).bbox() != top.bbox():
    faults.append("the seal ring boundary differs from the die")

filled = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == FILLER and not top.begin_shapes_rec(index).at_end():
        filled.append(f"{info.layer}/{info.datatype}")
if not filled:
    faults.append("no fill")

verdict = "FAIL" if faults else "PASS"
print(f"READBACK {verdict} klayout {name}: top cell magdalena {box.width():.1f} x {box.height():.1f} um, "
      f"{layout.cells()} cells, fill on {len(filled)} layers ({' '.join(filled)})"
      + "".join(f", {fault}" for fault in faults))
sys.exit(1 if faults else 0)
