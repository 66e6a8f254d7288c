# ==============================================================================
# break_scan_link.py
# Netlist copy with one scan chain link broken
# ==============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--flop", type=int, default=1000, help="scan flop, in netlist order, to cut")
arguments = parser.parse_args()

if not os.path.isfile(arguments.netlist):
    print(f"FAIL  cannot run: {arguments.netlist} is missing")
    sys.exit(2)

text = open(arguments.netlist).read()
flops = list(re.finditer(r"\bSDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
if len(flops) <= arguments.flop:
    print(f"FAIL  {arguments.netlist} holds only {len(flops)} scan flops")
    sys.exit(2)

# The scan input is tied back to the flop's own output, as it was before the
# chains were stitched.
found = flops[arguments.flop]
body = found.group(2)
own = re.search(r"\.QN\(([^)]*)\)", body).group(1)
cut = re.sub(r"\.SI\(([^)]*)\)", f".SI({own})", body)
print(f"scan input of {found.group(1)} moved from "
      f"{re.search(r'[.]SI[(]([^)]*)[)]', body).group(1).strip()} to {own.strip()}")
open(arguments.out, "w").write(text[:found.start(2)] + cut + text[found.end(2):])
