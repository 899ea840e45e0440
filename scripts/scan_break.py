#!/usr/bin/env python3
# ==============================================================================
# scan_break.py : damaged copy of an engine netlist for scan_flush.py
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import ENGINE_BASE, ScanError, chain_listing, newest_database, read_listing  # noqa: E402


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w$]", name) else name


def instance_span(text, instance):
    start = text.find(f" {escaped(instance)} (")
    if start < 0:
        raise ScanError(f"instance {instance} not found")
    return start, text.index(");", start)


def connection(text, instance, pin):
    """The net of one pin as written in the netlist."""
    start, finish = instance_span(text, instance)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:finish])
    if match is None:
        raise ScanError(f"{instance} has no {pin} pin")
    return match.group(1)


def reconnect(text, instance, pin, net):
    """Point one pin of one instance at another net, in place."""
    start, finish = instance_span(text, instance)
    block, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:finish])
    if count != 1:
        raise ScanError(f"{instance} has {count} {pin} pins")
    return text[:start] + block + text[finish:]


def main():
    parser = argparse.ArgumentParser(description="Write an engine netlist with one scan chain damaged.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--listing", type=Path, help="engine scan_chains.txt (default the one of the newest database)")
    parser.add_argument("--damage", choices=["cut", "skip", "swap"], default="cut",
                        help="cut: tie one scan input low; skip: bypass one flop; swap: exchange two neighbours")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, help="flop index in the chain (default its middle)")
    options = parser.parse_args()

    text = options.netlist.read_text()
    listing = options.listing or chain_listing(ENGINE_BASE, "dtf_engine", newest_database(ENGINE_BASE, "dtf_engine"))
    flops = read_listing(listing)[options.chain]["flops"]
    position = options.position if options.position is not None else len(flops) // 2
    if not 1 <= position < len(flops) - 2:
        raise ScanError(f"position {position} is not inside chain {options.chain}")
    previous, current, following, after = flops[position - 1:position + 3]

    if options.damage == "cut":
        text = reconnect(text, current, "SI", "1'b0")
        note = f"scan input of {current} tied low"
    elif options.damage == "skip":
        text = reconnect(text, current, "SI", connection(text, previous, "SI"))
        note = f"{previous} bypassed"
    else:
        current_input = connection(text, current, "SI")
        current_output = connection(text, current, "QN")
        text = reconnect(text, current, "SI", connection(text, following, "QN"))
        text = reconnect(text, after, "SI", current_output)
        text = reconnect(text, following, "SI", current_input)
        note = f"{current} and {following} exchanged"

    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text)
    print(f"scan_break: chain {options.chain} position {position}, {note}: {options.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"scan_break: FAIL {error}")
        sys.exit(1)
