#!/usr/bin/env python3
# ==============================================================================
# check_targets.py : layout and clock targets that sign-off does not measure
# ==============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ENGINE_RESULTS = ROOT / "build/engine/results/asap7/dtf_engine/base"
TOP_RESULTS = ROOT / "build/top/results/asap7/dtf_top/base"

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
SLVT_LIMIT_PCT     = 32.0
UTILIZATION_PCT    = 52.0
UTILIZATION_POINTS = 2.0
ENGINE_ASPECT      = (1.9, 2.1)
TOP_ASPECT         = (1.1, 1.3)
CHANNEL_LIMIT_UM   = 12.0
ENGINE_COPIES      = 8
ENGINE_MASTER      = "dtf_engine"
ENGINE_LAYERS      = ["M1", "M2", "M3", "M4", "M5", "M6"]
TOP_SIGNAL_LAYERS  = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS  = ["M8", "M9"]
WITHDRAWN          = "fakeram_256x128"

# The core tree was planned at about 300 ps (Downstream Track Finder:
# Architecture, section 6). The insertion limit holds at the slow corner, the
# skew limit among the registers of one level at every corner.
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS      = 100.0
CLOCK              = "clk_core"
CLOCK_MODE         = "func"
CORNERS            = ["slow", "fast"]

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}


# ==============================================================================
# Database facts, read inside openroad
# ==============================================================================
def layer_names(wire):
    via = wire.getTechVia() or wire.getBlockVia()
    if via:
        return [via.getBottomLayer().getName(), via.getTopLayer().getName()]
    layer = wire.getTechLayer()
    return [layer.getName()] if layer else []


def extract(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"no block in {odb_path}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    # Instances by kind
    kinds = {}
    blocks = []
    withdrawn_instances = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        master_type = master.getType()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            kind = "macro"
            blocks.append({"name": inst.getName(), "master": name, "box": box(inst.getBBox())})
        elif master_type == "CORE_SPACER":
            kind = "fill"
        elif master_type in PHYSICAL_TYPES:
            kind = "tap"
        elif master_type in ("CORE_TIEHIGH", "CORE_TIELOW"):
            kind = "tie"
        elif master_type.startswith("CORE"):
            kind = "logic"
        else:
            kind = "other"
        entry = kinds.setdefault(kind, {"count": 0, "area": 0.0, "slvt": 0})
        entry["count"] += 1
        entry["area"] += area
        if "_SL" in name:
            entry["slvt"] += 1
        if WITHDRAWN.lower() in name.lower():
            withdrawn_instances.append(inst.getName())

    withdrawn_masters = []
    for library in db.getLibs():
        for master in library.getMasters():
            if WITHDRAWN.lower() in master.getName().lower():
                withdrawn_masters.append(f"{library.getName()}/{master.getName()}")

    row_area = 0.0
    for row in block.getRows():
        rect = row.getBBox()
        row_area += rect.dx() * rect.dy() / dbu / dbu

    # Wires by net kind
    signal_layers = {}
    supply_layers = {}
    special_signal_layers = {}
    routed = 0
    multi_pin = 0
    decoder = odb.dbWireDecoder()
    shape_codes = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                   odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT, odb.dbWireDecoder.POINT,
                   odb.dbWireDecoder.POINT_EXT}
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        target = supply_layers if supply else special_signal_layers
        for swire in net.getSWires():
            for wire in swire.getWires():
                for name in layer_names(wire):
                    target[name] = target.get(name, 0) + 1
        if supply or net.isSpecial():
            continue
        if net.getITermCount() + net.getBTermCount() > 1:
            multi_pin += 1
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder.begin(wire)
        code = decoder.next()
        while code != odb.dbWireDecoder.END_DECODE:
            names = []
            if code in shape_codes:
                names = [decoder.getLayer().getName()]
            elif code == odb.dbWireDecoder.TECH_VIA:
                via = decoder.getTechVia()
                names = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            elif code == odb.dbWireDecoder.VIA:
                via = decoder.getVia()
                names = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            for name in names:
                signal_layers[name] = signal_layers.get(name, 0) + 1
            code = decoder.next()

    pin_layers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                if layer:
                    pin_layers[layer.getName()] = pin_layers.get(layer.getName(), 0) + 1

    facts = {
        "odb": str(odb_path),
        "block": block.getName(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "row_area": row_area,
        "kinds": kinds,
        "blocks": blocks,
        "withdrawn_masters": withdrawn_masters,
        "withdrawn_instances": withdrawn_instances,
        "signal_layers": signal_layers,
        "special_signal_layers": special_signal_layers,
        "supply_layers": supply_layers,
        "pin_layers": pin_layers,
        "routed_nets": routed,
        "multi_pin_nets": multi_pin,
    }
    Path(json_path).write_text(json.dumps(facts, indent=1))


def read_odb(path, work, label):
    if not path.exists():
        return None, f"{path} is missing"
    work.mkdir(parents=True, exist_ok=True)
    out = work / f"{label}.json"
    log = work / f"{label}.log"
    out.unlink(missing_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-python", "-exit", str(Path(__file__).resolve()),
             "--extract", str(path.resolve()), str(out)],
            stdout=output, stderr=subprocess.STDOUT)
    if result.returncode or not out.exists():
        return None, f"{path} not read (see {log})"
    return json.loads(out.read_text()), None


