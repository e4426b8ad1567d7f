#!/usr/bin/env python3
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil as stil_reader  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.normpath(os.path.join(HERE, "..", ".."))
THREADS = os.environ.get("THREADS", "3")
SEED = 7
RUN_TIMEOUT = 3600


class Failure(Exception):
    pass


def say(text, log=None):
    print(text, flush=True)
    if log:
        log.write(text + "\n")
        log.flush()


# BENCH
def build(directory, top, port, liberty, sites=None):
    started = time.time()
    os.makedirs(directory, exist_ok=True)
    command = [sys.executable, os.path.join(HERE, "netlist.py"), top, port, liberty, directory]
    if sites:
        command.append(sites)
    subprocess.run(command, check=True)
    environment = dict(os.environ)
    # Verilator's makefile links whatever LIBS holds
    environment.pop("LIBS", None)
    verilator = [
        "verilator", "--binary", "--timing", "-j", THREADS, "--output-groups", "0", "-O1",
        "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ps/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-LATCH", "-Wno-COMBDLY",
        "-Wno-MULTIDRIVEN", "-Wno-ZERODLY",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        "--top-module", "atpg_bench", "-I" + directory, "-Mdir", os.path.join(directory, "obj"), "-o", "bench",
        os.path.join(REPOSITORY, "tb", "eca_mem_pkg.sv"), os.path.join(REPOSITORY, "tb", "eca_sram_model.sv"),
        os.path.join(directory, "models.v"), os.path.join(directory, "netlist.v"), os.path.join(HERE, "bench.sv"),
    ]
    with open(os.path.join(directory, "build.log"), "w") as log:
        result = subprocess.run(verilator, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                cwd=REPOSITORY, timeout=3600)
    if result.returncode != 0 or not os.path.exists(os.path.join(directory, "obj", "bench")):
        raise Failure("the bench did not build (see %s/build.log)" % directory)
    say("bench built in %.0f s" % (time.time() - started))


