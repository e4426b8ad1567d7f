"""Checks of the ATPG engine's results on a small test circuit against an independent reference."""
import argparse
import re
import sys

# REFERENCE CELL MODEL
# Written from the kit's cell descriptions for the cells the test circuits use,
# independently of the Liberty reader. None is X.


def v_not(a):
    return None if a is None else 1 - a


def v_and(*values):
    if 0 in values:
        return 0
    return None if None in values else 1


def v_or(*values):
    if 1 in values:
        return 1
    return None if None in values else 0


def v_xor(a, b):
    return None if a is None or b is None else a ^ b


def v_mux(select, low, high):
    if select is None:
        return low if low == high else None
    return high if select else low


CELLS = {
    'sg13g2_buf_1': (('A',), 'X', lambda p: p['A']),
    'sg13g2_inv_1': (('A',), 'Y', lambda p: v_not(p['A'])),
    'sg13g2_nand2_1': (('A', 'B'), 'Y', lambda p: v_not(v_and(p['A'], p['B']))),
    'sg13g2_nor2_1': (('A', 'B'), 'Y', lambda p: v_not(v_or(p['A'], p['B']))),
    'sg13g2_xor2_1': (('A', 'B'), 'X', lambda p: v_xor(p['A'], p['B'])),
    'sg13g2_and2_1': (('A', 'B'), 'X', lambda p: v_and(p['A'], p['B'])),
    'sg13g2_or2_1': (('A', 'B'), 'X', lambda p: v_or(p['A'], p['B'])),
    'sg13g2_a21oi_1': (('A1', 'A2', 'B1'), 'Y', lambda p: v_not(v_or(v_and(p['A1'], p['A2']), p['B1']))),
    'sg13g2_o21ai_1': (('A1', 'A2', 'B1'), 'Y', lambda p: v_not(v_and(v_or(p['A1'], p['A2']), p['B1']))),
    'sg13g2_nand3_1': (('A', 'B', 'C'), 'Y', lambda p: v_not(v_and(p['A'], p['B'], p['C']))),
    'sg13g2_mux2_1': (('A0', 'A1', 'S'), 'X', lambda p: v_mux(p['S'], p['A0'], p['A1'])),
    'sg13g2_tielo': ((), 'L_LO', lambda p: 0),
    'sg13g2_tiehi': ((), 'L_HI', lambda p: 1),
}
EMPTY = re.compile(r'sg13g2_(fill|decap|antenna|tap)')


def read_netlist(path):
    instances = []
    ports = []
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r'^\s*(sg13g2_\w+)\s+(\w+)\s*\((.*?)\);', text, re.M):
        pins = dict(re.findall(r'\.(\w+)\(([^)]*)\)', match.group(3)))
        instances.append((match.group(1), match.group(2), pins))
    return instances


def read_ports(model_path):
    inputs, outputs = [], []
    with open(model_path) as handle:
        for line in handle:
            if line.startswith('input '):
                inputs.append(line.split()[1])
            elif line.startswith('output '):
                outputs.append(line.split()[1])
    return inputs, outputs


def read_patterns(path):
    chains, patterns = [], []
    shift_inputs = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == 'shift_inputs':
                shift_inputs = words[1]
            elif words[0] == 'chain':
                chains.append((int(words[1]), words[5:5 + int(words[4])]))
            elif words[0] == 'pattern':
                patterns.append({'name': words[1], 'load': {}, 'unload': {}})
            elif words[0] in ('load', 'unload'):
                patterns[-1][words[0]][int(words[1])] = words[2]
            elif words[0] in ('inputs', 'outputs'):
                patterns[-1][words[0]] = words[1]
    return chains, patterns, shift_inputs


def functional(name, tester_pins):
    """A port that does not reach the tester; none when no tester pins are given."""
    if not tester_pins:
        return False
    for pin in tester_pins:
        if pin.endswith('*') and name.startswith(pin[:-1]) or name == pin:
            return False
    return True


