# ==============================================================================
# model_compare.py
# Flat timing and tile model slack at every tile port
# ==============================================================================

import argparse
import fnmatch
import math
import pathlib
import re
import sys

from session_tables import cannot_run, read_table

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=4, action="append", required=True,
                    metavar=("CORNER", "MODE", "FLAT", "MODEL"), help="session folders of one corner and mode")
parser.add_argument("--tolerance", type=float, default=10.0)
parser.add_argument("--ports-only", action="store_true", help="leave out the worst slack of each session")
parser.add_argument("--ports", default="*", help="compare only the tile ports that match this pattern")
parser.add_argument("--check", choices=("setup", "hold"), action="append", help="compare only these checks")
arguments = parser.parse_args()
checks = arguments.check or ("setup", "hold")


def port_table(path):
    return {(row["tile"], row["port"]): row for row in read_table(path)}


def value(text):
    try:
        return float(text)
    except ValueError:
        return math.inf


failed = False

# ------------------------------------------------------------------------------
# Flat worst slack in every session
# ------------------------------------------------------------------------------

for corner, mode, flat, _ in [] if arguments.ports_only else arguments.run:
    path = pathlib.Path(flat) / "worst.txt"
    if not path.is_file():
        cannot_run(f"{path} is missing")
    figures = dict(line.split() for line in path.read_text().splitlines() if line.strip())
    for check in ("setup", "hold"):
        if check not in figures:
            cannot_run(f"{path} gives no {check} slack")
        slack = value(figures[check])
        verdict = "pass" if slack >= 0.0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  flat {mode:5s} {corner} worst {check:5s} slack {slack:8.1f} ps")

# ------------------------------------------------------------------------------
# Model against flat at each tile port
# ------------------------------------------------------------------------------

# The difference is the model's slack less the flat slack, so a positive
# difference is an optimistic model.
for corner, mode, flat, model in arguments.run:
    flat_table = port_table(pathlib.Path(flat) / "port_slack.tsv")
    model_table = port_table(pathlib.Path(model) / "port_slack.tsv")
    # The model also lists the supply pins, which the flat view has no port for.
    absent = set(flat_table) - set(model_table)
    if absent:
        tile, port = sorted(absent)[0]
        cannot_run(f"{corner} {mode}: {len(absent)} tile ports, such as {tile}/{port}, are not in the model view")
    if len(flat_table) < 12 * 200:
        cannot_run(f"{corner} {mode}: only {len(flat_table)} tile ports listed")

    compared = 0
    unconstrained = 0
    model_only = []
    differences = []
    for key in sorted(flat_table):
        if not fnmatch.fnmatchcase(key[1], arguments.ports):
            continue
        for check in checks:
            flat_text = flat_table[key][check]
            model_text = model_table[key][check]
            if "MISSING" in (flat_text, model_text):
                cannot_run(f"{corner} {mode}: no leaf pin for {key[0]}/{key[1]}")
            flat_slack = value(flat_text)
            model_slack = value(model_text)
            if math.isinf(flat_slack) and math.isinf(model_slack):
                unconstrained += 1
                continue
            # The views are written without case analysis, so a check that the
            # mode turns off inside the tile stays in the model. It can only
            # make the model pessimistic.
            if math.isinf(flat_slack):
                model_only.append(key)
                continue
            compared += 1
            difference = model_slack - flat_slack
            differences.append((difference, key, check, model_slack, flat_slack))
    if compared == 0:
        cannot_run(f"{corner} {mode}: no tile port matching {arguments.ports} is timed in either view")

    # Range of the difference for each group of ports and check
    groups = {}
    for difference, (tile, port), check, _, _ in differences:
        groups.setdefault((re.sub(r"\[\d+\]$", "", port), check), []).append(difference)
    for (group, check), found in sorted(groups.items()):
        print(f"note  {corner} {mode:5s} {group:15s} {check:5s} {len(found):4d} slacks, "
              f"model less flat {min(found):7.1f} to {max(found):7.1f} ps")

    over = sorted((entry for entry in differences if abs(entry[0]) > arguments.tolerance),
                  key=lambda entry: -abs(entry[0]))
    for difference, (tile, port), check, model_slack, flat_slack in over[:15]:
        print(f"FAIL  {corner}  {tile}/{port:18s} {check:5s} model {model_slack:8.1f}  "
              f"flat {flat_slack:8.1f}  difference {difference:.1f} ps")
    if model_only:
        groups = sorted({re.sub(r"\[\d+\]$", "", port) for _, port in model_only})
        print(f"note  {corner} {mode:5s} {len(model_only)} port checks timed in the model view only, "
              f"on {' '.join(groups)}")
    largest = ", ".join(f"{max([abs(entry[0]) for entry in differences if entry[2] == check] or [0.0]):.1f} ps {check}"
                        for check in checks)
    if over:
        failed = True
        print(f"FAIL  {corner}: {mode}, {len(over)} of {compared} port slacks differ from flat timing by more "
              f"than {arguments.tolerance:.0f} ps, largest {largest}")
    else:
        print(f"pass  {corner}: {mode}, every tile port within {arguments.tolerance:.0f} ps of flat timing, "
              f"{compared} slacks ({unconstrained} unconstrained in both views), largest {largest}")

if failed:
    print("FAIL  flat timing across the hierarchy")
    sys.exit(1)
print("pass  flat timing across the hierarchy")
