"""Flat gate-level model of a netlist, its cell functions and its scan chains, for the ATPG engine."""
import argparse
import re
import sys

import liberty

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|[()\[\]{}.,;:=]", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    for token in VERILOG_TOKEN.findall(text):
        if token.startswith('/*') or token.startswith('//'):
            continue
        if token.startswith('\\'):
            token = token[1:]
        yield token


def parse_verilog(path, modules):
    with open(path) as handle:
        tokens = list(tokenize(handle.read()))
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise ValueError(f'{path}: expected {value!r}, found {tokens[position]!r} near {tokens[position - 5:position + 5]}')
        position += 1

    def read_range():
        nonlocal position
        if tokens[position] != '[':
            return None
        high = int(tokens[position + 1])
        low = int(tokens[position + 3])
        position += 5
        return (high, low)

    def read_expression():
        # A list of bit names, most significant first, before expansion of whole buses.
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            bits = []
            while tokens[position] != '}':
                if tokens[position] == ',':
                    position += 1
                    continue
                bits.extend(read_expression())
            position += 1
            return bits
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace('_', '')
            number = int(digits, {'b': 2, 'h': 16, 'd': 10}[base])
            return [('const', (number >> bit) & 1) for bit in reversed(range(int(width)))]
        position += 1
        if position < count and tokens[position] == '[':
            index = int(tokens[position + 1])
            if tokens[position + 2] == ':':
                low = int(tokens[position + 3])
                position += 5
                step = -1 if index >= low else 1
                return [('bit', token, bit) for bit in range(index, low + step, step)]
            position += 3
            return [('bit', token, index)]
        return [('whole', token)]

    while position < count:
        if tokens[position] != 'module':
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        if tokens[position] == '(':
            position += 1
            while tokens[position] != ')':
                if tokens[position] != ',':
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        expect(';')
        while tokens[position] != 'endmodule':
            keyword = tokens[position]
            if keyword in ('input', 'output', 'inout', 'wire'):
                position += 1
                width = read_range()
                while True:
                    name = tokens[position]
                    position += 1
                    if keyword != 'wire':
                        module.directions[name] = keyword
                    if width:
                        module.ranges[name] = width
                    if tokens[position] == ',':
                        position += 1
                        continue
                    expect(';')
                    break
            elif keyword == 'assign':
                position += 1
                left = read_expression()
                expect('=')
                right = read_expression()
                expect(';')
                module.assigns.append((left, right))
            else:
                cell_type = keyword
                name = tokens[position + 1]
                position += 2
                expect('(')
                pins = {}
                while tokens[position] != ')':
                    if tokens[position] == ',':
                        position += 1
                        continue
                    expect('.')
                    pin = tokens[position]
                    position += 1
                    expect('(')
                    if tokens[position] == ')':
                        pins[pin] = []
                    else:
                        pins[pin] = read_expression()
                    expect(')')
                position += 1
                expect(';')
                module.instances.append((cell_type, name, pins))
        position += 1
        modules[module.name] = module


class Model:
    def __init__(self):
        self.net_ids = {}
        self.parent = []
        self.net_names = []
        self.instances = []      # (flat name, type, {pin: net})
        self.inputs = []
        self.outputs = []
        self.empty = {}          # cells without logic (fill, decap, tap, antenna diodes), by type

    def net(self, name):
        index = self.net_ids.get(name)
        if index is None:
            index = len(self.parent)
            self.net_ids[name] = index
            self.parent.append(index)
            self.net_names.append(name)
        return index

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # The port side keeps its name.
            self.parent[max(left, right)] = min(left, right)


def bit_names(module, bits):
    names = []
    for bit in bits:
        if bit[0] == 'const':
            names.append(('const', bit[1]))
        elif bit[0] == 'bit':
            names.append(f'{bit[1]}[{bit[2]}]')
        else:
            width = module.ranges.get(bit[1])
            if width is None:
                names.append(bit[1])
            else:
                high, low = width
                step = -1 if high >= low else 1
                names.extend(f'{bit[1]}[{index}]' for index in range(high, low + step, step))
    return names


def port_bits(module, port):
    width = module.ranges.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f'{port}[{index}]' for index in range(high, low + step, step)]


def flatten(model, modules, cells, module, prefix, binding):
    def local(name):
        if isinstance(name, tuple):
            return model.net(f'<const{name[1]}>')
        if name in binding:
            return binding[name]
        return model.net(prefix + name)

    for left, right in module.assigns:
        left_nets = [local(name) for name in bit_names(module, left)]
        right_nets = [local(name) for name in bit_names(module, right)]
        for target, source in zip(left_nets, right_nets):
            model.join(source, target)
    for cell_type, name, pins in module.instances:
        if cell_type in modules:
            child = modules[cell_type]
            child_binding = {}
            for pin, bits in pins.items():
                nets = [local(bit) for bit in bit_names(module, bits)]
                port_names = port_bits(child, pin)
                if len(nets) != len(port_names):
                    raise ValueError(f'{prefix}{name}: port {pin} has {len(port_names)} bits, connection {len(nets)}')
                for port_name, net in zip(port_names, nets):
                    child_binding[port_name] = net
            flatten(model, modules, cells, child, f'{prefix}{name}/', child_binding)
            continue
        cell = cells.get(cell_type)
        if cell is None:
            raise ValueError(f'{prefix}{name}: cell {cell_type} is neither in the Liberty files nor a module')
        connections = {}
        for pin, bits in pins.items():
            names = bit_names(module, bits)
            if len(names) == 1 and (pin in cell.inputs or pin in cell.outputs):
                connections[pin] = local(names[0])
            elif len(names) == 0:
                continue
            else:
                for index, bit in enumerate(names):
                    connections[f'{pin}[{len(names) - 1 - index}]'] = local(bit)
        for pin in connections:
            if pin not in cell.inputs and pin not in cell.outputs:
                raise ValueError(f'{prefix}{name}: {cell_type} has no pin {pin}')
        if cell.kind == 'none':
            model.empty[cell_type] = model.empty.get(cell_type, 0) + 1
        else:
            model.instances.append((prefix + name, cell_type, connections))


