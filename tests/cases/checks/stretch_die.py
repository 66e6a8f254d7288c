# ==============================================================================
# stretch_die.py
# Database copy with a taller die
# ==============================================================================

import argparse
import sys

import odb
from database_copy import read_database, write_database

parser = argparse.ArgumentParser()
parser.add_argument("--height", type=float, required=True, help="new die height in um")
arguments, design = read_database(parser)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

# Only the outline moves. Macros, rows and pins stay where they are.
die = block.getDieArea()
top = int(round(arguments.height * micron))
if top <= die.yMax():
    print(f"FAIL  {arguments.height} um is not above the die height of {arguments.odb}")
    sys.exit(2)
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), top))
write_database(design, arguments.out)
print(f"die of {arguments.out} is {die.dx() / micron:.3f} x {arguments.height:.3f} um")
