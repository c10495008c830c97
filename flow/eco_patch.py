#!/usr/bin/env python3
# ==========================================================================
#  eco_patch.py : functional patch from two syntheses
# ==========================================================================
"""Patch of a routed netlist for a functional change.

Compares the synthesized netlists of the start RTL and of the changed RTL
register by register. Where the logic in front of a register, a macro
input or an output port differs, or the register is new, the cone of the
changed netlist is copied into the routed netlist: up to nets whose logic
the start netlist already has, and up to registers, macros and ports. The
routed netlist's own net is taken wherever its name and logic are those of
the start synthesis. Gates that drive nothing afterwards are removed.

Writes a Tcl file of the edits, with names as the layout database keeps
them, and a report.

    eco_patch.py --liberty LIB --old OLD.v --new NEW.v --routed ROUTED.v \\
        --tcl patch.tcl --report patch.rpt
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

# --------------------------------------------------------------------------
#  Liberty
# --------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.state = False


def read_liberty(path):
    cells = {}
    depth = 0
    cell = None
    pin = None
    pin_depth = 0
    cell_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.split('/*')[0]
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and depth == 1:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth + 1
            match = re.match(r'\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
            if match and cell is not None and depth == cell_depth:
                pin = match.group(1)
                pin_depth = depth + 1
            if cell is not None and re.match(r'\s*(ff|latch|statetable)\s*\(', text):
                cell.state = True
            if cell is not None and re.search(r'clock_gating_integrated_cell', text):
                cell.state = True
            if pin is not None:
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', text)
                if match:
                    cell.pins[pin] = match.group(1)
                if re.match(r'\s*clock\s*:\s*true', text):
                    cell.clocks.add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', text)
                if match:
                    cell.functions[pin] = compile_function(match.group(1))
            depth += text.count('{') - text.count('}')
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    return cells

def compile_function(text):
    """Liberty function as a Python function of a dict of bit-parallel words."""
    expression = re.sub(r'[A-Za-z_]\w*', lambda m: 'v["%s"]' % m.group(0), text)
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b0\b', 'ZERO', expression)
    expression = re.sub(r'\b1\b', 'ONES', expression)
    return eval('lambda v, ZERO, ONES: (%s)' % expression)

# --------------------------------------------------------------------------
#  Netlist
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;={}]")


def database_name(token):
    """Name of a net or instance as the layout database keeps it."""
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.insts = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        tokens = TOKEN.findall(text)
        merged = []
        for token in tokens:
            if token.startswith('[') and ':' not in token and merged and \
                    re.match(r'[A-Za-z_]', merged[-1]):
                merged[-1] += token.replace(' ', '')
            else:
                merged.append(token)
        self.parse(merged)

    def parse(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ';':
                statements.append(current)
                current = []
            else:
                current.append(token)
        for words in statements:
            if not words:
                continue
            if words[0] == 'endmodule':
                words = words[1:]
                if not words:
                    continue
            head = words[0]
            if head == 'module':
                continue
            if head in ('input', 'output', 'inout'):
                names = [w for w in words[1:] if w not in (',',)]
                width = None
                if names and names[0].startswith('['):
                    low, high = sorted(int(x) for x in re.findall(r'\d+', names[0]))
                    width = (low, high)
                    names = names[1:]
                for name in names:
                    name = database_name(name)
                    bits = [name] if width is None else \
                        ['%s[%d]' % (name, bit) for bit in range(width[0], width[1] + 1)]
                    (self.inputs if head == 'input' else self.outputs).extend(bits)
                continue
            if head in ('wire', 'reg', 'supply0', 'supply1'):
                continue
            if head == 'assign':
                raise SystemExit('eco_patch: assign statements are not handled: %s' % ' '.join(words))
            cell = head
            name = database_name(words[1])
            pins = {}
            index = 2
            while index < len(words):
                if words[index] == '.' and index + 2 < len(words):
                    pin = words[index + 1]
                    if words[index + 2] != '(':
                        raise SystemExit('eco_patch: cannot read %s of %s' % (pin, name))
                    if words[index + 3] == ')':
                        index += 4
                        continue
                    if words[index + 3] == '{':
                        end = words.index('}', index + 3)
                        bits = [w for w in words[index + 4:end] if w != ',']
                        for position, net in enumerate(bits):
                            if re.match(r"\d+'", net):
                                raise SystemExit('eco_patch: constant on %s of %s' % (pin, name))
                            pins['%s[%d]' % (pin, len(bits) - 1 - position)] = database_name(net)
                        if words[end + 1] != ')':
                            raise SystemExit('eco_patch: cannot read the bus on %s of %s' % (pin, name))
                        index = end + 2
                        continue
                    net = words[index + 3]
                    if words[index + 4] != ')':
                        raise SystemExit('eco_patch: cannot read the net on %s of %s' % (pin, name))
                    if re.match(r"\d+'", net):
                        raise SystemExit('eco_patch: constant on %s of %s' % (pin, name))
                    pins[pin] = database_name(net)
                    index += 5
                else:
                    index += 1
            self.insts[name] = (cell, pins)


class Design:
    """A netlist with its drivers, loads and simulated net values."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name in netlist.inputs:
            self.driver[name] = ('port', name)
        for name, (cell, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == 'output':
                    if net in self.driver:
                        raise SystemExit('eco_patch: %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.words = {}

    def direction(self, cell, pin):
        if cell in self.cells:
            if pin not in self.cells[cell].pins:
                raise SystemExit('eco_patch: %s has no pin %s' % (cell, pin))
            return self.cells[cell].pins[pin]
        return 'output' if pin.startswith('A_DOUT') else 'input'

    def boundary(self, inst):
        cell = self.netlist.insts[inst][0]
        return cell not in self.cells or self.cells[cell].state

    def is_tie(self, inst):
        return self.netlist.insts[inst][0].startswith('sg13g2_tie')

    def word(self, net):
        """Values of a net over the random patterns, from registers and ports."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.words:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.words[top] = leaf(('none', top))
                stack.pop()
                continue
            inst, pin = source
            if inst == 'port':
                self.words[top] = leaf(('port', top))
                stack.pop()
                continue
            if self.boundary(inst):
                if pin == 'Q_N':
                    self.words[top] = leaf(('state', inst, 'Q')) ^ MASK
                else:
                    self.words[top] = leaf(('state', inst, pin))
                stack.pop()
                continue
            cell, pins = self.netlist.insts[inst]
            inputs = {p: n for p, n in pins.items() if self.direction(cell, p) != 'output'}
            missing = [n for n in inputs.values() if n not in self.words]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.words[n] for p, n in inputs.items()}
            self.words[top] = self.cells[cell].functions[pin](values, 0, MASK) & MASK
            stack.pop()
        return self.words[net]

    def sinks(self):
        """Inputs of registers and macros, and the output ports, with their nets."""
        found = {}
        for name, (cell, pins) in self.netlist.insts.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) != 'output':
                    found[(name, pin)] = net
        for port in self.netlist.outputs:
            found[('port', port)] = port
        return found


PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


def leaf(key):
    """Random values of a register, port or macro output, the same in every netlist."""
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], 'big')
    return random.Random(seed).getrandbits(PATTERNS)


def distinct(word):
    """A word that pins a net's logic down; rare or constant ones do not."""
    ones = bin(word).count('1')
    return 16 <= ones <= PATTERNS - 16

# --------------------------------------------------------------------------
#  Patch
# --------------------------------------------------------------------------

class Patch:
    def __init__(self, old, new, routed, prefix):
        self.old = old
        self.new = new
        self.routed = routed
        self.prefix = prefix
        self.new_insts = []
        self.new_nets = []
        self.connects = []
        self.rewired = []
        self.clock_sinks = []
        self.clock_groups = {}
        self.clock_members = []
        self.built = {}
        self.count = 0
        self.routed_by_word = defaultdict(list)
        for net in sorted(routed.driver):
            word = routed.word(net)
            if distinct(word):
                self.routed_by_word[word].append(net)
        self.old_cone_nets = set()
        self.routed_nets = set(routed.driver) | set(routed.loads)

    def buffered(self, net):
        source = self.routed.driver[net]
        if source[0] == 'port':
            return False
        cell = self.routed.netlist.insts[source[0]][0]
        return re.match(r'sg13g2_(buf|dlygate)', cell) is not None

    def pick(self, nets):
        """Of the routed nets that carry one signal, the branch that the old
        logic of a changed input read, else the root of its buffer tree."""
        if not nets:
            return None
        for net in nets:
            if net in self.old_cone_nets:
                return net
        roots = [net for net in nets if not self.buffered(net)]
        return (roots or nets)[0]

    def old_cone(self, net):
        """Nets read by the routed logic in front of an input, up to registers."""
        stack = [net]
        while stack:
            top = stack.pop()
            if top in self.old_cone_nets:
                continue
            self.old_cone_nets.add(top)
            source = self.routed.driver.get(top)
            if source is None or source[0] == 'port' or self.routed.boundary(source[0]):
                continue
            cell, pins = self.routed.netlist.insts[source[0]]
            stack.extend(n for p, n in pins.items() if self.routed.direction(cell, p) != 'output')

    def fresh(self, kind):
        self.count += 1
        return '%s_%s_%d' % (self.prefix, kind, self.count)

    def routed_pin_net(self, inst, pin):
        return self.routed.netlist.insts[inst][1].get(pin)

    def build(self, net):
        """Net of the routed design that carries the changed netlist's net."""
        if net in self.built:
            return self.built[net]
        source = self.new.driver.get(net)
        if source is None:
            raise SystemExit('eco_patch: %s has no driver in the changed netlist' % net)
        inst, pin = source
        if inst == 'port':
            result = net
        elif self.new.boundary(inst):
            if inst in self.routed.netlist.insts:
                result = self.routed_pin_net(inst, pin)
                if result is None:
                    raise SystemExit('eco_patch: %s/%s is unconnected in the routed netlist' % (inst, pin))
            else:
                result = self.made_outputs[(inst, pin)]
        else:
            result = None
            word = self.new.word(net)
            if not self.new.is_tie(inst) and net not in self.reached and distinct(word):
                result = self.pick(self.routed_by_word.get(word, []))
            if result is None:
                result = self.copy_gate(inst)[pin]
        self.built[net] = result
        return result

    def copy_gate(self, inst):
        cell, pins = self.new.netlist.insts[inst]
        name = self.fresh('cell')
        self.new_insts.append((name, cell, inst))
        outputs = {}
        for pin, net in sorted(pins.items()):
            if self.new.direction(cell, pin) == 'output':
                made = self.fresh('net')
                self.new_nets.append(made)
                outputs[pin] = made
                self.built[net] = made
        for pin, net in sorted(pins.items()):
            if self.new.direction(cell, pin) != 'output':
                self.connects.append((name, pin, self.build(net)))
        for pin, made in outputs.items():
            self.connects.append((name, pin, made))
        return outputs

    def leaf_nets(self, net, pin):
        """Clock nets of the routed design that reach registers on this clock."""
        found = set()
        for other, side in self.new.loads.get(net, []):
            if other in self.routed.netlist.insts:
                routed_net = self.routed_pin_net(other, side)
                if routed_net is not None:
                    found.add(routed_net)
        return sorted(found)

    def sibling(self, inst):
        """Existing register on the same clock and reset, nearest by name."""
        cell, pins = self.new.netlist.insts[inst]
        clocks = self.new.cells[cell].clocks
        best = None
        for other, (other_cell, other_pins) in self.new.netlist.insts.items():
            if other == inst or other not in self.routed.netlist.insts or not self.new.boundary(other):
                continue
            if other_cell not in self.new.cells:
                continue
            if any(other_pins.get(pin) != pins.get(pin) for pin in clocks):
                continue
            common = 0
            while common < min(len(other), len(inst)) and other[common] == inst[common]:
                common += 1
            same_reset = other_pins.get('RESET_B') == pins.get('RESET_B')
            rank = (same_reset, common)
            if best is None or rank > best[0] or (rank == best[0] and other < best[1]):
                best = (rank, other)
        if best is None:
            raise SystemExit('eco_patch: no register shares the clock of %s' % inst)
        return best[1]

    def run(self):
        old_sinks = self.old.sinks()
        new_sinks = self.new.sinks()

        # Logic that a new register reaches has changed, however rarely the
        # random patterns show it.
        reached = set()
        queue = [net for inst, (cell, pins) in self.new.netlist.insts.items()
                 if inst not in self.old.netlist.insts and self.new.boundary(inst)
                 for pin, net in pins.items() if self.new.direction(cell, pin) == 'output']
        while queue:
            net = queue.pop()
            if net in reached:
                continue
            reached.add(net)
            for inst, pin in self.new.loads.get(net, []):
                if self.new.boundary(inst):
                    continue
                cell, pins = self.new.netlist.insts[inst]
                queue.extend(n for p, n in pins.items() if self.new.direction(cell, p) == 'output')

        self.reached = reached
        changed = []
        for key, net in sorted(new_sinks.items()):
            inst, pin = key
            if key not in old_sinks:
                changed.append(key)
                continue
            if inst != 'port' and pin in self.new.cells.get(self.new.netlist.insts[inst][0], Cell('')).clocks:
                if self.new.word(net) != self.old.word(old_sinks[key]):
                    raise SystemExit('eco_patch: the clock of %s changed' % inst)
                continue
            if net in reached or self.new.word(net) != self.old.word(old_sinks[key]):
                changed.append(key)
        removed = sorted(set(old_sinks) - set(new_sinks))
        for inst, pin in removed:
            if inst == 'port' or inst in self.new.netlist.insts:
                raise SystemExit('eco_patch: %s/%s went away in the changed netlist' % (inst, pin))
        if removed:
            raise SystemExit('eco_patch: registers were removed, which this patch does not handle')

        # New registers and macros first, so that cones can reach their outputs
        self.made_outputs = {}
        self.new_registers = []
        for inst in sorted(self.new.netlist.insts):
            if inst in self.old.netlist.insts or not self.new.boundary(inst):
                continue
            cell, pins = self.new.netlist.insts[inst]
            self.new_insts.append((inst, cell, inst))
            self.new_registers.append(inst)
            for pin, net in sorted(pins.items()):
                if self.new.direction(cell, pin) == 'output':
                    made = net if net not in self.routed_nets else self.fresh('net')
                    self.new_nets.append(made)
                    self.made_outputs[(inst, pin)] = made
                    self.connects.append((inst, pin, made))

        # Clock, and pins that match a sibling, of each new register
        handled = set()
        for inst in self.new_registers:
            cell, pins = self.new.netlist.insts[inst]
            sibling = self.sibling(inst)
            sibling_pins = self.new.netlist.insts[sibling][1]
            for pin, net in sorted(pins.items()):
                if self.new.direction(cell, pin) == 'output':
                    continue
                if sibling_pins.get(pin) == net and pin in self.routed.netlist.insts[sibling][1]:
                    routed_net = self.routed_pin_net(sibling, pin)
                    self.connects.append((inst, pin, routed_net))
                    handled.add((inst, pin))
                    if pin in self.new.cells[cell].clocks:
                        self.clock_sinks.append((inst, routed_net, sibling))
                        self.clock_groups.setdefault(net, self.leaf_nets(net, pin))
                        self.clock_members.append((inst, pin, net))
                elif pin in self.new.cells[cell].clocks:
                    raise SystemExit('eco_patch: no clock net for %s' % inst)

        # Changed inputs, after the nets that their old logic read
        self.changed = changed
        for inst, pin in changed:
            if inst in self.routed.netlist.insts:
                present = self.routed_pin_net(inst, pin)
                if present is not None:
                    self.old_cone(present)
        for inst, pin in changed:
            if (inst, pin) in handled:
                continue
            target = self.build(new_sinks[(inst, pin)])
            if inst in self.new_registers:
                self.connects.append((inst, pin, target))
            elif inst == 'port':
                raise SystemExit('eco_patch: output port %s changed, which this patch does not handle' % pin)
            else:
                present = self.routed_pin_net(inst, pin)
                if present != target:
                    self.rewired.append((inst, pin, present, target))

    def dead(self):
        """Gates of the routed netlist that drive nothing once the patch is in."""
        loads = defaultdict(int)
        for net, pins in self.routed.loads.items():
            loads[net] += len(pins)
        for inst, pin, present, target in self.rewired:
            if present is not None:
                loads[present] -= 1
        for inst, pin, net in self.connects:
            loads[net] += 1
        for port in self.routed.netlist.outputs:
            loads[port] += 1
        removed = set()
        queue = [net for net, count in loads.items() if count <= 0]
        queue.extend(net for net in self.routed.driver if net not in loads)
        while queue:
            net = queue.pop()
            if loads.get(net, 0) > 0:
                continue
            source = self.routed.driver.get(net)
            if source is None or source[0] == 'port':
                continue
            inst = source[0]
            if inst in removed or self.routed.boundary(inst):
                continue
            cell, pins = self.routed.netlist.insts[inst]
            outputs = [n for p, n in pins.items() if self.routed.direction(cell, p) == 'output']
            if any(loads.get(n, 0) > 0 for n in outputs):
                continue
            removed.add(inst)
            for pin, other in pins.items():
                if self.routed.direction(cell, pin) != 'output':
                    loads[other] -= 1
                    if loads[other] <= 0:
                        queue.append(other)
        return sorted(removed)

# --------------------------------------------------------------------------
#  Output
# --------------------------------------------------------------------------

def tcl_list(items):
    return ' \\\n    '.join('{%s}' % ' '.join('{%s}' % field for field in item) for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Design(Netlist(args.old), cells)
    new = Design(Netlist(args.new), cells)
    routed = Design(Netlist(args.routed), cells)
    patch = Patch(old, new, routed, args.prefix)
    patch.run()
    dead = patch.dead()

    with open(args.tcl, 'w') as handle:
        handle.write('# Generated by flow/eco_patch.py from %s, %s and %s\n' % (args.old, args.new, args.routed))
        handle.write('set eco_insts [list \\\n    %s]\n' % tcl_list((n, c) for n, c, source in patch.new_insts))
        handle.write('set eco_nets [list \\\n    %s]\n' % tcl_list((n,) for n in patch.new_nets))
        handle.write('set eco_connects [list \\\n    %s]\n' % tcl_list(patch.connects))
        handle.write('set eco_rewired [list \\\n    %s]\n' % tcl_list(
            (inst, pin, target) for inst, pin, present, target in patch.rewired))
        handle.write('set eco_clock_sinks [list \\\n    %s]\n' % tcl_list(patch.clock_sinks))
        handle.write('set eco_removed [list \\\n    %s]\n' % tcl_list((n,) for n in dead))
        handle.write('set eco_clock_members [list \\\n    %s]\n' % tcl_list(patch.clock_members))
        handle.write('set eco_clock_groups [dict create \\\n    %s]\n' % ' \\\n    '.join(
            '{%s} {%s}' % (net, ' '.join('{%s}' % leaf for leaf in leaves))
            for net, leaves in sorted(patch.clock_groups.items())))

    gates = [item for item in patch.new_insts if item[0] not in patch.new_registers]
    reused = sum(1 for net, made in patch.built.items() if not made.startswith(args.prefix + '_'))
    with open(args.report, 'w') as handle:
        handle.write('Functional patch\n\n')
        handle.write('%-34s %6d\n' % ('changed register and macro inputs', len(patch.changed)))
        handle.write('%-34s %6d\n' % ('new registers', len(patch.new_registers)))
        handle.write('%-34s %6d\n' % ('gates copied', len(gates)))
        handle.write('%-34s %6d\n' % ('routed nets reused', reused))
        handle.write('%-34s %6d\n' % ('existing pins rewired', len(patch.rewired)))
        handle.write('%-34s %6d\n' % ('gates left dead and removed', len(dead)))
        handle.write('\nChanged inputs\n')
        for inst, pin in patch.changed:
            handle.write('  %s/%s\n' % (inst, pin))
        handle.write('\nClock of each new register\n')
        for inst, net, sibling in patch.clock_sinks:
            handle.write('  %s  %s  (as %s)\n' % (inst, net, sibling))
        handle.write('\nGates copied by cell\n')
        kinds = defaultdict(int)
        for name, cell, source in gates:
            kinds[cell] += 1
        for cell in sorted(kinds):
            handle.write('  %-24s %5d\n' % (cell, kinds[cell]))
        handle.write('\nRemoved\n')
        for name in dead:
            handle.write('  %s %s\n' % (name, routed.netlist.insts[name][0]))
    print(open(args.report).read().split('\nChanged inputs')[0])


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()
