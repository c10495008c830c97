#!/usr/bin/env python3
# ============================================================================
# reset_reach.py : what a reset assertion reaches within a cycle
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_MODEL = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/" + SRAM + ".v"
SRAM_CLOCKS = {"A_CLK", "A_BIST_CLK"}
CLOCK_GATE = "sg13g2_slgcp_1"
FIRST_STAGE = "sync_stage1"
SHOWN = 10

# Ties of each case on the snipefly ports (R is the wrapper's reset input)
CASES = {
    "core": {"rst_n": "R", "reg_rst_n": "1'b1"},
    "port": {"rst_n": "1'b1", "reg_rst_n": "R"},
    "both": {"rst_n": "R", "reg_rst_n": "R"},
}
TIES = {"test_mode": "1'b0", "scan_en": "1'b0", "scan_in": "'0"}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$bweqx", "$bwmux", "$mux", "$pmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$bmux", "$demux", "$tribuf", "$lut", "$sop", "$alu", "$lcu",
    "$macc", "$macc_v2", "$fa", "$buf",
}
# Flops and their asynchronous pins
FLOPS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
    "$aldff": ("AD", "ALOAD"), "$aldffe": ("AD", "ALOAD"),
}
SAMPLED = ("D", "EN", "SRST")
LATCHES = {"$dlatch", "$adlatch", "$sr", "$dlatchsr"}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover"}

errors = []


def error(message):
    errors.append(message)
    print(f"ERROR reset_reach: {message}")


# ----------------------------------------------------------------------------
# Wrapper tops and stubs
# ----------------------------------------------------------------------------