# ==============================================================================
# GDS facts
# ==============================================================================
def read_gds(path):
    if not path.exists():
        return None, f"{path} is missing"
    try:
        import klayout.db as kdb
    except ImportError:
        return None, "klayout.db cannot be imported"
    layout = kdb.Layout()
    layout.read(str(path))
    cells = [cell.name for cell in layout.each_cell() if WITHDRAWN.lower() in cell.name.lower()]
    texts = []
    for cell in layout.each_cell():
        for layer in layout.layer_indexes():
            for shape in cell.shapes(layer).each(kdb.Shapes.STexts):
                if WITHDRAWN.lower() in shape.text_string.lower():
                    texts.append(f"{cell.name}:{shape.text_string}")
    tops = [cell.name for cell in layout.top_cells()]
    return {"cells": cells, "texts": texts, "tops": tops, "count": layout.cells()}, None


# ==============================================================================
# Checks
# ==============================================================================
class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def line(self, name, text, passed):
        self.count += 1
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failed.append(name)
        print(f"{name}: {text}: {verdict}")

    def unmeasured(self, name, reason):
        self.line(name, f"not measured ({reason})", False)

    def info(self, name, text):
        print(f"{name}: {text}: INFO")


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def ratio(part, whole):
    return part / whole if whole else 0.0


def kind(facts, name):
    return facts["kinds"].get(name, {"count": 0, "area": 0.0, "slvt": 0})


def check_slvt(report, level, facts):
    logic = kind(facts, "logic")
    if not logic["count"]:
        report.unmeasured(f"slvt {level}", f"no logic cells in {Path(facts['odb']).name}")
        return
    share = percent(logic["slvt"], logic["count"])
    left_out = ", ".join(f"{kind(facts, name)['count']:,} {name}" for name in ("tap", "fill", "tie"))
    report.line(f"slvt {level}",
                f"{logic['slvt']:,} of {logic['count']:,} logic cells ({share:.1f}%), not counted {left_out}, "
                f"limit {SLVT_LIMIT_PCT:g}%",
                share <= SLVT_LIMIT_PCT)


def size(rectangle):
    return rectangle[2] - rectangle[0], rectangle[3] - rectangle[1]