class Bench:
    def __init__(self, directory):
        self.directory = directory
        self.binary = os.path.join(directory, "obj", "bench")
        if not os.path.exists(self.binary):
            raise Failure("no bench in %s" % directory)
        self.signals = stil_reader.read_signals(os.path.join(directory, "signals.txt"))
        self.cells = stil_reader.read_cells(os.path.join(directory, "cells.txt"))
        self.sites = {}
        sites = os.path.join(directory, "sites.txt")
        if os.path.exists(sites):
            with open(sites) as handle:
                for line in handle:
                    pin, path = line.split()
                    self.sites[pin] = path

    def run(self, program, log_path, arguments=()):
        started = time.time()
        with open(log_path, "w") as log:
            try:
                subprocess.run([self.binary, "+program=" + program, "+dir=" + self.directory,
                                "+seed=%d" % SEED, "+verilator+rand+reset+2", "+verilator+seed+%d" % SEED]
                               + list(arguments), stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
            except subprocess.TimeoutExpired:
                raise Failure("the run of %s timed out" % program)
        with open(log_path) as handle:
            text = handle.read()
        return text, time.time() - started


def load(path, bench):
    stil = stil_reader.Stil(path)
    stil_reader.check_signals(stil, bench.signals)
    mapping = stil_reader.flat_to_bench(stil, bench.cells)
    return stil, mapping


def open_program(path, bench, stils):
    """A program begins with the map of scan cells over every file and the
    scan order of the first."""
    handle = open(path, "w")
    scanned = set()
    for _, mapping in stils:
        scanned.update(mapping.values())
    line = ["n"] * len(bench.cells)
    for number in scanned:
        line[number] = "s"
    handle.write("C %s\n" % "".join(line))
    if stils:
        write_order(handle, *stils[0])
    return handle


def write_order(handle, stil, mapping):
    order = [mapping[cell] for chain in stil.chains.values() for cell in chain["cells"]]
    handle.write("O %d\n%s\n" % (len(order), " ".join(str(n) for n in order)))


def verdict(text, what, log):
    """The bench's own verdict, which must be there."""
    if "PATTERN SIM PASS" in text and "PATTERN SIM FAIL" not in text:
        return True
    for line in text.splitlines():
        if line.startswith(("PATTERN SIM FAIL", "mismatch", "pattern ", "%Error", "%Warning")):
            say("  " + line, log)
    if "PATTERN SIM" not in text:
        say("  %s: the bench gave no verdict" % what, log)
    return False


# PROGRAMS
def setup_and_patterns(stil, mapping, bench, handle, parallel, selection=None, violations=None):
    """Writes a file's setup and its patterns, or the selected blocks, in
    order. Returns the names of the patterns written."""
    writer = stil_reader.Writer(stil, bench.signals, mapping, handle, len(bench.cells))
    runner = stil_reader.Runner(stil, writer, parallel)
    if violations is not None:
        runner.violations = violations
    if selection is None:
        runner.run(stil.items())
        return None
    blocks = stil_reader.Blocks(stil)
    runner.run(blocks.setup)
    chosen = [b for b in blocks.blocks if b["name"] in selection]
    previous = None
    for block in chosen:
        data = list(block["load"]) + (list(previous["unload"]) if previous else [])
        runner.pattern = block["name"]
        runner.names = {}
        runner.run([stil_reader.Node(block["call"].words, data, block["call"].line)])
        runner.run(block["items"])
        previous = block
    if previous is not None:
        runner.run([stil_reader.Node(previous["call"].words, list(previous["unload"]), previous["call"].line)])
    return [b["name"] for b in chosen]


def serial_selection(stil):
    """The chain test and the first and last two patterns of each capture procedure."""
    blocks = stil_reader.Blocks(stil)
    by_procedure = {}
    chosen = []
    for block in blocks.blocks:
        procedures = [n.words[1][1] for n in block["items"] if n.head() == "Call"]
        if not procedures:
            chosen.append(block["name"])
            continue
        by_procedure.setdefault(procedures[0], []).append(block["name"])
    for names in by_procedure.values():
        for name in names[:2] + names[-2:]:
            if name not in chosen:
                chosen.append(name)
    return chosen


def check_parallel(bench, out, files):
    os.makedirs(out, exist_ok=True)
    log = open(os.path.join(out, "parallel.log"), "w")
    stils = [load(path, bench) for path in files]
    program = os.path.join(out, "parallel.program")
    started = time.time()
    violations = []
    with open_program(program, bench, stils) as handle:
        for (stil, mapping), path in zip(stils, files):
            handle.write("M file %s\n" % os.path.basename(path))
            write_order(handle, stil, mapping)
            setup_and_patterns(stil, mapping, bench, handle, parallel=True, violations=violations)
        handle.write("Q\n")
    compiled = time.time() - started
    text, seconds = bench.run(program, os.path.join(out, "bench.log"))
    summary = [line for line in text.splitlines() if line.startswith(("patterns ", "macros reading"))]
    for line in summary:
        say(line, log)
    say("compiled in %.0f s, simulated in %.0f s" % (compiled, seconds), log)
    broken = protocol(violations, log)
    if verdict(text, "parallel", log) and not broken:
        say("PATSIM PASS parallel %s" % " ".join(os.path.basename(f) for f in files), log)
        return True
    say("PATSIM FAIL parallel (see %s/bench.log)" % out, log)
    return False


def check_serial(bench, out, files):
    os.makedirs(out, exist_ok=True)
    log = open(os.path.join(out, "serial.log"), "w")
    passed = True
    for path in files:
        stil, mapping = load(path, bench)
        name = os.path.splitext(os.path.basename(path))[0]
        selection = serial_selection(stil)
        program = os.path.join(out, name + ".program")
        violations = []
        with open_program(program, bench, [(stil, mapping)]) as handle:
            chosen = setup_and_patterns(stil, mapping, bench, handle, parallel=False, selection=selection,
                                        violations=violations)
            handle.write("Q\n")
        if not chosen:
            say("  %s: no pattern to shift" % name, log)
            passed = False
            continue
        text, seconds = bench.run(program, os.path.join(out, name + ".log"))
        summary = [line for line in text.splitlines() if line.startswith("patterns ")]
        say("%s: %s in %.0f s; %s" % (name, " ".join(chosen), seconds, " ".join(summary)), log)
        broken = protocol(violations, log)
        passed = verdict(text, name, log) and not broken and passed
    if passed:
        say("PATSIM PASS serial %s" % " ".join(os.path.basename(f) for f in files), log)
        return True
    say("PATSIM FAIL serial (see %s)" % out, log)
    return False


def check_tap(bench, out, files):
    os.makedirs(out, exist_ok=True)
    log = open(os.path.join(out, "tap.log"), "w")
    passed = True
    for path in files:
        stil, mapping = load(path, bench)
        name = os.path.splitext(os.path.basename(path))[0]
        program = os.path.join(out, name + ".program")
        arguments = []
        with open_program(program, bench, [(stil, mapping)]) as handle:
            for text in annotations(path):
                match = re.match(r"sram stuck-at-([01]) (\S+) bit (\d+)$", text)
                if match:
                    arguments += ["+stuck=" + match.group(2).replace("/", "."), "+stuck_bit=" + match.group(3),
                                  "+stuck_value=" + match.group(1)]
            setup_and_patterns(stil, mapping, bench, handle, parallel=False)
            handle.write("Q\n")
        text, seconds = bench.run(program, os.path.join(out, name + ".log"), arguments)
        summary = [line for line in text.splitlines() if line.startswith(("patterns ", "sram stuck"))]
        say("%s: %.0f s; %s" % (name, seconds, " ".join(summary)), log)
        ok = verdict(text, name, log)
        if arguments and not re.search(r"sram stuck-bit matches 1\b", text):
            say("  %s: the stuck bit did not reach exactly one macro" % name, log)
            ok = False
        passed = ok and passed
    if passed:
        say("PATSIM PASS tap %s" % " ".join(os.path.basename(f) for f in files), log)
        return True
    say("PATSIM FAIL tap (see %s)" % out, log)
    return False


def protocol(violations, log):
    """Reports capture procedures that break the protocol; true if any did."""
    for line in violations[:4]:
        say("  " + line, log)
    if len(violations) > 4:
        say("  and %d more" % (len(violations) - 4), log)
    return bool(violations)


def annotations(path):
    with open(path) as handle:
        return [m.strip() for m in re.findall(r"Ann\s*\{\*(.*?)\*\}", handle.read(), re.S)]


# FAULT SAMPLE
def sample(out, seed, cells_path, lists):
    """100 stuck-at and 100 transition faults that the lists call detected,
    25 of each value and level, drawn with a fixed seed. The bad sample
    holds four of them and a stuck-at fault on the D pin of a scan flop that
    an sa_clk pattern detects, named for an hclk capture pattern instead:
    clk does not pulse in that capture, so the flop never takes D."""
    detected = {}
    hclk_patterns = {}
    scan_flops = set()
    with open(cells_path) as handle:
        for line in handle:
            number, cell, name = line.split()
            if cell.startswith("sg13g2_sdf"):
                scan_flops.add(re.sub(r"^(u_port\d)\.", r"\1/", name))
    header_seen = False
    for path in lists:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#"):
                    header_seen = True
                    continue
                words = line.split()
                if not words:
                    continue
                if len(words) != 6:
                    raise Failure("%s line %d: %d fields, expected 6" % (path, number, len(words)))
                status, kind, level, pin, model, pattern = words
                if model not in ("sa0", "sa1", "str", "stf") or level not in ("eca", "eca_port"):
                    raise Failure("%s line %d: unparsed fault %s" % (path, number, line.strip()))
                if status in ("DT", "DS"):
                    if pattern == "-":
                        raise Failure("%s line %d: detected fault without a pattern" % (path, number))
                    detected.setdefault((model, level), []).append((pin, model, pattern, status, level))
                if status == "DT" and pattern.startswith("sa_hclk_"):
                    hclk_patterns[pattern] = hclk_patterns.get(pattern, 0) + 1
    if not header_seen:
        raise Failure("no fault list header in %s" % " ".join(lists))
    generator = random.Random(seed)
    chosen = []
    for model in os.environ.get("ATPG_SIM_MODELS", "sa0 sa1 str stf").split():
        for level in ("eca_port", "eca"):
            pool = sorted(detected.get((model, level), []))
            if len(pool) < 25:
                raise Failure("only %d detected %s faults at level %s" % (len(pool), model, level))
            chosen.extend(generator.sample(pool, 25))
    with open(out, "w") as handle:
        for pin, model, pattern, status, level in chosen:
            handle.write("%s %s %s %s %s\n" % (pin, model, pattern, status, level))
    if not hclk_patterns:
        raise Failure("no fault of the lists names an hclk capture pattern")
    hclk_pattern = max(sorted(hclk_patterns), key=lambda name: hclk_patterns[name])
    data_pins = sorted(f for f in detected.get(("sa0", "eca_port"), []) + detected.get(("sa0", "eca"), [])
                       if f[3] == "DT" and f[2].startswith("sa_clk_") and f[0].endswith("/D")
                       and f[0][:-2] in scan_flops)
    if not data_pins:
        raise Failure("no fault on the D pin of a scan flop that an sa_clk pattern detects")
    pin, model, _, status, level = generator.choice(data_pins)
    bad = chosen[:4] + [(pin, model, hclk_pattern, status, level)]
    with open(out + ".bad", "w") as handle:
        for entry in bad:
            handle.write("%s %s %s %s %s\n" % entry)
    with open(out + ".sites", "w") as handle:
        handle.write("\n".join(sorted({c[0] for c in chosen + bad})) + "\n")
    print("sample of %d faults written to %s" % (len(chosen), out))


MODELS = {"sa0": 1, "sa1": 2, "str": 3, "stf": 4}


def check_faults(bench, out, sample_path, files):
    os.makedirs(out, exist_ok=True)
    log = open(os.path.join(out, "faults.log"), "w")
    with open(sample_path) as handle:
        faults = [line.split() for line in handle if line.strip()]
    stils = [load(path, bench) for path in files]
    located = {}
    for stil, mapping in stils:
        for block in stil_reader.Blocks(stil).blocks:
            located[block["name"]] = (stil, mapping, block)
    program = os.path.join(out, "faults.program")
    with open_program(program, bench, stils) as handle:
        stil, mapping = stils[0]
        writer = stil_reader.Writer(stil, bench.signals, mapping, handle, len(bench.cells))
        stil_reader.Runner(stil, writer, True, snapshot=False).run(stil_reader.Blocks(stil).setup)
        handle.write("Z\nN\n")
        order_stil = stil
        for number, (pin, model, pattern, status, level) in enumerate(faults):
            if pin not in bench.sites:
                raise Failure("fault pin %s has no site in the bench" % pin)
            if pattern not in located:
                raise Failure("fault %s %s names pattern %s, which no file holds" % (pin, model, pattern))
            fault_stil, fault_mapping, block = located[pattern]
            captures = any(n.head() == "Call" for n in block["items"])
            if model in ("str", "stf") and not captures:
                raise Failure("transition fault %s %s names %s, which has no launch" % (pin, model, pattern))
            if fault_stil is not order_stil:
                write_order(handle, fault_stil, fault_mapping)
                order_stil = fault_stil
            # The pattern first runs without the fault, from the same state,
            # and must pass there.
            for run, site in (("control", "-"), ("fault", bench.sites[pin])):
                handle.write("M %s %d %s %s %s\n" % (run, number, pin, model, pattern))
                handle.write("F %d %s\n" % (MODELS[model] if run == "fault" else 0, site))
                handle.write("R\n")
                # The chain test's faults are on the shift path, so it is shifted
                parallel = captures
                writer = stil_reader.Writer(fault_stil, bench.signals, fault_mapping, handle, len(bench.cells))
                runner = stil_reader.Runner(fault_stil, writer, parallel, snapshot=False)
                runner.pattern = pattern
                runner.run([stil_reader.Node(block["call"].words, list(block["load"]), block["call"].line)])
                runner.run(block["items"])
                runner.run([stil_reader.Node(block["call"].words, list(block["unload"]), block["call"].line)])
                handle.write("M end %d\n" % number)
                handle.write("F 0 -\n")
        handle.write("Q\n")
    text, seconds = bench.run(program, os.path.join(out, "bench.log"), ["+messages=0"])
    if "PATTERN SIM" not in text:
        say("PATSIM FAIL faults: the bench gave no verdict (see %s/bench.log)" % out, log)
        return False
    current = None
    failed = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] in (["fault"], ["control"]):
            current = (words[0], int(words[1]))
            failed[current] = set()
        elif words[:1] == ["pattern"] and current is not None and words[2:3] == ["FAIL"]:
            failed[current].add(words[1])
        elif words[:1] == ["end"]:
            current = None
    missed = []
    controls = []
    for number, (pin, model, pattern, status, level) in enumerate(faults):
        if ("fault", number) not in failed or ("control", number) not in failed:
            raise Failure("no result for fault %d" % number)
        if failed[("control", number)]:
            controls.append("%s %s %s %s" % (level, pin, model, pattern))
        elif not any(name == pattern or name.startswith(pattern + "#") for name in failed[("fault", number)]):
            missed.append("%s %s %s %s" % (level, pin, model, pattern))
    kinds = {}
    for pin, model, pattern, status, level in faults:
        kinds[model] = kinds.get(model, 0) + 1
    say("%d faults injected (%s) in %.0f s; %d made their pattern fail"
        % (len(faults), ", ".join("%s %d" % item for item in sorted(kinds.items())), seconds,
           len(faults) - len(missed) - len(controls)), log)
    for line in missed:
        say("  not detected: " + line, log)
    for line in controls:
        say("  fails without the fault: " + line, log)
    if controls:
        say("PATSIM FAIL faults: %d patterns fail without their fault" % len(controls), log)
        return False
    if missed:
        say("PATSIM FAIL faults: %d of %d not detected by their pattern" % (len(missed), len(faults)), log)
        return False
    say("PATSIM PASS faults: %d of %d detected by their pattern" % (len(faults), len(faults)), log)
    return True


