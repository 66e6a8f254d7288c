# ==============================================================================
# ir_budget.py
# Static IR drop of tile and top added per rail
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", nargs=2, action="append", required=True, metavar=("LEVEL", "JSON"),
                    help="sign-off report.json of one level")
parser.add_argument("--limit", type=float, default=2.0, help="largest drop per rail in percent")
arguments = parser.parse_args()


def cannot_run(text):
    print(f"FAIL  cannot run: {text}")
    sys.exit(2)


# Per-rail figures (ir_drop_VDD_pct) or items of the ir check are used where
# the report has them. Otherwise the level's worst rail stands for each rail,
# which can only overstate the sum.
def drops(level, path):
    if not path.is_file():
        cannot_run(f"{level}: {path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        cannot_run(f"{level}: {path} is not JSON ({error})")
    figures = dict(report.get("figures") or {})
    check = (report.get("checks") or {}).get("ir") or {}
    figures.update(check.get("figures") or {})

    rails = {}
    for key, value in figures.items():
        found = re.fullmatch(r"ir_drop_(\w+)_pct", key)
        if found and isinstance(value, (int, float)):
            rails[found.group(1)] = float(value)
    for item in check.get("items") or []:
        name = str(item.get("name", "")).split("/")[-1]
        found = re.search(r"([\d.]+)\s*%", str(item.get("text", "")))
        if re.fullmatch(r"V(DD|SS)\w*", name) and found and name not in rails:
            rails[name] = float(found.group(1))
    if rails:
        return rails, "per rail"
    if isinstance(figures.get("ir_drop_pct"), (int, float)):
        return {"*": float(figures["ir_drop_pct"])}, "worst rail only"
    cannot_run(f"{level}: {path} gives no ir_drop_pct")


levels = []
for level, path in arguments.report:
    rails, source = drops(level, pathlib.Path(path))
    levels.append((level, rails))
    text = ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(rails.items()))
    print(f"{level:10s} {text}  ({source}, {path})")

names = sorted({rail for _, rails in levels for rail in rails if rail != "*"}) or ["*"]
failed = False
print(f"{'rail':6s} " + " ".join(f"{level:>10s}" for level, _ in levels) + f" {'sum':>8s}  limit")
for rail in names:
    parts = []
    for level, rails in levels:
        if rail in rails:
            parts.append(rails[rail])
        elif "*" in rails:
            parts.append(rails["*"])
        else:
            cannot_run(f"{level} gives no drop for {rail}")
    total = sum(parts)
    verdict = "pass" if total <= arguments.limit else "FAIL"
    failed |= verdict == "FAIL"
    label = "each" if rail == "*" else rail
    print(f"{label:6s} " + " ".join(f"{part:9.3f}%" for part in parts) +
          f" {total:7.3f}%  {arguments.limit:.1f}%  {verdict}")

if failed:
    print("FAIL  static IR drop across the hierarchy")
    sys.exit(1)
print("pass  static IR drop across the hierarchy")
