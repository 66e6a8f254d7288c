# ==============================================================================
# model_compare.py
# Flat timing and tile model slack at every tile port
# ==============================================================================

import argparse
import csv
import fnmatch
import math
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=3, action="append", required=True,
                    metavar=("CORNER", "FLAT", "MODEL"), help="functional session folders of one corner")
parser.add_argument("--worst", action="append", default=[], help="further flat session folders, other modes")
parser.add_argument("--tolerance", type=float, default=10.0)
parser.add_argument("--ports-only", action="store_true", help="leave out the worst slack of each session")
parser.add_argument("--ports", default="*", help="compare only the tile ports that match this pattern")
parser.add_argument("--check", choices=("setup", "hold"), action="append", help="compare only these checks")
arguments = parser.parse_args()


def cannot_run(text):
    print(f"FAIL  cannot run: {text}")
    sys.exit(2)


def table(path):
    if not path.is_file():
        cannot_run(f"{path} is missing")
    with open(path) as handle:
        return {(row["tile"], row["port"]): row for row in csv.DictReader(handle, delimiter="\t")}


def value(text):
    try:
        return float(text)
    except ValueError:
        return math.inf


def compare(corner, flat_table, model_table):
    compared = 0
    unconstrained = 0
    differences = []
    for key in sorted(flat_table):
        if not fnmatch.fnmatchcase(key[1], arguments.ports):
            continue
        for check in arguments.check or ("setup", "hold"):
            flat_text = flat_table[key][check]
            model_text = model_table.get(key, {}).get(check, "MISSING")
            if "MISSING" in (flat_text, model_text):
                cannot_run(f"{corner}: no leaf pin for {key[0]}/{key[1]}")
            flat_slack = value(flat_text)
            model_slack = value(model_text)
            if math.isinf(flat_slack) and math.isinf(model_slack):
                unconstrained += 1
                continue
            compared += 1
            difference = model_slack - flat_slack
            differences.append((abs(difference) if math.isfinite(difference) else math.inf,
                                key, check, model_slack, flat_slack))
    return differences, compared, unconstrained


failed = False

# ------------------------------------------------------------------------------
# Flat worst slack in every session
# ------------------------------------------------------------------------------

sessions = [pathlib.Path(flat) for _, flat, _ in arguments.run] + [pathlib.Path(name) for name in arguments.worst]
for session in sessions if not arguments.ports_only else []:
    path = session / "worst.txt"
    if not path.is_file():
        cannot_run(f"{path} is missing")
    figures = dict(line.split() for line in path.read_text().splitlines() if line.strip())
    for check in ("setup", "hold"):
        if check not in figures:
            cannot_run(f"{path} gives no {check} slack")
        slack = value(figures[check])
        verdict = "pass" if slack >= 0.0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  flat {session.name:12s} worst {check:5s} slack {slack:8.1f} ps")

# ------------------------------------------------------------------------------
# Model against flat at each tile port
# ------------------------------------------------------------------------------

for corner, flat, model in arguments.run:
    flat_table = table(pathlib.Path(flat) / "port_slack.tsv")
    model_table = table(pathlib.Path(model) / "port_slack.tsv")
    # The model also lists the supply pins, which the flat view has no port for.
    absent = set(flat_table) - set(model_table)
    if absent:
        tile, port = sorted(absent)[0]
        cannot_run(f"{corner}: {len(absent)} tile ports, such as {tile}/{port}, are not in the model view")
    if len(flat_table) < 12 * 200:
        cannot_run(f"{corner}: only {len(flat_table)} tile ports listed")

    differences, compared, unconstrained = compare(corner, flat_table, model_table)
    if compared == 0:
        cannot_run(f"{corner}: no tile port matching {arguments.ports} is timed in either view")
    over = [entry for entry in differences if entry[0] > arguments.tolerance]
    checks = arguments.check or ("setup", "hold")
    largest = ", ".join(f"{max([entry[0] for entry in differences if entry[2] == check] or [0.0]):.1f} ps {check}"
                        for check in checks)
    print(f"{corner}: {compared} port slacks compared, {unconstrained} unconstrained in both views; "
          f"largest difference {largest}")
    for size, (tile, port), check, model_slack, flat_slack in sorted(over, reverse=True)[:15]:
        print(f"FAIL  {corner}  {tile}/{port:18s} {check:5s} model {model_slack:8.1f}  "
              f"flat {flat_slack:8.1f}  difference {size:.1f} ps")
    if over:
        failed = True
        print(f"FAIL  {corner}: {len(over)} port slacks differ by more than {arguments.tolerance:.0f} ps")
    else:
        print(f"pass  {corner}: every tile port within {arguments.tolerance:.0f} ps of flat timing")

    # The same comparison without derates separates the model's own error
    # from the derate, which the model does not apply inside the tile.
    flat_nominal = pathlib.Path(flat) / "port_slack_nominal.tsv"
    model_nominal = pathlib.Path(model) / "port_slack_nominal.tsv"
    if flat_nominal.is_file() and model_nominal.is_file():
        nominal, _, _ = compare(corner, table(flat_nominal), table(model_nominal))
        nominal_over = sorted([entry for entry in nominal if entry[0] > arguments.tolerance], reverse=True)
        ports = sorted({entry[1][1].split("[")[0] for entry in nominal_over})
        print(f"note  {corner}: without derates {len(nominal_over)} port slacks differ by more than "
              f"{arguments.tolerance:.0f} ps, largest {max([entry[0] for entry in nominal] or [0.0]):.1f} ps"
              + (f", on {' '.join(ports)}" if ports else ""))

if failed:
    print("FAIL  flat timing across the hierarchy")
    sys.exit(1)
print("pass  flat timing across the hierarchy")
