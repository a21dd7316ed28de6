#!/usr/bin/env python3
# =============================================================================
# cut_spef_net.py       SPEF copy with one loaded net removed
# =============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file without the first cell-driven net that has a load")
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.spef) as handle:
        lines = handle.readlines()

    # A net is cut when a cell output drives it and it has a cell input as a
    # load. A net driven from a port is annotated from the level above in
    # flat timing, so cutting it would show nothing.
    start = None
    cut = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
            loads = 0
            drivers = 0
        elif start is not None and line.startswith("*I ") and " I " in line:
            loads += 1
        elif start is not None and line.startswith("*I ") and " O " in line:
            drivers += 1
        elif start is not None and line.startswith("*END"):
            if loads and drivers:
                cut = (start, number)
                break
            start = None
    if cut is None:
        print("cut_spef_net: no loaded net found", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.writelines(lines[:cut[0]] + lines[cut[1] + 1:])
    print(f"cut_spef_net: removed {lines[cut[0]].split()[1]} ({cut[1] - cut[0] + 1} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
