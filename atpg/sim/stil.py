#!/usr/bin/env python3
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<quoted>'[^']*')
  | (?P<punct>[{};=,])
  | (?P<word>[^\s{};=,"']+)
""", re.S | re.X)

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}

# Clock pulses of each capture procedure, and the launch-to-capture time
CAPTURES = {"capture_clk": ["clk"], "capture_hclk": ["hclk"], "launch_capture_clk": ["clk", "clk"]}
LAUNCH_CAPTURE_PS = 7324

# Bench actions
DRIVE_0, DRIVE_1, DRIVE_UNKNOWN, EXPECT_0, EXPECT_1, LAUNCH = 0, 1, 2, 3, 4, 5


class StilError(Exception):
    pass


# PARSING
# A statement is its words up to a semicolon, or its words and a block.
class Node:
    def __init__(self, words, children, line):
        self.words = words
        self.children = children
        self.line = line

    def head(self):
        if not self.words:
            return ""
        return "ann" if self.words[0][0] == "ann" else self.words[0][1]


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError("line %d: unreadable text %r" % (line, text[position:position + 20]))
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            if kind == "string":
                value = value[1:-1]
            elif kind == "quoted":
                value = value[1:-1]
            elif kind == "ann":
                value = value[value.index("{*") + 2:-2].strip()
            tokens.append((kind, value, line))
        line += value.count("\n") if kind != "space" else match.group(0).count("\n")
        position = match.end()
    return tokens


def parse(tokens):
    position = 0

    def block():
        nonlocal position
        nodes = []
        while position < len(tokens):
            kind, value, line = tokens[position]
            if kind == "punct" and value == "}":
                position += 1
                return nodes
            if kind == "ann":
                nodes.append(Node([("ann", value)], None, line))
                position += 1
                continue
            words = []
            while True:
                if position >= len(tokens):
                    raise StilError("line %d: statement without end" % line)
                kind, value, _ = tokens[position]
                position += 1
                if kind == "punct" and value == ";":
                    nodes.append(Node(words, None, line))
                    break
                if kind == "punct" and value == "{":
                    nodes.append(Node(words, block(), line))
                    break
                if kind == "punct" and value == "}":
                    raise StilError("line %d: unexpected }" % line)
                if kind == "punct" and value == ",":
                    continue
                words.append((kind, value))
        return nodes

    nodes = block()
    return nodes


def time_ps(text):
    total = 0.0
    for term in text.replace(" ", "").split("+"):
        match = re.fullmatch(r"([0-9.]+(?:[eE][-+]?\d+)?)(s|ms|us|ns|ps|fs)?", term)
        if not match:
            raise StilError("time %r is not a plain sum of times" % text)
        total += float(match.group(1)) * UNITS[match.group(2) or "ns"]
    return int(round(total))


REPEAT = re.compile(r"\\r(\d+)\s*([^\s\\]+)")


def expand(value):
    """A WFC string with \\rN repeats of the characters that follow expanded."""
    if "\\" in value:
        value = REPEAT.sub(lambda m: m.group(2) * int(m.group(1)), value)
        if "\\" in value:
            raise StilError("unreadable escape in %r" % value[:40])
    return "".join(value.split())


# STIL FILE
class Stil:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            nodes = parse(tokenize(handle.read()))
        self.signals = {}
        self.order = []
        self.groups = {}
        self.chains = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.pattern_order = []
        self.burst = []
        version = False
        for node in nodes:
            head = node.head()
            if head == "STIL":
                version = True
            elif head == "Header":
                pass
            elif head == "Signals":
                for child in node.children:
                    name = child.words[0][1]
                    self.signals[name] = child.words[1][1]
                    self.order.append(name)
            elif head == "SignalGroups":
                for child in node.children:
                    self.groups[child.words[0][1]] = self.signal_list(child.words[2:], child.line)
            elif head == "ScanStructures":
                for child in node.children:
                    self.read_chain(child)
            elif head == "Timing":
                for child in node.children:
                    if child.head() == "WaveformTable":
                        self.read_table(child)
                    else:
                        raise StilError("line %d: %s in Timing" % (child.line, child.head()))
            elif head == "PatternBurst":
                for child in node.children:
                    if child.head() == "PatList":
                        self.burst.extend(c.words[0][1] for c in child.children)
            elif head in ("PatternExec", "Spec", "Selector"):
                pass
            elif head == "Procedures":
                for child in node.children:
                    self.procedures[child.words[0][1]] = child.children
            elif head == "MacroDefs":
                for child in node.children:
                    self.macros[child.words[0][1]] = child.children
            elif head == "Pattern":
                name = node.words[1][1]
                self.patterns[name] = node.children
                self.pattern_order.append(name)
            elif head == "ann":
                pass
            else:
                raise StilError("%s line %d: block %s is outside the subset" % (path, node.line, head))
        if not version:
            raise StilError("%s has no STIL line" % path)
        for name in self.burst:
            if name not in self.patterns:
                raise StilError("%s: burst names pattern %s, which is not in the file" % (path, name))
        self.scan_in = {chain["in"]: name for name, chain in self.chains.items()}
        self.scan_out = {chain["out"]: name for name, chain in self.chains.items()}

    def signal_list(self, words, line):
        names = []
        for kind, value in words:
            if kind == "quoted":
                for part in re.findall(r'"([^"]+)"|([^\s+"]+)', value):
                    names.extend(self.members(part[0] or part[1], line))
            elif kind in ("string", "word") and value != "+":
                names.extend(self.members(value, line))
        return names

    def members(self, name, line=0):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError("%s line %d: no signal or group %s" % (self.path, line, name))

    def read_chain(self, node):
        if node.head() != "ScanChain":
            raise StilError("line %d: %s in ScanStructures" % (node.line, node.head()))
        chain = {"cells": []}
        for child in node.children:
            head = child.head()
            if head == "ScanLength":
                chain["length"] = int(child.words[1][1])
            elif head == "ScanIn":
                chain["in"] = child.words[1][1]
            elif head == "ScanOut":
                chain["out"] = child.words[1][1]
            elif head == "ScanCells":
                for kind, value in child.words[1:]:
                    if value.startswith("!") or value == "!":
                        raise StilError("line %d: inverted scan cells are outside the subset" % child.line)
                    chain["cells"].append(value)
            elif head in ("ScanInversion", "ScanMasterClock", "ScanSlaveClock"):
                pass
            else:
                raise StilError("line %d: %s in a scan chain" % (child.line, head))
        if chain.get("length") != len(chain["cells"]) or "in" not in chain or "out" not in chain:
            raise StilError("line %d: chain %s is incomplete" % (node.line, node.words[1][1]))
        self.chains[node.words[1][1]] = chain

    def read_table(self, node):
        table = {"period": None, "waves": {}}
        for child in node.children:
            if child.head() == "Period":
                table["period"] = time_ps(child.words[1][1])
            elif child.head() == "Waveforms":
                for signal_node in child.children:
                    names = self.signal_list(signal_node.words, signal_node.line)
                    for wave in signal_node.children:
                        characters = wave.words[0][1]
                        events = [[] for _ in characters]
                        for item in wave.children:
                            words = item.words
                            position = 0
                            while position < len(words):
                                at = time_ps(words[position][1])
                                parts = words[position + 1][1].split("/")
                                if len(parts) == 1:
                                    parts = parts * len(characters)
                                if len(parts) != len(characters):
                                    raise StilError("line %d: %d events for %d waveform characters"
                                                    % (item.line, len(parts), len(characters)))
                                for number, event in enumerate(parts):
                                    events[number].append((at, event))
                                position += 2
                        for name in names:
                            for number, character in enumerate(characters):
                                table["waves"].setdefault(name, {})[character] = events[number]
            elif child.head() == "InheritWaveformTable":
                raise StilError("line %d: inherited tables are outside the subset" % child.line)
        if table["period"] is None:
            raise StilError("line %d: table without a period" % node.line)
        self.tables[node.words[1][1]] = table

    # PATTERN ITEMS
    def items(self):
        """Top-level statements of the patterns, in burst order."""
        result = []
        for name in self.burst or self.pattern_order:
            result.extend(self.patterns[name])
        return result


def assignments(node, stil):
    """Pairs (member signals, WFC string) of a V, C or Call block."""
    result = []
    for child in node.children or []:
        if child.head() == "ann":
            continue
        words = child.words
        if len(words) < 2 or words[1][1] != "=":
            raise StilError("line %d: assignment expected" % child.line)
        names = stil.members(words[0][1], child.line)
        value = expand("".join(w[1] for w in words[2:]))
        result.append((words[0][1], names, value))
    return result


# PROGRAM WRITER
class Writer:
    """Turns vectors into the bench's program lines. A drive is written only
    when it changes what the bench drives, a strobe always."""

    def __init__(self, stil, signals, cells, output, count):
        self.stil = stil
        self.index = signals
        self.output = output
        self.cells = cells
        self.count = count
        self.cache = {}
        self.driven = {}
        self.vectors = 0
        self.launch_pending = False
        self.time = 0
        self.clocks = {self.index[name]: name for name in ("clk", "hclk") if name in self.index}
        self.rises = []
        self.strobes = []

    def line(self, text):
        self.output.write(text + "\n")

    def waveform(self, table_name, signal, character):
        """Events of one waveform as (time, rank, signal number, action)."""
        key = (table_name, signal, character)
        if key not in self.cache:
            table = self.stil.tables.get(table_name)
            if table is None:
                raise StilError("vector with no waveform table in force")
            waves = table["waves"].get(signal)
            if waves is None or character not in waves:
                raise StilError("table %s has no waveform %s for %s" % (table_name, character, signal))
            events = []
            for at, event in waves[character]:
                if at >= table["period"]:
                    raise StilError("event at %d ps beyond the period of %s" % (at, table_name))
                action = self.action(signal, self.stil.signals[signal], event)
                if action is not None:
                    events.append((at, 1 if action < EXPECT_0 else 2, self.index[signal], action))
            self.cache[key] = events
        return self.cache[key]

    def vector(self, table_name, state):
        table = self.stil.tables.get(table_name)
        if table is None:
            raise StilError("vector with no waveform table in force")
        events = []
        for signal, character in state.items():
            if character is not None:
                events.extend(self.waveform(table_name, signal, character))
        if self.launch_pending:
            clock = self.index["clk"]
            rises = [e[0] for e in events if e[2] == clock and e[3] == DRIVE_1]
            if rises:
                events.append((min(rises), 0, -1, LAUNCH))
                self.launch_pending = False
        events.sort()
        lines = []
        driven = self.driven
        for at, _, signal, action in events:
            if action <= DRIVE_1:
                if driven.get(signal) == action:
                    continue
                if action == DRIVE_1 and signal in self.clocks:
                    self.rises.append((self.time + at, self.clocks[signal]))
                driven[signal] = action
            elif action >= EXPECT_0 and action != LAUNCH:
                self.strobes.append(self.time + at)
            elif action == DRIVE_UNKNOWN:
                driven[signal] = None
            lines.append("%d %d %d" % (at, signal, action))
        self.line("V %d %d" % (table["period"], len(lines)))
        if lines:
            self.output.write("\n".join(lines) + "\n")
        self.vectors += 1
        self.time += table["period"]

    @staticmethod
    def action(signal, direction, event):
        if direction == "In":
            if event == "D":
                return DRIVE_0
            if event == "U":
                return DRIVE_1
            if event in ("N", "Z"):
                return DRIVE_UNKNOWN
            if event == "P":
                return None
        elif direction == "Out":
            if event in ("L", "l"):
                return EXPECT_0
            if event in ("H", "h"):
                return EXPECT_1
            if event in ("X", "x", "T", "t"):
                return None
        raise StilError("event %s on %s %s is outside the subset" % (event, direction, signal))


# EXECUTION
class Runner:
    """Walks pattern statements. In parallel mode a Shift block becomes an
    unload compare and a load of the scan state; in serial mode it is
    expanded into its shift vectors."""

    def __init__(self, stil, writer, parallel, snapshot=True):
        self.stil = stil
        self.writer = writer
        self.parallel = parallel
        self.snapshot = snapshot
        self.macros_cleared = not snapshot
        self.translations = {}
        self.violations = []
        self.table = None
        self.state = {name: None for name in stil.order}
        self.pattern = "setup"
        self.names = {}
        self.launch_procedures = set()

    def new_pattern_name(self):
        name = self.pattern
        count = self.names.get(name, 0)
        self.names[name] = count + 1
        return name if count == 0 else "%s#%d" % (name, count + 1)

    def run(self, nodes, parameters=None, procedure=None):
        for node in nodes:
            head = node.head()
            if head == "ann":
                match = re.match(r"pattern\s+(\S+)", node.words[0][1])
                if match:
                    self.pattern = match.group(1)
                    # Without chains no Shift marks where a pattern begins
                    if not self.stil.chains:
                        self.writer.line("P %s" % self.new_pattern_name())
            elif head in ("W", "WaveformTable"):
                self.table = node.words[1][1]
                if self.table not in self.stil.tables:
                    raise StilError("line %d: no waveform table %s" % (node.line, self.table))
            elif head in ("C", "Condition", "F", "Fixed"):
                self.assign(node, parameters)
            elif head in ("V", "Vector"):
                self.assign(node, parameters)
                self.writer.vector(self.table, self.state)
            elif head == "Loop":
                for _ in range(int(node.words[1][1])):
                    self.run(node.children, parameters, procedure)
            elif head == "Shift":
                self.shift(node, parameters)
            elif head in ("Call", "Macro"):
                self.call(node)
            elif head == "Stop":
                return
            else:
                raise StilError("line %d: statement %s is outside the subset" % (node.line, head))

    def call(self, node):
        name = node.words[1][1]
        body = (self.stil.procedures if node.head() == "Call" else self.stil.macros).get(name)
        if body is None:
            raise StilError("line %d: no procedure or macro %s" % (node.line, name))
        parameters = {}
        for _, names, value in assignments(node, self.stil):
            if len(value) % len(names):
                raise StilError("line %d: %d characters for %d signals" % (node.line, len(value), len(names)))
            for number, signal in enumerate(names):
                parameters[signal] = list(value[number::len(names)])
        saved_table = self.table
        if name.startswith("launch"):
            self.writer.launch_pending = True
        self.writer.rises = []
        self.writer.strobes = []
        self.run(body, parameters, name)
        self.writer.launch_pending = False
        self.check_capture(name, node.line)
        self.table = saved_table if node.head() == "Call" else self.table
        left = [signal for signal, data in parameters.items() if data]
        if left:
            raise StilError("line %d: %s leaves data of %s unused" % (node.line, name, left[0]))

    def check_capture(self, name, line):
        """The clock pulses of a capture procedure, as the protocol has them."""
        expected = CAPTURES.get(name)
        if expected is None:
            return
        pulses = [clock for _, clock in self.writer.rises]
        if pulses != expected:
            raise StilError("line %d: %s pulses %s, expected %s" % (line, name, " ".join(pulses) or "nothing",
                                                                   " ".join(expected)))
        times = [at for at, _ in self.writer.rises]
        if self.writer.strobes and max(self.writer.strobes) >= times[0]:
            self.violations.append("%s strobes an output after its clock pulse (pattern %s)" % (name, self.pattern))
        if len(times) == 2 and abs(times[1] - times[0] - LAUNCH_CAPTURE_PS) > 1:
            raise StilError("line %d: %s pulses %d ps apart, expected %d" % (line, name, times[1] - times[0],
                                                                         LAUNCH_CAPTURE_PS))

    def assign(self, node, parameters, shifting=None):
        for _, names, value in assignments(node, self.stil):
            # One character for a whole group is taken for every member
            if len(value) == 1 and len(names) > 1:
                value = value * len(names)
            if len(value) != len(names):
                raise StilError("line %d: %d characters for %d signals" % (node.line, len(value), len(names)))
            for signal, character in zip(names, value):
                if character in "#%":
                    data = (parameters or {}).get(signal)
                    if not data:
                        if shifting is None:
                            raise StilError("line %d: no data for %s" % (node.line, signal))
                        character = "0" if self.stil.signals[signal] == "In" else "X"
                    else:
                        character = data.pop(0) if character == "#" else data[0]
                self.state[signal] = character

    def shift(self, node, parameters):
        parameters = parameters if parameters is not None else {}
        # Test mode is entered before the first shift
        if not self.macros_cleared:
            self.writer.line("Z")
            self.macros_cleared = True
        used = set()
        for child in node.children:
            for _, names, value in assignments(child, self.stil) if child.children else []:
                if value in ("#", "%"):
                    value = value * len(names)
                used.update(s for s, c in zip(names, value) if c in "#%")
        lengths = {signal: len(parameters.get(signal) or []) for signal in used}
        count = max(lengths.values()) if lengths else 0
        if count == 0:
            raise StilError("line %d: Shift without scan data" % node.line)
        for signal in used:
            if signal not in self.stil.scan_in and signal not in self.stil.scan_out:
                raise StilError("Shift data for %s, which is no scan pin" % signal)
        if self.parallel:
            self.parallel_shift(parameters, used)
            return
        # Scan-in data is padded at its start and scan-out data at its end,
        # so that every chain's load ends on the last shift.
        loaded = any(parameters.get(s) for s in used if s in self.stil.scan_in)
        for signal in used:
            data = parameters.get(signal) or []
            pad = count - len(data)
            if self.stil.signals[signal] == "In":
                parameters[signal] = ["0"] * pad + data
            else:
                parameters[signal] = data + ["X"] * pad
        for _ in range(count):
            for child in node.children:
                if child.head() not in ("V", "Vector"):
                    raise StilError("line %d: only vectors in a Shift block" % child.line)
                self.assign(child, parameters, shifting=True)
                self.writer.vector(self.table, self.state)
        if loaded:
            self.writer.line("P %s" % self.new_pattern_name())

    def parallel_shift(self, parameters, used):
        # The non-scan flops as test_setup left them, to compare after each pattern
        if self.snapshot:
            self.writer.line("N")
            self.snapshot = False
        load = {}
        unload = {}
        for signal in used:
            data = parameters.get(signal) or []
            if signal in self.stil.scan_in:
                name = self.stil.scan_in[signal]
                target = load
            else:
                name = self.stil.scan_out[signal]
                target = unload
            if not data:
                continue
            chain = self.stil.chains[name]
            if len(data) != chain["length"]:
                raise StilError("%d scan characters for %s, whose chain has %d cells"
                                % (len(data), signal, chain["length"]))
            values = "".join(reversed(data)).translate(self.values(signal))
            if set(values) - set("01x"):
                raise StilError("scan data of %s has a character without a value" % signal)
            target[name] = values
            parameters[signal] = []
        self.writer.line("U %s" % "".join(unload.get(n, "." * c["length"]) for n, c in self.stil.chains.items()))
        self.writer.line("K")
        if load:
            self.writer.line("P %s" % self.new_pattern_name())
            self.writer.line("L %s" % "".join(load.get(n, "." * c["length"]) for n, c in self.stil.chains.items()))

    def values(self, signal):
        """Translation of a scan pin's waveform characters to 0, 1 and x."""
        key = (self.table, signal)
        if key not in self.translations:
            waves = self.stil.tables[self.table]["waves"].get(signal, {})
            mapping = {}
            for character in waves:
                try:
                    mapping[character] = self.value(signal, waves, character)
                except StilError:
                    pass
            self.translations[key] = str.maketrans(mapping)
        return self.translations[key]

    def value(self, signal, waves, character):
        events = [e for _, e in waves.get(character, [])]
        if self.stil.signals[signal] == "In":
            if "U" in events:
                return "1"
            if "D" in events:
                return "0"
            raise StilError("scan-in character %s of %s drives no value" % (character, signal))
        if any(e in ("H", "h") for e in events):
            return "1"
        if any(e in ("L", "l") for e in events):
            return "0"
        return "x"


# PATTERN BLOCKS
class Blocks:
    """Splits a file's pattern items at its load_unload calls. Block i holds
    the scan-in data of call i, the items after it and the scan-out data of
    call i + 1, which is what pattern i must unload."""

    def __init__(self, stil):
        self.stil = stil
        self.setup = []
        self.blocks = []
        pattern = "setup"
        current = None
        names = {}
        for node in stil.items():
            if node.head() == "ann":
                match = re.match(r"pattern\s+(\S+)", node.words[0][1])
                if match:
                    pattern = match.group(1)
                continue
            if node.head() == "Call" and node.words[1][1] == "load_unload":
                scan_in, scan_out = [], []
                for child in node.children or []:
                    if child.head() == "ann":
                        continue
                    signal = child.words[0][1]
                    if signal in stil.scan_in:
                        scan_in.append(child)
                    elif signal in stil.scan_out:
                        scan_out.append(child)
                    else:
                        raise StilError("line %d: load_unload data for %s" % (child.line, signal))
                if current is not None:
                    current["unload"] = scan_out
                    self.blocks.append(current)
                elif any(set(expand("".join(w[1] for w in c.words[2:]))) - set("X") for c in scan_out):
                    raise StilError("line %d: the first unload expects values" % node.line)
                current = None
                if scan_in:
                    count = names.get(pattern, 0)
                    names[pattern] = count + 1
                    name = pattern if count == 0 else "%s#%d" % (pattern, count + 1)
                    current = {"name": name, "load": scan_in, "items": [], "unload": None, "call": node}
            elif current is None:
                if self.blocks:
                    raise StilError("line %d: statement between patterns outside a load" % node.line)
                self.setup.append(node)
            else:
                current["items"].append(node)
        if current is not None and current["items"]:
            raise StilError("pattern %s is never unloaded" % current["name"])

    def call(self, template, data):
        return Node(template.words, data, template.line)


def read_signals(path):
    signals = {}
    with open(path) as handle:
        for line in handle:
            number, direction, name = line.split()
            signals[name] = int(number)
    return signals


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            number, _, name = line.split()
            cells[name] = int(number)
    return cells


def flat_to_bench(stil, cells):
    """STIL cell paths to the bench's cell numbers; u_portN/x is u_portN.x there."""
    mapping = {}
    for chain in stil.chains.values():
        for cell in chain["cells"]:
            key = re.sub(r"^(u_port\d)/", r"\1.", cell)
            if key not in cells:
                raise StilError("scan cell %s is not a flip-flop of the netlist" % cell)
            if cell in mapping:
                raise StilError("scan cell %s is in two chains" % cell)
            mapping[cell] = cells[key]
    return mapping


def check_signals(stil, signals):
    for name, direction in stil.signals.items():
        if name not in signals:
            raise StilError("signal %s is no pin of the netlist" % name)
    missing = sorted(set(signals) - set(stil.signals))
    if missing:
        raise StilError("pin %s is not in the Signals block" % missing[0])


def scan_map(mapping, count):
    line = ["n"] * count
    for number in mapping.values():
        line[number] = "s"
    return "".join(line)