def check_engine_outline(report, facts, floorplan):
    width, height = size(facts["core"])
    die_width, die_height = size(facts["die"])
    low, high = ENGINE_ASPECT
    aspect = ratio(height, width)
    report.line("aspect engine",
                f"core {width:.2f} x {height:.2f} um, height/width {aspect:.3f} "
                f"(die {die_width:.2f} x {die_height:.2f} um, {ratio(die_height, die_width):.3f}), "
                f"limit {low:g} to {high:g}",
                low <= aspect <= high)

    cells = kind(facts, "logic")["area"] + kind(facts, "tie")["area"] + kind(facts, "tap")["area"]
    macros = kind(facts, "macro")["area"]
    core_area = width * height
    report.info("utilization engine placed",
                f"cells {cells:.0f} (taps included, fill not) + macros {macros:.0f} um2 over core {core_area:.0f} um2 "
                f"= {percent(cells + macros, core_area):.1f}% in {Path(facts['odb']).name}")
    report.info("utilization engine rows",
                f"cells {cells:.0f} um2 over rows {facts['row_area']:.0f} um2 = {percent(cells, facts['row_area']):.1f}%")

    # The floorplan ties every scan input low until the chains are stitched
    # after global placement, so its tie cells do not count.
    name = "utilization engine floorplan"
    if floorplan is None:
        report.unmeasured(name, "floorplan database not read")
    else:
        plan_cells = kind(floorplan, "logic")["area"]
        plan_macros = kind(floorplan, "macro")["area"]
        plan_ties = kind(floorplan, "tie")
        plan_width, plan_height = size(floorplan["core"])
        plan_core = plan_width * plan_height
        utilization = percent(plan_cells + plan_macros, plan_core)
        report.line(name,
                    f"cells {plan_cells:.0f} + macros {plan_macros:.0f} um2 over core {plan_core:.0f} um2 = "
                    f"{utilization:.1f}% in {Path(floorplan['odb']).name} ({plan_ties['count']:,} tie cells not "
                    f"counted, {percent(plan_cells + plan_macros + plan_ties['area'], plan_core):.1f}% with them), "
                    f"limit {UTILIZATION_PCT - UTILIZATION_POINTS:g} to {UTILIZATION_PCT + UTILIZATION_POINTS:g}%",
                    abs(utilization - UTILIZATION_PCT) <= UTILIZATION_POINTS)


def check_config(report, settings, path):
    name = "config engine"
    if settings is None:
        report.unmeasured(name, f"{path} is missing")
        return
    low, high = ENGINE_ASPECT
    try:
        utilization = float(settings.get("ENGINE_UTILIZATION", "nan"))
        aspect = float(settings.get("ENGINE_ASPECT", "nan"))
    except ValueError:
        report.unmeasured(name, f"ENGINE_UTILIZATION or ENGINE_ASPECT in {path} is not a number")
        return
    report.line(name,
                f"ENGINE_UTILIZATION {settings.get('ENGINE_UTILIZATION')}, ENGINE_ASPECT {settings.get('ENGINE_ASPECT')} "
                f"in {path.name}, limits {UTILIZATION_PCT - UTILIZATION_POINTS:g} to "
                f"{UTILIZATION_PCT + UTILIZATION_POINTS:g}% and {low:g} to {high:g}",
                abs(utilization - UTILIZATION_PCT) <= UTILIZATION_POINTS and low <= aspect <= high)


def check_top_outline(report, facts):
    width, height = size(facts["die"])
    core_width, core_height = size(facts["core"])
    low, high = TOP_ASPECT
    aspect = ratio(width, height)
    report.line("aspect top",
                f"die {width:.2f} x {height:.2f} um, width/height {aspect:.3f} "
                f"(core {core_width:.2f} x {core_height:.2f} um, {ratio(core_width, core_height):.3f}), "
                f"limit {low:g} to {high:g}",
                low <= aspect <= high)