# TAP FAULT SAMPLE
def tap_sample(out, seed, path, count=50):
    """Faults that the sequential simulation of the TAP patterns detects (DJ),
    drawn with a fixed seed from the stuck-at list."""
    graded = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise Failure("%s line %d: %d fields, expected 6" % (path, number, len(words)))
            status, kind, level, pin, model, pattern = words
            if status == "DJ":
                if not pattern.startswith("tap_"):
                    raise Failure("%s line %d: DJ fault named for %s, no TAP pattern" % (path, number, pattern))
                graded.append((pin, model, pattern, status, level))
    if len(graded) < count:
        raise Failure("only %d faults detected by the TAP patterns in %s" % (len(graded), path))
    chosen = random.Random(seed).sample(sorted(graded), count)
    with open(out, "w") as handle:
        for entry in chosen:
            handle.write("%s %s %s %s %s\n" % entry)
    with open(out + ".sites", "w") as handle:
        handle.write("\n".join(sorted({c[0] for c in chosen})) + "\n")
    print("sample of %d TAP-graded faults written to %s" % (len(chosen), out))


def check_tap_faults(bench, out, sample_path, files):
    """Each sampled fault must make the TAP pattern named for it fail, and
    the pattern must pass without it."""
    os.makedirs(out, exist_ok=True)
    log = open(os.path.join(out, "tap_faults.log"), "w")
    with open(sample_path) as handle:
        faults = [line.split() for line in handle if line.strip()]
    located = {}
    for path in files:
        for text in annotations(path):
            match = re.match(r"pattern\s+(\S+)$", text)
            if match:
                located[match.group(1)] = path
    program = os.path.join(out, "tap_faults.program")
    with open_program(program, bench, []) as handle:
        for number, (pin, model, pattern, status, level) in enumerate(faults):
            if pin not in bench.sites:
                raise Failure("fault pin %s has no site in the bench" % pin)
            if pattern not in located:
                raise Failure("fault %s %s names pattern %s, which no file holds" % (pin, model, pattern))
            if model not in ("sa0", "sa1"):
                raise Failure("fault %s %s: only stuck-at faults are graded on the TAP patterns" % (pin, model))
            stil, _ = load(located[pattern], bench)
            for run, site in (("control", "-"), ("fault", bench.sites[pin])):
                handle.write("M %s %d %s %s %s\n" % (run, number, pin, model, pattern))
                handle.write("F %d %s\n" % (MODELS[model] if run == "fault" else 0, site))
                writer = stil_reader.Writer(stil, bench.signals, {}, handle, len(bench.cells))
                stil_reader.Runner(stil, writer, False, snapshot=False).run(stil.items())
                handle.write("M end %d\n" % number)
                handle.write("F 0 -\n")
        handle.write("Q\n")
    text, seconds = bench.run(program, os.path.join(out, "bench.log"), ["+messages=0"])
    if "PATTERN SIM" not in text:
        say("PATSIM FAIL tapfaults: the bench gave no verdict (see %s/bench.log)" % out, log)
        return False
    current = None
    failed = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] in (["fault"], ["control"]):
            current = (words[0], int(words[1]))
            failed[current] = set()
        elif words[:1] == ["pattern"] and current is not None and words[2:3] == ["FAIL"]:
            failed[current].add(words[1])
        elif words[:1] == ["end"]:
            current = None
    missed, controls = [], []
    for number, (pin, model, pattern, status, level) in enumerate(faults):
        if ("fault", number) not in failed or ("control", number) not in failed:
            raise Failure("no result for fault %d" % number)
        if failed[("control", number)]:
            controls.append("%s %s %s %s" % (level, pin, model, pattern))
        elif pattern not in failed[("fault", number)]:
            missed.append("%s %s %s %s" % (level, pin, model, pattern))
    say("%d TAP-graded faults injected in %.0f s; %d made their pattern fail"
        % (len(faults), seconds, len(faults) - len(missed) - len(controls)), log)
    for line in missed:
        say("  not detected: " + line, log)
    for line in controls:
        say("  fails without the fault: " + line, log)
    if controls or missed:
        say("PATSIM FAIL tapfaults: %d not detected, %d failing without the fault" % (len(missed), len(controls)), log)
        return False
    say("PATSIM PASS tapfaults: %d of %d detected by their pattern" % (len(faults), len(faults)), log)
    return True


