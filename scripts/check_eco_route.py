#!/usr/bin/env python3
"""Check an ECO round's routing against the database that the round edited.

Reads two dumps of scripts/dump_net_wires.tcl: the round's edited database
(the nets of the round have no wiring there) and the routed one. Every net
that had wiring before must have the same wiring after, shape for shape;
every net without wiring before, and every net new after, must be routed.
Exits 1 on any difference, and on a dump that cannot be read.
"""
import sys


def read_dump(path):
    nets = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if "\t" not in line:
                sys.exit(f"check_eco_route: {path}:{number}: unparsed line")
            name, wiring = line.split("\t", 1)
            if not name or not wiring:
                sys.exit(f"check_eco_route: {path}:{number}: unparsed line")
            nets[name] = wiring
    if not nets:
        sys.exit(f"check_eco_route: {path}: no nets")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_eco_route.py EDITED_DUMP ROUTED_DUMP")
    before = read_dump(sys.argv[1])
    after = read_dump(sys.argv[2])
    held = [name for name, wiring in before.items() if wiring != "unrouted"]
    to_route = [name for name, wiring in before.items() if wiring == "unrouted"]
    new = [name for name in after if name not in before]
    changed = [name for name in held if after.get(name) != before[name]]
    open_nets = [name for name in to_route + new if after.get(name, "unrouted") == "unrouted"]
    print(f"check_eco_route: {len(held)} nets with wiring before, {len(changed)} changed; "
          f"{len(to_route)} nets to route and {len(new)} new nets, {len(open_nets)} left unrouted")
    for name in changed[:10]:
        print(f"check_eco_route: wiring changed: {name}")
    for name in open_nets[:10]:
        print(f"check_eco_route: not routed: {name}")
    if changed or open_nets or not to_route:
        if not to_route:
            print("check_eco_route: the round left no net to route")
        print("check_eco_route: FAIL")
        return 1
    print("check_eco_route: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
