#!/usr/bin/env python3
# ==============================================================================
# sram_gates.py : SRAM clock gates against macro accesses in the workload
# ==============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent
CASE = "workload"
CASES = ROOT / "tests/cases"
ENGINES = 8
MACROS = {"layer": 8, "seed": 2}
KIND_NAMES = {"layer": "layer pair macro", "seed": "seed macro"}
BENCH_SECONDS = 300

BENCH_SOURCES = ["tb/dtf_tb.sv", "tb/dtf_engine_probe.sv"]
MODEL_SOURCES = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_128x64.v", "tb/dtf_icg_model.sv"]
MONITOR = HERE / "dtf_sram_gate_monitor.sv"
VERILATOR_FLAGS = ["--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "--top-module", "dtf_tb", "-j", "1"]

COUNTS = ["cycles", "reads", "writes", "edges", "enabled", "idle", "lost", "stray"]
MONITOR_LINE = re.compile(r"SRAM_GATE (\S+) kind (\w+) " + " ".join(rf"{name} (\d+)" for name in COUNTS))
CASE_LINE = re.compile(rf"case {CASE}: \d+ link pairs, \d+ expected words, (\d+) start beats, ")
MACRO_PATH = re.compile(r"dtf_tb\.dut\.(u_engine_(\d+)\..*)\.u_macro\.u_gate_monitor")


def fail(reason):
    print(f"sram_gates: FAIL {reason}")
    return 1


def git_show(revision, name):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{revision}:{name}"], capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"git show {revision}:{name}: {result.stderr.decode().strip()}")
    return result.stdout


def rtl_sources(options, work):
    """RTL file list, from the checkout or from a copy under the work folder."""
    if options.revision:
        files = json.loads(git_show(options.revision, "designs/dtf_top.json"))["files"]
    else:
        files = json.loads((ROOT / "designs/dtf_top.json").read_text())["files"]
    if not options.revision and not options.patch:
        return [ROOT / name for name in files], ROOT / "rtl", "rtl/ of the checkout"

    shutil.rmtree(work / "rtl", ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    for name in files:
        if options.revision:
            (work / name).write_bytes(git_show(options.revision, name))
        else:
            shutil.copy(ROOT / name, work / name)
    origin = f"rtl/ of {options.revision}" if options.revision else "rtl/ of the checkout"

    if options.patch:
        patch = options.patch.resolve()
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(work), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{patch.name} does not apply:\n{result.stdout}{result.stderr}")
        origin += f", patched with {patch.name}"
    return [work / name for name in files], work / "rtl", origin


def read_events():
    """Accepted start beats listed in the case's expected output."""
    text = (CASES / f"{CASE}.exp").read_text()
    starts = [line for line in text.splitlines() if re.match(r"S \d+$", line)]
    ends = re.findall(r"^END (\d+)$", (CASES / f"{CASE}.stim").read_text(), re.MULTILINE)
    if len(ends) != 1:
        raise RuntimeError(f"tests/cases/{CASE}.stim has {len(ends)} END lines")
    return len(starts), int(ends[0])


def parse_monitors(output):
    macros = {}
    errors = []
    for line in output.splitlines():
        if not line.startswith("SRAM_GATE"):
            continue
        match = MONITOR_LINE.fullmatch(line.strip())
        path = MACRO_PATH.fullmatch(match.group(1)) if match else None
        if not path or match.group(2) not in MACROS or path.group(1) in macros:
            errors.append(f"monitor line cannot be parsed or repeats a macro: {line}")
            continue
        counts = dict(zip(COUNTS, (int(value) for value in match.groups()[2:])))
        counts.update(kind=match.group(2), engine=int(path.group(2)))
        macros[path.group(1)] = counts
    return macros, errors


def print_macros(macros, events, cycles):
    print(f"sram_gates: counts per macro, and per event over {events} events ({cycles} core cycles in the run)")
    header = ["macro", "kind", "reads", "writes", "edges", "ce 1", "idle", "lost", "stray",
              "reads/ev", "writes/ev", "edges/ev"]
    width = max(len(name) for name in macros)
    print(f"  {header[0]:<{width}}  {header[1]:<5}" + "".join(f"{title:>9}" for title in header[2:9])
          + "".join(f"{title:>11}" for title in header[9:]))
    for name, counts in sorted(macros.items(), key=lambda item: (item[1]["engine"], item[0])):
        values = [counts[key] for key in ["reads", "writes", "edges", "enabled", "idle", "lost", "stray"]]
        averages = [counts[key] / events for key in ["reads", "writes", "edges"]]
        print(f"  {name:<{width}}  {counts['kind']:<5}" + "".join(f"{value:>9}" for value in values)
              + "".join(f"{value:>11.1f}" for value in averages))


def print_kinds(macros, events):
    keys = ["reads", "writes", "edges", "enabled", "idle", "lost"]
    titles = ["reads", "writes", "gated edges", "with ce 1", "idle", "lost"]
    for scope, per_macro in [("all macros of the kind", False), ("one macro, mean", True)]:
        print(f"sram_gates: per event, {scope}")
        print(f"  {'kind':<18}{'macros':>7}" + "".join(f"{title:>13}" for title in titles))
        for kind, label in KIND_NAMES.items():
            group = [counts for counts in macros.values() if counts["kind"] == kind]
            divisor = events * (max(len(group), 1) if per_macro else 1)
            totals = [sum(counts[key] for counts in group) / divisor for key in keys]
            print(f"  {label:<18}{len(group):>7}" + "".join(f"{value:>13.1f}" for value in totals))


def main():
    parser = argparse.ArgumentParser(description="Count SRAM accesses and gated clock edges in the workload.")
    parser.add_argument("--work", type=Path, default=ROOT / "build/sram_gates/current")
    parser.add_argument("--revision", help="git revision whose rtl/ files are simulated")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL first")
    options = parser.parse_args()

    work = options.work.absolute()
    work.mkdir(parents=True, exist_ok=True)

    # RTL and case
    try:
        rtl, include, origin = rtl_sources(options, work)
        events, end_cycle = read_events()
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        return fail(str(error))
    print(f"sram_gates: {origin}")
    if events == 0:
        return fail(f"tests/cases/{CASE}.exp lists no start beat")

    # Build
    started = time.time()
    sources = [ROOT / name for name in MODEL_SOURCES] + rtl + [ROOT / name for name in BENCH_SOURCES] + [MONITOR]
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", str(work / "obj"), "-o", "bench", f"-I{include}"]
    command += [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return fail(f"verilator could not build the bench ({work / 'build.log'})")
    print(f"sram_gates: bench built in {time.time() - started:.0f} s")

    # Run
    started = time.time()
    try:
        result = subprocess.run([str(work / "obj/bench"), f"+case={CASE}"], capture_output=True, text=True,
                                cwd=ROOT, timeout=BENCH_SECONDS)
    except subprocess.TimeoutExpired:
        return fail(f"the bench ran past {BENCH_SECONDS} s")
    output = result.stdout + result.stderr
    (work / "bench.log").write_text(output)
    print(f"sram_gates: case {CASE} ran in {time.time() - started:.0f} s ({work / 'bench.log'})")

    # Bench verdict and event count
    failures = []
    verdicts = [line for line in output.splitlines() if line.startswith("BENCH ")]
    bench_events = [int(match.group(1)) for match in map(CASE_LINE.match, output.splitlines()) if match]
    print(f"sram_gates: bench verdict: {verdicts[-1] if verdicts else 'none'}")
    if result.returncode != 0 or verdicts != ["BENCH PASS"] or "%Error" in output:
        failures.append(f"the bench did not pass (exit status {result.returncode}, {work / 'bench.log'})")
    if bench_events != [events]:
        failures.append(f"the bench reports {bench_events} start beats, tests/cases/{CASE}.exp lists {events}")

    # Monitor lines
    macros, errors = parse_monitors(output)
    failures += errors
    expected = ENGINES * sum(MACROS.values())
    if macros and len(macros) != expected:
        failures.append(f"{len(macros)} monitors reported, {expected} expected")
    for engine in range(ENGINES):
        for kind, count in MACROS.items():
            found = sum(1 for counts in macros.values() if counts["engine"] == engine and counts["kind"] == kind)
            if found != count:
                failures.append(f"engine {engine} has {found} {KIND_NAMES[kind]} monitors, not {count}")
    if not macros:
        for reason in failures:
            print(f"sram_gates: FAIL {reason}")
        return fail(f"no monitor reported, {expected} expected")

    print_macros(macros, events, end_cycle + 1)
    print_kinds(macros, events)

    # Verdict
    cycles = {counts["cycles"] for counts in macros.values()}
    if cycles != {end_cycle + 1}:
        failures.append(f"monitors counted {sorted(cycles)} core edges, the case has {end_cycle + 1}")
    unused = [name for name, counts in macros.items() if counts["reads"] + counts["writes"] == 0]
    if unused:
        failures.append(f"{len(unused)} of {len(macros)} macros have no access, first {unused[0]}")
    for key, text in [("idle", "have idle gated edges"), ("lost", "lost accesses"),
                      ("stray", "have gated edges off the core clock edge")]:
        hit = [name for name, counts in macros.items() if counts[key] > 0]
        if hit:
            total = sum(macros[name][key] for name in hit)
            failures.append(f"{len(hit)} of {len(macros)} macros {text} ({total} in all, first {sorted(hit)[0]})")

    for reason in failures:
        print(f"sram_gates: FAIL {reason}")
    if failures:
        return 1
    print(f"sram_gates: PASS {len(macros)} macros over {events} events, no idle gated edge, no lost access")
    return 0


if __name__ == "__main__":
    sys.exit(main())
