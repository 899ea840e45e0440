#!/usr/bin/env python3
# ==============================================================================
# signoff_all.py : full build, sign-off and own checks
# ==============================================================================
# Items run in lanes of pinned cores, one item at a time in each lane, and an
# item starts once the items that it reads have passed. The engine builds on
# cores 0-13 with the RTL-only checks beside it on core 14. The top then builds
# and is signed off on cores 1-14, beside the engine's sign-off and the checks
# of the built levels on cores 0-7, which overlap it while the top's
# synthesis and floorplan run on few cores. One line an item at the end; the
# exit status is non-zero when any item fails or could not run.

import argparse
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

LANES = {"engine": "0-13", "side": "14", "top": "1-14", "checks": "0-7"}


def verdict(log):
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()]
    found = [line for line in lines if re.match(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b", line)]
    return found[-1] if found else "no verdict line"


def items_of(make):
    # name, lane, command, items it reads (which must pass), kind. The top's
    # sign-off reads the engine's report whatever its verdict (its levels
    # check judges it), so it waits only for that run to end.
    checks = f"{make} SIM_CPUS={LANES['checks']} FLAT_CPUS={LANES['checks']}"
    side = f"{make} SIM_CPUS={LANES['side']}"
    return [
        ("build dtf_engine", "engine", f"{make} engine-views", [], None),
        ("bench-probes", "side", f"{side} bench-probes bench-probes-fails", [], None),
        ("xprop", "side", f"{side} xprop", [], None),
        ("sram-gates", "side", f"{side} sram-gates", [], None),
        ("build dtf_top", "top", f"{make} top-gds", ["build dtf_engine"], None),
        ("signoff dtf_engine", "checks", f"taskset -c {LANES['checks']} signoff run signoff/dtf_engine.toml",
         ["build dtf_engine"], "signoff"),
        ("scan-flush-engine", "checks", f"{checks} scan-flush-engine", ["build dtf_engine"], None),
        ("signoff dtf_top", "top", f"taskset -c {LANES['top']} signoff run signoff/dtf_top.toml",
         ["build dtf_top", "~signoff dtf_engine"], "signoff"),
        ("scan-flush-top", "checks", f"{checks} scan-flush-top", ["build dtf_top"], None),
        ("flat-timing", "checks", f"{checks} flat-timing", ["build dtf_top"], None),
        ("targets-check", "checks", f"{checks} targets-check", ["flat-timing"], None),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/signoff_all")
    parser.add_argument("--make", default="make")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    items = items_of(args.make)
    order = [item[0] for item in items]
    results = {}
    busy = {lane: False for lane in LANES}
    lock = threading.Condition()
    started = time.time()
    progress = open(work / "progress.txt", "w")

    def run(name, lane, command, kind):
        log = work / (name.replace(" ", "_") + ".log")
        began = time.time()
        with open(log, "w") as sink:
            code = subprocess.run(command, shell=True, stdout=sink, stderr=subprocess.STDOUT).returncode
        text = "PASS" if code == 0 else f"FAIL (exit {code})"
        if kind == "signoff":
            line = verdict(log)
            text = "PASS" if line.startswith("SIGNOFF PASS") and code == 0 else f"FAIL ({line})"
        with lock:
            results[name] = (text, time.time() - began, str(log))
            busy[lane] = False
            progress.write(f"{time.time() - started:7.0f} s  {name}: {text}\n")
            progress.flush()
            lock.notify_all()

    pending = list(items)
    with lock:
        while pending:
            for item in list(pending):
                name, lane, command, needs, kind = item
                failed = [need for need in needs
                          if not need.startswith("~") and need in results and results[need][0] != "PASS"]
                if failed:
                    results[name] = (f"FAIL (not run: {', '.join(failed)} failed)", 0.0, "-")
                    pending.remove(item)
                    continue
                if busy[lane] or any(need.lstrip("~") not in results for need in needs):
                    continue
                busy[lane] = True
                pending.remove(item)
                print(f"signoff_all: {name} on cores {LANES[lane]}: {command}", flush=True)
                progress.write(f"{time.time() - started:7.0f} s  {name}: started on cores {LANES[lane]}\n")
                progress.flush()
                threading.Thread(target=run, args=(name, lane, command, kind)).start()
            if pending:
                lock.wait()
        while any(busy.values()):
            lock.wait()

    total = time.time() - started
    lines = [f"{name:<20} {results[name][0]}  {results[name][1]:7.0f} s  {results[name][2]}" for name in order]
    passed = all(results[name][0] == "PASS" for name in order)
    lines.append(f"{'total':<20} {'PASS' if passed else 'FAIL'}  {total:7.0f} s")
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
