#!/usr/bin/env python3
import random
import re
import sys

CLOCK_NS = 7.3244
TAP_PERIOD_NS = 7 * CLOCK_NS   # tck at 19.5 MHz, seven clk cycles to each
TAP_CLOCKS = 7
# tck rises between two rising edges of clk and hclk rises between those of
# clk, so that no two clocks rise at the same instant and the pattern does not
# rest on the order of simultaneous edges across a synchronizer.
TAP_RISE_NS = 4 * CLOCK_NS
FLUSH_CYCLES = 853   # shift cycles in a row after done before scan_out opens
IR_CAPTURE = "0101"
IDCODE = 0x1ECA0001
SEED = 20261225
TESTER_PINS = ("clk", "hclk", "tck", "tms", "tdi", "trst_n", "rst_n", "hresetn", "scan_en")

# SCAN_CTRL bits 0 to 3: request, done, INTEST, EXTEST
INTEST = "1010"
EXTEST = "1001"
TEST_MODE_OFF = "1000"
FUNCTIONAL = "0000"


def read_signals(path):
    signals = []
    with open(path) as handle:
        for line in handle:
            number, direction, name = line.split()
            signals.append((name, direction))
    return signals


def ns(value):
    return "'%gns'" % round(value, 4)


def quote(name):
    return '"%s"' % name


def header(title, signals, groups):
    lines = ["STIL 1.0;", "", "Header {", '  Title "%s";' % title,
             "  Source \"atpg/sim/write_stil.py\";", "}", "", "Signals {"]
    for name, direction in signals:
        lines.append("  %s %s;" % (quote(name), "In" if direction == "in" else "Out"))
    lines += ["}", "", "SignalGroups {"]
    for group, members in groups:
        lines.append("  %s = '%s';" % (quote(group), " + ".join(quote(m) for m in members)))
    lines += ["}", ""]
    return lines


def clock_wave(pulses, period, rise=0.5, fall=1.0):
    """Waveform of a clock with pulses evenly spaced in the period, rising and
    falling at these fractions of each pulse's share."""
    events = ["'0ns' D;"]
    step = period / pulses
    for pulse in range(pulses):
        events.append("%s U; %s D;" % (ns((pulse + rise) * step), ns((pulse + fall) * step - 0.001)))
    return " ".join(events)


def timing(scan):
    lines = ["Timing {"]
    lines += [
        '  WaveformTable "tap" {',
        "    Period %s;" % ns(TAP_PERIOD_NS),
        "    Waveforms {",
        '      "all_inputs" { 01N { \'0ns\' D/U/N; } }',
        '      "all_outputs" { LHX { \'0ns\' X; %s L/H/X; } }' % ns(TAP_PERIOD_NS / 2 - 4),
        '      "tck" { P { \'0ns\' D; %s U; } }' % ns(TAP_RISE_NS),
        '      "clk" { P { %s } }' % clock_wave(TAP_CLOCKS, TAP_PERIOD_NS),
        '      "hclk" { P { %s } }' % clock_wave(TAP_CLOCKS, TAP_PERIOD_NS, 0.25, 0.75),
        "    }",
        "  }",
    ]
    if scan:
        lines += [
            '  WaveformTable "shift" {',
            "    Period '40ns';",
            "    Waveforms {",
            '      "all_inputs" { 01N { \'0ns\' D/U/N; } }',
            '      "all_outputs" { LHX { \'0ns\' X; \'15ns\' L/H/X; } }',
            '      "clk" { P { \'0ns\' D; \'20ns\' U; \'30ns\' D; } }',
            '      "hclk" { P { \'0ns\' D; \'20ns\' U; \'30ns\' D; } }',
            "    }",
            "  }",
            '  WaveformTable "capture" {',
            "    Period '40ns';",
            "    Waveforms {",
            '      "all_inputs" { 01N { \'0ns\' D/U/N; } }',
            '      "all_outputs" { LHX { \'0ns\' X; \'15ns\' L/H/X; } }',
            '      "clk" { P { \'0ns\' D; \'20ns\' U; \'30ns\' D; } }',
            '      "hclk" { P { \'0ns\' D; \'20ns\' U; \'30ns\' D; } }',
            "    }",
            "  }",
            '  WaveformTable "launch_capture" {',
            "    Period %s;" % ns(CLOCK_NS),
            "    Waveforms {",
            '      "all_inputs" { 01N { \'0ns\' D/U/N; } }',
            '      "all_outputs" { X { \'0ns\' X; } }',
            '      "clk" { P { \'0ns\' D; \'2ns\' U; \'5.6622ns\' D; } }',
            "    }",
            "  }",
        ]
    lines += ["}", ""]
    return lines


