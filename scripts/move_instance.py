#!/usr/bin/env python3
"""Usage: move_instance.py IN.gds OUT.gds CELL DX DY

Copies the GDS file IN to OUT with one instance of CELL under the top cell moved by DX and DY um:
the first one in order of position, the lowest and then the leftmost. Every base layer that the
cell draws then differs, so the mask comparison must fail on the copy."""
import sys

import klayout.db as kdb

if len(sys.argv) != 6:
    raise SystemExit(__doc__)
source, target, cell_name, dx_um, dy_um = sys.argv[1:]

layout = kdb.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    raise SystemExit("move_instance: %s has %d top cells, not one" % (source, len(tops)))
top = tops[0]
cell = layout.cell(cell_name)
if cell is None:
    raise SystemExit("move_instance: %s has no cell %s" % (source, cell_name))
placed = [inst for inst in top.each_inst()
          if inst.cell_index == cell.cell_index() and not inst.is_regular_array() and not inst.is_complex()]
if not placed:
    raise SystemExit("move_instance: no single instance of %s in %s" % (cell_name, top.name))
first = min(placed, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
was = first.trans.disp
shift = kdb.Vector(round(float(dx_um) / layout.dbu), round(float(dy_um) / layout.dbu))
first.transform(kdb.Trans(shift))
instances = top.child_instances()

options = kdb.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)

# READ BACK
written = kdb.Layout()
written.read(target)
moved = [inst.trans.disp for inst in written.top_cell().each_inst() if inst.cell.name == cell_name]
if written.top_cell().child_instances() != instances or (was + shift) not in moved:
    sys.exit("move_instance: %s does not hold the moved instance" % target)
print("moved %s at %.3f, %.3f um by %s and %s um" % (cell_name, was.x * layout.dbu, was.y * layout.dbu, dx_um, dy_um))
