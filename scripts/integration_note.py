#!/usr/bin/env python3
# ==============================================================================
# integration_note.py : integration notes from a release build
# ==============================================================================

import argparse
import hashlib
import json
import math
import re
import sys
import textwrap
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

from signoff_all import items_of

ROOT = Path(__file__).resolve().parent.parent
DESIGNS = {"engine": "dtf_engine", "top": "dtf_top"}
ENGINES = 8
SHIFT_MHZ = 100

# Chain 34 is the top's link chain (Downstream Track Finder: Block
# Specification, section 9).
LINK_CHAIN = 34

PIN_GROUPS = [
    ("``lnk_data``, ``lnk_valid``", ["lnk_data", "lnk_valid"]),
    ("``clk_core``, ``clk_link``", ["clk_core", "clk_link"]),
    ("``rst_core_n``, ``rst_link_n``", ["rst_core_n", "rst_link_n"]),
    ("``scan_en``", ["scan_en"]),
    ("``scan_in``, ``scan_out``", ["scan_in", "scan_out"]),
    ("``trk_*``", ["trk_data", "trk_valid", "trk_eoe"]),
]


def fail(message):
    sys.exit(f"integration note: FAIL, {message}")


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def text_of(path):
    if not path.is_file():
        fail(f"missing {shown(path)}")
    return path.read_text(errors="replace")


# ------------------------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------------------------
class Report:
    def __init__(self, path, design):
        try:
            self.data = json.loads(text_of(path))
        except json.JSONDecodeError as error:
            fail(f"{shown(path)} is not JSON ({error})")
        self.path = path
        if self.data.get("name") != design:
            fail(f"{shown(path)} is a run of {self.data.get('name')}, not {design}")
        self.verdict = self.data.get("verdict", "no verdict")

    def figure(self, name):
        value = self.data.get("figures", {}).get(name)
        if value is None:
            fail(f"{shown(self.path)} has no figure {name}")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{shown(self.path)} figure {name} is not a number: {value!r}")
        return float(value)

    def notes(self, check):
        return self.data.get("checks", {}).get(check, {}).get("notes", [])


def power_sources(report):
    for note in report.notes("ir"):
        points = dict(re.findall(r"\b(VDD|VSS) at the (\d+) points of power\.sources", note))
        if len(points) == 2:
            return {net: int(count) for net, count in points.items()}
    fail(f"{shown(report.path)} gives no feed point count of VDD and VSS in the notes of ir")


# ------------------------------------------------------------------------------
# make signoff items and the own checks
# ------------------------------------------------------------------------------
SUMMARY_LINE = re.compile(r"^(?P<name>\S.*?)\s+(?P<result>PASS|FAIL(?: \(.*\))?)\s+(?P<seconds>\d+) s(?:\s+\S+)?$")


def read_summary(path):
    names = [item[0] for item in items_of("make")] + ["total"]
    found = {}
    for line in text_of(path).splitlines():
        match = SUMMARY_LINE.match(line.strip())
        if not match:
            fail(f"{shown(path)}: unparsed line '{line}'")
        found[match.group("name")] = (match.group("result"), int(match.group("seconds")))
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{shown(path)} has no line for {', '.join(missing)}")
    return {name: found[name] for name in names}


CHAIN_LINE = re.compile(r"^\s*(\d+)\s+(\d+)\s+(yes|no)\s+(\d+)\s+(pass|FAIL)$")


def chain_lengths(path):
    lengths = {}
    for line in text_of(path).splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        fail(f"{shown(path)} lists no chain lengths")
    missing = sorted(set(range(max(lengths) + 1)) - set(lengths))
    if missing:
        fail(f"{shown(path)} gives no length of chain {', '.join(map(str, missing))}")
    return lengths


FLAT_LINE = re.compile(r"^(func|shift) (slow|fast): setup ([+-]\d+\.\d+) ps .*, hold ([+-]\d+\.\d+) ps .*: "
                       r"(PASS|FAIL.*)$")