def check_channels(report, facts):
    engines = [entry for entry in facts["blocks"] if entry["master"] == ENGINE_MASTER]
    name = "channels top"
    if len(engines) != ENGINE_COPIES:
        report.unmeasured(name, f"{len(engines)} instances of {ENGINE_MASTER}, not {ENGINE_COPIES}")
        return

    # Rows are engines whose vertical extents overlap, columns likewise.
    def groups(axis):
        low, high = (1, 3) if axis == "rows" else (0, 2)
        found = []
        for engine in sorted(engines, key=lambda entry: entry["box"][low]):
            for group in found:
                if engine["box"][low] < group[0]["box"][high] and group[0]["box"][low] < engine["box"][high]:
                    group.append(engine)
                    break
            else:
                found.append([engine])
        return found

    horizontal = []
    for row in groups("rows"):
        row.sort(key=lambda entry: entry["box"][0])
        for left, right in zip(row, row[1:]):
            horizontal.append((right["box"][0] - left["box"][2], left["name"], right["name"]))
    vertical = []
    for column in groups("columns"):
        column.sort(key=lambda entry: entry["box"][1])
        for lower, upper in zip(column, column[1:]):
            vertical.append((upper["box"][1] - lower["box"][3], lower["name"], upper["name"]))
    if not horizontal or not vertical:
        report.unmeasured(name, "engines do not stand in rows and columns")
        return
    widest = max(horizontal)
    tallest = max(vertical)
    narrowest = min(horizontal + vertical)
    report.line(name,
                f"between columns {min(horizontal)[0]:.2f} to {widest[0]:.2f} um (widest {widest[1]} to {widest[2]}), "
                f"between rows {min(vertical)[0]:.2f} to {tallest[0]:.2f} um, limit {CHANNEL_LIMIT_UM:g} um",
                max(widest[0], tallest[0]) <= CHANNEL_LIMIT_UM and narrowest[0] >= 0)


def layer_list(layers):
    return " ".join(f"{name} {count:,}" for name, count in sorted(layers.items()))


def check_layers(report, level, facts, signal_allowed, power_only):
    name = f"layers {level}"
    signal = facts["signal_layers"]
    stray = [layer for layer in signal if layer not in signal_allowed]
    stray += [f"{layer} (special)" for layer in facts["special_signal_layers"] if layer not in signal_allowed]
    stray += [f"{layer} (pin)" for layer in facts["pin_layers"] if layer not in signal_allowed]
    supply_stray = [layer for layer in facts["supply_layers"]
                    if layer not in signal_allowed and layer not in power_only]
    text_allowed = f"signal {signal_allowed[0]} to {signal_allowed[-1]}"
    if power_only:
        text_allowed += f", {' '.join(power_only)} power only"
    if stray or supply_stray:
        report.line(name, f"signal wires on {', '.join(stray) or 'none outside'}, supply wires on "
                          f"{', '.join(supply_stray) or 'none outside'}, limit {text_allowed}", False)
        return
    if not facts["routed_nets"]:
        report.unmeasured(name, f"no routed signal wires in {Path(facts['odb']).name}, the routed database is needed; "
                                f"supply wires on {layer_list(facts['supply_layers']) or 'none'}")
        return
    report.line(name,
                f"{facts['routed_nets']:,} of {facts['multi_pin_nets']:,} signal nets routed, wire shapes on "
                f"{layer_list(signal)}, supply on {' '.join(sorted(facts['supply_layers']))}, limit {text_allowed}",
                True)


def check_withdrawn(report, level, facts, gds, gds_error):
    name = f"withdrawn {level} odb"
    found = facts["withdrawn_masters"] + facts["withdrawn_instances"]
    report.line(name, f"{len(facts['withdrawn_masters'])} masters and {len(facts['withdrawn_instances'])} instances "
                      f"named {WITHDRAWN}{': ' + ', '.join(found[:4]) if found else ''}, limit none", not found)
    name = f"withdrawn {level} gds"
    if gds is None:
        report.unmeasured(name, gds_error)
        return
    found = gds["cells"] + gds["texts"]
    report.line(name, f"{len(gds['cells'])} cells and {len(gds['texts'])} texts named {WITHDRAWN} among "
                      f"{gds['count']:,} cells (top {', '.join(gds['tops'])})"
                      f"{': ' + ', '.join(found[:4]) if found else ''}, limit none", not found)


