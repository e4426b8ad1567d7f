"""Cell functions from a Liberty file."""
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.|\\\n)*"|[A-Za-z0-9_.\-+!\[\]]+|[{}();:,]|/\*.*?\*/', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(text):
    tokens = [token for token in TOKEN.findall(text.replace('\\\n', ' ')) if not token.startswith('/*')]
    root = Group('root', [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ''
        if following == ':':
            value = tokens[position + 2]
            position += 3
            stack[-1].attributes[name] = value.strip('"')
            continue
        if following == '(':
            args = []
            position += 2
            while tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < count and tokens[position] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        raise ValueError(f'Liberty: unexpected token {token!r} after {tokens[max(0, position - 5):position]}')
    return root


# BOOLEAN EXPRESSIONS
# The result is a postfix list over pin names: names, '0', '1', '!', '&', '|', '^'.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            if text[position].isspace():
                position += 1
                continue
            raise ValueError(f'Liberty expression {text!r}: cannot read at {position}')
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def parse_or():
        nonlocal index
        out = parse_xor()
        while peek() in ('+', '|'):
            index += 1
            out = out + parse_xor() + ['|']
        return out

    def parse_xor():
        nonlocal index
        out = parse_and()
        while peek() == '^':
            index += 1
            out = out + parse_and() + ['^']
        return out

    def starts_operand(token):
        return token is not None and (token in ('!', '(', '0', '1') or token[0].isalpha() or token[0] == '_')

    def parse_and():
        nonlocal index
        out = parse_unary()
        while True:
            if peek() in ('*', '&'):
                index += 1
                out = out + parse_unary() + ['&']
            elif starts_operand(peek()):
                out = out + parse_unary() + ['&']
            else:
                return out

    def parse_unary():
        nonlocal index
        if peek() == '!':
            index += 1
            return parse_unary() + ['!']
        token = peek()
        if token == '(':
            index += 1
            out = parse_or()
            if peek() != ')':
                raise ValueError(f'Liberty expression {text!r}: missing )')
            index += 1
        elif token is None:
            raise ValueError(f'Liberty expression {text!r}: ends early')
        else:
            index += 1
            out = [token]
        while peek() == "'":
            index += 1
            out = out + ['!']
        return out

    result = parse_or()
    if index != len(tokens):
        raise ValueError(f'Liberty expression {text!r}: trailing {tokens[index:]}')
    return result


def evaluate(postfix, values):
    stack = []
    for token in postfix:
        if token == '!':
            stack.append(1 - stack.pop())
        elif token in ('&', '|', '^'):
            right = stack.pop()
            left = stack.pop()
            stack.append(left & right if token == '&' else left | right if token == '|' else left ^ right)
        elif token in ('0', '1'):
            stack.append(int(token))
        else:
            stack.append(values[token])
    return stack[0]


# CELLS
class Cell:
    """kind is comb, ff, latch, clock_gate, macro or none."""

    def __init__(self, name):
        self.name = name
        self.kind = 'none'
        self.inputs = []
        self.outputs = []
        self.functions = {}       # output pin -> postfix, or 'IQ'/'IQN' for storage
        self.storage = {}         # clocked_on, next_state, clear, preset, enable, data_in
        self.clock_pin = None


def prime_implicants(names, minterms):
    """All prime implicants, as (mask, value) pairs over the names, so that an X on one input
    still gives a known result wherever the function allows it."""
    count = len(names)
    terms = {(0, m) for m in minterms}  # mask bit set: that input is free
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first in terms:
            for second in terms:
                if first[0] != second[0]:
                    continue
                difference = first[1] ^ second[1]
                if difference and difference & (difference - 1) == 0 and not difference & first[0]:
                    merged.add((first[0] | difference, first[1] & ~difference))
                    used.add(first)
                    used.add(second)
        primes |= terms - used
        terms = merged
    return sorted(primes), count


def statetable_enable(group, cell):
    """Enable of a clock gate's latch while its clock is low, from the statetable rows."""
    names = group.args[0].split()
    rows = group.attributes['table'].split(',')
    clock = cell.clock_pin
    inputs = [name for name in names if name != clock]
    minterms = set()
    for row in rows:
        fields = row.split(':')
        levels = fields[0].split()
        result = fields[-1].strip()
        if len(levels) != len(names):
            raise ValueError(f'{cell.name}: statetable row {row!r} does not match {names}')
        values = dict(zip(names, levels))
        if values[clock] != 'L' or result != 'H':
            continue
        free = [name for name in inputs if values[name] == '-']
        for choice in range(1 << len(free)):
            minterm = 0
            for index, name in enumerate(inputs):
                if values[name] == 'H' or (name in free and (choice >> free.index(name)) & 1):
                    minterm |= 1 << index
            minterms.add(minterm)
    if not minterms:
        raise ValueError(f'{cell.name}: statetable never enables')
    primes, count = prime_implicants(inputs, minterms)
    out = None
    for mask, value in primes:
        term = None
        for index, name in enumerate(inputs):
            if mask >> index & 1:
                continue
            literal = [name] if value >> index & 1 else [name, '!']
            term = literal if term is None else term + literal + ['&']
        if term is None:
            term = ['1']
        out = term if out is None else out + term + ['|']
    return out


def read_cells(path):
    with open(path) as handle:
        root = parse_groups(handle.read())
    library = root.groups[0]
    cells = {}
    for group in library.find('cell'):
        cell = Cell(group.args[0])
        pins = []
        for pin in group.find('pin'):
            pins.append((pin.args[0], pin))
        for bus in group.find('bus'):
            pins.append((bus.args[0], bus))
        internal = set()
        for name, pin in pins:
            direction = pin.attributes.get('direction', '')
            if direction == 'input':
                cell.inputs.append(name)
                if 'nextstate_type' in pin.attributes:
                    cell.storage.setdefault('pin_' + pin.attributes['nextstate_type'], name)
                if pin.attributes.get('clock_gate_clock_pin') == 'true':
                    cell.clock_pin = name
            elif direction == 'output':
                cell.outputs.append(name)
                if 'function' in pin.attributes:
                    cell.functions[name] = pin.attributes['function']
                elif 'state_function' in pin.attributes:
                    cell.functions[name] = pin.attributes['state_function']
            elif direction == 'internal':
                internal.add(name)
        flops = group.find('ff')
        latches = group.find('latch')
        tables = group.find('statetable')
        if 'clock_gating_integrated_cell' in group.attributes:
            cell.kind = 'clock_gate'
            if cell.clock_pin is None or not tables:
                raise ValueError(f'{cell.name}: clock gate without clock pin or statetable')
            cell.storage['enable'] = statetable_enable(tables[0], cell)
            for name in cell.outputs:
                cell.functions[name] = 'GCLK'
        elif flops:
            ff = flops[0]
            cell.kind = 'ff'
            state, inverse = ff.args[0], ff.args[1] if len(ff.args) > 1 else None
            cell.storage['clocked_on'] = parse_expression(ff.attributes['clocked_on'])
            cell.storage['next_state'] = parse_expression(ff.attributes['next_state'])
            for key in ('clear', 'preset'):
                if key in ff.attributes:
                    cell.storage[key] = parse_expression(ff.attributes[key])
            for name in cell.outputs:
                function = cell.functions.get(name, '').strip()
                cell.functions[name] = 'IQ' if function == state else 'IQN' if function == inverse else None
                if cell.functions[name] is None:
                    raise ValueError(f'{cell.name}: output {name} is neither state nor its inverse')
        elif latches:
            latch = latches[0]
            cell.kind = 'latch'
            state, inverse = latch.args[0], latch.args[1] if len(latch.args) > 1 else None
            cell.storage['enable'] = parse_expression(latch.attributes['enable'])
            cell.storage['data_in'] = parse_expression(latch.attributes['data_in'])
            for key in ('clear', 'preset'):
                if key in latch.attributes:
                    cell.storage[key] = parse_expression(latch.attributes[key])
            for name in cell.outputs:
                function = cell.functions.get(name, '').strip()
                cell.functions[name] = 'IQ' if function == state else 'IQN' if function == inverse else None
                if cell.functions[name] is None:
                    raise ValueError(f'{cell.name}: output {name} is neither state nor its inverse')
        elif cell.outputs and all(name in cell.functions for name in cell.outputs):
            cell.kind = 'comb'
            for name in cell.outputs:
                cell.functions[name] = parse_expression(cell.functions[name])
        elif cell.outputs:
            cell.kind = 'macro'
        cells[cell.name] = cell
    return cells


def read_macro_pins(path):
    """Pin directions of a macro's Liberty, with its buses expanded to bits."""
    with open(path) as handle:
        root = parse_groups(handle.read())
    library = root.groups[0]
    widths = {}
    for kind in library.find('type'):
        widths[kind.args[0]] = (int(kind.attributes['bit_from']), int(kind.attributes['bit_to']))
    macros = {}
    for group in library.find('cell'):
        cell = Cell(group.args[0])
        cell.kind = 'macro'
        for bus in group.find('bus'):
            low, high = sorted(widths[bus.attributes['bus_type']])
            names = [f'{bus.args[0]}[{bit}]' for bit in range(low, high + 1)]
            target = cell.outputs if bus.attributes.get('direction') == 'output' else cell.inputs
            target.extend(names)
        for pin in group.find('pin'):
            direction = pin.attributes.get('direction')
            target = cell.outputs if direction == 'output' else cell.inputs
            target.append(pin.args[0])
        macros[cell.name] = cell
    return macros