def flat_timing(path):
    sessions = {}
    verdict = None
    for line in text_of(path).splitlines():
        match = FLAT_LINE.match(line)
        if match:
            sessions[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
        elif line.startswith("flat timing: "):
            verdict = line.removeprefix("flat timing: ")
    missing = [f"{mode} {corner}" for mode in ("func", "shift") for corner in ("slow", "fast")
               if (mode, corner) not in sessions]
    if missing or verdict is None:
        fail(f"{shown(path)}: no session line for {', '.join(missing) or 'none'}"
             f"{'' if verdict else ', no verdict line'}")
    return sessions, verdict


def targets(path):
    skew, insertion, verdict = {}, None, None
    for line in text_of(path).splitlines():
        if match := re.match(r"^clock skew top (slow|fast): .*, skew (\d+\.\d+) ps .*: (PASS|FAIL)$", line):
            skew[match.group(1)] = float(match.group(2))
        elif match := re.match(r"^clock insertion engine: .* max (\d+\.\d+) ps .*: (PASS|FAIL)$", line):
            insertion = float(match.group(1))
        elif match := re.match(r"^targets: (PASS|FAIL)", line):
            verdict = line.removeprefix("targets: ")
    if len(skew) != 2 or insertion is None or verdict is None:
        fail(f"{shown(path)}: the top's skew at both corners, the engine's insertion or the verdict is not read")
    return skew, insertion, verdict


# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
def read_manifest(path):
    rows = [line.split() for line in text_of(path).splitlines() if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:3] != ["file", "bytes", "sha256"]:
        fail(f"{shown(path)} has no header row")
    header = rows[0]
    entries = {}
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"{shown(path)}: unparsed row '{' '.join(row)}'")
        entries[row[0]] = dict(zip(header, row))
    for name in ("dtf_engine.gds", "dtf_top.gds", "dtf_top.lef"):
        if name not in entries:
            fail(f"{shown(path)} does not list {name}")
    return entries


def read_lef(path):
    words = re.sub(r"#.*", "", text_of(path)).split()
    size, pins, index = None, {}, 0
    while index < len(words):
        word = words[index]
        if word == "SIZE":
            size = float(words[index + 1]), float(words[index + 3])
            index += 4
        elif word == "PIN":
            name, index = words[index + 1], index + 2
            pin = {"use": "SIGNAL", "rects": []}
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "USE":
                    pin["use"] = words[index + 1]
                elif words[index] == "RECT":
                    index += 3 if words[index + 1] == "MASK" else 1
                    pin["rects"].append([float(value) for value in words[index:index + 4]])
                index += 1
            pins[name] = pin
            index += 2
        else:
            index += 1
    if size is None or not pins:
        fail(f"{shown(path)}: no SIZE or no PIN read")
    return size, pins


def pin_table(size, pins, lef):
    width, height = size
    placed = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            fail(f"{shown(lef)}: pin {name} has no shape")
        x = sum((rect[0] + rect[2]) / 2 for rect in pin["rects"]) / len(pin["rects"])
        y = sum((rect[1] + rect[3]) / 2 for rect in pin["rects"]) / len(pin["rects"])
        edges = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(edges, key=edges.get)
        placed[name] = (edge, y if edge in ("west", "east") else x)

    rows, grouped = [], set()
    for title, ports in PIN_GROUPS:
        members = {name: placed[name] for name in placed if re.sub(r"\[\d+\]$", "", name) in ports}
        if not members:
            fail(f"{shown(lef)} has no pin of {', '.join(ports)}")
        grouped |= members.keys()
        edges = " and ".join(sorted({edge for edge, _ in members.values()}))
        if len(members) <= 2:
            ordered = sorted(members, key=lambda name: ports.index(re.sub(r"\[\d+\]$", "", name)))
            where = " and ".join(f"{members[name][1]:.1f}" for name in ordered)
        else:
            along = [position for _, position in members.values()]
            where = f"{min(along):.1f} to {max(along):.1f}"
        rows.append([title, str(len(members)), edges, where])
    stray = sorted(set(placed) - grouped)
    if stray:
        fail(f"{shown(lef)}: pins outside the known groups: {', '.join(stray[:5])}")
    rows.append(["``VDD``, ``VSS``", "", "top", "M9 stripes over the whole block"])
    return rows


# ------------------------------------------------------------------------------
# Document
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


# Paragraphs and list items are filled again after the figures are put in.
# Tables, titles, comments and indented blocks are left as they are.
def refill(text):
    blocks = []
    for block in text.split("\n\n"):
        lines = block.split("\n")
        if block.startswith("* "):
            items = re.split(r"\n(?=\* )", block)
            blocks.append("\n".join(textwrap.fill(" ".join(item.split()), 79, subsequent_indent="  ",
                                                  break_on_hyphens=False, break_long_words=False)
                                    for item in items))
        elif all(line and line[0] not in "=-. " and not line.startswith("* ") for line in lines):
            blocks.append(textwrap.fill(" ".join(lines), 79, break_on_hyphens=False, break_long_words=False))
        else:
            blocks.append(block)
    return "\n\n".join(blocks)


