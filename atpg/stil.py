"""STIL (IEEE 1450-1999) from the pattern files of atpg/engine."""
import argparse
import os

PROCEDURES = {
    'chain_test': None,
    'capture_clk': ('capture', 'clk'),
    'capture_hclk': ('capture', 'hclk'),
    'launch_capture_clk': ('launch_capture', 'clk'),
}


def read_patterns(path):
    chains = []
    patterns = []
    procedure = None
    shift_inputs = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'procedure':
                procedure = words[1]
            elif words[0] == 'shift_inputs':
                shift_inputs = words[1]
            elif words[0] == 'chain':
                chains.append({'index': int(words[1]), 'in': words[2], 'out': words[3],
                               'cells': words[5:5 + int(words[4])]})
            elif words[0] == 'pattern':
                patterns.append({'name': words[1], 'load': {}, 'unload': {}})
            elif words[0] in ('load', 'unload'):
                patterns[-1][words[0]][int(words[1])] = words[2]
            elif words[0] in ('inputs', 'outputs'):
                patterns[-1][words[0]] = words[1]
            else:
                raise ValueError(f'{path}: cannot read {line.strip()!r}')
    return procedure, chains, patterns, shift_inputs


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


def quoted(name):
    return f'"{name}"'


def group(names):
    return " + ".join(quoted(name) for name in names)


# Shift cycles in a row after done before the scan output gate opens, the
# length of the longest chain (interface specification, section Test mode)
FLUSH_CYCLES = 853


def tap_setup(inputs, unknown, chains):
    """Test-mode entry through the TAP, as the interface specification's
    section Test mode gives it: trst_n pulse, IR = 1001 (SCAN_CTRL), 0101
    written (request and INTEST) and Update-DR, eight tck cycles in
    Run-Test/Idle, SCAN_CTRL read with request 1 and done 0, 400 clk cycles,
    SCAN_CTRL read with request and done at 1. Both reads show INTEST at 1 and
    EXTEST at 0. It ends with its own flush of the chains, FLUSH_CYCLES
    shifts in a row with no capture since done, during which scan_out must
    stay 0; after it the scan output gate is open until test mode ends. The
    inputs in unknown are functional and never driven."""
    lines = []

    def tap(tms, tdi=0, tdo='X', trst=1):
        lines.append(f'    V {{ "tck" = P; "tms" = {tms}; "tdi" = {tdi}; "trst_n" = {trst}; "tdo" = {tdo}; '
                     f'"clk" = P; "hclk" = P; }}')

    def scan_ctrl(done):
        # Capture-DR shows request, done, INTEST and EXTEST from bit 0; the
        # same request and wrapper mode are shifted in and updated.
        tap(1)   # Select-DR-Scan
        tap(0)   # Capture-DR
        tap(0)   # Shift-DR
        tap(0, 1, 'H')   # request
        tap(0, 0, done)   # done
        tap(0, 1, 'H')   # INTEST
        tap(1, 0, 'L')   # EXTEST
        tap(1)   # Update-DR
        tap(0)   # Run-Test/Idle

    lines.append('    W "tap";')
    fixed = []
    for name in inputs:
        if name in unknown:
            fixed.append(f'"{name}" = N;')
        elif name not in ('tck', 'tms', 'tdi', 'trst_n', 'clk', 'hclk'):
            fixed.append(f'"{name}" = 0;')
    lines.append('    V { ' + ' '.join(fixed) + ' "tck" = 0; "tms" = 1; "tdi" = 0; "trst_n" = 0; "clk" = P; "hclk" = P; }')
    lines.append('    Loop 9 { V { "clk" = P; "hclk" = P; } }')
    lines.append('    V { "rst_n" = 1; "hresetn" = 1; "trst_n" = 1; "clk" = P; "hclk" = P; }')
    tap(1)
    tap(1)
    tap(0)   # Run-Test/Idle
    tap(1)   # Select-DR-Scan
    tap(1)   # Select-IR-Scan
    tap(0)   # Capture-IR
    tap(0)   # Shift-IR
    for position, bit in enumerate((1, 0, 0, 1)):
        tap(1 if position == 3 else 0, bit)
    tap(1)   # Update-IR
    tap(0)   # Run-Test/Idle
    # 0101 (request and INTEST), then Update-DR and back to Run-Test/Idle
    for tms, tdi in ((1, 0), (0, 0), (0, 0), (0, 1), (0, 0), (0, 1), (1, 0), (1, 0), (0, 0)):
        tap(tms, tdi)
    lines.append('    Loop 8 { V { "tck" = P; "tms" = 0; "tdi" = 0; "tdo" = X; "clk" = P; "hclk" = P; } }')
    # done reads 0 once the sequence has started; with clk stopped it would stay 1
    scan_ctrl('L')
    lines.append('    W "shift";')
    lines.append('    Loop 400 { V { "tck" = 0; "clk" = P; "hclk" = P; } }')
    lines.append('    W "tap";')
    scan_ctrl('H')
    # Flush: scan_en 1, both clocks from the shift clock, scan_out 0 throughout
    length = max([FLUSH_CYCLES] + [len(chain['cells']) for chain in chains])
    scan_in = ' '.join(f'{quoted(chain["in"])} = 0;' for chain in chains)
    scan_out = ' '.join(f'{quoted(chain["out"])} = L;' for chain in chains)
    lines.append('    W "shift";')
    lines.append(f'    C {{ "tck" = 0; "tms" = 0; "tdi" = 0; "trst_n" = 1; "tdo" = X; "scan_en" = 1; {scan_in} {scan_out} }}')
    lines.append(f'    Loop {length} {{ V {{ "clk" = P; "hclk" = P; }} }}')
    lines.append('    V { "scan_en" = 0; "clk" = 0; "hclk" = 0; all_outputs = X; }')
    return lines


