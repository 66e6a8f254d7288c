# ==============================================================================
# shift_model_arc.py
# Tile model copy with one output arc made slower
# ==============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lib")
parser.add_argument("out")
parser.add_argument("--pin", default="drive_valid")
parser.add_argument("--ps", type=float, default=50.0)
arguments = parser.parse_args()

if not os.path.isfile(arguments.lib):
    print(f"FAIL  cannot run: {arguments.lib} is missing")
    sys.exit(2)

text = open(arguments.lib).read()
start = re.search(rf'pin\("?{re.escape(arguments.pin)}"?\)\s*{{', text)
if not start:
    print(f"FAIL  no pin {arguments.pin} in {arguments.lib}")
    sys.exit(2)

# The pin group ends where its braces balance.
depth = 0
for end in range(start.end() - 1, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
group = text[start.start():end]


def slower(found):
    values = [float(value) + arguments.ps for value in found.group(2).split(",")]
    return found.group(1) + ",".join(f"{value:.5f}" for value in values) + found.group(3)


changed, count = re.subn(r'((?:cell_rise|cell_fall)\s*\([^)]*\)\s*{[^}]*?values\(")([^"]*)("\))',
                         slower, group)
if count == 0:
    print(f"FAIL  pin {arguments.pin} has no delay table")
    sys.exit(2)
open(arguments.out, "w").write(text[:start.start()] + changed + text[end:])
print(f"{count} delay tables of {arguments.pin} made {arguments.ps:.0f} ps slower in {arguments.out}")
