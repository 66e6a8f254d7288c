# ==============================================================================
# hier_clock.py
# Clock insertion and skew across the tile hierarchy
# ==============================================================================

import argparse
import math
import pathlib
import re
import sys

from session_tables import cannot_run, read_table

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=3, action="append", required=True,
                    metavar=("CORNER", "FLAT", "MODEL"), help="session folders of one corner")
parser.add_argument("--tile-insertion", type=float, default=350.0)
parser.add_argument("--tile-skew", type=float, default=80.0)
parser.add_argument("--root", type=float, default=595.0)
parser.add_argument("--skew", type=float, default=100.0)
parser.add_argument("--neighbour", type=float, default=20.0)
arguments = parser.parse_args()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.inf
    if not math.isfinite(value):
        cannot_run(f"{where} has no clock arrival ({text})")
    return value


def tile_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


misses = []


def judge(corner, label, value, limit):
    verdict = "pass" if value <= limit else "FAIL"
    print(f"{verdict}  {corner}  {label:44s} {value:7.1f} ps  limit {limit:.0f} ps")
    if verdict == "FAIL":
        misses.append(f"{corner} {label}")


for corner, flat, model in arguments.run:
    flat = pathlib.Path(flat)
    model = pathlib.Path(model)

    # --------------------------------------------------------------------------
    # Arrivals
    # --------------------------------------------------------------------------

    flops = read_table(flat / "flop_clock.tsv")
    entries = {row["tile"]: number(row["arrival"], f"{corner} clock entry of {row['tile']}")
               for row in read_table(flat / "tile_clock_pins.tsv")}
    pins = {row["tile"]: number(row["arrival"], f"{corner} clock pin of {row['tile']}")
            for row in read_table(model / "tile_clock_pins.tsv")}
    if len(entries) != 12 or len(pins) != 12:
        cannot_run(f"{corner}: {len(entries)} flat and {len(pins)} model tile clock pins, 12 expected")
    if not flops:
        cannot_run(f"{corner}: no flop in {flat / 'flop_clock.tsv'}")

    by_tile = {tile: [] for tile in entries}
    tree = {tile: [] for tile in entries}
    cascade = []
    rest = []
    everything = []
    for row in flops:
        arrival = number(row["arrival"], f"{corner} {row['pin']}")
        everything.append((arrival, row["pin"]))
        tile = row["pin"].split("/")[0]
        if tile in by_tile:
            by_tile[tile].append(arrival)
        if "cascade_clock" in row["net"]:
            cascade.append(arrival)
        else:
            rest.append(arrival)
            if tile in tree:
                tree[tile].append(arrival)

    # --------------------------------------------------------------------------
    # Limits
    # --------------------------------------------------------------------------

    print(f"corner {corner}: {len(everything)} flops, {sum(len(v) for v in by_tile.values())} of them in tiles")
    print(f"      {'tile':18s} {'pin':>8s} {'first':>8s} {'last':>8s} {'insertion':>10s} {'skew':>7s} "
          f"{'skew without cascade branch':>28s}")
    insertion = 0.0
    tile_skew = 0.0
    for tile in sorted(by_tile, key=tile_index):
        arrivals = by_tile[tile]
        if not arrivals:
            cannot_run(f"{corner}: no flop of {tile} in the flat view")
        first = min(arrivals)
        last = max(arrivals)
        balanced = max(tree[tile]) - min(tree[tile]) if tree[tile] else 0.0
        print(f"      {tile:18s} {pins[tile]:8.1f} {first:8.1f} {last:8.1f} "
              f"{last - entries[tile]:10.1f} {last - first:7.1f} {balanced:28.1f}")
        insertion = max(insertion, last - entries[tile])
        tile_skew = max(tile_skew, last - first)

    judge(corner, "tile insertion, largest of 12 tiles", insertion, arguments.tile_insertion)
    judge(corner, "tile skew, largest of 12 tiles", tile_skew, arguments.tile_skew)
    earliest = min(everything)
    latest = max(everything)
    judge(corner, "root to any flop", latest[0], arguments.root)
    judge(corner, "skew across the hierarchy", latest[0] - earliest[0], arguments.skew)
    print(f"      earliest {earliest[0]:7.1f} ps at {earliest[1]}")
    print(f"      latest   {latest[0]:7.1f} ps at {latest[1]}")
    if cascade and rest:
        print(f"note  {corner}  {len(cascade)} flops on the early cascade branches, "
              f"{min(cascade):.1f} to {max(cascade):.1f} ps; without them the spread is "
              f"{max(rest) - min(rest):.1f} ps")

    ordered = [pins[tile] for tile in sorted(pins, key=tile_index)]
    neighbour = max(abs(high - low) for low, high in zip(ordered, ordered[1:]))
    judge(corner, "clock pins of neighbouring tiles", neighbour, arguments.neighbour)

if misses:
    print(f"FAIL  clock across the hierarchy: {len(misses)} limits missed")
    sys.exit(1)
print("pass  clock across the hierarchy")
