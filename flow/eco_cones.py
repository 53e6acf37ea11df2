#!/usr/bin/env python3
"""Functional ECO patch from the synthesis netlist of the changed RTL and the
routed netlist of the release.

Both netlists are simulated bit-parallel on the same random values at every
register output, macro output and input port, which keep their names from
synthesis to layout. A register of the given units whose input differs is
changed. Its fan-in cone in the new netlist is walked back until a net whose
values the routed netlist already has, which the layout reaches through that
net's driver. The rest of the cone is written out as new cells and nets, as
Tcl lists that the ECO stage reads. Matches rest on simulation alone, so the
result is proved afterwards by the equivalence check.
"""

import argparse
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    directions = {}
    functions = {}
    sequential = set()
    fanout = None
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    pin = None
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
                    continue
                if cell and re.match(r'\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', line):
                    sequential.add(cell)
                found = re.match(r'\s*default_max_fanout\s*:\s*([\d.]+)', line)
                if found and fanout is None:
                    fanout = int(float(found.group(1)))
    return directions, functions, sequential, fanout


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    for name in names:
        expression = re.sub(rf'\b{name}\b', f'v["{name}"]', expression)
    return compile(f'({expression}) & MASK', text, 'eval'), names


# NETLIST
def split_bits(text):
    text = text.strip()
    if text.startswith('{'):
        return [bit.strip() for bit in text[1:-1].split(',')]
    return [text]


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].strip()
    return name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    ports = {}
    instances = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith('wire'):
            continue
        found = re.match(r'(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$', statement)
        if found:
            name = unescape(found.group(5))
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = found.group(1)
            else:
                ports[name] = found.group(1)
            continue
        if statement.startswith('assign'):
            sys.exit(f'eco_cones: assignments are not read ({path}): {statement[:120]}')
        found = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$', statement, re.S)
        if not found:
            sys.exit(f'eco_cones: unparsed statement in {path}: {statement[:120]}')
        master, name, pins = found.group(1), unescape(found.group(2)), found.group(3)
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)', pins):
            connections[pin] = [unescape(bit) for bit in split_bits(net)] if net.strip() else []
        instances[name] = (master, connections)
    return ports, instances


def bus_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    # A bus connection lists its highest bit first.
    return [(f'{pin}[{len(bits) - 1 - index}]', bit) for index, bit in enumerate(bits)]


# Even random values almost never reach a wide comparison, a saturation or
# an enable of several terms. So in each slice of the patterns every group of
# eight bits of a bus, and every single signal, is mostly 0, even or mostly 1,
# chosen at random.
SLICES = 256
# Fewest patterns with the rarer value for a net to be matched by its values.
RARE = 64
SLICE_WIDTH = WIDTH // SLICES
BIASES = [('and', 6), ('and', 1), ('or', 6)]


def boundary_group(key):
    found = re.match(r'(.*)\[(\d+)\](.*)$', key)
    if not found:
        return key
    return f'{found.group(1)}{found.group(3)}/{int(found.group(2)) // 8}'


def boundary_value(key, seed):
    group = random.Random(f'{seed}:{boundary_group(key)}')
    generator = random.Random(f'{seed}:{key}')
    value = 0
    for index in range(SLICES):
        operation, count = BIASES[group.randrange(len(BIASES))]
        bits = generator.getrandbits(SLICE_WIDTH)
        for _ in range(count - 1):
            other = generator.getrandbits(SLICE_WIDTH)
            bits = bits & other if operation == 'and' else bits | other
        value |= bits << (index * SLICE_WIDTH)
    return value