def read_clocks(timing):
    found = {}
    for corner in CORNERS:
        path = timing / CLOCK_MODE / corner / "clocks.json"
        if not path.exists():
            return None, f"{path} is missing"
        data = json.loads(path.read_text())
        if data["clocks"] != "propagated":
            return None, f"{data['clocks']} clocks in {path}, the clock tree is needed"
        found[corner] = data
    return found, None


def check_clocks(report, timing):
    clocks, error = read_clocks(timing)
    if clocks is None:
        names = ["clock insertion engine"] + [f"clock skew {level} {corner}" for corner in CORNERS
                                               for level in ("engine", "top")]
        for name in names:
            report.unmeasured(name, error)
        return

    for corner in CORNERS:
        data = clocks[corner]
        note = "" if data["parasitics"] else " (no SPEF, estimate)"
        groups = [group for group in data["groups"] if group["clock"] == CLOCK]
        engines = [group for group in groups if group["group"] != "top"]
        top = [group for group in groups if group["group"] == "top"]

        if corner == "slow":
            name = "clock insertion engine"
            if len(engines) != ENGINE_COPIES or any(group["entry_ps"] is None for group in engines):
                report.unmeasured(name, f"{len(engines)} engine copies with a clock entry in {CLOCK_MODE}/{corner}")
            else:
                worst = max(engines, key=lambda group: group["max_ps"] - group["entry_ps"])
                entry = worst["entry_ps"]
                low = min(group["min_ps"] - group["entry_ps"] for group in engines)
                mean = sum(group["mean_ps"] - group["entry_ps"] for group in engines) / len(engines)
                report.line(name,
                            f"{CLOCK} at {corner}, from the engine's clock pin: min {low:.1f} mean {mean:.1f} "
                            f"max {worst['max_ps'] - entry:.1f} ps (worst {worst['group']}){note}, "
                            f"limit {INSERTION_LIMIT_PS:g} ps",
                            worst["max_ps"] - entry <= INSERTION_LIMIT_PS)

        name = f"clock skew engine {corner}"
        if len(engines) != ENGINE_COPIES:
            report.unmeasured(name, f"{len(engines)} engine copies in {CLOCK_MODE}/{corner}")
        else:
            worst = max(engines, key=lambda group: group["max_ps"] - group["min_ps"])
            skew = worst["max_ps"] - worst["min_ps"]
            report.line(name, f"{CLOCK} latency {worst['min_ps'] - (worst['entry_ps'] or 0):.1f} to "
                              f"{worst['max_ps'] - (worst['entry_ps'] or 0):.1f} ps from the clock pin, "
                              f"skew {skew:.1f} ps (worst {worst['group']}, {worst['registers']:,} registers){note}, "
                              f"limit {SKEW_LIMIT_PS:g} ps", skew <= SKEW_LIMIT_PS)

        name = f"clock skew top {corner}"
        if not top:
            report.unmeasured(name, f"no top registers on {CLOCK} in {CLOCK_MODE}/{corner}")
        else:
            group = top[0]
            skew = group["max_ps"] - group["min_ps"]
            report.line(name, f"{CLOCK} insertion min {group['min_ps']:.1f} mean {group['mean_ps']:.1f} "
                              f"max {group['max_ps']:.1f} ps, skew {skew:.1f} ps ({group['registers']:,} registers)"
                              f"{note}, limit {SKEW_LIMIT_PS:g} ps", skew <= SKEW_LIMIT_PS)
            everything = [value for entry in groups for value in (entry["min_ps"], entry["max_ps"])]
            report.info(f"clock flat {corner}", f"{CLOCK} latency over all {sum(entry['registers'] for entry in groups):,} "
                                                f"registers {min(everything):.1f} to {max(everything):.1f} ps")


