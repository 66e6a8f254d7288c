# ==============================================================================
# delay_tile_clock.py
# Top netlist copy with one tile clocked late
# ==============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--tile", type=int, default=5)
# Eight buffers left 2.7 ps of hold on the hop into tile 5 of run
# top_17_rtl_mends at SS, which the cascade check passes, so the fault takes
# twelve.
parser.add_argument("--buffers", type=int, default=12)
arguments = parser.parse_args()

if not os.path.isfile(arguments.netlist):
    print(f"FAIL  cannot run: {arguments.netlist} is missing")
    sys.exit(2)

text = open(arguments.netlist).read()
instance = re.search(rf"\bhpg_tile\s+\\g_tile\[{arguments.tile}\]\.u_tile\s*\(", text)
if not instance:
    print(f"FAIL  no instance g_tile[{arguments.tile}].u_tile in {arguments.netlist}")
    sys.exit(2)
clock = re.compile(r"\.clk\(([^)]*)\)").search(text, instance.end())
if not clock:
    print("FAIL  the tile instance has no clk connection")
    sys.exit(2)

# A chain of buffers between the top's tree and the tile's clock pin. Its
# nets carry no parasitics, so only the cells add delay.
source = clock.group(1).strip()
names = [f"late_clock_{index}" for index in range(arguments.buffers)]
wires = "".join(f" wire {name};\n" for name in names)
cells = "".join(f" BUFx2_ASAP7_75t_R {name}_buffer (.A({previous}), .Y({name}));\n"
                for previous, name in zip([source] + names[:-1], names))
text = text[:clock.start(1)] + names[-1] + text[clock.end(1):]
text = text.replace(instance.group(0), cells + instance.group(0), 1)
declarations = re.search(r"\n wire ", text)
text = text[:declarations.start() + 1] + wires + text[declarations.start() + 1:]
open(arguments.out, "w").write(text)
print(f"{arguments.buffers} buffers between {source} and the clock pin of g_tile[{arguments.tile}].u_tile")
