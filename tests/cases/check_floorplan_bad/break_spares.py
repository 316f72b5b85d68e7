import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IN_ODB"])
block = database.getChip().getBlock()

# ONE SPARE REMOVED, ONE LEFT MOVABLE
removed = block.findInst("spare_x0y0_and5x1_0")
movable = block.findInst("spare_x2y2_nand2x1_0")
if removed is None or movable is None:
    sys.exit("break_spares: the spare cells to break are not in the database")
removed.setDoNotTouch(False)
for iterm in removed.getITerms():
    if iterm.getNet() is not None:
        iterm.getNet().setDoNotTouch(False)
odb.dbInst.destroy(removed)
movable.setPlacementStatus("PLACED")
odb.write_db(database, os.environ["OUT_ODB"])
