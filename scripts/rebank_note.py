#!/usr/bin/env python3
# ==============================================================================
# rebank_note.py : rebank note from the routed engine and top
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
ENGINE_RESULTS = ROOT / "build/engine/results/asap7/dtf_engine/base"
TOP_RESULTS = ROOT / "build/top/results/asap7/dtf_top/base"
ENGINE_CONFIG = ROOT / "flow/engine/config.mk"
ENGINE_SDC = ROOT / "constraints/dtf_engine_func.sdc"
SIGNOFF_ENGINE_REPORT = ROOT / "build/signoff/dtf_engine/report.json"

LAYERS = 4
ENGINES = 8
HALVES = ("low", "high")
HALF_BITS = {"low": "63:0", "high": "127:64"}
MACRO = re.compile(r"^g_layer\[(\d)\]\.u_layer_unit/u_ram/u_(low|high)/u_macro$")

# Orientations that keep the axes, as signs of x and y
FLIPS = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
ORIENTS = {signs: name for name, signs in FLIPS.items()}


def fail(message):
    sys.exit(f"rebank note: FAIL, {message}")


def flow_variable(name):
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
         f"DESIGN_CONFIG={ENGINE_CONFIG}", f"print-{name}"],
        cwd=ROOT, capture_output=True, text=True)
    match = re.search(rf"^{name}: (.*)$", result.stdout, re.MULTILINE)
    if result.returncode or not match or not match.group(1).split():
        fail(f"{name} not read from the flow ({result.stderr.strip()})")
    return match.group(1).split()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# The SPEF header holds the date of the extraction, so the checksum starts at
# the name map, or at the first net where the file has no name map. The same
# parasitics then give the same checksum on every rebuild.
def spef_digest(path):
    sha = hashlib.sha256()
    start = None
    with open(path, "rb") as source:
        for line in source:
            if start is None:
                marker = line.split(maxsplit=1)[0] if line.strip() else b""
                if marker not in (b"*NAME_MAP", b"*D_NET"):
                    continue
                start = marker.decode()
            sha.update(line)
    if start is None:
        fail(f"{path} has no *NAME_MAP and no *D_NET line")
    return sha.hexdigest(), start


# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------
def run_session(engine_results, top_results, work):
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       REBANK_LIBERTY=" ".join(flow_variable("SLOW_LIB_FILES")),
                       REBANK_ENGINE_ODB=str(engine_results / "6_final.odb"),
                       REBANK_ENGINE_SPEF=str(engine_results / "6_final.spef"),
                       REBANK_SDC=str(ENGINE_SDC),
                       REBANK_TOP_ODB=str(top_results / "6_final.odb"))
    start = time.time()
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(ROOT / "scripts/rebank_note.tcl")],
        cwd=work, env=environment, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "rebank_note.log").write_text(log)
    return log, result.returncode, time.time() - start


def parse(log):
    facts = {"macros": {}, "engines": [], "problems": []}
    for line in log.splitlines():
        if re.search(r"\[(ERROR|WARNING) (STA|ORD|ODB)-\d+\]|^Error", line):
            facts["problems"].append(line.strip())
        match = re.match(r"^rebank: (\S+) ?(.*)$", line)
        if not match:
            continue
        key, rest = match.groups()
        fields = dict(re.findall(r"(\w+)=(\S+)", rest))
        name = fields.get("name")
        if key == "missing":
            facts["problems"].append(f"missing file {fields['file']}")
        elif key in ("annotation", "die"):
            facts[key] = fields
        elif key == "engine" and name is None:
            facts["setup_ps"] = float(fields["setup_ps"])
        elif key == "engine":
            facts["engines"].append(fields)
        elif key == "macro":
            facts["macros"].setdefault(name, {}).update(fields)
        elif key in ("request", "data", "pins"):
            facts["macros"].setdefault(name, {})[key] = fields
        elif key == "macros":
            facts["macro_count"] = int(fields["count"])
        elif key == "done":
            facts["done"] = True
        else:
            facts["problems"].append(f"unparsed line: {line}")
    return facts


