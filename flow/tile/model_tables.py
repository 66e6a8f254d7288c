# ==============================================================================
# model_tables.py
# Tile Liberty view from measured timing tables
# ==============================================================================

import argparse
import csv
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, help="folder of one corner's views session")
parser.add_argument("--library", required=True, help="library name, such as hpg_tile_ss")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

work = pathlib.Path(arguments.work)


def cannot_run(text):
    print(f"FAIL  cannot run: {text}")
    sys.exit(2)


def rows(name):
    path = work / name
    if not path.is_file():
        cannot_run(f"{path} is missing")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return None if text in ("-", "") else float(text)


# ------------------------------------------------------------------------------
# Axes and measurements
# ------------------------------------------------------------------------------

axes = {}
for line in (work / "axes.tsv").read_text().splitlines():
    name, values = line.split("\t")
    axes[name] = [float(value) for value in values.split(",")]
clock_axis = axes["clock_slew"]
data_axis = axes["data_slew"]
load_axis = axes["output_load"]

checks = {}
for row in rows("inputs.tsv"):
    point = (float(row["clock_slew"]), float(row["slew"]))
    checks.setdefault(row["port"], {})[point] = {
        ("setup", "rise"): number(row["setup_rise"]), ("setup", "fall"): number(row["setup_fall"]),
        ("hold", "rise"): number(row["hold_rise"]), ("hold", "fall"): number(row["hold_fall"])}

# Liberty holds one clock-to-output table per pin, edge and transition, which
# the top reads for setup and for hold. The shortest and longest paths to a
# pin differ by up to 17 ps at SS, because the library gives every input a
# capacitance range and the timer takes its low end for the shortest path.
# The table holds their mean, so the error is at most half that spread and
# has the same size for setup and for hold.
delays = {}
for row in rows("outputs.tsv"):
    point = (float(row["clock_slew"]), float(row["load"]))
    entry = {}
    for transition in ("rise", "fall"):
        longest = number(row[f"max_{transition}"])
        shortest = number(row[f"min_{transition}"])
        if (longest is None) != (shortest is None):
            cannot_run(f"{row['port']} has a {transition} arrival for one side only")
        entry[("delay", transition)] = None if longest is None else (longest + shortest) / 2
        entry[("slew", transition)] = number(row[f"slew_{transition}"])
    delays.setdefault((row["port"], row["edge"]), {})[point] = entry


def values(table, key, first_axis, second_axis, name):
    found = [[table.get((first, second), {}).get(key) for second in second_axis] for first in first_axis]
    flat = [value for line in found for value in line]
    if all(value is None for value in flat):
        return None
    if any(value is None for value in flat):
        cannot_run(f"{name}: {key[0]} {key[1]} is missing at some points of the table")
    return ", ".join('"' + ", ".join(f"{value:.5f}" for value in line) + '"' for line in found)


def axis_text(axis):
    return ", ".join(f"{value:g}" for value in axis)


# ------------------------------------------------------------------------------
# Timing groups
# ------------------------------------------------------------------------------

def check_groups(port):
    table = checks[port]
    text = ""
    for check in ("hold", "setup"):
        tables = ""
        for transition in ("rise", "fall"):
            found = values(table, (check, transition), clock_axis, data_axis, port)
            if found is not None:
                tables += (f"        {transition}_constraint(check_table) {{\n"
                           f"          values({found});\n        }}\n")
        if tables:
            text += (f"      timing() {{\n        related_pin : \"clk\";\n"
                     f"        timing_type : {check}_rising;\n{tables}      }}\n")
    return text


def delay_groups(port):
    text = ""
    for (name, edge), table in sorted(delays.items()):
        if name != port:
            continue
        tables = ""
        for transition in ("rise", "fall"):
            delay = values(table, ("delay", transition), clock_axis, load_axis, port)
            slew = values(table, ("slew", transition), clock_axis, load_axis, port)
            if delay is None:
                continue
            tables += (f"        cell_{transition}(delay_table) {{\n          values({delay});\n        }}\n"
                       f"        {transition}_transition(delay_table) {{\n          values({slew});\n        }}\n")
        if tables:
            kind = "rising_edge" if edge == "rise" else "falling_edge"
            text += (f"      timing() {{\n        related_pin : \"clk\";\n"
                     f"        timing_type : {kind};\n{tables}      }}\n")
    return text


# ------------------------------------------------------------------------------
# Cell from write_timing_model
# ------------------------------------------------------------------------------

def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0 and text[index] == "}":
            return index
    cannot_run("unbalanced braces in base.lib")


base = (work / "base.lib").read_text() if (work / "base.lib").is_file() else cannot_run(f"{work}/base.lib is missing")
base = re.sub(r"^library \([^)]*\)", f"library ({arguments.library})", base, count=1)

templates = (f"  lu_table_template(check_table) {{\n"
             f"    variable_1 : related_pin_transition;\n"
             f"    variable_2 : constrained_pin_transition;\n"
             f"    index_1(\"{axis_text(clock_axis)}\");\n"
             f"    index_2(\"{axis_text(data_axis)}\");\n  }}\n"
             f"  lu_table_template(delay_table) {{\n"
             f"    variable_1 : input_net_transition;\n"
             f"    variable_2 : total_output_net_capacitance;\n"
             f"    index_1(\"{axis_text(clock_axis)}\");\n"
             f"    index_2(\"{axis_text(load_axis)}\");\n  }}\n")
first_template = base.find("  lu_table_template(")
if first_template < 0:
    cannot_run("base.lib has no table template")
while True:
    start = base.find("  lu_table_template(")
    if start < 0:
        break
    base = base[:start] + base[closing(base, base.index("{", start)) + 2:]
base = base[:first_template] + templates + base[first_template:]

result = ""
position = 0
written = set()
for found in re.finditer(r'^    pin\("([^"]+)"\)\s*{', base, flags=re.MULTILINE):
    port = found.group(1)
    end = closing(base, found.end() - 1)
    group = base[found.start():end]
    kinds = set(re.findall(r"timing_type\s*:\s*(\w+)", group))
    result += base[position:found.start()]
    position = end
    if port in checks or any(name == port for name, _ in delays):
        if port in checks and not kinds <= {"setup_rising", "hold_rising"}:
            cannot_run(f"{port} has checks {sorted(kinds)} in base.lib, which the tables do not cover")
        if port not in checks:
            edges = {f"{edge}_edge".replace("rise", "rising").replace("fall", "falling")
                     for name, edge in delays if name == port}
            if kinds and kinds != edges:
                cannot_run(f"{port} is launched by {sorted(edges)} here and {sorted(kinds)} in base.lib")
        header = re.sub(r"\n      timing\(\)\s*{.*", "\n", group, flags=re.DOTALL)
        if "timing()" in header:
            cannot_run(f"{port}: unexpected layout of its pin group")
        group = header.rstrip() + "\n" + (check_groups(port) if port in checks else delay_groups(port)) + "    "
        written.add(port)
    result += group
result += base[position:]

missing = (set(checks) | {name for name, _ in delays}) - written
if missing:
    cannot_run(f"{len(missing)} measured ports, such as {sorted(missing)[0]}, are not in base.lib")

pathlib.Path(arguments.out).write_text(result)
print(f"{arguments.out}: {len(checks)} inputs with setup and hold tables, "
      f"{len({name for name, _ in delays})} outputs with delay tables, "
      f"{len(clock_axis)} clock slews by {len(data_axis)} data slews or {len(load_axis)} loads")
