#!/usr/bin/env python3
# ==============================================================================
# hold_loss.py : hold slack that routing takes from global route's estimate
# ==============================================================================
# Reads the two listings of hold_loss.tcl and prints, for the endpoints in
# both, the worst slack at each stage, the loss at the 99th percentile and the
# endpoints that lost most. An endpoint that a hold ECO changed is in only one.

import statistics
import sys


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"hold_loss: {path}, line {number} unparsed: {line.rstrip()}")
        slacks[(fields[0], fields[1])] = float(fields[2])
    if not slacks:
        sys.exit(f"hold_loss: {path} lists no endpoint")
    return slacks


def main():
    grt, route = read(sys.argv[1]), read(sys.argv[2])
    common = sorted(key for key in grt if key in route)
    if not common:
        sys.exit("hold_loss: no endpoint in both listings")
    loss = sorted((grt[key] - route[key], key) for key in common)
    print(f"endpoints under +40 ps: {len(grt)} at global route, {len(route)} routed, {len(common)} in both")
    for corner in ("fast", "slow"):
        at_grt = [value for key, value in grt.items() if key[0] == corner]
        routed = [value for key, value in route.items() if key[0] == corner]
        if at_grt and routed:
            print(f"{corner}: worst {min(at_grt):.2f} ps at global route, {min(routed):.2f} ps routed")
    values = [value for value, _ in loss]
    print(f"loss: mean {statistics.mean(values):.2f} ps, 99th percentile {values[int(0.99 * len(values))]:.2f} ps,"
          f" most {values[-1]:.2f} ps")
    for value, key in reversed(loss[-10:]):
        print(f"  {value:6.2f} ps  {grt[key]:7.2f} -> {route[key]:7.2f}  {key[0]} {key[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
