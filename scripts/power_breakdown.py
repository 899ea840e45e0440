#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : power of a signed-off level by kind of cell
# ==============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

SRAM_CELLS = re.compile(r"^fakeram")
HOLD_NAMES = re.compile(r"^(hold\d+|.*/hold\d+)$")


def fail(reason):
    print(f"power_breakdown: FAIL {reason}")
    return 1


def figure(report, name):
    found = (report.get("checks", {}).get("power", {}).get("figures") or {}).get(name)
    if not isinstance(found, dict) or not isinstance(found.get("value"), (int, float)):
        raise KeyError(name)
    return float(found["value"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="the level's signoff folder")
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--edges", type=float, default=None,
                        help="SRAM clock edges per macro as a share of the core edges, for the clock-pin row")
    args = parser.parse_args()

    table = args.signoff / "power" / "instances.tsv"
    groups_log = args.signoff / "power" / "clocks.log"
    report_file = args.signoff / "report.json"
    for path in (table, groups_log, report_file):
        if not path.is_file():
            return fail(f"missing {path}")

    limits = tomllib.loads(args.limits.read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        return fail(f"{args.limits} gives no power.macro_mw")

    clock_cells = set(re.findall(r"^GROUP clock (\S+)$", groups_log.read_text(), re.M))
    registers = set(re.findall(r"^GROUP sequential (\S+)$", groups_log.read_text(), re.M))
    if not clock_cells or not registers:
        return fail(f"no clock or register group in {groups_log}")

    rows = {name: 0.0 for name in ("fixed", "sram_internal", "sram_leakage", "sram_switching",
                                   "clock", "registers", "logic", "hold")}
    macros = 0
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        return fail(f"unexpected header in {table}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            return fail(f"{table} line {number} has {len(fields)} fields")
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            return fail(f"{table} line {number} is not numeric")
        if SRAM_CELLS.match(cell):
            if cell not in macro_mw:
                return fail(f"{cell} has no power.macro_mw")
            macros += 1
            rows["fixed"] += macro_mw[cell]
            rows["sram_internal"] += internal
            rows["sram_leakage"] += leakage
            rows["sram_switching"] += switching
        elif instance in clock_cells:
            rows["clock"] += total
        elif instance in registers:
            rows["registers"] += total
        elif HOLD_NAMES.match(instance):
            rows["hold"] += total
        else:
            rows["logic"] += total

    report = json.loads(report_file.read_text())
    try:
        measured = figure(report, "power_mw")
    except KeyError:
        return fail(f"{report_file} has no power figure power_mw")
    summed = sum(rows.values())
    if abs(summed - measured) > 0.005 * measured:
        return fail(f"rows add up to {summed:.3f} mW against signoff's {measured:.3f} mW")

    print(f"power_breakdown: {macros} SRAM macros, signoff's total {measured:.3f} mW")
    labels = {
        "fixed": "SRAM fixed adder (power.macro_mw)",
        "sram_internal": "SRAM internal (clock pins and other pins)",
        "sram_leakage": "SRAM leakage",
        "sram_switching": "SRAM output nets",
        "clock": "clock tree, clock gates and SRAM taps",
        "registers": "registers",
        "logic": "logic",
        "hold": "hold cells",
    }
    for key, label in labels.items():
        print(f"  {label:<44} {rows[key]:9.3f} mW")
    print(f"  {'total':<44} {summed:9.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