def record(bench, out, path):
    """Runs a file's loads and writes what the netlist captured, by chain."""
    os.makedirs(out, exist_ok=True)
    stil, mapping = load(path, bench)
    program = os.path.join(out, "record.program")
    with open_program(program, bench, [(stil, mapping)]) as handle:
        setup_and_patterns(stil, mapping, bench, handle, parallel=True)
        handle.write("Q\n")
    text, _ = bench.run(program, os.path.join(out, "record.log"), ["+record"])
    # A follower of a flop outside the chains captures what that flop took
    # on the last shift, which a parallel load does not give, so it is masked.
    with open(os.path.join(bench.directory, "followers.txt")) as handle:
        followers = {re.sub(r"^(u_port\d)\.", r"\1/", line.split()[0]) for line in handle}
    masks = {name: [i for i, cell in enumerate(chain["cells"]) if cell in followers]
             for name, chain in stil.chains.items()}
    with open(os.path.join(out, "record.txt"), "w") as handle:
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["record-state"]:
                bits = words[2]
                offset = 0
                for name, chain in stil.chains.items():
                    values = list(bits[offset:offset + chain["length"]])
                    offset += chain["length"]
                    for position in masks[name]:
                        values[position] = "x"
                    values = "".join(values)
                    handle.write("record-chain %s %s %s\n" % (words[1], re.sub(r"\D", "", name), values))
            elif words[:1] == ["record-output"]:
                handle.write(line + "\n")


