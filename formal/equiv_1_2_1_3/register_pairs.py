#!/usr/bin/env python3
# ============================================================================
# register_pairs.py : equalities of same-named registers of two netlists
# ============================================================================

import collections
import json
import os
import re
import sys

# Instances whose release 1.3 copy is cut and fed from release 1.2
SHARED = ("u_sequencer.", "u_crossbar.", "u_raw0.", "u_raw1.", "u_base.", "gen_group[", "gen_coef[")

# Instances that differ between the releases
CHANGED = ("u_meas_buffer", "u_regs", "u_delta", "u_raw_writer", "u_coef_store")

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$dffsr"}


def registers(path, top):
    module = json.load(open(path))["modules"][top]

    names_of_bit = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for bit in net["bits"]:
            names_of_bit[bit].append(name)

    flops = set()
    memories = {}
    unnamed = 0
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "$mem_v2":
            memid = cell["parameters"]["MEMID"].lstrip("\\")
            memories[memid] = int(cell["parameters"]["SIZE"], 2)
            continue
        if cell["type"] not in FLOPS:
            continue

        # A register cell is named after its variable, less any bit range.
        # Others take the shortest public name of their output.
        if cell_name.startswith("$driver$"):
            name = re.sub(r"\[\d+(:\d+)?\]$", "", cell_name[len("$driver$"):])
        else:
            names = set()
            for bit in cell["connections"]["Q"]:
                names.update(names_of_bit.get(bit, []))
            if not names:
                unnamed += 1
                continue
            name = min(names, key=lambda name: (len(name), name))
        if not name.startswith(SHARED):
            flops.add(name)
    return flops, memories, unnamed


def main():
    json_1_2, json_1_3, output = sys.argv[1:4]
    flops_1_2, memories_1_2, unnamed_1_2 = registers(json_1_2, "r12_snipefly")
    flops_1_3, memories_1_3, unnamed_1_3 = registers(json_1_3, "snipefly")

    # A register bit without a name, or a register of release 1.2 that
    # release 1.3 lacks, would leave the induction without its pair.
    if unnamed_1_2 or unnamed_1_3:
        sys.exit(f"register bits without a name: {unnamed_1_2} and {unnamed_1_3}")
    missing = sorted(flops_1_2 - flops_1_3) + sorted(set(memories_1_2) - set(memories_1_3))
    if missing:
        sys.exit("registers of release 1.2 missing in release 1.3: " + " ".join(missing))

    paths = sorted(flops_1_2)
    for memid, size in sorted(memories_1_2.items()):
        paths += [f"{memid}[{word}]" for word in range(size)]

    # One file for each changed instance, which a run can share instead of
    # pairing, and one for the rest
    groups = collections.defaultdict(list)
    for path in paths:
        instance = path.split(".")[0]
        groups[instance if instance in CHANGED else "glue"].append(path)
    for group in ("glue",) + CHANGED:
        with open(os.path.join(output, f"register_pairs_{group}.svh"), "w") as out:
            for path in groups[group]:
                out.write(f"    `REGISTER_PAIR({path})\n")
        print(f"{group}: {len(groups[group])} register pairs")
    print(f"{len(paths)} register pairs in all, {len(flops_1_3 - flops_1_2)} registers of release 1.3 alone")


if __name__ == "__main__":
    main()
