"""A pattern file with one port of its first pattern changed, for the bad-input tests: an input
driven (input NAME VALUE) or an output strobed (output NAME VALUE)."""
import sys

model, path, kind, name, value = sys.argv[1:6]
ports = []
with open(model) as handle:
    for line in handle:
        if line.startswith(kind + ' '):
            ports.append(line.split()[1])
position = ports.index(name)
field = 'inputs' if kind == 'input' else 'outputs'
with open(path) as handle:
    lines = handle.read().split('\n')
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == [field]:
        levels = words[1]
        if levels[position] == value:
            sys.exit(f'bad_patterns: {name} is {value} already')
        lines[number] = f'{field} {levels[:position]}{value}{levels[position + 1:]}'
        break
else:
    sys.exit(f'bad_patterns: no {field} line in {path}')
with open(path, 'w') as handle:
    handle.write('\n'.join(lines))
