# ==============================================================================
# vt_share.py
# Share of SLVT cells in a database
# ==============================================================================

import argparse
import collections
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()

# Fill, decap and tap cells carry no logic and are left out, as in the cell
# count of sign-off.
physical = ("FILLER", "DECAP", "TAPCELL")
counts = collections.Counter()
for instance in block.getInsts():
    master = instance.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(physical):
        continue
    flavour = name.rsplit("_", 1)[-1]
    counts[{"SL": "SLVT", "L": "LVT", "R": "RVT"}.get(flavour, "other")] += 1

cells = sum(counts.values())
if cells == 0:
    print(f"FAIL  {arguments.odb} holds no standard cell")
    sys.exit(1)

for flavour in ("LVT", "RVT", "SLVT", "other"):
    print(f"{flavour:6s} {counts[flavour]:7d}  {100.0 * counts[flavour] / cells:5.1f}%")
share = 100.0 * counts["SLVT"] / cells
verdict = "pass" if share <= arguments.limit else "FAIL"
print(f"{verdict}  SLVT {share:.1f}% of {cells} cells, limit {arguments.limit:.1f}%")
sys.exit(0 if verdict == "pass" else 1)