# TAP SEQUENCES
# One vector is one tck cycle: TMS and TDI change as tck falls at its start,
# TDO is strobed 4 ns before tck rises in its middle.
class Tap:
    def __init__(self, signals):
        self.vectors = []
        self.scan_ctrl = FUNCTIONAL

    def vector(self, tms, tdi="0", tdo="L", **pins):
        assignment = {"tms": tms, "tdi": tdi, "tdo": tdo}
        assignment.update(pins)
        self.vectors.append(assignment)

    def reset(self):
        # trst_n and rst_n low together, TMS at 1 around the release
        for _ in range(3):
            self.vector("1", trst_n="0", rst_n="0", hresetn="0")
        self.vector("1", trst_n="1", rst_n="1", hresetn="1")
        self.vector("1")
        self.vector("0")

    def idle(self, count):
        for _ in range(count):
            self.vector("0")

    def ir(self, code, capture=IR_CAPTURE):
        """code and capture are written bit 3 first; bit 0 is shifted first."""
        for tms in "1100":
            self.vector(tms)
        for bit in range(4):
            self.vector("1" if bit == 3 else "0", code[3 - bit], "H" if capture[3 - bit] == "1" else "L")
        self.vector("1")
        self.vector("0")

    def dr(self, data_in, expected):
        """data_in and expected, bit 0 first; expected holds H, L or X."""
        for tms in "100":
            self.vector(tms)
        for bit, value in enumerate(data_in):
            self.vector("1" if bit == len(data_in) - 1 else "0", value, expected[bit])
        self.vector("1")
        self.vector("0")


def scan_ctrl(bits, done):
    """The capture of SCAN_CTRL after bits were written: the request and the
    wrapper mode as held in the TAP, and done."""
    return "".join("H" if b == "1" else "L" for b in bits[0] + done + bits[2:])