def read_settings(path):
    if not path.exists():
        return None
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ==============================================================================
# Main
# ==============================================================================
def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--extract":
        extract(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description="Targets of both levels that sign-off does not measure.")
    parser.add_argument("--engine-odb", type=Path, default=ENGINE_RESULTS / "6_final.odb")
    parser.add_argument("--engine-floorplan", type=Path, default=ENGINE_RESULTS / "2_1_floorplan.odb")
    parser.add_argument("--engine-gds", type=Path, default=ENGINE_RESULTS / "6_final.gds")
    parser.add_argument("--engine-config", type=Path, default=ROOT / "flow/engine/config.mk")
    parser.add_argument("--top-odb", type=Path, default=TOP_RESULTS / "6_final.odb")
    parser.add_argument("--top-gds", type=Path, default=TOP_RESULTS / "6_final.gds")
    parser.add_argument("--timing", type=Path, default=ROOT / "build/flat_timing",
                        help="output folder of flat_timing.py")
    parser.add_argument("--work", type=Path, default=ROOT / "build/targets")
    arguments = parser.parse_args()

    print(f"limits: SLVT {SLVT_LIMIT_PCT:g}%, utilization {UTILIZATION_PCT:g} +- {UTILIZATION_POINTS:g}%, "
          f"aspect engine {ENGINE_ASPECT[0]:g} to {ENGINE_ASPECT[1]:g}, top {TOP_ASPECT[0]:g} to {TOP_ASPECT[1]:g}, "
          f"channels {CHANNEL_LIMIT_UM:g} um, insertion {INSERTION_LIMIT_PS:g} ps, skew {SKEW_LIMIT_PS:g} ps")
    report = Report()

    engine, engine_error = read_odb(arguments.engine_odb, arguments.work, "engine")
    floorplan, _ = read_odb(arguments.engine_floorplan, arguments.work, "engine_floorplan")
    top, top_error = read_odb(arguments.top_odb, arguments.work, "top")
    settings = read_settings(arguments.engine_config)
    engine_gds, engine_gds_error = read_gds(arguments.engine_gds)
    top_gds, top_gds_error = read_gds(arguments.top_gds)

    # Engine
    if engine is None:
        for name in ("slvt engine", "aspect engine", "utilization engine floorplan", "layers engine",
                     "withdrawn engine odb", "withdrawn engine gds"):
            report.unmeasured(name, engine_error)
    else:
        check_slvt(report, "engine", engine)
        check_engine_outline(report, engine, floorplan)
        check_layers(report, "engine", engine, ENGINE_LAYERS, [])
        check_withdrawn(report, "engine", engine, engine_gds, engine_gds_error)

    check_config(report, settings, arguments.engine_config)

    # Top
    if top is None:
        for name in ("slvt top", "aspect top", "channels top", "layers top", "withdrawn top odb",
                     "withdrawn top gds"):
            report.unmeasured(name, top_error)
    else:
        check_slvt(report, "top", top)
        check_top_outline(report, top)
        check_channels(report, top)
        check_layers(report, "top", top, TOP_SIGNAL_LAYERS, POWER_ONLY_LAYERS)
        check_withdrawn(report, "top", top, top_gds, top_gds_error)
    if engine is not None and top is not None:
        copies = len([entry for entry in top["blocks"] if entry["master"] == ENGINE_MASTER])
        logic = copies * kind(engine, "logic")["count"] + kind(top, "logic")["count"]
        slvt = copies * kind(engine, "logic")["slvt"] + kind(top, "logic")["slvt"]
        report.info("slvt flat", f"{slvt:,} of {logic:,} logic cells ({percent(slvt, logic):.1f}%) with {copies} engines")

    # Clocks
    check_clocks(report, arguments.timing)

    if report.failed:
        print(f"targets: FAIL ({len(report.failed)} of {report.count}: {', '.join(report.failed)})")
        sys.exit(1)
    print(f"targets: PASS ({report.count} checks)")


if __name__ == "__main__":
    main()