def top_ports(rtl):
    text = (rtl / "snipefly.v").read_text()
    header = re.search(r"module\s+snipefly\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        sys.exit(f"ERROR reset_reach: no snipefly header in {rtl}")
    body = re.sub(r"//[^\n]*", "", header.group(1))
    return re.findall(r"\b(input|output)\s+wire\s*(\[[^\]]*\])?\s*(\w+)", body)


def model_ports(pdk_root):
    model = Path(pdk_root) / SRAM_MODEL
    if not model.is_file():
        sys.exit(f"ERROR reset_reach: no SRAM model {model}")
    ports = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", model.read_text(), re.M)
    if not ports:
        sys.exit(f"ERROR reset_reach: no ports in {model}")
    return ports


def write_tops(rtl, groups, pdk_root, out):
    ports = top_ports(rtl)
    missing = {"rst_n", "reg_rst_n", *TIES} - {name for _, _, name in ports}
    if missing:
        sys.exit(f"ERROR reset_reach: snipefly has no port {', '.join(sorted(missing))}")
    lines = []
    for case, ties in CASES.items():
        tied = {**ties, **TIES}
        free = ["    " + " ".join(filter(None, (direction, "wire", width, name)))
                for direction, width, name in ports if name not in tied]
        lines.append(f"module reach_{case} (\n    input wire R,\n" + ",\n".join(free) + "\n);")
        links = [f"        .{name} ({tied.get(name, name)})" for _, _, name in ports]
        lines.append(f"    snipefly #(.GROUPS({groups})) u_top (\n" + ",\n".join(links) + "\n    );")
        lines.append("endmodule\n")
    (out / "reach_tops.v").write_text("\n".join(lines))

    stubs = [f"(* blackbox *)\nmodule {SRAM} ("]
    stubs.append(",\n".join("    " + " ".join(filter(None, (direction, "wire", width, name)))
                             for direction, width, name in model_ports(pdk_root)))
    stubs.append(");\nendmodule\n")
    stubs.append(f"(* blackbox *)\nmodule {CLOCK_GATE} (\n    input wire GATE,\n    input wire SCE,\n"
                 "    input wire CLK,\n    output wire GCLK\n);\nendmodule\n")
    (out / "reach_stubs.v").write_text("\n".join(stubs))


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


source_lines = {}


def declared_reg(src):
    found = re.match(r"(.+):(\d+)\.\d+-", src)
    if not found:
        return False
    path, line = found.group(1), int(found.group(2))
    if path not in source_lines:
        source_lines[path] = Path(path).read_text().splitlines() if Path(path).is_file() else []
    text = source_lines[path][line - 1] if line <= len(source_lines[path]) else ""
    return re.search(r"\breg\b", text.split("//")[0]) is not None


class Netlist:
    def __init__(self, path):
        design = json.loads(Path(path).read_text())
        tops = [m for m in design["modules"].values() if number(m.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top modules")
        module = tops[0]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.forward = defaultdict(list)
        self.backward = defaultdict(list)
        self.driver = {}
        self.names = {}
        self.unknown = set()

        # Each bit is named after a register where one holds it, so that a
        # flop is not called by a port name of the module it feeds
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            attributes = net.get("attributes", {})
            rank = (declared_reg(attributes.get("src", "")), len(attributes.get("hdlname", name).split()))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    best = self.names.get(bit)
                    if best is None or (*rank, -len(label)) > best[0]:
                        self.names[bit] = ((*rank, -len(label)), label)

        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, int) and directions.get(port) == "output":
                        self.driver[bit] = (name, port, index)
            self.arcs(name, cell)

    def name(self, bit):
        return self.names[bit][1] if bit in self.names else f"net {bit}"

    def link(self, source, target, comb):
        if isinstance(source, int) or isinstance(source, tuple):
            self.forward[source].append(target)
            if comb:
                self.backward[target].append(source)

    def arcs(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        params = cell.get("parameters", {})
        outputs = [p for p, d in cell.get("port_directions", {}).items() if d == "output"]
        node = ("cell", name)

        if kind in BITWISE and self.bitwise(kind, pins, params):
            return
        if kind in COMBINATIONAL:
            self.through(node, [b for p, bits in pins.items() if p not in outputs for b in bits],
                         [b for p in outputs for b in pins[p]], True)
        elif kind in FLOPS:
            self.through(node, [b for p in FLOPS[kind] for b in pins[p]], pins["Q"], False)
        elif kind in LATCHES:
            self.through(node, [b for p, bits in pins.items() if p != "Q" for b in bits], pins["Q"], False)
        elif kind in ("$memrd", "$memrd_v2"):
            if not number(params["CLK_ENABLE"]):
                self.through(node, pins["ADDR"] + pins["EN"], pins["DATA"], True)
            elif kind == "$memrd_v2":
                self.through(node, pins["ARST"], pins["DATA"], False)
        elif kind in ("$mem", "$mem_v2"):
            if "0" in params["RD_CLK_ENABLE"]:
                self.through(node, pins["RD_ADDR"] + pins["RD_EN"], pins["RD_DATA"], True)
            self.through(node, pins.get("RD_ARST", []), pins["RD_DATA"], False)
        elif kind in ("$memwr", "$memwr_v2", SRAM, CLOCK_GATE) or kind in IGNORED:
            pass
        else:
            self.unknown.add(kind)

    def through(self, node, inputs, outputs, comb):
        for bit in inputs:
            self.link(bit, node, comb)
        for bit in outputs:
            self.link(node, bit, comb)

    # Bit i of a bitwise cell depends on bit i of its data inputs and on all
    # of its select, so an asserted reset is not spread across a whole bus.
    def bitwise(self, kind, pins, params):
        width = number(params.get("WIDTH", params.get("Y_WIDTH", "0")))
        data = [p for p in ("A", "B") if p in pins]
        if kind in ("$mux", "$pmux", "$bwmux"):
            data = ["A", "B"]
        elif any(len(pins[p]) != width for p in data) or len(pins["Y"]) != width:
            return False
        select = pins.get("S", []) if kind != "$bwmux" else []
        for index, out in enumerate(pins["Y"]):
            sources = [pins[p][k] for p in data for k in range(index, len(pins[p]), width)]
            if kind == "$bwmux":
                sources.append(pins["S"][index])
            for bit in sources + select:
                self.link(bit, out, True)
        return True


# ----------------------------------------------------------------------------
# Forward reach and endpoints
# ----------------------------------------------------------------------------

def reach(netlist, start):
    reached = {bit: None for bit in start}
    queue = deque(start)
    while queue:
        source = queue.popleft()
        for target in netlist.forward.get(source, ()):
            if target not in reached:
                reached[target] = source
                queue.append(target)
    return reached


# Named nets from R to a reached bit, one per register or module boundary
def trail(netlist, reached, bit):
    names = []
    while reached[bit] is not None:
        if isinstance(bit, int) and bit in netlist.names:
            base = netlist.name(bit).split("[")[0]
            if not names or names[-1].split("[")[0] != base:
                names.append(netlist.name(bit))
        bit = reached[bit]
    return " <- ".join(names + ["R"])


def endpoints(netlist, reached):
    found = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell.get("port_directions", {})
        hit = {p for p, bits in pins.items()
               if directions.get(p) == "input" and any(b in reached for b in bits if isinstance(b, int))}
        if not hit:
            continue
        if kind in FLOPS:
            held = any(p in hit for p in FLOPS[kind])
            for index, bit in enumerate(pins["Q"]):
                sampled = [pins[p][index if len(pins[p]) > 1 else 0] for p in SAMPLED if p in pins]
                sampled = [b for b in sampled if b in reached]
                if sampled:
                    found[netlist.name(bit)] = ("flop", "own reset held" if held else None, sampled[0])
            if "CLK" in hit:
                found[f"{netlist.name(pins['Q'][0])} clock"] = ("clock pin", None, pins["CLK"][0])
        elif kind == SRAM or kind == CLOCK_GATE:
            instance = name.rsplit(".", 1)[0] if kind == CLOCK_GATE else name
            for port in hit:
                group = "clock pin" if port in SRAM_CLOCKS or port == "CLK" else (
                    "SRAM pin" if kind == SRAM else "clock-gate enable")
                for index, bit in enumerate(pins[port]):
                    if bit in reached:
                        found[f"{instance}/{port}[{index}]"] = (group, None, bit)
        elif kind in ("$memwr", "$memwr_v2", "$mem", "$mem_v2") or (
                kind in ("$memrd", "$memrd_v2") and number(cell["parameters"]["CLK_ENABLE"])):
            memory = cell["parameters"].get("MEMID", name).lstrip("\\")
            passed = {"ARST", "RD_ARST"}
            if kind in ("$mem", "$mem_v2") and "1" not in cell["parameters"]["RD_CLK_ENABLE"]:
                passed |= {"RD_ADDR", "RD_EN"}
            for port in hit - passed:
                bit = next(b for b in pins[port] if b in reached)
                found[f"{memory}/{port}"] = ("memory", None, bit)
    for target, (group, reason, bit) in found.items():
        if group == "flop" and reason is None and FIRST_STAGE in target:
            found[target] = (group, "synchronizer first stage", bit)
    return found


# ----------------------------------------------------------------------------
# Rule 2: SRAM pins from plain flops
# ----------------------------------------------------------------------------

def sram_sources(netlist):
    bad = {}
    checked = 0
    inputs = {b for port in netlist.ports.values() if port["direction"] == "input" for b in port["bits"]}
    for name, cell in netlist.cells.items():
        if cell["type"] != SRAM:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or port in SRAM_CLOCKS:
                continue
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                checked += 1
                cause = trace_back(netlist, bit, inputs)
                if cause:
                    bad[f"{name}/{port}[{index}]"] = cause
    return checked, bad


def trace_back(netlist, start, inputs):
    seen = {start}
    queue = [start]
    while queue:
        item = queue.pop()
        if isinstance(item, int):
            if item in inputs:
                return f"primary input {netlist.name(item)}"
            if item not in netlist.driver:
                return f"undriven {netlist.name(item)}"
            cell = netlist.cells[netlist.driver[item][0]]
            kind = cell["type"]
            if kind in FLOPS:
                if FLOPS[kind]:
                    return f"flop with asynchronous {'/'.join(FLOPS[kind])} {netlist.name(item)}"
                continue
            if kind in LATCHES or kind in (SRAM, CLOCK_GATE):
                return f"{kind} output {netlist.name(item)}"
            if kind in ("$memrd_v2", "$mem_v2") and any(
                    isinstance(b, int) for b in cell["connections"].get("ARST", cell["connections"].get("RD_ARST", []))):
                return f"memory read with asynchronous reset {netlist.name(item)}"
        for source in netlist.backward.get(item, ()):
            if source not in seen:
                seen.add(source)
                queue.append(source)
    return None


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

INDEX = re.compile(r"\[\d+\]")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Violations are grouped by the instance above them, with the indices of
# generated instances folded, and shown below the group's common path.
def group_of(target):
    path = target.split("/")[0].split(" ")[0]
    where = INDEX.sub("[*]", path.rsplit(".", 1)[0]) if "." in path else "(top)"
    head = where.split("[*]")[0].rsplit(".", 1)[0] if "[*]" in where else where
    return where, target[len(head) + 1:] if target.startswith(head + ".") else target


def show(names):
    names = sorted(names, key=natural)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def check_run(label, case, path, listing):
    title = f"{label} case {case}"
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        error(f"{title}: missing or empty netlist {path}")
        return
    try:
        netlist = Netlist(path)
    except (ValueError, KeyError, json.JSONDecodeError) as problem:
        error(f"{title}: unreadable netlist {path} ({problem})")
        return
    if netlist.unknown:
        error(f"{title}: unclassified cell types {', '.join(sorted(netlist.unknown))}")
        return
    if "R" not in netlist.ports:
        error(f"{title}: no reset input R in {path}")
        return

    reached = reach(netlist, netlist.ports["R"]["bits"])
    found = endpoints(netlist, reached)
    allowed = defaultdict(int)
    violations = defaultdict(list)
    for target, (group, reason, bit) in sorted(found.items(), key=lambda item: natural(item[0])):
        if reason:
            allowed[reason] += 1
        else:
            violations[(group, *group_of(target)[:1])].append(target)
            listing.append(f"{label} {case} rule1 {group} {target} via {trail(netlist, reached, bit)}")
    checked, sources = sram_sources(netlist)
    causes = defaultdict(list)
    for target, cause in sorted(sources.items(), key=lambda item: natural(item[0])):
        causes[INDEX.sub("[*]", cause)].append(target)
        listing.append(f"{label} {case} rule2 {target} from {cause}")

    count = sum(len(names) for names in violations.values())
    print(f"\n{title}")
    print(f"  {'endpoints reached':<36s}{len(found):6d}")
    for reason in ("own reset held", "synchronizer first stage"):
        print(f"  {'allowed, ' + reason:<36s}{allowed[reason]:6d}")
    print(f"  {'rule 1 violations':<36s}{count:6d}")
    for (group, where), names in sorted(violations.items()):
        print(f"    {group:<18s} {where:<42s}{len(names):6d}  {show(group_of(n)[1] for n in names)}")
        print(f"      first via {trail(netlist, reached, found[names[0]][2])}")
    print(f"  {'rule 2 SRAM pins checked':<36s}{checked:6d}")
    print(f"  {'rule 2 violations':<36s}{len(sources):6d}")
    for cause, targets in sorted(causes.items()):
        print(f"    from {cause:<64s}{len(targets):6d}  {show(group_of(t)[1] for t in targets)}")
    if not found:
        error(f"{title}: the reset reaches no endpoint")
    if not checked:
        error(f"{title}: no SRAM pin to check")
    return count + len(sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write-tops", nargs=2, metavar=("RTL", "GROUPS"), help="write wrapper tops and stubs")
    parser.add_argument("--pdk-root", help="kit root, for the SRAM port list")
    parser.add_argument("--out", help="folder for the wrapper tops")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("LABEL", "CASE", "JSON"))
    parser.add_argument("--list", help="file to take every violation, one a line")
    args = parser.parse_args()

    if args.write_tops:
        if not args.pdk_root or not args.out:
            sys.exit("ERROR reset_reach: --write-tops needs --pdk-root and --out")
        write_tops(Path(args.write_tops[0]), int(args.write_tops[1]), args.pdk_root, Path(args.out))
        return 0

    if not args.run:
        error("no netlist given")
    listing = []
    total = 0
    for label, case, path in args.run:
        if case not in CASES:
            error(f"unknown case {case}")
            continue
        total += check_run(label, case, path, listing) or 0
    if args.list:
        Path(args.list).write_text("".join(line + "\n" for line in listing))

    print()
    print(f"violations {total}, errors {len(errors)}")
    if total or errors:
        print("RESET REACH FAIL")
        return 2 if errors else 1
    print("RESET REACH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