def read_chains(path):
    """Chains as lists of (kind, name), with partition segments kept as ('segment', instance, input)."""
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'chain':
                chains.append({'index': int(words[1]), 'in': words[2], 'out': words[3], 'items': []})
            elif words[0] == 'end':
                continue
            elif words[0] == '-' and words[1] == 'lockup':
                chains[-1]['items'].append(('lockup', words[2].replace('\\', '')))
            elif words[0] == 'segment':
                chains[-1]['items'].append(('segment', words[1].replace('\\', ''), words[2]))
            elif words[1] == 'flop':
                chains[-1]['items'].append(('flop', words[2].replace('\\', '')))
            else:
                raise ValueError(f'{path}: cannot read line {line.strip()!r}')
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-liberty', action='append', default=[])
    parser.add_argument('--verilog', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--partition-chains')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    cells = liberty.read_cells(args.liberty)
    for path in args.macro_liberty:
        cells.update(liberty.read_macro_pins(path))
    modules = {}
    for path in args.verilog:
        parse_verilog(path, modules)
    if args.top not in modules:
        sys.exit(f'netlist: no module {args.top}')
    top = modules[args.top]

    model = Model()
    binding = {}
    for port in top.ports:
        for bit in port_bits(top, port):
            binding[bit] = model.net(bit)
            if top.directions[port] == 'input':
                model.inputs.append(bit)
            else:
                model.outputs.append(bit)
    flatten(model, modules, cells, top, '', binding)

    # Canonical nets
    canonical = {}
    names = []
    for index in range(len(model.parent)):
        root = model.find(index)
        if root not in canonical:
            canonical[root] = len(names)
            names.append(model.net_names[root])

    def net_of(index):
        return canonical[model.find(index)]

    chains = read_chains(args.chains)
    segments = {}
    if args.partition_chains:
        for chain in read_chains(args.partition_chains):
            segments[chain['in']] = [item for item in chain['items']]

    used = sorted({cell_type for _, cell_type, _ in model.instances})
    type_index = {name: index for index, name in enumerate(used)}
    with open(args.output, 'w') as out:
        out.write(f'model {args.top} types {len(used)} nets {len(names)} instances {len(model.instances)}\n')
        for name, count in sorted(model.empty.items()):
            out.write(f'empty {name} {count}\n')
        for name in used:
            cell = cells[name]
            out.write(f'type {name} {cell.kind} {len(cell.inputs)} {" ".join(cell.inputs)} '
                      f'{len(cell.outputs)} {" ".join(cell.outputs)}\n')
            position = {pin: f'i{index}' for index, pin in enumerate(cell.inputs)}

            def postfix(tokens):
                return ','.join(position.get(token, token) for token in tokens)

            for pin in cell.outputs:
                function = cell.functions.get(pin)
                if cell.kind == 'comb':
                    out.write(f'  out {pin} {postfix(function)}\n')
                elif cell.kind in ('ff', 'latch'):
                    out.write(f'  out {pin} {function}\n')
            for key in ('clocked_on', 'next_state', 'clear', 'preset', 'enable', 'data_in'):
                if key in cell.storage and not isinstance(cell.storage[key], str):
                    out.write(f'  {key} {postfix(cell.storage[key])}\n')
            if cell.clock_pin:
                out.write(f'  clock_pin {cell.clock_pin}\n')
            for key in ('pin_scan_in', 'pin_scan_enable', 'pin_data'):
                if key in cell.storage:
                    out.write(f'  {key} {cell.storage[key]}\n')
        for index, name in enumerate(names):
            out.write(f'net {index} {name}\n')
        for name in model.inputs:
            out.write(f'input {name} {net_of(model.net_ids[name])}\n')
        for name in model.outputs:
            out.write(f'output {name} {net_of(model.net_ids[name])}\n')
        for name, cell_type, connections in model.instances:
            cell = cells[cell_type]
            pins = ' '.join(str(net_of(connections[pin])) if pin in connections else '-'
                            for pin in cell.inputs + cell.outputs)
            out.write(f'inst {type_index[cell_type]} {name} {pins}\n')
        for chain in chains:
            items = []
            for item in chain['items']:
                if item[0] == 'segment':
                    if item[2] not in segments:
                        sys.exit(f'netlist: chain {chain["index"]} names segment {item[1]} {item[2]}, '
                                 'which the partition chains lack')
                    items.extend((kind, f'{item[1]}/{name}') for kind, name in segments[item[2]])
                else:
                    items.append(item)
            out.write(f'chain {chain["index"]} {chain["in"]} {chain["out"]} {len(items)}\n')
            for kind, name in items:
                out.write(f'  {kind} {name}\n')


if __name__ == '__main__':
    main()