# Rounded half up from the figure as written, as the run records round it.
# Binary rounding would print 17.845 ps as +17.84.
def ps(value_ns, places=2, sign=True):
    value = Decimal(repr(1000.0 * value_ns)).quantize(Decimal(10) ** -places, rounding=ROUND_HALF_UP)
    return f"{value:+}" if sign else f"{value}"


def lengths_text(values):
    return " or ".join(f"{value:,}" for value in sorted(set(values)))


def write_note(out, facts):
    run, commit = facts["run"], facts["commit"]
    engine, top = facts["engine"], facts["top"]
    summary = facts["summary"]
    sessions, flat_verdict = facts["flat"]
    skew, insertion, targets_verdict = facts["targets"]
    engine_chains, top_chains = facts["chains"]

    items = [name for name in summary if name != "total"]
    missed = [f"{name} ({summary[name][0]})" for name in items if summary[name][0] != "PASS"]
    whole = not missed and summary["total"][0] == "PASS" and engine.verdict == top.verdict == "PASS"
    if whole:
        verdict = (f"Both levels were signed off in one ``make signoff`` run, {run}, on the flow of commit "
                   f"{commit}: SIGNOFF PASS at both levels, and each of the {len(items)} items in its "
                   f"summary passed (the invocation that wrote the summary took {summary['total'][1]:,} s; "
                   f"a stage found up to date by its key takes seconds).")
    else:
        verdict = (f"The ``make signoff`` run {run}, on the flow of commit {commit}, did not pass whole. "
                   f"The engine's sign-off gave SIGNOFF {engine.verdict} and the top's SIGNOFF {top.verdict}, "
                   f"and the items that missed are listed in section 9.")

    per_engine = len(engine_chains)
    top_core = sorted(chain for chain in top_chains if chain >= ENGINES * per_engine and chain != LINK_CHAIN)
    if LINK_CHAIN not in top_chains or not top_core:
        fail(f"the top's scan flush log lists no core chain or no link chain {LINK_CHAIN}")
    chain_rows = [
        [f"0 to {ENGINES * per_engine - 1}", "``clk_core``", lengths_text(engine_chains.values()), run],
        [", ".join(str(chain) for chain in top_core), "``clk_core``",
         lengths_text(top_chains[chain] for chain in top_core), run],
        [str(LINK_CHAIN), "``clk_link``", f"{top_chains[LINK_CHAIN]:,}", run],
    ]
    longest = max(list(engine_chains.values()) + [top_chains[chain] for chain in top_core + [LINK_CHAIN]])

    def arrival(clock):
        values = {corner: top.figure(f"clock_arrival_{clock}_func_{corner}_ns") for corner in ("SS", "TT", "FF")}
        return f"{ps(values['SS'], 1, False)} ps (TT {ps(values['TT'], 1, False)}, FF {ps(values['FF'], 1, False)})"

    signoff, checks = f"{run}, sign-off", f"{run}, targets check"
    figure_rows = [
        ["Block outline", f"{top.figure('die_width_um'):.3f} x {top.figure('die_height_um'):.3f} um", signoff],
        ["``clk_core`` insertion to the mean register", arrival("clk_core"), signoff],
        ["``clk_link`` insertion to the mean register", arrival("clk_link"), signoff],
        ["``clk_core`` skew among the top's registers",
         f"{skew['slow']:.1f} ps (FF {skew['fast']:.1f})", checks],
        ["Port skew, worst corner, top / engine",
         f"{ps(top.figure('port_skew_ns'), 1, False)} ps / {ps(engine.figure('port_skew_ns'), 1, False)} ps", signoff],
        ["Engine ``clk_core`` insertion from its pin", f"at most {insertion:.1f} ps", checks],
        ["IR drop, top share, worse rail", f"{top.figure('ir_drop_pct'):.2f}%", signoff],
        ["IR drop, engine share, worse rail", f"{engine.figure('ir_drop_pct'):.2f}%", signoff],
        ["Power, whole block, TT, workload", f"{top.figure('power_mw'):.1f} mW", signoff],
        ["Power, one engine, TT, workload", f"{engine.figure('power_mw'):.1f} mW", signoff],
        ["Setup slack, top / engine",
         f"{ps(top.figure('setup_slack_ns'))} ps / {ps(engine.figure('setup_slack_ns'))} ps", signoff],
        ["Hold slack, worst mode and corner, top / engine",
         f"{ps(top.figure('hold_slack_ns'))} ps / {ps(engine.figure('hold_slack_ns'))} ps", signoff],
        ["Setup slack at SS, flat (func)", f"{sessions[('func', 'slow')][0]:+.2f} ps", f"{run}, flat timing"],
        ["Hold slack at FF, flat (func / shift)",
         f"{sessions[('func', 'fast')][1]:+.2f} ps / {sessions[('shift', 'fast')][1]:+.2f} ps", f"{run}, flat timing"],
    ]

    open_items = []
    if missed:
        open_items.append(f"* The items of run {run} that did not pass: {', '.join(missed)}.")
    if not flat_verdict.startswith("PASS") or not targets_verdict.startswith("PASS"):
        open_items.append(f"* Flat timing gave {flat_verdict} and the targets check {targets_verdict}.")
    flat_hold = min(sessions[(mode, "fast")][1] for mode in ("func", "shift"))
    open_items.append(
        f"* Flat hold at the fast corner is {flat_hold:+.2f} ps, while the top's own sign-off on the engine "
        f"views reads {ps(top.figure('hold_slack_ns'))} ps. The views give the engine's clock insertion as one "
        "range, and the flat run sees each flop's own.")
    open_items += [
        "* The SRAM views are typical only and carry a 10% derate. Every timing figure that rests on them, "
        "including the engine's Liberty views, is an estimate.",
        "* The kit has a single extraction rule set, so the three SPEF files of a level hold the same parasitics.",
        "* The top's Liberty views carry no setup check on the scan inputs, because the functional constraints "
        "leave it to the shift mode.",
        "* The SDC files name the reference register chosen at the slow corner. Sign-off chooses it again at "
        "each corner.",
    ]
    sources = facts["sources"]

    text = f"""\
..
   ============================================================================
   integration.rst : placing and connecting the block in the chip
   ============================================================================

..
   Generated by make integration-note (scripts/integration_note.py) from the
   build of run {run}. Edit the script and run the target again,
   not this file.

==============================================
Downstream Track Finder: Integration Notes
==============================================

{heading("1 Design")}

The downstream track finder is handed to chip integration as one hard block,
``dtf_top``, which holds eight instances of the hardened partition
``dtf_engine``. Events enter on the west edge as two 144-bit beats per
``clk_link`` cycle and track records leave on the east edge at ``clk_core``.
The function, the clocks and the resets are specified in *Downstream Track
Finder: Block Specification*, and every port, format and ordering rule in
*Downstream Track Finder: Interface*.

{verdict} The hand-off views are written from that run's routed databases. The
figures are collected in section 8, with the run that gave them, and the open
items are listed in section 9.

{heading("2 Placement")}

The block is a rectangle, wider west to east than north to south, with its
signal pins on M4 at the west and east edges. The outline and the pin layers
are those of the top's LEF view. The engines stand in two rows of four inside
the block, and the block's own logic lies in a west strip, an east strip and
the spine channel between the rows (*Downstream Track Finder: Block
Specification*, section 10.2). The block may be placed in any orientation that
keeps the west edge toward the link aggregator and the east edge toward the
decision unit, because both the input stream and the results cross the die
west to east.

The pins are grouped by edge as given in the following table, from the top's
LEF view of run {run}.

{table(["Ports", "Pins", "Edge", "Position along the edge (um)"], facts["pins"])}

No chip signal may be routed over the block on M1 to M9, because the LEF view
blocks every layer. M8 and M9 carry only the block's supply grid.

{heading("3 Clocks")}

``clk_core`` (1.002 GHz) and ``clk_link`` (501 MHz) must come from the same
PLL with their rising edges aligned at the block's two clock pins, so that
every second core edge is a link edge. The block treats every transfer between
the two clocks as synchronous and times it at one core period. The chip's tree
must therefore deliver both clocks to the two pins with the same arrival and
with no more skew between them than the 8 ps of hold uncertainty that the
constraints carry. No other clock enters the block.

Each clock pin drives a tree inside the block. The core tree reaches the
engines' clock pins, and the link tree is built to the core tree's insertion at
the gearbox by delay at its root (*Downstream Track Finder: Block
Specification*, section 7). The insertion of each tree, from the block's pin to
the mean arrival at its registers, is given in section 8. The port budgets of
section 5 are measured from that mean arrival, so the chip's registers that
launch ``lnk_`` data and capture ``trk_`` data must be clocked with the same
insertion, or the difference must be taken from the budgets.

The Liberty views carry the insertion inside their arcs, with a source latency
of zero at the clock pins, so a chip-level timer that reads them sees the
block's clock pins as the reference.

{heading("4 Resets")}

``rst_core_n`` and ``rst_link_n`` are asynchronous and active low. Each reaches
only its own two-flop synchronizer beside the west pins, and the wire from the
pin to the first flop is bounded at 500 ps in the constraints. The minimum
lengths are given in the following table (*Downstream Track Finder: Block
Specification*, section 8.3).

==============  ===============================  =====================================
Reset           Minimum low time                 Domain cleared
==============  ===============================  =====================================
``rst_core_n``  2 ``clk_core`` cycles, 1.996 ns  top core logic and all eight engines
``rst_link_n``  2 ``clk_link`` cycles, 3.992 ns  link capture registers and the toggle
==============  ===============================  =====================================

Both clocks must run while a reset is low. The order of assertion and release
is free, and either reset may be asserted alone in mid-traffic with the
outcome given in *Downstream Track Finder: Interface*, section 9. At power-up
both resets must be held low for at least their minimum length after both clocks
have started. The SRAM contents are not cleared by either reset.

{heading("5 Port Budgets")}

The block was closed against the budgets given in the following table. Each
input delay is counted from the clock edge at the register nearest the mean
arrival of its clock inside the block, and each output delay to that edge. The
chip's side must deliver an input within the input delay and take an output
no sooner than the output delay before the next edge.

==================  ======  ============  ============  ============  =====================
Ports               Mode    Clock         Input delay   Output delay  Driver and load
==================  ======  ============  ============  ============  =====================
``lnk_*``           func    ``clk_link``  900 ps                      ``BUFx4_ASAP7_75t_R``
``trk_*``           func    ``clk_core``                550 ps        10 fF
``scan_*[34]``      func    ``clk_link``  900 ps        550 ps        ``BUFx4_ASAP7_75t_R``,
                                                                      10 fF
other ports         func    ``clk_core``  900 ps        550 ps        ``BUFx4_ASAP7_75t_R``,
                                                                      10 fF
all ports           shift   own chain     3.0 ns        3.0 ns        ``BUFx4_ASAP7_75t_R``,
                                                                      10 fF
==================  ======  ============  ============  ============  =====================

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driving it and every output
with 10 fF of load. A stronger driver or a smaller load is safe, and a weaker
driver or a larger load must be checked with the Liberty views. The resets are
bounded as given in section 4, and the scan ports carry a setup check only in
the shift mode.

{heading("6 Scan")}

Full scan has 35 chains, each with one ``scan_in`` and one ``scan_out`` pin, in
the shift mode at 100 MHz on the functional clock pins. Chain ``4s + c`` is
chain ``c`` of engine ``s``, chains 32 and 33 are the top's core chains and
chain 34 is the top's link chain (*Downstream Track Finder: Block
Specification*, section 9). The chain lengths are given in the following
table, from the scan shift runs of run {run}.

{table(["Chains", "Clock", "Flops each", "Run"], chain_rows)}

The longest chain needs {longest:,} shift cycles, {longest / SHIFT_MHZ:.2f} us at {SHIFT_MHZ} MHz. ``scan_en``
is static. It is held low in functional operation and high for the whole
shift, and it is also the test enable of every clock gate. Both modes hold
``scan_en`` at a constant (0 in func, 1 in shift), so no sign-off session times
a change of it. Both clocks run at 10 ns with their rising edges aligned during
shift.

{heading("7 Power")}

The block's supply pins ``VDD`` and ``VSS`` are stripes on M9 across the
whole block, as the top's LEF view gives them. The grid runs from these
stripes through M8 and M7 to the engines' M6 pins and the top's rails
(*Downstream Track Finder: Block Specification*, section 11). The chip must
feed both nets at the bump points that the block's sign-off assumes. These are
written from the floorplan by ``make top-power-sources`` into
``signoff/dtf_top_power.toml``. The sign-off of run {run} fed {sources['VDD']} points for ``VDD``
and {sources['VSS']} for ``VSS``.

The static IR-drop limit of 3% per rail is shared between the levels, 1.5% for
the engine from its M6 pins to its rails and 1.5% for the top from the bumps to
the engines' M6 pins and its own cells. Every SRAM macro is counted at 1.8 mW.
The measured drops and the power are given in section 8.

{heading("8 Figures of the Views")}

The figures in the following table come from run {run}: the whole sign-off
report of each level, at the slow corner unless stated, and the project's own
targets and flat-timing checks where marked.

{table(["Figure", "Value", "Run"], figure_rows)}

{heading("9 Views and Open Items")}

``make handoff`` writes the views of both levels into one folder with a
manifest that lists every file with its checksum, the run and commit of the
database it was made from and the commit of the script that made it. The views
are listed in the following table.

===================  ===================================================================
View                 Made by
===================  ===================================================================
GDS                  the flow's final stage of each level; the top's GDS contains the
                     engine's
LEF                  the engine's abstract as the top was signed off with; the top's by
                     ``write_abstract_lef`` from its routed database
Liberty              ``write_timing_model``, one corner per session (slow, fast,
                     typical), from the functional constraints without
                     ``set_driving_cell`` and with ``scan_en`` free; the engine's views
                     are those the top was signed off with
Verilog              the routed netlist of each level, without physical-only cells
SPEF                 OpenRCX with the kit's rules, one corner per session
SDC                  each mode's constraints read on the routed database and written
                     out in full, so that the reference registers of the port budgets
                     are named and no sign-off helper is needed
===================  ===================================================================

``make handoff`` ends with a check that reads every LEF and Liberty view, links
each netlist against them with its parasitics and constraints at every corner,
holds each LEF view to its routed database in size, pins, layers and places,
reproduces the sign-off slacks of both levels, and finds no ``fakeram_256x128``
cell, shape or reference in either database, GDS or view. The manifest of the
hand-off that this note describes names run {run} and the flow of commit
{commit} for both levels, and both sign-off reports read its GDS files.

The following items are open or rest on estimates:

{chr(10).join(open_items)}
"""
    out.write_text(refill(text))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the integration notes from a release build.")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--handoff", type=Path, help="hand-off folder (default: BUILD/handoff)")
    parser.add_argument("--engine-report", type=Path, help="default: BUILD/signoff/dtf_engine/report.json")
    parser.add_argument("--top-report", type=Path, help="default: BUILD/signoff/dtf_top/report.json")
    parser.add_argument("--out", type=Path, default=ROOT / "doc/integration.rst")
    arguments = parser.parse_args()

    build = arguments.build
    handoff = arguments.handoff or build / "handoff"
    work = build / "signoff_all"
    engine = Report(arguments.engine_report or build / "signoff/dtf_engine/report.json", DESIGNS["engine"])
    top = Report(arguments.top_report or build / "signoff/dtf_top/report.json", DESIGNS["top"])

    manifest = read_manifest(handoff / "manifest.txt")
    runs = {(manifest[f"dtf_{level}.gds"]["run"], manifest[f"dtf_{level}.gds"]["run_commit"]) for level in DESIGNS}
    if len(runs) != 1:
        fail(f"the hand-off names more than one run ({', '.join(sorted(run for run, _ in runs))}), "
             "and the notes are written from one")
    (run, commit), = runs

    # The figures must be those of the handed-off layouts.
    for level, report in (("engine", engine), ("top", top)):
        listed = manifest[f"dtf_{level}.gds"]["sha256"]
        if listed not in report.data.get("inputs", {}).values():
            fail(f"{shown(report.path)} did not read the hand-off's dtf_{level}.gds")
    lef = handoff / "dtf_top.lef"
    if not lef.is_file() or digest(lef) != manifest["dtf_top.lef"]["sha256"]:
        fail(f"{shown(lef)} is missing or differs from the manifest")

    size, pins = read_lef(lef)
    engine_chains = chain_lengths(work / "scan-flush-engine.log")
    top_chains = chain_lengths(work / "scan-flush-top.log")
    facts = {
        "run": run,
        "commit": commit[:7],
        "engine": engine,
        "top": top,
        "summary": read_summary(work / "summary.txt"),
        "flat": flat_timing(build / "flat_timing/summary.txt"),
        "targets": targets(work / "targets-check.log"),
        "chains": (engine_chains, top_chains),
        "pins": pin_table(size, pins, lef),
        "sources": power_sources(top),
    }
    write_note(arguments.out, facts)
    print(f"integration note: {shown(arguments.out)} written from run {run}")


if __name__ == "__main__":
    main()
