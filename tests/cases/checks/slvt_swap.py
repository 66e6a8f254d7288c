# ==============================================================================
# slvt_swap.py
# Database copy with every logic cell in SLVT
# ==============================================================================

import argparse
import sys

from database_copy import read_database, write_database

arguments, design = read_database(argparse.ArgumentParser())
database = design.getDb()
block = design.getBlock()

# Only the master changes, so the copy keeps its placement and wiring.
swapped = 0
for instance in block.getInsts():
    name = instance.getMaster().getName()
    flavour = name.rsplit("_", 1)[-1]
    if flavour not in ("L", "R") or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    twin = database.findMaster(name[: -len(flavour)] + "SL")
    if twin is not None and instance.swapMaster(twin):
        swapped += 1

if swapped == 0:
    print(f"FAIL  no cell of {arguments.odb} has an SLVT twin")
    sys.exit(2)
write_database(design, arguments.out)
print(f"{swapped} cells swapped to SLVT in {arguments.out}")
