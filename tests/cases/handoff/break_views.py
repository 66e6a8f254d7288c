#!/usr/bin/env python3
# ==============================================================================
# break_views.py
# Bad inputs of the top hand-off's readback checks: broken view copies
# ==============================================================================

"""Writes broken copies of the top's abstract and of one timing model.

Each copy carries one fault that a readback check of make handoff-top must
fail on. cases.tsv lists each copy with its kind (lef or lib) and the text
that the check's FAIL line must hold. A transform that does not find what it
breaks stops the script, so no copy equals its view.
"""

import argparse
import re
import sys
from pathlib import Path


class CannotBreak(Exception):
    pass


def block(text, opener, closer):
    """Span of the first block from a line matching opener to closer."""
    start = re.search(opener, text, re.M)
    if not start:
        raise CannotBreak(f"no {opener!r}")
    end = re.compile(closer, re.M).search(text, start.end())
    if not end:
        raise CannotBreak(f"no {closer!r} after {opener!r}")
    return start.start(), end.end()


def group(text, header):
    """Span of a Liberty group from its header line to its closing brace."""
    start = text.find(header)
    if start < 0:
        raise CannotBreak(f"no {header!r}")
    start = text.rfind("\n", 0, start) + 1
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = text.find("\n", index) + 1
                return start, end
    raise CannotBreak(f"{header!r} is not closed")


def replace_once(text, old, new, where=(0, None)):
    start, end = where
    end = len(text) if end is None else end
    index = text.find(old, start, end)
    if index < 0:
        raise CannotBreak(f"no {old!r}")
    return text[:index] + new + text[index + len(old):]


def drop(text, span):
    return text[:span[0]] + text[span[1]:]


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def lef_cases(lef):
    vdd = block(lef, r"^\s*PIN VDD\s*$", r"^\s*END VDD\s*$")
    vss = block(lef, r"^\s*PIN VSS\s*$", r"^\s*END VSS\s*$")
    clk = block(lef, r"^\s*PIN clk\s*$", r"^\s*END clk\s*$")
    vdd_text = lef[vdd[0]:vdd[1]]
    rects = re.findall(r"^\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;\s*$", vdd_text, re.M)
    if len(rects) < 2:
        raise CannotBreak("PIN VDD holds fewer than two rectangles")
    first = re.search(r"^\s*RECT .*\n", vdd_text, re.M)

    cases = {}
    # Only a boundary pin: every strap replaced by one rectangle at the edge.
    boundary = re.sub(r"^\s*RECT .*\n", "", vdd_text, flags=re.M)
    boundary = boundary.replace("LAYER M9 ;\n", "LAYER M9 ;\n        RECT  0 0 1.8 1.8 ;\n", 1)
    if boundary == vdd_text:
        raise CannotBreak("PIN VDD has no M9 layer")
    cases["lef_boundary_only"] = (lef[:vdd[0]] + boundary + lef[vdd[1]:], f"pin VDD lacks {len(rects)} of {len(rects)}")
    # One strap missing
    cases["lef_strap_missing"] = (lef[:vdd[0] + first.start()] + lef[vdd[0] + first.end():], f"pin VDD lacks 1 of {len(rects)}")
    # An extra rectangle beside the straps, between the first two
    x0 = float(rects[0][2]) + 0.5
    extra = f"        RECT  {x0:.3f} {rects[0][1]} {x0 + 0.2:.3f} {rects[0][3]} ;\n"
    cases["lef_extra_rect"] = (lef[:vdd[0] + first.end()] + extra + lef[vdd[0] + first.end():],
                               "pin VDD has 1 M9 rectangles that are not straps")
    # Ground pin with the wrong use
    cases["lef_vss_signal"] = (replace_once(lef, "USE GROUND ;", "USE SIGNAL ;", vss),
                               "pin VSS in")
    # A clock shape on M9 over the first VDD strap
    short = (f"      LAYER M9 ;\n        RECT  {rects[0][0]} 100 {rects[0][2]} 101 ;\n")
    clk_text = lef[clk[0]:clk[1]]
    port_end = clk_text.index("    END\n")
    cases["lef_clk_on_vdd"] = (lef[:clk[0] + port_end] + short + lef[clk[0] + port_end:],
                               "pin clk touches VDD on M9")
    return cases


# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

def lib_cases(lib):
    cases = {}
    cases["lib_cut_short"] = (lib[:100000], "")
    cases["lib_no_refresh_trigger"] = (drop(lib, group(lib, 'pin("refresh_trigger")')), "1 ports missing")
    vdd = group(lib, 'pg_pin("VDD")')
    plain = '    pin("VDD") {\n      direction : input;\n    }\n'
    cases["lib_vdd_plain_input"] = (lib[:vdd[0]] + plain + lib[vdd[1]:], "VDD in")
    cases["lib_no_vdd_group"] = (drop(lib, vdd), "has no pg_pin VDD")
    vss = group(lib, 'pg_pin("VSS")')
    cases["lib_vss_power"] = (replace_once(lib, "pg_type : primary_ground;", "pg_type : primary_power;", vss),
                              "pg_pin VSS in")
    cases["lib_vss_no_voltage_name"] = (replace_once(lib, "      voltage_name : VSS;\n", "", vss),
                                        "pg_pin VSS in")
    voltage = re.search(r"^\s*voltage_map \(VDD, [0-9.]+\);\n", lib, re.M)
    if not voltage:
        raise CannotBreak("no voltage_map of VDD")
    cases["lib_no_vdd_voltage_map"] = (drop(lib, voltage.span()), "has no voltage_map for VDD")
    trigger = group(lib, 'pin("refresh_trigger")')
    cases["lib_trigger_unrelated"] = (replace_once(lib, "      related_power_pin : VDD;\n", "", trigger),
                                      "1 signal pins")
    ack = group(lib, 'pin("reg_ack")')
    cases["lib_ack_ground_clk"] = (replace_once(lib, "related_ground_pin : VSS;", "related_ground_pin : clk;", ack),
                                   "supply relations")
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        lef = Path(args.lef).read_text()
        lib = Path(args.lib).read_text()
        cases = {name: ("lef", text, says) for name, (text, says) in lef_cases(lef).items()}
        cases.update({name: ("lib", text, says) for name, (text, says) in lib_cases(lib).items()})
    except (OSError, CannotBreak) as error:
        print(f"FAIL  cannot run: {error}")
        return 2
    with open(out / "cases.tsv", "w") as listing:
        for name, (kind, text, says) in cases.items():
            original = lef if kind == "lef" else lib
            if text == original:
                print(f"FAIL  cannot run: {name} equals its view")
                return 2
            (out / f"{name}.{kind}").write_text(text)
            listing.write(f"{name}\t{kind}\t{says}\n")
    print(f"break_views: {len(cases)} broken copies in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
