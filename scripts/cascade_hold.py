# ==============================================================================
# cascade_hold.py
# Flat hold slack across every cascade hop
# ==============================================================================

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("CORNER", "FLAT"),
                    help="flat functional session folder of one corner")
parser.add_argument("--hops", type=int, default=13, help="hops expected, the return to the top included")
parser.add_argument("--limit", type=float, default=0.0, help="smallest hold slack in ps")
arguments = parser.parse_args()


def cannot_run(text):
    print(f"FAIL  cannot run: {text}")
    sys.exit(2)


def label(name):
    found = re.search(r"\[(\d+)\]", name)
    return f"tile {found.group(1)}" if found else name


failed = False
for corner, flat in arguments.run:
    path = pathlib.Path(flat) / "cascade_hold.tsv"
    if not path.is_file():
        cannot_run(f"{path} is missing")
    hops = collections.OrderedDict()
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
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

if failed:
    print("FAIL  hold across the cascade hops")
    sys.exit(1)
print("pass  hold across the cascade hops")
