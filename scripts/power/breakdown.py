#!/usr/bin/env python3
# ==========================================================================
#  breakdown.py : workload power split into its parts
# ==========================================================================

import argparse
import collections
import re

import netlist

parser = argparse.ArgumentParser()
parser.add_argument('--signoff', required=True)
parser.add_argument('--liberty', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

direction, cells, pins_of, driver, loads = netlist.read(args.signoff, args.liberty)


def is_flop(inst):
    return 'dfrbp' in cells[inst]


def is_sram(inst):
    return cells[inst].startswith('RM_IHPSG13')


def is_gate(inst):
    return 'slgcp' in cells[inst]


def outputs(inst):
    return [net for pin, net in pins_of[inst].items() if netlist.is_output(direction, cells[inst], pin)]


def read_table(path):
    table = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip('\n').split('\t')
            if cell.startswith('sg13g2_fill'):
                continue
            table[name] = [float(internal), float(switching), float(leakage), float(total)]
    return table


# Sign-off power table
power = read_table(f"{args.signoff}/power/instances.tsv")
missing = set(cells) - set(power)
print(f"CHECK instances {len(cells)} in netlist, {len(power)} in table, {len(missing)} missing")
if missing:
    raise SystemExit(f"FAIL {len(missing)} instances have no power, for example {sorted(missing)[0]}")

# Clock tree from the ports
clock_cells = {}
clock_nets = {}
leaf_pins = collections.Counter()
other_clock_loads = []
queue = [('clk', 'clk'), ('reg_clk', 'reg_clk')]
while queue:
    net, root = queue.pop()
    clock_nets[net] = root
    for inst, pin in loads[net]:
        if is_flop(inst) and pin == 'CLK':
            leaf_pins['flop CLK'] += 1
        elif is_sram(inst) and pin == 'A_CLK':
            leaf_pins['SRAM A_CLK'] += 1
        elif is_gate(inst) and pin == 'CLK':
            clock_cells[inst] = root
            queue.append((pins_of[inst]['GCLK'], root))
        elif re.match(r'sg13g2_(buf|inv)_', cells[inst]) and pin == 'A':
            clock_cells[inst] = root
            queue.extend((out, root) for out in outputs(inst))
        else:
            other_clock_loads.append((net, inst, cells[inst], pin))
print(f"CHECK clock cells {len(clock_cells)}, clock nets {len(clock_nets)}, leaves {dict(leaf_pins)}")
for item in other_clock_loads:
    print("CHECK other clock load", *item)

signoff_clock = set()
for line in open(f"{args.signoff}/power/clocks.log"):
    if line.startswith('GROUP clock '):
        signoff_clock.add(line.split(' ', 2)[2].strip())
only_signoff = signoff_clock - set(clock_cells)
only_traced = set(clock_cells) - signoff_clock
print(f"CHECK sign-off clock group {len(signoff_clock)}, traced {len(clock_cells)}, "
      f"only sign-off {len(only_signoff)}, only traced {len(only_traced)}")
if not signoff_clock or only_signoff or only_traced:
    raise SystemExit("FAIL the traced clock network differs from the sign-off clock group")


# Each flop back to its root
def trace(net):
    gates = []
    while net in driver:
        inst, _ = driver[net]
        if is_gate(inst):
            gates.append(inst)
            net = pins_of[inst]['CLK']
        else:
            net = pins_of[inst]['A']
    return net, gates


flop_clock = {}
for inst in cells:
    if is_flop(inst):
        flop_clock[inst] = trace(pins_of[inst]['CLK'])
domain_gate = collections.Counter((root, gates[0] if gates else '-') for root, gates in flop_clock.values())

activity = netlist.read_activity(args.signoff)


# Unit of a register, SRAM or port
UNIT_PREFIXES = [
    ('u_crossbar', 'crossbar'), ('u_delta', 'delta'), ('u_base', 'delta'),
    ('u_sequencer', 'sequencer'), ('u_regs', 'register file'), ('u_reg_port', 'register port'),
    ('u_feedthrough', 'feed-through'), ('u_raw_writer', 'raw writer'), ('u_raw', 'raw writer'),
    ('u_coef_store', 'coefficient store'), ('gen_coef', 'coefficient store'),
    ('u_meas_buffer', 'measurement buffer'), ('u_buffer_gate', 'measurement buffer'),
    ('u_core_reset', 'reset and scan'), ('u_reg_reset', 'reset and scan'),
    ('u_cross_reset', 'reset and scan'), ('u_reg_cross_reset', 'reset and scan'),
    ('ft_', 'feed-through'), ('dlt_', 'delta'), ('rp_', 'register port'), ('afe_', 'raw writer'),
    ('scan_', 'reset and scan'), ('test_mode', 'reset and scan'), ('rst_n', 'reset and scan'),
    ('reg_rst_n', 'reset and scan'), ('spare_c30_sdff', 'register file'), ('spare_c43_sdff', 'register file'),
]


def unit_of(name):
    match = re.match(r'gen_group\[(\d)\]\.u_group\.(\w+)', name)
    if match:
        group, field = match.groups()
        if field == 'op_tap':
            return 'crossbar'
        if field in ('part_low', 'part_high', 'product'):
            return f'group {group} multipliers'
        if field in ('sum', 'acc'):
            return f'group {group} reduce'
        if field in ('rounded', 'out_value', 'out_clip'):
            return f'group {group} round'
        return f'group {group} operands and control'
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return 'rest'


def endpoint(inst, pin):
    if is_flop(inst):
        if pin == 'D':
            return unit_of(inst)
        return 'reset and scan'
    if is_sram(inst) or is_gate(inst):
        return unit_of(inst)
    return None


combinational = [inst for inst in cells
                 if not (is_flop(inst) or is_sram(inst) or is_gate(inst) or inst in clock_cells)]
combinational_set = set(combinational)


def fanout_cells(inst):
    return iter([load for net in outputs(inst) for load, _ in loads[net]])


# Logic between registers, sinks first
order = []
state = {}
for start in combinational:
    if start in state:
        continue
    stack = [(start, fanout_cells(start))]
    state[start] = 'open'
    while stack:
        inst, children = stack[-1]
        for child in children:
            if child in combinational_set and child not in state:
                state[child] = 'open'
                stack.append((child, fanout_cells(child)))
                break
        else:
            stack.pop()
            state[inst] = 'done'
            order.append(inst)

# Units that each cell's output cone reaches
forward = {}
for inst in order:
    labels = set()
    for net in outputs(inst):
        if not loads[net] and net not in driver:
            continue
        for load, pin in loads[net]:
            if load in combinational_set:
                labels |= forward.get(load, set())
            else:
                label = endpoint(load, pin)
                if label:
                    labels.add(label)
        if re.match(r'[a-z_]+(\[\d+\])?$', net) and not loads[net]:
            labels.add(unit_of(net))
    forward[inst] = frozenset(labels)

# Units of the registers and ports behind each cell
backward = {}
for inst in reversed(order):
    labels = set()
    for pin, net in pins_of[inst].items():
        if netlist.is_output(direction, cells[inst], pin):
            continue
        if net in driver:
            source, _ = driver[net]
            if source in combinational_set:
                labels |= backward.get(source, set())
            elif not is_gate(source) and source not in clock_cells:
                labels.add(unit_of(source))
        elif net not in ('clk', 'reg_clk'):
            labels.add(unit_of(net))
    backward[inst] = frozenset(labels)

unit = {}
how = collections.Counter()
for inst in combinational:
    labels = forward[inst]
    if cells[inst].startswith(('sg13g2_tie', 'sg13g2_antenna')):
        unit[inst] = unit_of(inst) if not inst.startswith(('spare', 'ANTENNA')) else 'rest'
        how['tie or antenna'] += 1
    elif len(labels) == 1:
        unit[inst] = next(iter(labels))
        how['one unit ahead'] += 1
    elif len(backward[inst]) == 1:
        unit[inst] = next(iter(backward[inst]))
        how['several ahead, one behind'] += 1
    elif not labels:
        unit[inst] = 'rest'
        how['no load'] += 1
    else:
        unit[inst] = 'shared'
        how['shared'] += 1
print("CHECK unit rule", dict(how))


def dynamic(name):
    return power[name][0] + power[name][1]


shared = collections.Counter()
for inst in combinational:
    if unit[inst] == 'shared':
        shared[' + '.join(sorted(forward[inst]))[:120]] += dynamic(inst)
for key, value in shared.most_common(15):
    print(f"SHARED {value * 1e3:.4f} mW  {key}")

# Session tables, workload and quiet
base = read_table(f"{args.out}/base.tsv")
quiet = read_table(f"{args.out}/quiet.tsv")
sequential = [inst for inst in cells if is_flop(inst) or is_sram(inst) or is_gate(inst)]
absent = [inst for inst in sequential if inst not in base or inst not in quiet]
if absent:
    raise SystemExit(f"FAIL {len(absent)} flops, SRAMs or gates missing from the session tables")
worst = max(abs(base[name][3] - power[name][3]) for name in base)
print(f"CHECK session against sign-off: {len(base)} instances, worst difference {worst:.3e} W")
if worst > 1e-12:
    raise SystemExit("FAIL the session does not reproduce the sign-off power")

# Parts
parts = collections.OrderedDict()


def add(part, value):
    parts[part] = parts.get(part, 0.0) + value


for inst in clock_cells:
    internal, switching = power[inst][0], power[inst][1]
    if is_gate(inst):
        add('clock gates, internal', internal)
    else:
        add('clock buffers and inverters, internal', internal)
    add('clock wires, switching', switching)
for inst in cells:
    if is_flop(inst):
        pin = quiet[inst][0] + quiet[inst][1]
        add('flop clock pins', pin)
        add('flop data and internal', dynamic(inst) - pin)
for inst in cells:
    if is_sram(inst):
        pin = quiet[inst][0] + quiet[inst][1]
        add('SRAM clock pins', pin)
        add('SRAM access', dynamic(inst) - pin)
units = collections.Counter()
for inst in combinational:
    units[unit[inst]] += dynamic(inst)
    add('combinational logic', dynamic(inst))
add('leakage', sum(entry[2] for entry in power.values()))

total = sum(entry[3] for entry in power.values())
print(f"TOTAL sign-off table {total * 1e3:.6f} mW, parts {sum(parts.values()) * 1e3:.6f} mW")
# Each row of the table rounds its columns apart, so over 112,000 rows the
# parts can differ from the total column by a few nW.
if abs(total - sum(parts.values())) > 1e-8:
    raise SystemExit("FAIL the parts do not add up to the sign-off total")
for part, value in parts.items():
    print(f"PART {value * 1e3:9.4f} mW  {part}")
for name, value in sorted(units.items(), key=lambda item: -item[1]):
    count = sum(1 for inst in combinational if unit[inst] == name)
    print(f"UNIT {value * 1e3:9.4f} mW  {count:6d} cells  {name}")

# Clock gates and gated flops
print("GATE instance enable_duty enable_density flops")
for inst in cells:
    if is_gate(inst):
        enable = activity.get(f"{inst}.GATE", (float('nan'), float('nan')))
        count = sum(1 for root, gates in flop_clock.values() if inst in gates)
        print(f"GATE {inst} {enable[1]:.4f} {enable[0]:.4g} {count} "
              f"internal_mW {power[inst][0] * 1e3:.4f} switching_mW {power[inst][1] * 1e3:.4f}")
for (root, gate), count in sorted(domain_gate.items()):
    print(f"DOMAIN {root} {gate} {count}")

# Tables for the later steps
with open(f"{args.out}/units.tsv", 'w') as handle:
    handle.write("instance\tcell\tunit\tdynamic_w\n")
    for inst in combinational:
        handle.write(f"{inst}\t{cells[inst]}\t{unit[inst]}\t{dynamic(inst)}\n")
with open(f"{args.out}/flops.tsv", 'w') as handle:
    handle.write("instance\tcell\troot\tgate\tclock_pin_w\tdata_w\tleakage_w\tD_density\tQ_density\n")
    for inst, (root, gates) in flop_clock.items():
        pin = quiet[inst][0] + quiet[inst][1]
        data = dynamic(inst) - pin
        handle.write(f"{inst}\t{cells[inst]}\t{root}\t{gates[0] if gates else '-'}\t{pin}\t{data}\t{power[inst][2]}"
                     f"\t{activity.get(inst + '.D', (0, 0))[0]}\t{activity.get(inst + '.Q', (0, 0))[0]}\n")
with open(f"{args.out}/clock_cells.tsv", 'w') as handle:
    handle.write("instance\tcell\troot\tinternal_w\tswitching_w\tleakage_w\n")
    for inst, root in clock_cells.items():
        handle.write(f"{inst}\t{cells[inst]}\t{root}\t{power[inst][0]}\t{power[inst][1]}\t{power[inst][2]}\n")
