#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift patterns through every scan chain
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

PERIOD_NS = 40
PATTERN_BITS = 256
CHAINS = 8


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

def read_chains(path):
    if not path.is_file():
        fail(f"no chain report {path}")
    lengths = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].split()[:3] == ["chain", "domain", "length"]:
        fail(f"{path} does not start with the chain table")
    for line in lines[1:]:
        if line.startswith("flops "):
            break
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line!r}")
        lengths[int(fields[0])] = (fields[1], int(fields[2]))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

# 0110 blocks, a walking one, then a 15-bit LFSR seeded by the chain number.
# The LFSR part repeats at no shift below its period, so a chain that is
# longer or shorter than reported cannot match.
def pattern(chain):
    bits = [0, 1, 1, 0] * 4
    walk = [0] * 32
    walk[chain] = 1
    bits += walk
    state = chain + 1
    while len(bits) < PATTERN_BITS:
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(path, lengths):
    longest = max(length for domain, length in lengths.values())
    cycles = longest + PATTERN_BITS
    half = PERIOD_NS // 2
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "    logic        clk = 0;",
        "    logic        reg_clk = 0;",
        "    logic [7:0]  scan_in = 0;",
        "    wire  [7:0]  scan_out;",
        f"    logic [{PATTERN_BITS - 1}:0] patterns [{CHAINS}];",
        f"    int          lengths [{CHAINS}];",
        f"    int          errors [{CHAINS}];",
        f"    int          checked [{CHAINS}];",
        "",
        "    snipefly dut (",
        "        .clk(clk), .reg_clk(reg_clk), .rst_n(1'b1), .reg_rst_n(1'b1),",
        "        .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
        "        .afe_valid(1'b0), .afe_sop(1'b0), .afe_data(64'd0), .afe_ready(),",
        "        .ft_in_valid(1'b0), .ft_in_data(96'd0), .ft_out_valid(), .ft_out_data(),",
        "        .dlt_valid(), .dlt_last(), .dlt_data(), .dlt_ready(1'b0),",
        "        .rp_req(1'b0), .rp_we(1'b0), .rp_addr(10'd0), .rp_wdata(32'd0),",
        "        .rp_ack(), .rp_rdata(), .rp_irq()",
        "    );",
        "",
        f"    always #{half} clk = ~clk;",
        f"    initial begin #{half // 2}; forever #{half} reg_clk = ~reg_clk; end",
        "",
        "    initial begin",
    ]
    for chain in range(CHAINS):
        value = "".join(str(bit) for bit in reversed(pattern(chain)))
        lines.append(f"        patterns[{chain}] = {PATTERN_BITS}'b{value};")
        lines.append(f"        lengths[{chain}] = {lengths[chain][1]};")
        lines.append(f"        errors[{chain}] = 0;")
        lines.append(f"        checked[{chain}] = 0;")
    lines += [
        f"        for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "            for (int chain = 0; chain < 8; chain++) begin",
        "                int age;",
        "                age = cycle - lengths[chain];",
        f"                if (age >= 0 && age < {PATTERN_BITS}) begin",
        "                    checked[chain]++;",
        "                    if (scan_out[chain] !== patterns[chain][age]) errors[chain]++;",
        "                end",
        f"                scan_in[chain] = cycle < {PATTERN_BITS} ? patterns[chain][cycle] : 1'b0;",
        "            end",
        f"            #{PERIOD_NS};",
        "        end",
        "        for (int chain = 0; chain < 8; chain++)",
        '            $display("chain %0d length %0d checked %0d errors %0d",',
        "                     chain, lengths[chain], checked[chain], errors[chain]);",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return cycles


# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Counts the buffers between scan_en and the flops, for the log only.
def enable_tree(netlist):
    loads = {}
    outputs = {}
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    for match in instance.finditer(netlist):
        cell, name, body = match.groups()
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if not net:
                continue
            if pin in ("X", "Y") and re.match(r"sg13g2_(buf|inv)_", cell):
                outputs[name] = net
            elif pin in ("A", "SCE"):
                loads.setdefault(net, []).append((name, pin))
    nets = ["scan_en"]
    buffers = 0
    widest = 0
    enables = 0
    while nets:
        net = nets.pop()
        sinks = loads.get(net, [])
        widest = max(widest, len(sinks))
        for name, pin in sinks:
            if pin == "SCE":
                enables += 1
            elif name in outputs:
                buffers += 1
                nets.append(outputs[name])
    return buffers, widest, enables


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{shlex.join(command[:2])} ended with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", default="verilator")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    lengths = read_chains(args.chains)
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    for path in (args.liberty, args.models):
        if not path.is_file():
            fail(f"no file {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    netlist = args.netlist.read_text()
    buffers, widest, enables = enable_tree(netlist)
    print(f"scan_en tree: {buffers} buffers, widest net {widest} loads, {enables} SCE pins")

    # Cell models
    cells = args.work / "cells.v"
    run([args.yosys, "-q", "-p",
         f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
        args.work / "cells.log")

    # Build
    testbench = args.work / "scan_shift_tb.sv"
    cycles = write_testbench(testbench, lengths)
    build = args.work / "obj"
    command = shlex.split(args.simulator) + [
        "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
        "--Mdir", str(build), "-o", "scan_shift",
        str(testbench), str(args.models), str(cells), str(args.netlist)]
    run(command, args.work / "build.log")

    # Simulate
    log = args.work / "sim.log"
    run([str(build / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log)

    results = {}
    for line in log.read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) checked (\d+) errors (\d+)$", line)
        if match:
            chain, length, checked, errors = (int(value) for value in match.groups())
            results[chain] = (length, checked, errors)
    if sorted(results) != list(range(CHAINS)):
        fail(f"the simulation reported chains {sorted(results)}, see {log}")

    bad = []
    for chain in range(CHAINS):
        length, checked, errors = results[chain]
        state = "ok" if checked == PATTERN_BITS and errors == 0 else "BAD"
        print(f"chain {chain}  {lengths[chain][0]:8s} length {length:5d}  bits {checked:4d}  errors {errors:4d}  {state}")
        if state != "ok":
            bad.append(chain)

    total = sum(length for domain, length in lengths.values())
    if bad:
        fail(f"chains {bad} did not return the pattern after their length ({len(bad)} of {CHAINS})")
    print(f"PASS scan_shift: {CHAINS} chains, {total} flops, {cycles} shift cycles, "
          f"{PATTERN_BITS} bits each returned after exactly the chain length")


if __name__ == "__main__":
    main()