def judge(facts, returncode):
    faults = list(facts["problems"])
    if returncode:
        faults.append(f"session ended with code {returncode}")
    if not facts.get("done"):
        faults.append("session did not finish")
    annotation = facts.get("annotation")
    if not annotation or "unannotated" not in annotation:
        faults.append("parasitic annotation not read")
    elif int(annotation["unannotated"]) or int(annotation["partial"]):
        faults.append(f"{annotation['unannotated']} unannotated and {annotation['partial']} partially "
                      "annotated nets")
    if "setup_ps" not in facts:
        faults.append("engine setup slack not read")
    pairs = {}
    for name, fields in facts["macros"].items():
        match = MACRO.match(name)
        if not match:
            faults.append(f"256x64 macro outside a layer RAM pair: {name}")
            continue
        layer, half = int(match.group(1)), match.group(2)
        pins = fields.get("pins", {})
        if pins.get("requests") != "9" or pins.get("data") != "64":
            faults.append(f"{name}: {pins.get('requests')} address and enable pins and {pins.get('data')} "
                          "read data pins, not 9 and 64")
        for side in ("request", "data"):
            if fields.get(side, {}).get("slack_ps", "none") == "none":
                faults.append(f"{name}: no {side} path")
        if fields.get("orient") not in FLIPS:
            faults.append(f"{name}: orientation {fields.get('orient')} not handled")
        pairs.setdefault(layer, {})[half] = fields
    if facts.get("macro_count") != 2 * LAYERS or sorted(pairs) != list(range(LAYERS)) \
            or any(sorted(halves) != sorted(HALVES) for halves in pairs.values()):
        faults.append(f"expected {LAYERS} pairs of fakeram_256x64, found {facts.get('macro_count')} macros")
    if len(facts["engines"]) != ENGINES:
        faults.append(f"{len(facts['engines'])} engine placements in the top, not {ENGINES}")
    for engine in facts["engines"]:
        if engine["orient"] not in FLIPS:
            faults.append(f"{engine['name']}: orientation {engine['orient']} not handled")
    return pairs, faults


# ------------------------------------------------------------------------------
# Placement on the die
# ------------------------------------------------------------------------------
def on_die(engine, fields):
    ex, ey = float(engine["x"]), float(engine["y"])
    width, height = float(engine["width"]), float(engine["height"])
    sx, sy = FLIPS[engine["orient"]]
    xs = [ex + (x if sx > 0 else width - x) for x in (float(fields["x"]), float(fields["x2"]))]
    ys = [ey + (y if sy > 0 else height - y) for y in (float(fields["y"]), float(fields["y2"]))]
    mx, my = FLIPS[fields["orient"]]
    return min(xs), min(ys), max(xs), max(ys), ORIENTS[(sx * mx, sy * my)]


