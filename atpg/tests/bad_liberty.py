"""A copy of a Liberty file with one cell's output function changed, for the bad-input test."""
import re
import sys

source, target, cell, function = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()
start = text.index(f'cell ({cell})')
match = re.compile(r'function : "[^"]*";').search(text, start)
if not match:
    sys.exit(f'bad_liberty: no function in {cell}')
with open(target, 'w') as handle:
    handle.write(text[:match.start()] + f'function : "{function}";' + text[match.end():])
