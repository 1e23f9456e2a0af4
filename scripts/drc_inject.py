#!/usr/bin/env python3
# =============================================================================
# drc_inject.py
# A copy of a GDS with three shapes that break the deck, for drc_compare.py
# =============================================================================

# The whole-die comparison must fail on this copy against its original: an M2
# square of 10 x 10 nm (M2.A.1, M2.W.1), an LVT strip of 10 x 100 nm in an RVT
# cell, and an LVT patch over an SLVT cell (VT.AUX.2).

import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    sys.exit("usage: drc_inject.py IN.gds OUT.gds")

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.cell("clarinet_srs")
um = lambda value: int(round(value / layout.dbu))

def region(layer, box):
    return kdb.Region(top.begin_shapes_rec_overlapping(layout.layer(*layer), box))

def first_cell(suffix, near):
    best = None
    for inst in top.each_inst():
        if inst.cell.name.endswith(suffix) and inst.cell.name.startswith(("INV", "NAND2", "NOR2", "BUF")):
            box = inst.bbox()
            distance = abs(box.center().x - um(near[0])) + abs(box.center().y - um(near[1]))
            if best is None or distance < best[0]:
                best = (distance, inst.cell.name, box)
    return best[1], best[2]

shapes = []
# tiny M2 square where no M2 lies within 0.2 um
macros = kdb.Region([inst.bbox() for inst in top.each_inst() if inst.cell.name.startswith("fake")])
free = (kdb.Box(x, y, x + um(0.01), y + um(0.01)) for y in range(um(60), um(140), um(0.27)) for x in range(um(60), um(200), um(0.5)))
box = next(box for box in free if macros.interacting(kdb.Region(box)).is_empty()
           and region((20, 0), box.enlarged(um(0.2), um(0.2))).is_empty())
top.shapes(layout.layer(20, 0)).insert(box)
shapes.append(("M2 10x10 nm", box))

# narrow LVT strip inside an RVT cell, clear of other VT layers
name, cell_box = first_cell("_ASAP7_75t_R", (60, 120))
strip = kdb.Box(cell_box.center().x, cell_box.bottom + um(0.05), cell_box.center().x + um(0.01), cell_box.bottom + um(0.15))
assert region((97, 0), strip).is_empty() and region((98, 0), strip).is_empty()
top.shapes(layout.layer(98, 0)).insert(strip)
shapes.append(("LVT 10x100 nm in RVT " + name, strip))

# LVT over an SLVT cell
name, cell_box = first_cell("_ASAP7_75t_SL", (180, 120))
patch = kdb.Box(cell_box.center().x, cell_box.bottom + um(0.05), cell_box.center().x + um(0.05), cell_box.bottom + um(0.15))
assert not region((97, 0), patch).is_empty()
top.shapes(layout.layer(98, 0)).insert(patch)
shapes.append(("LVT 50x100 nm over SLVT " + name, patch))

layout.write(sys.argv[2])
for label, box in shapes:
    print("%-45s at (%.4f, %.4f) to (%.4f, %.4f) um" % (label, box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
