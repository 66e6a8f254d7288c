# ==============================================================================
# shift_model_arc.py
# Tile model copy with one arc or check made slower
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
parser.add_argument("--setup", action="store_true", help="shift the setup check of an input, not a delay arc")
arguments = parser.parse_args()

if not os.path.isfile(arguments.lib):
    print(f"FAIL  cannot run: {arguments.lib} is missing")
    sys.exit(2)


# A group ends where its braces balance.
def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    return index


text = open(arguments.lib).read()
start = re.search(rf'pin\("?{re.escape(arguments.pin)}"?\)\s*{{', text)
if not start:
    print(f"FAIL  no pin {arguments.pin} in {arguments.lib}")
    sys.exit(2)
end = closing_brace(text, start.end() - 1)
group = text[start.start():end]


def slower(found):
    values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                    lambda number: f"{float(number.group(0)) + arguments.ps:.5f}", found.group(2))
    return found.group(1) + values + found.group(3)


# A setup check lives in its own timing group, among the hold check and the
# delay arcs of the same pin.
tables = r"rise_constraint|fall_constraint" if arguments.setup else r"cell_rise|cell_fall"
# A table holds one quoted row, or several separated by commas.
pattern = re.compile(rf'((?:{tables})\s*\([^)]*\)\s*{{[^}}]*?values\()((?:\s*"[^"]*"\s*,?)+)(\))')
if arguments.setup:
    changed = ""
    count = 0
    position = 0
    for timing in re.finditer(r"timing\s*\(\s*\)\s*{", group):
        close = closing_brace(group, timing.end() - 1)
        block = group[timing.start():close]
        if re.search(r"timing_type\s*:\s*setup_rising", block):
            block, found = pattern.subn(slower, block)
            count += found
        changed += group[position:timing.start()] + block
        position = close
    changed += group[position:]
else:
    changed, count = pattern.subn(slower, group)
if count == 0:
    print(f"FAIL  pin {arguments.pin} has no {'setup' if arguments.setup else 'delay'} table")
    sys.exit(2)
open(arguments.out, "w").write(text[:start.start()] + changed + text[end:])
print(f"{count} {'setup' if arguments.setup else 'delay'} tables of {arguments.pin} made "
      f"{arguments.ps:.0f} ps slower in {arguments.out}")
