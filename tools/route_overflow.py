#!/usr/bin/env python3
# ============================================================================
# route_overflow.py : global-route overflow that the detailed routes start from
# ============================================================================
#
# Reads a layout step's log of laypnr. A global route that ends over
# capacity tells its total before its closing run-time line (LPN-0001):
# a congestion table after a full route, GRT-9010 after an incremental
# one. A route that tells none ended without overflow. Each detailed route
# (DRT-0194) starts from the last global route before it.
#
# Writes the overflow, in tracks, that the first and the last detailed
# route of the step start from, one figure a line, for scripts/flow_gate.py.
# A log in which no detailed route follows a global route is an error.

import argparse
import re
import sys

TABLE_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)")
INCREMENTAL_TOTAL = re.compile(r"GRT-9010\].* by (\d+) tracks")
ROUTE_END = re.compile(r"LPN-0001\] global_route:")
DETAILED_START = "DRT-0194"


def overflow(path):
    told = None
    state = None
    starts = []
    with open(path) as handle:
        for line in handle:
            match = TABLE_TOTAL.match(line) or INCREMENTAL_TOTAL.search(line)
            if match:
                told = int(match.group(1))
            elif ROUTE_END.search(line):
                state = told if told is not None else 0
                told = None
            elif DETAILED_START in line:
                if state is None:
                    raise RuntimeError(f"{path}: a detailed route starts before any global route")
                starts.append(state)
    if not starts:
        raise RuntimeError(f"{path}: no detailed route after a global route")
    return starts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        starts = overflow(args.log)
    except (OSError, RuntimeError) as error:
        print(f"ROUTE OVERFLOW FAIL: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(f"first_overflow {starts[0]}\n")
        handle.write(f"final_overflow {starts[-1]}\n")
    print(f"global-route overflow at the start of each detailed route: {' '.join(map(str, starts))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
