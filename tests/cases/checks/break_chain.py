# ==============================================================================
# break_chain.py
# Top database copy with tile 0 behind chain 8
# ==============================================================================

import argparse
import re
import sys

from database_copy import read_database, write_database

arguments, design = read_database(argparse.ArgumentParser())
block = design.getBlock()

# Tile 0's scan_in[0] is moved from its port to the lockup latch of chain 8,
# as when the top's flops were stitched ahead of the tile stack.
tiles = [instance for instance in block.getInsts()
         if instance.getMaster().getName() == "hpg_tile" and re.search(r"\\?\[0\\?\]", instance.getName())]
latch = block.findInst("scan_lockup_8")
if len(tiles) != 1 or latch is None:
    print(f"FAIL  cannot run: {len(tiles)} tiles numbered 0, lockup latch of chain 8 "
          f"{'missing' if latch is None else 'found'}")
    sys.exit(2)

pin = tiles[0].findITerm("scan_in[0]")
pin.disconnect()
pin.connect(latch.findITerm("Q").getNet())
write_database(design, arguments.out)
print(f"{tiles[0].getName()}/scan_in[0] now on {latch.getName()}/Q")
