#!/usr/bin/env python3
# ============================================================================
# flow_gate.py : holds the flow's last layout to its limits
# ============================================================================

import argparse
import json
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def gate_figures(path):
    figures = {}
    done = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^GATE-FIGURE (\w+) (\d+)$", line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
            if line.strip() == "GATE-DONE":
                done = True
    if not done:
        raise RuntimeError(f"{path}: the layout script did not finish")
    return figures


def router_violations(paths):
    count = 0
    for path in paths:
        with open(path) as handle:
            count += sum(1 for line in handle if line.startswith("violation type"))
    return count


def route_overflow(path):
    """First and final overflow, as tools/route_overflow.py writes them."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(first_overflow|final_overflow) (\d+)$", line.strip())
            if match is None:
                raise RuntimeError(f"{path}: unread line {line.strip()!r}")
            figures[match.group(1)] = int(match.group(2))
    if set(figures) != {"first_overflow", "final_overflow"}:
        raise RuntimeError(f"{path}: no overflow figures")
    return figures["first_overflow"], figures["final_overflow"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gate-log", required=True)
    parser.add_argument("--metrics", required=True)
    parser.add_argument("--drc", nargs="+", required=True)
    parser.add_argument("--overflow", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        figures = gate_figures(args.gate_log)
        with open(args.metrics) as handle:
            metrics = json.load(handle)
        setup = float(metrics["finish__timing__setup__ws"])
        hold = float(metrics["finish__timing__hold__ws"])
        figures["router_violations"] = router_violations(args.drc)
        figures["first_overflow"], figures["overflow"] = route_overflow(args.overflow)
        allowed = pending_keys(args.pending)
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"FLOW GATE FAIL: {error}")
        return 1

    # Each item: figure, value, passes, pending key
    items = [
        ("illegal macros", figures["illegal_macros"], figures["illegal_macros"] == 0, "flow-macros"),
        ("unconnected supply pins", figures["unconnected_supply_pins"],
         figures["unconnected_supply_pins"] == 0, "flow-supply"),
        ("unrouted nets", figures["unrouted_nets"], figures["unrouted_nets"] == 0, "flow-routing"),
        ("first global-route overflow", figures["first_overflow"], figures["first_overflow"] == 0, "flow-overflow"),
        ("final global-route overflow", figures["overflow"], figures["overflow"] == 0, "flow-overflow"),
        ("router violations", figures["router_violations"],
         figures["router_violations"] == 0, "flow-drc"),
        ("setup slack (ns)", setup, setup >= 0.0, "flow-setup"),
        ("hold slack (ns)", hold, hold >= 0.0, "flow-hold"),
    ]
    if figures.get("macros_checked", 0) == 0:
        items.append(("macros found", 0, False, "flow-macros"))

    failed = 0
    for name, value, passes, key in items:
        if passes:
            verdict = "pass"
        elif key in allowed:
            verdict = "pending"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:8} {name:26} {value}")

    if failed:
        print(f"FLOW GATE FAIL: {failed} unlisted misses")
        return 1
    print("FLOW GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
