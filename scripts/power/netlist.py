# ==========================================================================
#  netlist.py : flat netlist and Liberty pin directions
# ==========================================================================

import collections
import re


def directions(liberty_files):
    """Direction of every pin, by cell and pin name."""
    result = {}
    for path in liberty_files:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                result.setdefault(cell, {})
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
            if match:
                pin = re.sub(r'\[.*', '', match.group(1))
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                result[cell].setdefault(pin, match.group(1))
    return result


def plain(text):
    text = text.strip()
    return text[1:].strip() if text.startswith('\\') else text


def split_bits(text):
    # escaped names end at white space, plain ones at a comma
    return re.findall(r"\\\S+|[^\s,{}]+", text)


def instances(verilog):
    """Yield (instance, cell, {pin: net}) for every cell; bus pins come as PIN[bit]."""
    body = open(verilog).read()
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement.startswith(('sg13g2_', 'RM_IHPSG13')):
            continue
        head, _, rest = statement.partition('(')
        cell, _, inst = head.strip().partition(' ')
        pins = {}
        for match in re.finditer(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)', '(' + rest):
            value = match.group(2).strip()
            if value.startswith('{'):
                bits = split_bits(value[1:-1])
                for index, bit in enumerate(bits):
                    if not re.match(r"\d+'", bit):
                        pins[f"{match.group(1)}[{len(bits) - 1 - index}]"] = plain(bit)
            elif value and not re.match(r"\d+'", value):
                pins[match.group(1)] = plain(value)
        yield plain(inst), cell, pins


def is_output(direction, cell, pin):
    return direction[cell].get(re.sub(r'\[.*', '', pin)) == 'output'


def read(signoff, liberty):
    """Cells, their pins, net drivers and net loads of the sign-off netlist, fill cells left out."""
    direction = directions([liberty, f"{signoff}/power/macro0.lib"])
    cells, pins_of, driver = {}, {}, {}
    loads = collections.defaultdict(list)
    for inst, cell, pins in instances(f"{signoff}/layout/final.v"):
        if cell.startswith('sg13g2_fill'):
            continue
        cells[inst] = cell
        pins_of[inst] = pins
        for pin, net in pins.items():
            if is_output(direction, cell, pin):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return direction, cells, pins_of, driver, loads


def read_activity(signoff):
    """Transition density and static probability by pin or port name."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(f"{signoff}/activity/activity.tcl"):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"FAIL no activity in {signoff}/activity/activity.tcl")
    return activity