def write(path, model_path, pattern_path, title):
    procedure, chains, patterns, shift_inputs = read_patterns(pattern_path)
    inputs, outputs = read_ports(model_path)
    clocks = [name for name in ('clk', 'hclk', 'tck') if name in inputs]
    data_inputs = [name for name in inputs if name not in clocks]
    has_tap = 'tck' in inputs
    out = []
    out.append('STIL 1.0;')
    out.append('')
    out.append('Header {')
    out.append(f'  Title "{title}";')
    out.append('  Source "written by atpg/stil.py from the pattern file of atpg/engine";')
    out.append('}')
    out.append('')
    out.append('Signals {')
    for name in inputs:
        if name.startswith('scan_in['):
            out.append(f'  {quoted(name)} In {{ ScanIn; }}')
        else:
            out.append(f'  {quoted(name)} In;')
    for name in outputs:
        if name.startswith('scan_out['):
            out.append(f'  {quoted(name)} Out {{ ScanOut; }}')
        else:
            out.append(f'  {quoted(name)} Out;')
    out.append('}')
    out.append('')
    out.append('SignalGroups {')
    out.append(f"  all_inputs = '{group(inputs)}';")
    out.append(f"  all_outputs = '{group(outputs)}';")
    out.append(f"  data_inputs = '{group(data_inputs)}';")
    out.append(f"  clocks = '{group(clocks)}';")
    out.append('}')
    out.append('')
    out.append('ScanStructures {')
    for chain in chains:
        out.append(f'  ScanChain "chain{chain["index"]}" {{')
        out.append(f'    ScanLength {len(chain["cells"])};')
        out.append(f'    ScanIn {quoted(chain["in"])};')
        out.append(f'    ScanOut {quoted(chain["out"])};')
        out.append('    ScanCells ' + ' '.join(quoted(cell) for cell in chain['cells']) + ';')
        out.append('  }')
    out.append('}')
    out.append('')

    def table(name, period, pulse, strobe):
        rise, fall = pulse
        text = [f'  WaveformTable "{name}" {{', f"    Period '{period}';", '    Waveforms {']
        text.append(f"      data_inputs {{ 01N {{ '0ns' D/U/N; }} }}")
        text.append(f"      clocks {{ 01NP {{ '0ns' D/U/D/D, '{rise}' D/U/D/U, '{fall}' D/U/D/D; }} }}")
        text.append(f"      all_outputs {{ LHX {{ '0ns' X, '{strobe}' L/H/X; }} }}")
        text.append('    }')
        text.append('  }')
        return text

    out.append('Timing {')
    out += table('shift', '40ns', ('20ns', '30ns'), '15ns')
    out += table('capture', '40ns', ('20ns', '30ns'), '15ns')
    out += table('launch_capture', '7.3244ns', ('2ns', '5.6622ns'), '1.5ns')
    if has_tap:
        out += table('tap', '100ns', ('50ns', '90ns'), '40ns')
    out.append('}')
    out.append('')
    name = 'chain_test' if procedure == 'chain_test' else os.path.splitext(os.path.basename(path))[0]
    out.append(f'PatternBurst "burst" {{ PatList {{ "{name}"; }} }}')
    out.append('PatternExec { PatternBurst "burst"; }')
    out.append('')
    pulsed = ' '.join(f'"{clock}" = P;' for clock in clocks if clock != 'tck')
    held = ' '.join(f'"{clock}" = 0;' for clock in clocks)
    shift_data = ' '.join(f'{quoted(chain["in"])} = #; {quoted(chain["out"])} = #;' for chain in chains)
    out.append('Procedures {')
    out.append('  "load_unload" {')
    out.append('    W "shift";')
    if shift_inputs:
        # Free inputs go back to their shift levels, whatever the last capture applied.
        levels = ''.join(level for name, level in zip(inputs, shift_inputs) if name not in clocks)
        out.append(f'    C {{ data_inputs = {levels}; }}')
    out.append(f'    Shift {{ V {{ "scan_en" = 1; {shift_data} {pulsed} }} }}')
    out.append(f'    V {{ "scan_en" = 0; {held} all_outputs = X; }}')
    out.append('  }')
    for procedure_name, (waveform, clock) in [(key, value) for key, value in PROCEDURES.items() if value]:
        if clock not in clocks:
            continue
        out.append(f'  "{procedure_name}" {{')
        out.append(f'    W "{waveform}";')
        if waveform == 'launch_capture':
            out.append('    V { all_inputs = #; all_outputs = X; }')
            out.append(f'    V {{ "{clock}" = P; }}')
            out.append(f'    V {{ "{clock}" = P; }}')
        else:
            out.append('    V { all_inputs = #; all_outputs = #; }')
            out.append(f'    V {{ "{clock}" = P; all_outputs = X; }}')
        out.append('  }')
    out.append('}')
    out.append('')
    if has_tap:
        out.append('MacroDefs {')
        out.append('  "test_setup" {')
        unknown = {name for name, level in zip(inputs, shift_inputs or '') if level == 'N'}
        out += tap_setup(inputs, unknown, chains)
        out.append('  }')
        out.append('}')
        out.append('')

    out.append(f'Pattern "{name}" {{')
    out.append('  W "shift";')
    if has_tap:
        out.append('  Macro "test_setup";')
    if shift_inputs:
        out.append(f'  V {{ all_inputs = {shift_inputs}; }}')
    previous = {chain['index']: 'X' * len(chain['cells']) for chain in chains}
    for pattern in patterns:
        out.append(f'  Ann {{* pattern {pattern["name"]} *}}')
        fields = []
        for chain in chains:
            fields.append(f'{quoted(chain["in"])} = {pattern["load"][chain["index"]]};')
            fields.append(f'{quoted(chain["out"])} = {previous[chain["index"]]};')
        out.append('  Call "load_unload" { ' + ' '.join(fields) + ' }')
        if procedure == 'chain_test':
            previous = dict(pattern['unload'])
            continue
        # The procedure pulses the clock, so the call holds every clock at 0.
        levels = ''.join('0' if name in clocks and level == 'N' else level
                         for name, level in zip(inputs, pattern['inputs']))
        capture = f'all_inputs = {levels};'
        if procedure != 'launch_capture_clk':
            capture += f' all_outputs = {pattern["outputs"]};'
        out.append(f'  Call "{procedure}" {{ {capture} }}')
        previous = dict(pattern['unload'])
    fields = []
    for chain in chains:
        fields.append(f'{quoted(chain["in"])} = {"0" * len(chain["cells"])};')
        fields.append(f'{quoted(chain["out"])} = {previous[chain["index"]]};')
    out.append('  Call "load_unload" { ' + ' '.join(fields) + ' }')
    out.append('}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(out) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', required=True)
    parser.add_argument('--title', required=True)
    parser.add_argument('pairs', nargs='+', help='pattern file and STIL file, in pairs')
    args = parser.parse_args()
    for pattern_path, stil_path in zip(args.pairs[0::2], args.pairs[1::2]):
        write(stil_path, args.model, pattern_path, args.title)


if __name__ == '__main__':
    main()
