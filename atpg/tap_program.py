"""Tester programs for the engine's sequential simulation, from TAP patterns in STIL."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'sim'))
import stil as stil_reader  # noqa: E402


def read_ports(model_path):
    inputs, outputs = [], []
    with open(model_path) as handle:
        for line in handle:
            if line.startswith('input '):
                inputs.append(line.split()[1])
            elif line.startswith('output '):
                outputs.append(line.split()[1])
            elif line.startswith('inst '):
                break
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', required=True)
    parser.add_argument('stil')
    parser.add_argument('program')
    args = parser.parse_args()

    inputs, outputs = read_ports(args.model)
    signals = {name: number for number, name in enumerate(inputs + outputs)}
    stil = stil_reader.Stil(args.stil)
    stil_reader.check_signals(stil, signals)
    with open(args.stil) as handle:
        notes = [m.strip() for m in re.findall(r'Ann\s*\{\*(.*?)\*\}', handle.read(), re.S)]
    with open(args.program, 'w') as output:
        for name in inputs:
            output.write(f'S {signals[name]} in {name}\n')
        for name in outputs:
            output.write(f'S {signals[name]} out {name}\n')
        for note in notes:
            if not note.startswith('pattern '):
                output.write(f'A {note}\n')
        writer = stil_reader.Writer(stil, signals, {}, output, 0)
        runner = stil_reader.Runner(stil, writer, parallel=False, snapshot=False)
        runner.run(stil.items())


if __name__ == '__main__':
    main()
