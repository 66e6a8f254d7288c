# ==============================================================================
# cascade_hold.py
# Flat hold slack across cascade hops and scan inputs
# ==============================================================================

import argparse
import collections
import math
import pathlib
import re
import sys

from session_tables import cannot_run, read_table

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("CORNER", "FLAT"),
                    help="flat functional session folder of one corner")
parser.add_argument("--shift", nargs=2, action="append", default=[], metavar=("CORNER", "FLAT"),
                    help="flat shift session folder of one corner, for the scan inputs alone")
parser.add_argument("--hops", type=int, default=13, help="hops expected, the return to the top included")
parser.add_argument("--limit", type=float, default=0.0, help="smallest hold slack in ps")
parser.add_argument("--scan-ports", type=int, default=10, help="scan_in ports expected")
parser.add_argument("--scan-limit", type=float, default=25.0, help="smallest hold slack at a scan input in ps")
arguments = parser.parse_args()


def label(name):
    found = re.search(r"\[(\d+)\]", name)
    return f"tile {found.group(1)}" if found else name


# ------------------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------------------

# Chains 0 to 7 enter tile 0 straight from their ports, and chains 8 and 9
# the first top flop, so each port's worst hold path is held to its own
# margin.
def scan_inputs(corner, mode, flat):
    path = pathlib.Path(flat) / "scan_hold.tsv"
    rows = read_table(path)
    if len(rows) != arguments.scan_ports:
        cannot_run(f"{corner} {mode}: {len(rows)} scan inputs in {path}, {arguments.scan_ports} expected")
    print(f"corner {corner}, {mode} mode: hold slack at the scan inputs, limit {arguments.scan_limit:.0f} ps")
    below = False
    worst = math.inf
    for row in rows:
        try:
            slack = float(row["hold"])
        except ValueError:
            cannot_run(f"{corner} {mode}: no hold path from {row['port']}")
        if not math.isfinite(slack):
            cannot_run(f"{corner} {mode}: no hold path from {row['port']}")
        verdict = "pass" if slack >= arguments.scan_limit else "FAIL"
        below |= verdict == "FAIL"
        worst = min(worst, slack)
        print(f"{verdict}  {row['port']:20s} {slack:7.1f} ps  {row['endpoint']}")
    print(f"      worst scan input {worst:.1f} ps at {corner} in {mode} mode")
    return below


failed = False
for corner, flat in arguments.run:
    path = pathlib.Path(flat) / "cascade_hold.tsv"
    hops = collections.OrderedDict()
    for row in read_table(path):
        if row["hold"] == "MISSING":
            cannot_run(f"{corner}: no leaf pin behind {row['port']} on the hop {row['source']} -> {row['sink']}")
        hops.setdefault((row["source"], row["sink"]), []).append((row["port"], row["hold"]))
    if len(hops) != arguments.hops:
        cannot_run(f"{corner}: {len(hops)} cascade hops in {path}, {arguments.hops} expected")

    # --------------------------------------------------------------------------
    # Worst slack of each hop
    # --------------------------------------------------------------------------

    print(f"corner {corner}: hold slack across the cascade, limit {arguments.limit:.0f} ps")
    print(f"      {'hop':20s} {'bits':>5s} {'timed':>6s} {'below':>6s} {'worst':>9s}  port")
    worst_hop = math.inf
    for (source, sink), ports in hops.items():
        timed = []
        for port, text in ports:
            try:
                slack = float(text)
            except ValueError:
                continue
            if math.isfinite(slack):
                timed.append((slack, port))
        if not timed:
            cannot_run(f"{corner}: no timed bit on the hop {source} -> {sink}")
        slack, port = min(timed)
        below = sum(1 for value, _ in timed if value < arguments.limit)
        verdict = "pass" if below == 0 else "FAIL"
        failed |= verdict == "FAIL"
        hop = f"{label(source)} -> {label(sink)}"
        print(f"{verdict}  {hop:20s} {len(ports):5d} {len(timed):6d} {below:6d} {slack:7.1f} ps  {port}")
        worst_hop = min(worst_hop, slack)
    print(f"      worst hop {worst_hop:.1f} ps at {corner}")
    failed |= scan_inputs(corner, "func", flat)

for corner, flat in arguments.shift:
    failed |= scan_inputs(corner, "shift", flat)

if failed:
    print("FAIL  hold across the cascade hops and at the scan inputs")
    sys.exit(1)
print("pass  hold across the cascade hops and at the scan inputs")
