import sys

import klayout.db as db

# The stream with the tag table's macro left as an empty reference, as a
# stream written without the kit's SRAM layouts would have it.
layout = db.Layout()
layout.read(sys.argv[1])
macro = layout.cell("RM_IHPSG13_1P_64x64_c2_bm_bist")
macro.prune_subcells()
macro.clear()
layout.write(sys.argv[2])