def change_mode(tap, bits, reset=True):
    """Interface specification, section Test mode: the new SCAN_CTRL, eight tck
    cycles in Run-Test/Idle, a read with done (bit 1) at 0, at least 400 clk
    cycles, a read with done at 1. A change of the wrapper bits alone starts
    no sequence, so its first read already shows done."""
    if reset:
        tap.reset()
        tap.ir("1001")
    previous = tap.scan_ctrl
    tap.dr(bits, "XXXX")
    tap.scan_ctrl = bits
    tap.idle(8)
    sequence = bits[0] != previous[0]
    tap.dr(bits, scan_ctrl(bits, "0" if sequence else "1"))
    if sequence:
        tap.idle(-(-400 // TAP_CLOCKS))
        tap.dr(bits, scan_ctrl(bits, "1"))


def test_mode_entry(tap):
    """Entry for the block's own patterns, in INTEST."""
    change_mode(tap, INTEST)


def tap_lines(vectors, signals):
    """V blocks of the TAP vectors; clk runs in every one, hclk stays low."""
    inputs = [name for name, direction in signals if direction == "in"]
    lines = []
    state = {}
    for vector in vectors:
        changes = []
        for name in ("trst_n", "rst_n", "hresetn", "tms", "tdi"):
            value = vector.get(name, state.get(name, "1" if name in ("trst_n", "rst_n", "hresetn") else "0"))
            if state.get(name) != value:
                changes.append('"%s" = %s;' % (name, value))
                state[name] = value
        changes.append('"tdo" = %s;' % vector["tdo"])
        lines.append("    V { %s }" % " ".join(changes))
    # Functional inputs are not driven, as inside the chip
    levels = "".join("1" if n in ("trst_n", "rst_n", "hresetn") else "0" if functional_level(n) else "N" for n in inputs)
    start = ['    W "tap";',
             '    C { "all_inputs" = %s; "all_outputs" = %s; "tck" = P; "clk" = P; "hclk" = P; }'
             % (levels, "X" * sum(1 for _, d in signals if d == "out"))]
    return start + compress(lines)


def functional_level(name):
    """True for a pin that reaches the tester."""
    return name in TESTER_PINS or name.startswith("scan_in")


def compress(lines):
    """Runs of equal vectors become loops."""
    result = []
    position = 0
    while position < len(lines):
        end = position
        while end < len(lines) and lines[end] == lines[position]:
            end += 1
        if end - position > 2:
            result.append("    Loop %d { %s }" % (end - position, lines[position].strip()))
        else:
            result.extend(lines[position:end])
        position = end
    return result


def groups(signals):
    inputs = [name for name, direction in signals if direction == "in"]
    outputs = [name for name, direction in signals if direction == "out"]
    return [("all_inputs", inputs), ("all_outputs", outputs)]


def write_tap(kind, signals, path):
    tap = Tap(signals)
    annotation = []
    flush = False
    if not kind.startswith(("tm_", "wrapper")):
        tap.reset()
    if kind == "idcode":
        # After the reset the instruction is already IDCODE; it is loaded again
        bits = "".join(str((IDCODE >> bit) & 1) for bit in range(32))
        tap.dr("0" * 32, "".join("H" if b == "1" else "L" for b in bits))
        tap.ir("0001")
        tap.dr("1" * 32, "".join("H" if b == "1" else "L" for b in bits))
    elif kind == "bypass":
        data = "1011001110001011"
        for code in ("1111", "0110"):
            tap.ir(code)
            # The register captures 0 and delays TDI by one tck cycle
            expected = "L" + "".join("H" if b == "1" else "L" for b in data[:-1])
            tap.dr(data, expected)
    elif kind in ("bist_pass", "bist_fail"):
        tap.ir("1000")
        tap.dr("1" + "0" * 17, "L" * 18)
        # 2,571 clk periods and three tck periods, at seven clk periods to a tck period
        tap.idle(-(-2571 // TAP_CLOCKS) + 3)
        fail_map = [0] * 16
        if kind == "bist_fail":
            annotation = ["  Ann {* sram stuck-at-0 u_port2/lane1.u_bank_ref1/macro.u_sram bit 9 *}"]
            fail_map[4 * 2 + 3] = 1
        status = [1, 0 if any(fail_map) else 1] + fail_map
        tap.dr("0" * 18, "".join("H" if b else "L" for b in status))
    elif kind == "tm_entry":
        # The flush that test_setup ends with: scan_out 0 until the gate opens
        test_mode_entry(tap)
        flush = True
    elif kind == "tm_exit":
        test_mode_entry(tap)
        change_mode(tap, FUNCTIONAL, reset=False)
    elif kind == "wrapper_modes":
        # INTEST, EXTEST, neither, and INTEST again, all within test mode
        test_mode_entry(tap)
        for bits in (EXTEST, TEST_MODE_OFF, INTEST):
            change_mode(tap, bits, reset=False)
    else:
        sys.exit("write_stil.py: no TAP pattern %s" % kind)
    lines = header("TAP %s" % kind, signals, groups(signals)) + timing(flush)
    lines += ['PatternBurst "burst" { PatList { "%s"; } }' % kind, "",
              'PatternExec { PatternBurst "burst"; }', "",
              'Pattern "%s" {' % kind, "  Ann {* pattern tap_%s *}" % kind] + annotation
    lines += tap_lines(tap.vectors, signals)
    if flush:
        scan_in = [n for n, d in signals if d == "in" and n.startswith("scan_in")]
        scan_out = [n for n, d in signals if d == "out" and n.startswith("scan_out")]
        lines += ['    W "shift";',
                  '    C { "tck" = 0; "tdo" = X; "scan_en" = 1; %s %s }'
                  % (" ".join('"%s" = 0;' % n for n in scan_in), " ".join('"%s" = L;' % n for n in scan_out)),
                  '    Loop %d { V { "clk" = P; "hclk" = P; } }' % FLUSH_CYCLES,
                  '    V { "scan_en" = 0; "clk" = 0; "hclk" = 0; %s }' % " ".join('"%s" = X;' % n for n in scan_out)]
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# SCAN SET
def read_chains(top_path, port_path):
    def cells(path):
        chains = {}
        current = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2 or words[0] == "#":
                    continue
                if words[0] == "chain":
                    current = chains.setdefault(int(words[1]), {"in": words[2], "out": words[3], "cells": []})
                elif words[1] == "flop":
                    current["cells"].append(words[2].replace("\\", ""))
                elif words[0] == "segment":
                    current["cells"].append(("segment", words[1], words[2]))
        return chains

    port = cells(port_path)
    top = cells(top_path)
    for chain in top.values():
        expanded = []
        for cell in chain["cells"]:
            if isinstance(cell, tuple):
                number = int(re.search(r"\[(\d+)\]", cell[2]).group(1))
                expanded.extend("%s/%s" % (cell[1], c) for c in port[number]["cells"])
            else:
                expanded.append(cell)
        chain["cells"] = expanded
    return top


def read_record(path):
    """Unloads, by pattern and chain and from the scan-in end, and output
    strobes that the simulation recorded."""
    unloads = {}
    strobes = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["record-chain"]:
                unloads.setdefault(words[1], {})[int(words[2])] = words[3]
            elif words[:1] == ["record-output"]:
                strobes.setdefault(words[1], {})[words[2]] = words[3]
    return unloads, strobes


def write_scan(signals, chains, path, record):
    inputs = [name for name, direction in signals if direction == "in"]
    outputs = [name for name, direction in signals if direction == "out"]
    fixed = {"clk": "0", "hclk": "0", "tck": "0", "trst_n": "1", "tms": "0", "rst_n": "1", "hresetn": "1",
             "scan_en": "0"}
    fixed.update((name, "0") for name in inputs if name.startswith("scan_in"))
    random.seed(SEED)
    lines = header("Scan set for the pattern simulation", signals, groups(signals)) + ["ScanStructures {"]
    for number in sorted(chains):
        chain = chains[number]
        lines.append('  ScanChain "chain%d" {' % number)
        lines.append("    ScanLength %d;" % len(chain["cells"]))
        lines.append('    ScanIn "%s";' % chain["in"])
        lines.append('    ScanOut "%s";' % chain["out"])
        lines.append("    ScanCells %s;" % " ".join(quote(c) for c in chain["cells"]))
        lines.append("  }")
    lines += ["}", ""] + timing(True)
    scan_in = [chains[n]["in"] for n in sorted(chains)]
    scan_out = [chains[n]["out"] for n in sorted(chains)]
    lines += ['PatternBurst "burst" { PatList { "scan"; } }', "", 'PatternExec { PatternBurst "burst"; }', "",
              "Procedures {",
              '  "load_unload" {',
              '    W "shift";',
              '    C { "scan_en" = 1; "clk" = 0; "hclk" = 0; "all_outputs" = %s; }' % ("X" * len(outputs)),
              "    Shift { V { %s %s \"clk\" = P; \"hclk\" = P; } }"
              % (" ".join('"%s" = #;' % s for s in scan_in), " ".join('"%s" = #;' % s for s in scan_out)),
              '    C { %s }' % " ".join('"%s" = X;' % s for s in scan_out),
              '    V { "scan_en" = 0; "clk" = 0; "hclk" = 0; }',
              "  }"]
    for name, table, clock, count in (("capture_clk", "capture", "clk", 1), ("capture_hclk", "capture", "hclk", 1),
                                      ("launch_capture_clk", "launch_capture", "clk", 2)):
        lines += ['  "%s" {' % name, '    W "%s";' % table,
                  '    V { "all_inputs" = #; "all_outputs" = #; "%s" = P; }' % clock]
        if count == 2:
            lines.append('    C { "all_outputs" = %s; }' % ("X" * len(outputs)))
            lines.append('    V { "%s" = P; }' % clock)
        lines.append('    C { "all_outputs" = %s; "clk" = 0; "hclk" = 0; }' % ("X" * len(outputs)))
        lines.append("  }")
    lines += ["}", "", "MacroDefs {", '  "test_setup" {']
    tap = Tap(signals)
    test_mode_entry(tap)
    lines += ["  " + line for line in tap_lines(tap.vectors, signals)]
    # The setup ends with a flush of the longest chain with no capture since
    # done, which opens the scan output gate; scan_out stays 0 throughout.
    length = max([FLUSH_CYCLES] + [len(chains[n]["cells"]) for n in chains])
    lines += ['    W "shift";',
              '    C { "tck" = 0; "tms" = 0; "tdo" = X; "scan_en" = 1; %s %s }'
              % (" ".join('"%s" = 0;' % s for s in scan_in), " ".join('"%s" = L;' % s for s in scan_out)),
              '    Loop %d { V { "clk" = P; "hclk" = P; } }' % length,
              '    V { "scan_en" = 0; "clk" = 0; "hclk" = 0; %s }' % " ".join('"%s" = X;' % s for s in scan_out),
              "  }", "}", ""]

    unloads, strobes = read_record(record) if record else ({}, {})
    cells_order = [(n, len(chains[n]["cells"])) for n in sorted(chains)]
    lines += ['Pattern "scan" {', '  W "shift";', '  Macro "test_setup";']
    # Chain test: 0011 repeated, shifted through twice
    flush = {n: ("0011" * 300)[:length] for n, length in cells_order}
    lines.append("  Ann {* pattern chain_000 *}")
    lines.append('  Call "load_unload" { %s }' % " ".join('"%s" = %s;' % (chains[n]["in"], flush[n])
                                                          for n, _ in cells_order))
    expected_flush = {n: "".join("H" if b == "1" else "L" for b in flush[n]) for n, _ in cells_order}
    previous = expected_flush
    for number, (name, procedure) in enumerate((("sa_clk_000000", "capture_clk"),
                                                 ("sa_hclk_000000", "capture_hclk"),
                                                 ("tr_clk_000000", "launch_capture_clk"))):
        load = {n: "".join(random.choice("01") for _ in range(length)) for n, length in cells_order}
        pins = "".join(fixed[p] if p in fixed else random.choice("01") for p in inputs)
        lines.append("  Ann {* pattern %s *}" % name)
        data = ['"%s" = %s;' % (chains[n]["out"], previous[n]) for n, _ in cells_order]
        data += ['"%s" = %s;' % (chains[n]["in"], load[n]) for n, _ in cells_order]
        lines.append('  Call "load_unload" { %s }' % " ".join(data))
        expected_outputs = "".join(strobes.get(name, {}).get(o, "X" if record else "L") for o in outputs)
        if procedure.startswith("launch"):
            expected_outputs = "X" * len(outputs)
        lines.append('  Call "%s" { "all_inputs" = %s; "all_outputs" = %s; }' % (procedure, pins, expected_outputs))
        previous = unload_strings(unloads.get(name), chains, cells_order)
    lines.append('  Call "load_unload" { %s }' % " ".join('"%s" = %s;' % (chains[n]["out"], previous[n])
                                                          for n, _ in cells_order))
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# EXTEST
def wrapper_cells(chains):
    """Each wrapper cell of the chains with its functional pin, as the RTL
    concatenates the ports of each group."""
    def bits(*fields):
        names = []
        for name, width in fields:
            names += [name] if width == 0 else ["%s[%d]" % (name, b) for b in range(width - 1, -1, -1)]
        return list(reversed(names))
    groups = {"u_wrap_ahb_in/cells": bits(("ahb_hsel", 0), ("ahb_hwrite", 0), ("ahb_hready", 0), ("ahb_haddr", 12),
                                          ("ahb_htrans", 2), ("ahb_hsize", 3), ("ahb_hwdata", 32)),
              "u_wrap_ahb_out/cells": bits(("ahb_hreadyout", 0), ("ahb_hresp", 0), ("ahb_hrdata", 32))}
    for port in range(4):
        groups["u_wrap_err%d/cells" % port] = bits(("err%d_valid" % port, 0), ("err%d_i" % port, 12),
                                                   ("err%d_q" % port, 12), ("err%d_subband" % port, 5))
    pins = {}
    for chain in chains.values():
        for cell in chain["cells"]:
            match = re.match(r"(u_wrap_\w+/cells)(?:\[(\d+)\])?_reg$", cell)
            if match and match.group(1) in groups:
                pins[cell] = groups[match.group(1)][int(match.group(2) or 0)]
                continue
            match = re.match(r"u_wrap_ready(\d)/cells_reg$", cell)
            if match:
                pins[cell] = "err%s_ready" % match.group(1)
                continue
            match = re.match(r"u_coef_pipe(\d)/(last_valid|out_data|out_addr)(?:\[(\d+)\])?_reg$", cell)
            if match:
                field = {"last_valid": "valid", "out_data": "data", "out_addr": "addr"}[match.group(2)]
                pins[cell] = "coef%s_%s%s" % (match.group(1), field,
                                              "" if match.group(3) is None else "[%s]" % match.group(3))
                continue
            match = re.match(r"u_ref_in/beat_(valid|data)(?:\[(\d+)\])?_reg$", cell)
            if match:
                pins[cell] = "ref_%s%s" % (match.group(1), "" if match.group(2) is None else "[%s]" % match.group(2))
    return pins


def write_extest(signals, chains, path):
    """Two EXTEST loads: the output cells with a pattern and then its
    complement, seen at the output pins, and the input pins driven with a
    pattern and its complement, captured by the input cells and unloaded."""
    inputs = [name for name, direction in signals if direction == "in"]
    outputs = [name for name, direction in signals if direction == "out"]
    functional_in = [n for n in inputs if not functional_level(n)]
    functional_out = [n for n in outputs if n != "tdo" and not n.startswith("scan_out")]
    pins = wrapper_cells(chains)
    covered = set(pins.values())
    missing = sorted(set(functional_in + functional_out) - covered)
    if missing or len(covered) != len(pins):
        sys.exit("write_stil.py: no wrapper cell for %s" % (missing[0] if missing else "a pin with two cells"))
    scan_in = [chains[n]["in"] for n in sorted(chains)]
    scan_out = [chains[n]["out"] for n in sorted(chains)]
    cells_order = [(n, len(chains[n]["cells"])) for n in sorted(chains)]
    length = max([FLUSH_CYCLES] + [c for _, c in cells_order])
    fixed = {"clk": "0", "hclk": "0", "tck": "0", "trst_n": "1", "tms": "0", "rst_n": "1", "hresetn": "1",
             "scan_en": "0"}
    fixed.update((name, "0") for name in inputs if name.startswith("scan_in"))
    lines = header("EXTEST", signals, groups(signals)) + ["ScanStructures {"]
    for number in sorted(chains):
        chain = chains[number]
        lines += ['  ScanChain "chain%d" {' % number, "    ScanLength %d;" % len(chain["cells"]),
                  '    ScanIn "%s";' % chain["in"], '    ScanOut "%s";' % chain["out"],
                  "    ScanCells %s;" % " ".join(quote(c) for c in chain["cells"]), "  }"]
    lines += ["}", ""] + timing(True)
    lines += ['PatternBurst "burst" { PatList { "extest"; } }', "", 'PatternExec { PatternBurst "burst"; }', "",
              "Procedures {",
              '  "load_unload" {',
              '    W "shift";',
              '    C { "scan_en" = 1; "clk" = 0; "hclk" = 0; "all_outputs" = %s; }' % ("X" * len(outputs)),
              "    Shift { V { %s %s \"clk\" = P; \"hclk\" = P; } }"
              % (" ".join('"%s" = #;' % s for s in scan_in), " ".join('"%s" = #;' % s for s in scan_out)),
              '    C { %s }' % " ".join('"%s" = X;' % s for s in scan_out),
              '    V { "scan_en" = 0; "clk" = 0; "hclk" = 0; }',
              "  }",
              '  "capture_extest" {',
              '    W "capture";',
              '    V { "all_inputs" = #; "all_outputs" = #; "clk" = P; "hclk" = P; }',
              '    C { "all_outputs" = %s; "clk" = 0; "hclk" = 0; }' % ("X" * len(outputs)),
              "  }", "}", "", "MacroDefs {", '  "test_setup" {']
    tap = Tap(signals)
    change_mode(tap, EXTEST)
    lines += ["  " + line for line in tap_lines(tap.vectors, signals)]
    lines += ['    W "shift";',
              '    C { "tck" = 0; "tms" = 0; "tdo" = X; "scan_en" = 1; %s %s }'
              % (" ".join('"%s" = 0;' % s for s in scan_in), " ".join('"%s" = L;' % s for s in scan_out)),
              '    Loop %d { V { "clk" = P; "hclk" = P; } }' % length,
              '    V { "scan_en" = 0; "clk" = 0; "hclk" = 0; %s }' % " ".join('"%s" = X;' % s for s in scan_out),
              "  }", "}", ""]
    lines += ['Pattern "extest" {', '  W "shift";', '  Macro "test_setup";']
    previous = None
    for number in range(2):
        level = {n: str((k + number) % 2) for k, n in enumerate(sorted(functional_out))}
        drive = {n: str((k // 2 + number) % 2) for k, n in enumerate(sorted(functional_in))}
        load, seen = {}, {}
        for n, count in cells_order:
            cells = chains[n]["cells"]
            values = [level.get(pins.get(cell), "0") for cell in cells]
            load[n] = "".join(values[count - 1 - i] for i in range(count))
            expected = ["HL"[drive[pins[cell]] == "0"] if pins.get(cell) in drive else "X" for cell in cells]
            seen[n] = "".join(expected[count - 1 - i] for i in range(count))
        lines.append("  Ann {* pattern extest_%d *}" % number)
        data = ['"%s" = %s;' % (chains[n]["in"], load[n]) for n, _ in cells_order]
        if previous:
            data += ['"%s" = %s;' % (chains[n]["out"], previous[n]) for n, _ in cells_order]
        lines.append('  Call "load_unload" { %s }' % " ".join(data))
        levels = "".join(fixed.get(p, drive.get(p, "0")) for p in inputs)
        strobes = "".join({"0": "L", "1": "H"}[level[o]] if o in level else "X" for o in outputs)
        lines.append('  Call "capture_extest" { "all_inputs" = %s; "all_outputs" = %s; }' % (levels, strobes))
        previous = seen
    lines.append('  Call "load_unload" { %s }' % " ".join('"%s" = %s;' % (chains[n]["out"], previous[n])
                                                          for n, _ in cells_order))
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def unload_strings(state, chains, cells_order):
    """Expected scan-out strings from a recorded state, given by chain and position."""
    result = {}
    for n, length in cells_order:
        if state is None:
            result[n] = "X" * length
        else:
            values = state[n]
            result[n] = "".join({"0": "L", "1": "H"}.get(values[length - 1 - p], "X") for p in range(length))
    return result


USAGE = """usage:
  write_stil.py tap idcode|bypass|bist_pass|bist_fail|tm_entry|tm_exit|wrapper_modes SIGNALS OUT.stil
  write_stil.py scan SIGNALS TOP_CHAINS PORT_CHAINS OUT.stil [RECORD]
  write_stil.py extest SIGNALS TOP_CHAINS PORT_CHAINS OUT.stil"""


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "tap":
        write_tap(sys.argv[2], read_signals(sys.argv[3]), sys.argv[4])
    elif len(sys.argv) >= 6 and sys.argv[1] == "extest":
        write_extest(read_signals(sys.argv[2]), read_chains(sys.argv[3], sys.argv[4]), sys.argv[5])
    elif len(sys.argv) >= 6 and sys.argv[1] == "scan":
        record = sys.argv[6] if len(sys.argv) > 6 else None
        write_scan(read_signals(sys.argv[2]), read_chains(sys.argv[3], sys.argv[4]), sys.argv[5], record)
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