class Netlist:
    def __init__(self, path, library, seed):
        self.ports, self.instances = read_netlist(path)
        self.directions, self.functions, self.sequential, _ = library
        self.seed = seed
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port, None)
        for name, (master, connections) in self.instances.items():
            cell_pins = self.directions.get(master)
            if cell_pins is None:
                sys.exit(f'eco_cones: no Liberty view of cell {master} ({name})')
            for pin, bits in connections.items():
                for bit_pin, net in bus_bits(pin, bits):
                    direction = cell_pins.get(bit_pin, cell_pins.get(pin))
                    if direction is None:
                        sys.exit(f'eco_cones: cell {master} has no pin {bit_pin}')
                    if direction == 'output':
                        self.driver[net] = ('cell', name, bit_pin)
        self.values = {}

    def kind(self, master):
        if master in self.sequential:
            return 'register' if master.startswith('sg13g2_') else 'macro'
        if not master.startswith('sg13g2_'):
            return 'macro'
        if re.match(r'sg13g2_buf_\d+$', master):
            return 'buffer'
        return 'gate'

    def inputs(self, name):
        master, connections = self.instances[name]
        cell_pins = self.directions[master]
        result = []
        for pin, bits in sorted(connections.items()):
            for bit_pin, net in bus_bits(pin, bits):
                if cell_pins.get(bit_pin, cell_pins.get(pin)) == 'input':
                    result.append((bit_pin, net))
        return result

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == 'port':
                self.values[current] = boundary_value(f'port {current}', self.seed)
                stack.pop()
                continue
            name, pin = driver[1], driver[2]
            master = self.instances[name][0]
            if self.kind(master) in ('register', 'macro'):
                self.values[current] = boundary_value(f'{name} {pin}', self.seed)
                stack.pop()
                continue
            inputs = self.inputs(name)
            pending = [input_net for _, input_net in inputs if input_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                sys.exit(f'eco_cones: no function for {master}/{pin} ({name})')
            code, _ = compile_function(function)
            variables = {input_pin: self.values[input_net] for input_pin, input_net in inputs}
            self.values[current] = eval(code, {'MASK': MASK}, {'v': variables})
            stack.pop()
        return self.values[net]


def read_positions(path):
    text = open(path).read()
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    positions = {}
    for name, x, y in re.findall(r'-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        positions[name.replace('\\', '')] = (int(x), int(y))
    return positions


def tcl_name(name):
    return '{' + re.sub(r'([\[\]])', r'\\\1', name) + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='routed netlist of the release')
    parser.add_argument('--new', required=True, help='synthesis netlist of the changed RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF of the release')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--units', nargs='+', required=True, help='instance name patterns of the changed units')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    parser.add_argument('--summary', required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, library, arguments.seed)
    new = Netlist(arguments.new, library, arguments.seed)
    units = [re.compile(pattern) for pattern in arguments.units]

    # CHANGED REGISTERS
    # Clock pins are left out, since the release's run through the clock tree.
    changed = []
    outside = []
    for name, (master, connections) in sorted(new.instances.items()):
        if new.kind(master) != 'register':
            continue
        if name not in old.instances:
            sys.exit(f'eco_cones: register {name} is new; a patch of cones cannot add registers')
        old_inputs = dict(old.inputs(name))
        for pin, net in new.inputs(name):
            if pin in ('CLK', 'GATE'):
                continue
            if pin not in old_inputs:
                sys.exit(f'eco_cones: register {name} has no pin {pin} in the routed netlist')
            if old.value(old_inputs[pin]) == new.value(net):
                continue
            if any(unit.match(name) for unit in units):
                changed.append((name, pin, net))
            else:
                outside.append(f'{name}/{pin}')
    if outside:
        sys.exit(f'eco_cones: {len(outside)} register inputs outside the units differ, such as {outside[0]}')
    missing = [name for name, (master, _) in old.instances.items()
               if old.kind(master) == 'register' and name not in new.instances]
    if missing:
        sys.exit(f'eco_cones: {len(missing)} registers of the routed netlist are gone, such as {missing[0]}')
    if not changed:
        sys.exit('eco_cones: no register of the given units changed')

    # NETS OF THE RELEASE BY VALUE
    # Buffers and the clock tree pass their input's values, so one value can
    # stand on several nets. A new cell takes the one whose driver lies
    # nearest the register that it serves, which is most often a local copy.
    positions = read_positions(arguments.def_file)
    old_by_value = {}
    for net in sorted(old.driver):
        old_by_value.setdefault(old.value(net), []).append(net)

    def nearest(candidates, anchor):
        def distance(net):
            driver = old.driver[net]
            if driver[0] == 'port' or driver[1] not in positions:
                return float('inf')
            x, y = positions[driver[1]]
            return abs(x - anchor[0]) + abs(y - anchor[1])
        return min(candidates, key=lambda net: (distance(net), net))

    # RELEASE LOADS
    # A release net takes new loads only while it stays within the library's
    # fanout limit. The gate of a value whose nets are full is copied instead,
    # and the cones are walked again until no net overflows.
    fanout_limit = library[3]
    if fanout_limit is None:
        sys.exit('eco_cones: the Liberty files give no default_max_fanout')
    release_loads = {}
    for name, (master, _) in old.instances.items():
        if master == 'sg13g2_antennanp':
            continue
        for _, net in old.inputs(name):
            release_loads[net] = release_loads.get(net, 0) + 1
    for port, direction in old.ports.items():
        if direction == 'output':
            release_loads[port] = release_loads.get(port, 0) + 1
    old_net_of = {}
    for net, driver in old.driver.items():
        old_net_of[driver[1:] if driver[0] == 'cell' else ('port', net)] = net

    def walk(full):
        cells = []
        references = {}

        def reference(net, anchor):
            if net in references:
                return references[net]
            value = new.value(net)
            driver = new.driver.get(net)
            if driver is None:
                sys.exit(f'eco_cones: net {net} of the new netlist has no driver')
            kind = 'port' if driver[0] == 'port' else new.kind(new.instances[driver[1]][0])
            ones = bin(value).count('1')
            candidates = [old_net for old_net in old_by_value.get(value, []) if old_net not in full]
            # A net that is nearly always 0 or 1 in the patterns may still
            # differ from a release net of the same values, so it is matched
            # by name where it leaves a register, macro or port, and
            # otherwise copied.
            if kind == 'gate' and new.instances[driver[1]][0].startswith('sg13g2_tie'):
                result = ('tie', 'hi' if value == MASK else 'lo')
            elif candidates and RARE < ones < WIDTH - RARE:
                old_net = nearest(candidates, anchor)
                driver = old.driver[old_net]
                result = ('port', old_net) if driver[0] == 'port' else ('driver', driver[1], driver[2])
            elif kind == 'port':
                result = ('port', net)
            elif kind in ('register', 'macro'):
                result = ('driver', driver[1], driver[2])
            else:
                master = new.instances[driver[1]][0]
                if new.kind(master) == 'buffer':
                    result = reference(new.inputs(driver[1])[0][1], anchor)
                elif new.kind(master) != 'gate':
                    sys.exit(f'eco_cones: net {net} comes from {master} {driver[1]}, which the routed netlist lacks')
                else:
                    result = ('new', f'eco_net_{len(cells)}')
                    entry = [f'eco_cell_{len(cells)}', master, driver[2], result[1], []]
                    cells.append(entry)
                    references[net] = result
                    entry[4] = [(pin, reference(input_net, anchor)) for pin, input_net in new.inputs(driver[1])]
            references[net] = result
            return result

        register_pins = [(name, pin, reference(net, positions[name])) for name, pin, net in changed]
        return cells, references, register_pins

    full = set()
    for attempt in range(20):
        cells, references, register_pins = walk(full)
        usage = {}
        uses = [ref for _, _, _, _, inputs in cells for _, ref in inputs] + [ref for _, _, ref in register_pins]
        for ref in uses:
            key = ('port', ref[1]) if ref[0] == 'port' else (ref[1], ref[2]) if ref[0] == 'driver' else None
            if key is not None:
                usage[old_net_of[key]] = usage.get(old_net_of[key], 0) + 1
        over = {net for net, count in usage.items() if release_loads.get(net, 0) + count > fanout_limit}
        if not over:
            break
        boundary = [net for net in over if old.driver[net][0] == 'port'
                    or old.kind(old.instances[old.driver[net][1]][0]) in ('register', 'macro')]
        if boundary:
            sys.exit(f'eco_cones: {len(boundary)} register, macro or port nets would exceed the fanout limit, '
                     f'such as {boundary[0]}')
        full |= over
    else:
        sys.exit('eco_cones: the fanout of the release nets did not settle in 20 walks')

    # OUTPUT
    # Instance names take the layout's escaped brackets; pin and port names don't.
    def tcl_reference(ref):
        if ref[0] == 'driver':
            return '{' + f'driver {tcl_name(ref[1])} {{{ref[2]}}}' + '}'
        return '{' + f'{ref[0]} {{{ref[1]}}}' + '}'

    with open(arguments.out, 'w') as out:
        out.write('# Written by flow/eco_cones.py from the routed netlist of the release and the synthesis\n')
        out.write('# netlist of the changed RTL.\n')
        out.write('set eco_cells {\n')
        for cell, master, pin, net, inputs in cells:
            connections = ' '.join('{' + f'{input_pin} {tcl_reference(ref)}' + '}' for input_pin, ref in inputs)
            out.write(f'    {{{cell} {master} {pin} {net} {{{connections}}}}}\n')
        out.write('}\n')
        out.write('set eco_register_pins {\n')
        for name, pin, ref in register_pins:
            out.write(f'    {{{tcl_name(name)} {pin} {tcl_reference(ref)}}}\n')
        out.write('}\n')

    reused = sorted({ref for ref in references.values() if ref[0] != 'new'})
    with open(arguments.summary, 'w') as summary:
        summary.write(f'simulated patterns {WIDTH}, seed {arguments.seed}\n')
        summary.write(f'changed register pins {len(register_pins)}\n')
        summary.write(f'new cells {len(cells)}\n')
        summary.write(f'nets of the release reused {len(reused)}\n')
        summary.write(f'release nets too full for new loads {len(full)}, after {attempt + 1} walks\n')
        for name, pin, ref in register_pins:
            summary.write(f'register pin {name}/{pin} <- {" ".join(ref)}\n')
        for cell, master, pin, net, inputs in cells:
            summary.write(f'cell {cell} {master}\n')
    print(open(arguments.summary).read(), end='')


if __name__ == '__main__':
    main()