class Reference:
    """Capture of the small circuits: scan flops mux-D with their scan enable at 0,
    the clock gate's enable from its GATE pin, the lockup latch transparent, plain
    flops X until clocked."""

    def __init__(self, instances, held=None):
        self.instances = instances
        # Cell outputs held at a level in capture, as instance/PIN: value
        self.held = {}
        for key, value in (held or {}).items():
            instance, _, pin = key.rpartition('/')
            for cell_type, name, pins in instances:
                if name == instance:
                    self.held[pins[pin]] = value

    def settle(self, values):
        for _ in range(len(self.instances) + 2):
            changed = False
            for cell_type, name, pins in self.instances:
                if cell_type in CELLS:
                    inputs, output, function = CELLS[cell_type]
                    value = function({pin: values.get(pins[pin]) for pin in inputs})
                    if values.get(pins[output], 'unset') != value:
                        values[pins[output]] = value
                        changed = True
                elif cell_type == 'sg13g2_dllrq_1':
                    value = v_and(values.get(pins['D']), values.get(pins['RESET_B']))
                    if values.get(pins['Q'], 'unset') != value:
                        values[pins['Q']] = value
                        changed = True
                elif cell_type == 'sg13g2_slgcp_1':
                    value = v_or(values.get(pins['GATE']), values.get(pins['SCE']))
                    key = name + '.enable'
                    if values.get(key, 'unset') != value:
                        values[key] = value
                        changed = True
            if not changed:
                return values
        raise RuntimeError('reference: the circuit does not settle')

    def capture(self, state, inputs):
        """Next state of every flop from state (by instance) and input levels (by port bit)."""
        values = dict(inputs)
        for cell_type, name, pins in self.instances:
            if cell_type.startswith('sg13g2_sdfrbpq') or cell_type.startswith('sg13g2_dfrbpq'):
                values[pins['Q']] = state.get(name)
        values.update(self.held)
        values = self.settle(values)
        gate_of = {}
        for cell_type, name, pins in self.instances:
            if cell_type == 'sg13g2_slgcp_1':
                gate_of[pins['GCLK']] = values[name + '.enable']
        following = {}
        for cell_type, name, pins in self.instances:
            if not (cell_type.startswith('sg13g2_sdfrbpq') or cell_type.startswith('sg13g2_dfrbpq')):
                continue
            data = values.get(pins['D'])
            if cell_type.startswith('sg13g2_sdfrbpq'):
                data = v_mux(values.get(pins['SCE']), data, values.get(pins['SCD']))
            enable = gate_of.get(pins['CLK'], 1)
            held = state.get(name)
            value = v_mux(enable, held, data)
            following[name] = v_and(value, values.get(pins['RESET_B']))
        return following, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--model', required=True)
    parser.add_argument('--folder', required=True)
    parser.add_argument('--expected', required=True)
    parser.add_argument('--fault-list', help='stuck-at fault list to check, if not the folder\'s')
    parser.add_argument('--capture', action='append', default=[], help='fixed input in capture, name=value')
    parser.add_argument('--tester-pin', action='append', default=[], help='port that reaches the tester; * ends a prefix')
    parser.add_argument('--ports', choices=('x', 'driven'), default='driven',
                        help='x: the functional inputs must be X in capture and no functional output strobed')
    parser.add_argument('--hold', action='append', default=[], help='cell output held in capture, instance/PIN=value')
    parser.add_argument('--rename', action='append', default=[],
                        help='OLD=NEW, an instance of the netlist checked under the name the expected statuses use')
    args = parser.parse_args()
    renames = dict(item.split('=') for item in args.rename)
    errors = []
    instances = read_netlist(args.verilog)

    # FAULT LISTS
    # Every pin of every cell with logic, both values, enumerated from the netlist itself
    expected = set()
    for cell_type, name, pins in instances:
        if EMPTY.match(cell_type):
            continue
        for pin in pins:
            expected.add((f'{name}/{pin}', 0))
            expected.add((f'{name}/{pin}', 1))
    lists = {'stuck': args.fault_list or f'{args.folder}/faults_stuck.txt',
             'transition': f'{args.folder}/faults_transition.txt'}
    statuses = {}
    classes = {}
    for model, path in lists.items():
        seen = set()
        with open(path) as handle:
            for line in handle:
                if line.startswith('#'):
                    continue
                status, fault_class, level, pin, kind, pattern = line.split()
                instance, _, pin_name = pin.rpartition('/')
                if instance in renames:
                    pin = f'{renames[instance]}/{pin_name}'
                value = 1 if kind in ('sa1', 'stf') else 0
                if (pin, value) in seen:
                    errors.append(f'{model}: fault listed twice: {pin} {kind}')
                seen.add((pin, value))
                if model == 'stuck':
                    statuses[(pin, kind)] = status
                    classes[(pin, kind)] = fault_class
        expected_here = {(f'{renames.get(p.rpartition("/")[0], p.rpartition("/")[0])}/{p.rpartition("/")[2]}', v)
                         for p, v in expected}
        for pin, value in sorted(expected_here - seen):
            kind = ('sa1' if value else 'sa0') if model == 'stuck' else ('stf' if value else 'str')
            errors.append(f'{model}: fault missing from the list: {pin} {kind}')
        for pin, value in sorted(seen - expected_here):
            errors.append(f'{model}: fault on no pin of the netlist: {pin} {value}')

    # STATUSES AND CLASSES
    # Lines of STATUS PIN KIND, and the fault class where it is checked
    undetected = {}
    wanted_class = {}
    with open(args.expected) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            words = line.split()
            status, pin, kind = words[:3]
            undetected[(pin, kind)] = status
            if len(words) > 3:
                wanted_class[(pin, kind)] = words[3]
    for key, status in sorted(statuses.items()):
        wanted = undetected.get(key)
        if wanted is None and status not in ('DT', 'DS', 'DJ'):
            errors.append(f'stuck: {key[0]} {key[1]} should be detected, is {status}')
        elif wanted is not None and status != wanted:
            errors.append(f'stuck: {key[0]} {key[1]} should be {wanted}, is {status}')
        if key in wanted_class and classes[key] != wanted_class[key]:
            errors.append(f'stuck: {key[0]} {key[1]} should be class {wanted_class[key]}, is {classes[key]}')

    # RESPONSES
    reference = Reference(instances, {key: int(value) for key, value in (item.split('=') for item in args.hold)})
    inputs, outputs = read_ports(args.model)
    fixed = dict(item.split('=') for item in args.capture)
    ports_x = args.ports == 'x'
    for procedure in ('sa_clk', 'tr_clk'):
        chains, patterns, shift_inputs = read_patterns(f'{args.folder}/patterns_{procedure}.txt')
        if not patterns:
            errors.append(f'{procedure}: no patterns')
        # With the ports at X no functional input is driven and no functional output strobed.
        for name, level in zip(inputs, shift_inputs or ''):
            if ports_x and functional(name, args.tester_pin) and level != 'N':
                errors.append(f'{procedure}: functional input {name} is driven in shift')
        for pattern in patterns:
            for name, level in zip(inputs, pattern['inputs']):
                if ports_x and functional(name, args.tester_pin) and level != 'N':
                    errors.append(f'{pattern["name"]}: functional input {name} is driven in capture')
                if not ports_x and level == 'N':
                    errors.append(f'{pattern["name"]}: input {name} is not driven with the ports driven')
            for name, seen in zip(outputs, pattern['outputs']):
                if ports_x and functional(name, args.tester_pin) and seen != 'X':
                    errors.append(f'{pattern["name"]}: functional output {name} is strobed')
            state = {}
            for index, cells in chains:
                load = pattern['load'][index]
                for position, cell in enumerate(cells):
                    state[cell] = int(load[len(cells) - 1 - position])
            levels = {}
            for name, level in zip(inputs, pattern['inputs']):
                levels[name] = int(level) if level in '01' else None
            for name, level in fixed.items():
                levels[name] = int(level)
            following, values = reference.capture(state, levels)
            if procedure == 'tr_clk':
                following, values = reference.capture(following, levels)
            else:
                for name, seen in zip(outputs, pattern['outputs']):
                    value = values.get(name)
                    want = 'X' if value is None else 'H' if value else 'L'
                    if seen != want and seen != 'X':
                        errors.append(f'{pattern["name"]} output {name}: the engine expects {seen}, '
                                      f'the reference model {want}; its response differs from the reference model')
            for index, cells in chains:
                unload = pattern['unload'][index]
                for position, cell in enumerate(cells):
                    value = following.get(cell)
                    want = 'X' if value is None else 'H' if value else 'L'
                    seen = unload[len(cells) - 1 - position]
                    # The engine may mask more than the reference, never less.
                    if seen != want and seen != 'X':
                        errors.append(f'{pattern["name"]} chain {index} cell {cell}: the engine expects {seen}, '
                                      f'the reference model {want}; its response differs from the reference model')

    for error in errors:
        print(f'FAIL {error}')
    if errors:
        print(f'FAIL {len(errors)} errors')
        sys.exit(1)
    print(f'PASS {len(statuses)} stuck-at faults as expected, responses agree with the reference model')


if __name__ == '__main__':
    main()