def flip(path, out):
    """Copies a pattern file with the first expected unload bit of its
    first capture pattern inverted, and prints the mismatch that the
    parallel and the serial run must report."""
    stil = stil_reader.Stil(path)
    blocks = stil_reader.Blocks(stil)
    with open(path) as handle:
        text = handle.read()
    calls = [m.start() for m in re.finditer(r'Call\s+"?load_unload"?\s*\{', text)]
    for number, block in enumerate(blocks.blocks):
        if not any(n.head() == "Call" for n in block["items"]):
            continue
        start = calls[number + 1]
        end = text.index("}", start)
        for name in sorted(stil.chains, key=lambda n: int(re.sub(r"\D", "", n) or 0)):
            chain = stil.chains[name]
            match = re.search(r'"?%s"?\s*=\s*([^;]*);' % re.escape(chain["out"]), text[start:end])
            if not match or "\\r" in match.group(1):
                continue
            data = match.group(1)
            characters = [i for i, c in enumerate(data) if not c.isspace()]
            for index, position in enumerate(characters):
                if data[position] in "HL":
                    flipped = data[:position] + ("L" if data[position] == "H" else "H") + data[position + 1:]
                    at = start + match.start(1)
                    with open(out, "w") as handle:
                        handle.write(text[:at] + flipped + text[at + len(data):])
                    cell = chain["cells"][chain["length"] - 1 - index]
                    print("parallel: mismatch %s cell %s got" % (block["name"], re.sub(r"^(u_port\d)/", r"\1.", cell)))
                    print("serial: mismatch %s output %s at" % (block["name"], chain["out"]))
                    return
        break
    raise Failure("no expected unload bit to flip in %s" % path)


