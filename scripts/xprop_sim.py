#!/usr/bin/env python3
# ==============================================================================
# xprop_sim.py : four-state reset runs of the RTL in Icarus
# ==============================================================================

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import write_cell_models  # noqa: E402

ROOT = Path(__file__).absolute().parent.parent
BENCH = ROOT / "tb/dtf_xprop_tb.sv"
MODELS = sorted((ROOT / "tb/models").glob("*.v"))
CASES = ROOT / "tests/cases"

# Each run holds both resets low from time 0 with the clocks running. The
# first pair releases both at their minimum lengths, the others release
# one domain well after the other.
RUNS = [
    ("minimum", ["+core_release=2", "+link_release=4", "+engine_release=2"]),
    ("core_last", ["+core_release=12", "+link_release=4", "+engine_release=7"]),
    ("link_last", ["+core_release=2", "+link_release=20", "+engine_release=2"]),
]


def main():
    parser = argparse.ArgumentParser(description="Reset the RTL from an unknown state and look for X at the outputs.")
    parser.add_argument("--work", type=Path, default=ROOT / "build/xprop")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of rtl/ first")
    parser.add_argument("--case", default="config", help="case whose first frame is the traffic")
    options = parser.parse_args()

    work = options.work.absolute()
    shutil.rmtree(work / "rtl", ignore_errors=True)
    (work / "rtl").mkdir(parents=True)

    # RTL copy, patched if asked
    files = json.loads((ROOT / "designs/dtf_top.json").read_text())["files"]
    for name in files:
        shutil.copy(ROOT / name, work / name)
    if options.patch:
        patch = options.patch.resolve()
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(work), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(f"xprop_sim: FAIL {patch.name} does not apply:\n{result.stdout}{result.stderr}")
            return 1
        print(f"xprop_sim: RTL copy patched with {patch.name}")

    # Compile
    cells = work / "asap7_cells.v"
    write_cell_models(cells)
    started = time.time()
    command = ["iverilog", "-g2012", "-o", str(work / "xprop.vvp"), "-s", "dtf_xprop_tb", str(BENCH)]
    command += [str(work / name) for name in files] + [str(model) for model in MODELS] + [str(cells)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"xprop_sim: FAIL iverilog could not build the bench:\n{result.stdout}{result.stderr}")
        return 1
    print(f"xprop_sim: compiled in {time.time() - started:.0f} s")

    # Runs
    failed = []
    for name, plusargs in RUNS:
        started = time.time()
        command = ["vvp", "-n", str(work / "xprop.vvp"), f"+case={options.case}", f"+cases={CASES}"] + plusargs
        result = subprocess.run(command, capture_output=True, text=True, cwd=work)
        output = result.stdout + result.stderr
        (work / f"{name}.log").write_text(output)
        lines = [line for line in output.splitlines() if line.startswith("XPROP")]
        errors = [line for line in output.splitlines() if line.startswith("ERROR")]
        passed = result.returncode == 0 and not errors and any(line.startswith("XPROP PASS") for line in lines)
        print(f"xprop_sim: run {name} ({' '.join(plusargs)}), {time.time() - started:.0f} s")
        for line in lines:
            print(f"  {line}")
        # A failed immediate assertion in the RTL prints an ERROR line.
        for line in errors[:5]:
            print(f"  {line} (assertion in {name}.log)")
        if not passed:
            failed.append(name)

    if failed:
        print(f"xprop_sim: FAIL runs {', '.join(failed)}")
        return 1
    print(f"xprop_sim: PASS {len(RUNS)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