# ------------------------------------------------------------------------------
# Note
# ------------------------------------------------------------------------------
def table(header, rows):
    columns = [header] + rows
    widths = [max(len(row[index]) for row in columns) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def heading(text):
    rule = "-" * (len(text) + 2)
    return f"{rule}\n{text}\n{rule}"


# Paragraphs are filled again after the figures are put in; tables, titles
# and comments are left as they are.
def refill(text):
    blocks = []
    for block in text.split("\n\n"):
        lines = block.split("\n")
        prose = all(line and line[0] not in "=-. " and not re.match(r"^[=-]+$", line) for line in lines)
        blocks.append(textwrap.fill(" ".join(lines), 79, break_on_hyphens=False, break_long_words=False)
                      if prose else block)
    return "\n\n".join(blocks)


def plain(name):
    return f"``{name}``"


def short(pin):
    return plain(re.sub(r"^g_layer\[\d\]\.u_layer_unit/", "", pin))


def signed(value):
    return f"{float(value):+.1f}"


def write_note(out, pairs, facts, arguments, checksums, spef_start, signoff_setup):
    engine_run, top_run = arguments.engine_run, arguments.top_run
    engines = sorted(facts["engines"], key=lambda engine: engine["name"])
    die = facts["die"]

    placement_rows = []
    for layer in range(LAYERS):
        for half in HALVES:
            fields = pairs[layer][half]
            placement_rows.append([str(layer), half, HALF_BITS[half], plain(f"g_layer[{layer}]/u_{half}"),
                                   f"{float(fields['x']):.3f}, {float(fields['y']):.3f}",
                                   f"{float(fields['x2']) - float(fields['x']):.2f} x "
                                   f"{float(fields['y2']) - float(fields['y']):.2f}",
                                   fields["orient"]])

    die_rows = []
    for engine in engines:
        for layer in range(LAYERS):
            low = on_die(engine, pairs[layer]["low"])
            high = on_die(engine, pairs[layer]["high"])
            die_rows.append([plain(engine["name"]), engine["orient"], str(layer),
                             f"{min(low[0], high[0]):.3f}, {min(low[1], high[1]):.3f}",
                             f"{max(low[2], high[2]):.3f}, {max(low[3], high[3]):.3f}",
                             low[4], high[4]])

    slack_rows = []
    difference_rows = []
    worst = {"request": None, "data": None}
    for layer in range(LAYERS):
        for half in HALVES:
            fields = pairs[layer][half]
            slack_rows.append([str(layer), half,
                               signed(fields["request"]["slack_ps"]), short(fields["request"]["start"]),
                               short(fields["request"]["end"]),
                               signed(fields["data"]["slack_ps"]), short(fields["data"]["end"])])
            for side in worst:
                value = float(fields[side]["slack_ps"])
                if worst[side] is None or value < worst[side][0]:
                    worst[side] = (value, layer, half)
        difference_rows.append([str(layer)] + [
            signed(float(pairs[layer]["high"][side]["slack_ps"]) - float(pairs[layer]["low"][side]["slack_ps"]))
            for side in ("request", "data")])

    request_worst, data_worst = worst["request"], worst["data"]
    session_setup = facts["setup_ps"]
    if signoff_setup is None:
        cross_check = ("No sign-off report of the same database was found, so this figure was not compared "
                       "with sign-off.")
    else:
        cross_check = (f"Sign-off read {signoff_setup:+.1f} ps for the same database on its own extraction.")

    text = f"""\
..
   ============================================================================
   rebank.rst : layer RAM rebank, pair placement and read-path slack
   ============================================================================

..
   Generated by make rebank-note (scripts/rebank_note.py) from the routed
   databases. Edit the script and run the target again, not this file.

=====================================
Downstream Track Finder: Rebank Note
=====================================

{heading("1 Change")}

The SRAM release in use withdraws ``fakeram_256x128``, the macro that held the
hit words of one fiber x-layer. Each layer now stores its 256 words of 128 bits
in a pair of ``fakeram_256x64`` split by width. The split of a word is given in
the following table. Each hit takes 32 bits, with its valid bit in bit 31 and
its x in bits 15:0.

=====  ==================  =========  ============
Half   Instance            Word bits  Contents
=====  ==================  =========  ============
low    ``u_ram/u_low``     63:0       hits 0 and 1
high   ``u_ram/u_high``    127:64     hits 2 and 3
=====  ==================  =========  ============

Both halves of a pair take the same address ``{{slot[1:0], word[5:0]}}``, chip
enable and write strobe from one set of registers in stage 6 of the hypothesis
chain. A hit write goes to both halves in the issue bubble left for it, and a
read reaches both at the same edge. The depth and the single port are those of
the withdrawn macro, so a read still takes one macro cycle. Each half's 64 bits
feed two of the four stage 8 differences on their own, so no stage merges the
halves. The chain from issue to the best-register update therefore stays at 16
cycles and the best compare and select at one cycle, as the block
specification gives them (*Downstream Track Finder: Block Specification*,
sections 5.3 and 6). The cost of the change is placement: eight
``fakeram_256x64`` in place of the four withdrawn macros of an engine, and the address and
enable nets each drive two macros.

{heading("2 Placement in an Engine")}

The pairs stand in the engine's two macro columns, layers 0 and 1 in the west
column and layers 2 and 3 in the east column, with each low half below its
high half. The two halves of a pair are mirror images about their common edge,
and the pins of both face the core. The placement of each half in the routed
engine of run {engine_run} is given in the following table, as the lower left
corner in the engine's coordinates (um). Instance names are short for
``g_layer[L].u_layer_unit/u_ram/u_HALF/u_macro``.

{table(["Layer", "Half", "Bits", "Instance", "Location (um)", "Size (um)", "Orientation"], placement_rows)}

{heading("3 Placement on the Die")}

Every engine instance is the same routed layout, so each of its pairs sits at
the engine's location transformed by the engine's orientation. The 32 pairs of
the top of run {top_run} are given in the following table, with the lower left
and upper right corners of each pair on the die ({float(die['width']):.3f} x
{float(die['height']):.3f} um) and the orientation of each half there.

{table(["Engine", "Engine orientation", "Layer", "Lower left (um)", "Upper right (um)", "Low half", "High half"], die_rows)}

{heading("4 Read-Path Slack")}

The read path of a half has two parts. The request part runs from the stage 6
registers to the macro's address and chip enable pins. The data part runs from
the macro's read data pins through the stage 8 differences into the registers
that feed the closest-of-four compare. The worst setup slack of each part at
the slow corner with extracted parasitics is given in the following table, with
the path's start and end. Every figure in this section rests on the
typical-only fakeram views with their 10% derate, so every figure is an
estimate (run {engine_run}). The paths lie inside the engine, so the figures
hold for all eight engine instances. Pin names are short for
``g_layer[L].u_layer_unit/...``.

{table(["Layer", "Half", "Request (ps)", "Request start", "Request end", "Data (ps)", "Data end"], slack_rows)}

The difference between the halves of each pair, high half less low half, is
given in the following table (estimates, run {engine_run}).

{table(["Layer", "Request (ps)", "Data (ps)"], difference_rows)}

The worst request slack is {request_worst[0]:+.1f} ps, in the {request_worst[2]} half of
layer {request_worst[1]}, and the worst data slack is {data_worst[0]:+.1f} ps, in the
{data_worst[2]} half of layer {data_worst[1]} (estimates). The worst setup slack of
the whole engine in the same session is {session_setup:+.1f} ps. {cross_check}

{heading("5 Source of the Figures")}

The figures were read by OpenSTA inside OpenROAD at the slow corner (SS,
0.63 V, 100 C) with the flow's slow Liberty files and the fakeram views. The
functional constraints of the engine were read as sign-off reads them, with
``scan_en`` held low, propagated clocks and on-chip variation, so the 10%
derate of the fakeram cells and the 5% derate of every other cell and net
apply. The parasitics are those that the flow extracted at the end of the run.
Hold, the fast corner and the shift mode were not read for this note. The
inputs are given in the following table. The SPEF's checksum is taken from its
``{spef_start}`` line on, without the header above it, whose ``*DATE`` line
changes with every extraction.

{table(["Input", "Run", "SHA-256 (first 16)"], checksums)}
"""
    out.write_text(refill(text))


def main():
    parser = argparse.ArgumentParser(description="Write the rebank note from the routed databases.")
    parser.add_argument("--engine-results", type=Path, default=ENGINE_RESULTS)
    parser.add_argument("--top-results", type=Path, default=TOP_RESULTS)
    parser.add_argument("--engine-run", required=True, help="run that built the engine database")
    parser.add_argument("--top-run", required=True, help="run that built the top database")
    parser.add_argument("--work", type=Path, default=ROOT / "build/rebank")
    parser.add_argument("--out", type=Path, default=ROOT / "doc/rebank.rst")
    arguments = parser.parse_args()

    inputs = [arguments.engine_results / "6_final.odb", arguments.engine_results / "6_final.spef",
              arguments.top_results / "6_final.odb", ENGINE_SDC]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        fail(f"missing file {', '.join(missing)}")

    log, returncode, seconds = run_session(arguments.engine_results, arguments.top_results,
                                           arguments.work.resolve())
    facts = parse(log)
    pairs, faults = judge(facts, returncode)
    if faults:
        for fault in faults[:20]:
            print(f"rebank note: {fault}")
        fail(f"{len(faults)} faults, see {arguments.work / 'rebank_note.log'}")

    spef_sum, spef_start = spef_digest(inputs[1])
    runs = [arguments.engine_run, arguments.engine_run, arguments.top_run, "constraints"]
    names = ["engine 6_final.odb", f"engine 6_final.spef from ``{spef_start}``", "top 6_final.odb",
             "engine functional SDC"]
    sums = [digest(inputs[0]), spef_sum, digest(inputs[2]), digest(inputs[3])]
    checksums = [[name, run, f"``{value[:16]}``"] for name, run, value in zip(names, runs, sums)]

    # Sign-off's figure counts only when it read this very database.
    signoff_setup = None
    if SIGNOFF_ENGINE_REPORT.is_file():
        report = json.loads(SIGNOFF_ENGINE_REPORT.read_text())
        recorded = {value for key, value in report.get("inputs", {}).items() if key.endswith("6_final.odb")}
        if sums[0] in recorded and "setup_slack_func_SS_ns" in report.get("figures", {}):
            signoff_setup = 1000.0 * report["figures"]["setup_slack_func_SS_ns"]

    write_note(arguments.out, pairs, facts, arguments, checksums, spef_start, signoff_setup)
    print(f"rebank note: {arguments.out} written from {arguments.engine_run} and {arguments.top_run} "
          f"({seconds:.0f} s)")


if __name__ == "__main__":
    main()
