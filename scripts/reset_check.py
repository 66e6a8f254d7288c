# ==============================================================================
# reset_check.py
# Four-state reset simulation of the top in Icarus
# ==============================================================================

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--models", required=True, help="folder written by sim_models.py")
parser.add_argument("--work", required=True)
parser.add_argument("--design", help="design JSON whose RTL files are simulated")
parser.add_argument("--patch", help="patch applied to the copy of the RTL")
parser.add_argument("--netlist", action="append", default=[], help="netlist in place of the RTL")
parser.add_argument("--bench", default="tests/cases/checks/reset_tb.sv")
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()


def cannot_run(text):
    print(f"FAIL  cannot run: {text}")
    sys.exit(2)


work = pathlib.Path(arguments.work)
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        cannot_run(f"{tool} is not installed")

models = pathlib.Path(arguments.models)
sources = [models / "asap7_cells.v", models / "fakeram7_2048x39.v", models / "fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

if arguments.netlist:
    sources += [pathlib.Path(name) for name in arguments.netlist]
    label = "netlist"
elif arguments.design:
    if not pathlib.Path(arguments.design).is_file():
        cannot_run(f"{arguments.design} is missing")
    files = json.loads(pathlib.Path(arguments.design).read_text())["files"]
    for name in files:
        if not pathlib.Path(name).is_file():
            cannot_run(f"{name} is missing")
        copy = work / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(name, copy)
        sources.append(copy)

    if arguments.patch:
        with open(arguments.patch) as patch:
            result = subprocess.run(["patch", "-p1", "-d", str(work)], stdin=patch,
                                    capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            cannot_run(f"{arguments.patch} does not apply: {result.stderr.strip()}")
    label = "rtl" if not arguments.patch else f"rtl with {pathlib.Path(arguments.patch).name}"
else:
    cannot_run("give --design or --netlist")

sources.append(pathlib.Path(arguments.bench))
for source in sources:
    if not source.is_file():
        cannot_run(f"{source} is missing")

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

binary = work / "reset_tb.vvp"
compile_log = work / "compile.log"
command = ["iverilog", "-g2012", "-s", "reset_tb", "-o", str(binary)] + [str(source) for source in sources]
with open(compile_log, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0:
    lines = [line for line in compile_log.read_text().splitlines() if "sorry: ifnone" not in line]
    print("\n".join(lines[-20:]))
    cannot_run(f"iverilog failed, see {compile_log}")

run_log = work / "run.log"
try:
    with open(run_log, "w") as log:
        subprocess.run(["vvp", "-n", str(binary)], stdout=log, stderr=subprocess.STDOUT,
                       timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    cannot_run(f"simulation ran past {arguments.timeout} s")

output = run_log.read_text()
verdicts = re.findall(r"^RESET (PASS|FAIL)$", output, re.M)
for line in output.splitlines():
    if line.startswith(("unknown", "checked", "tile", "ID read", "ELEMENTS", "SWEEPS")):
        print(f"      {line}")
if not verdicts:
    cannot_run(f"the simulation gave no verdict, see {run_log}")

if verdicts[-1] == "PASS":
    print(f"pass  reset, {label}: no control output unknown after reset")
    sys.exit(0)
print(f"FAIL  reset, {label}: see {run_log}")
sys.exit(1)