USAGE = """usage:
  patsim.py build DIR TOP_NETLIST PORT_NETLIST LIBERTY [FAULT_SITES]
  patsim.py parallel|serial|tap BENCH OUT STIL...
  patsim.py sample OUT SEED CELLS FAULT_LIST...
  patsim.py faults BENCH OUT SAMPLE STIL...
  patsim.py tapsample OUT SEED FAULT_LIST
  patsim.py tapfaults BENCH OUT SAMPLE TAP_STIL...
  patsim.py record BENCH OUT STIL
  patsim.py flip STIL OUT"""


def main():
    if len(sys.argv) < 2:
        sys.exit(USAGE)
    command, arguments = sys.argv[1], sys.argv[2:]
    try:
        if command == "build":
            build(*arguments[:5])
            return
        if command == "sample":
            sample(arguments[0], int(arguments[1]), arguments[2], arguments[3:])
            return
        if command == "tapsample":
            tap_sample(arguments[0], int(arguments[1]), arguments[2])
            return
        if command == "flip":
            flip(arguments[0], arguments[1])
            return
        bench = Bench(arguments[0])
        out = arguments[1]
        files = arguments[2:]
        if command == "record":
            record(bench, out, files[0])
            return
        if command == "faults":
            passed = check_faults(bench, out, files[0], files[1:])
        elif command == "tapfaults":
            passed = check_tap_faults(bench, out, files[0], files[1:])
        else:
            if not files:
                raise Failure("no pattern files")
            passed = {"parallel": check_parallel, "serial": check_serial, "tap": check_tap}[command](bench, out, files)
    except (Failure, stil_reader.StilError, OSError, subprocess.CalledProcessError) as error:
        print("PATSIM FAIL %s: %s" % (command, error))
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
