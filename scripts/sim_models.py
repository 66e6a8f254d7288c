# ==============================================================================
# sim_models.py
# Icarus models of the kit cells and SRAMs
# ==============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="platform verilog folder")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

kit = pathlib.Path(arguments.kit)
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------------------
# Standard cells in every flavour
# ------------------------------------------------------------------------------

# The kit ships RVT models only. Every module is repeated under the LVT and
# SLVT names, while the primitives, which every group file repeats, are
# written once.
groups = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
flavours = ["R", "L", "SL"]
block = re.compile(r"^(module|primitive)\b.*?^end\1\b", re.M | re.S)

primitives = []
primitive_names = set()
modules = []
for group in groups:
    matches = sorted((kit / "stdcell").glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
    if not matches:
        print(f"FAIL  no {group} model in {kit / 'stdcell'}")
        sys.exit(2)
    text = matches[-1].read_text()
    for found in block.finditer(text):
        body = found.group(0)
        if found.group(1) == "primitive":
            name = body.split()[1]
            if name not in primitive_names:
                primitive_names.add(name)
                primitives.append(body)
            continue
        # Flop and latch outputs change 10 ps after the clock. The clock tree is
        # modelled without delay, so a register clocked a few buffers later
        # would otherwise take the new value of its neighbour.
        if group == "SEQ" and not body.startswith("module ICG"):
            body = re.sub(r"\bbuf \((QN?), ", r"buf #(0.01) (\1, ", body)
        modules.append(body)

lines = ["`timescale 1ns/10ps", ""]
lines += primitives
for flavour in flavours:
    for body in modules:
        lines.append(re.sub(r"^module (\w+)_ASAP7_75t_R\b", rf"module \1_ASAP7_75t_{flavour}", body, count=1))
for name in ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]:
    for flavour in flavours:
        lines.append(f"module {name}_ASAP7_75t_{flavour};\nendmodule")
(out / "asap7_cells.v").write_text("\n".join(lines) + "\n")

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The kit's fakeram ORs a write into the old word, so the copy writes it
# plainly. Its specify block holds only zero delays in a form that Icarus
# cannot parse, and is dropped.
for sram in ["fakeram7_2048x39", "fakeram_256x64"]:
    text = (kit / f"{sram}.v").read_text()
    fixed = text.replace("<= (wd_in) | (mem[addr_in]);", "<= wd_in;")
    fixed = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", fixed, flags=re.M | re.S)
    if fixed.count("<= wd_in;") != 1 or "specify" in fixed:
        print(f"FAIL  {sram}.v is not in the expected form")
        sys.exit(2)
    (out / f"{sram}.v").write_text(fixed)

print(f"models  {len(modules) * len(flavours)} cells, {len(primitives)} primitives in {out}")
