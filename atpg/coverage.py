"""Fault and test coverage from the fault lists of atpg/engine, by level, unit and class."""
import argparse
import collections
import re
import sys

DETECTED = {'DT', 'DS', 'DJ'}

CAUSES = {
    'macro': 'feeds only the SRAM functional ports, a black box in test mode',
    'ports': 'only a functional input or output could test it, and neither reaches the tester',
    'spare': 'spare cell, inputs tied, a class of its own',
    'extest': 'between a functional pin and its wrapper cell, left to the chip\'s interconnect test (EXTEST)',
    'bist': 'feeds only SRAM ports, some of them BIST ports, which memory BIST and not scan exercises',
    'tck': 'TAP logic in the tck domain, tck held at 0 in capture',
    'clock': 'clock tree pin that the chain test does not show',
    'nonscan': 'non-scanned storage (synchronizer or test-mode sequencer), an X source',
    'hclk': 'hclk domain, no hclk launch-on-capture procedure',
    'AU': 'aborted at the backtrack limit',
    'UX': 'reached only through X, from non-scanned storage or past what PODEM tried with the ports driven',
    'UD': 'not targeted or no test found',
}


def instance_of(level, pin):
    """The partition instance (u_portN) that holds a partition fault, else None."""
    if level != 'eca_port':
        return None
    match = re.match(r'(u_port\d+)/', pin)
    return match.group(1) if match else None


def unit_of(level, pin):
    path = pin.rsplit('/', 2)[0] if pin.count('/') >= 2 else ''
    parts = pin.split('/')[:-1]  # instance path without the pin
    if level == 'eca_port' and parts and re.match(r'u_port\d+$', parts[0]):
        parts = parts[1:]
        prefix = 'u_port*/'
    else:
        prefix = ''
    unit = parts[0] if len(parts) > 1 else '(own cells)'
    del path
    return prefix + unit


class Count:
    def __init__(self):
        self.total = 0
        self.detected = 0
        self.untestable = 0

    def add(self, status):
        self.total += 1
        if status in DETECTED:
            self.detected += 1
        elif status == 'UT':
            self.untestable += 1

    def fault_coverage(self):
        return 100.0 * self.detected / self.total if self.total else 0.0

    def test_coverage(self):
        testable = self.total - self.untestable
        return 100.0 * self.detected / testable if testable else 0.0


def read(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                continue
            words = line.split()
            if len(words) != 6:
                raise ValueError(f'{path}: cannot read {line.strip()!r}')
            rows.append(words)
    return rows


def read_reasons(path):
    reasons = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                continue
            words = line.split(None, 2)
            reasons[(words[0], words[1])] = words[2].strip()
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--patterns', nargs='*', default=[])
    parser.add_argument('--output', required=True)
    parser.add_argument('--groups', type=int, default=25)
    parser.add_argument('--run-time')
    parser.add_argument('--ports', choices=('x', 'driven'), default='x',
                        help='x: the primary figures, judged on the targets; driven: figures with the '
                             'functional ports driven and strobed, reported beside with no target')
    args = parser.parse_args()

    ports = ('functional inputs at X, functional outputs not observed' if args.ports == 'x'
             else 'functional inputs driven, functional outputs strobed before the capture pulse')
    lines = [f'# ATPG coverage of {args.netlist}, from the fault lists in {args.folder}',
             f'# ports: {args.ports} ({ports})',
             '# coverage MODEL SCOPE NAME VIEW faults N detected N untestable N fault_coverage % test_coverage %',
             '# VIEW is uncollapsed or collapsed; test coverage leaves out the proved untestable faults.',
             '# SCOPE block, level (the top\'s own faults, the partition\'s over its four instances), instance',
             '# (one partition instance alone), domain, class (with the status counts) or unit.',
             '# detected MODEL level NAME VIEW: detected in capture (DT), by the chain test (DS) and by the TAP',
             '# patterns in sequential fault simulation (DJ).']
    results = {}
    failed = []
    for model in ('stuck', 'transition'):
        try:
            uncollapsed = read(f'{args.folder}/faults_{model}.txt')
            collapsed = read(f'{args.folder}/faults_{model}_collapsed.txt')
        except FileNotFoundError as error:
            sys.exit(f'coverage: {error}')
        for view, rows in (('uncollapsed', uncollapsed), ('collapsed', collapsed)):
            scopes = collections.defaultdict(Count)
            statuses = collections.defaultdict(collections.Counter)
            detection = collections.defaultdict(collections.Counter)
            for status, fault_class, level, pin, kind, pattern in rows:
                if status in DETECTED:
                    detection[level][status] += 1
                scopes[('block', 'all')].add(status)
                scopes[('level', level)].add(status)
                instance = instance_of(level, pin)
                if instance:
                    scopes[('instance', instance)].add(status)
                statuses[fault_class][status] += 1
                scopes[('unit', unit_of(level, pin))].add(status)
                scopes[('class', fault_class)].add(status)
                if model == 'transition' and fault_class not in ('hclk', 'tck'):
                    scopes[('domain', 'clk')].add(status)
            for (scope, name), count in sorted(scopes.items(), key=lambda item: (
                    ['block', 'level', 'instance', 'domain', 'class', 'unit'].index(item[0][0]), item[0][1])):
                line = (f'coverage {model} {scope} {name} {view} faults {count.total} detected {count.detected} '
                        f'untestable {count.untestable} fault_coverage {count.fault_coverage():.2f} '
                        f'test_coverage {count.test_coverage():.2f}')
                if scope == 'class':
                    line += ' statuses ' + ' '.join(f'{s} {n}' for s, n in sorted(statuses[name].items()))
                lines.append(line)
                results[(model, scope, name, view)] = count
            # Detected in capture (DT), by the chain test (DS) and by the TAP patterns (DJ)
            for level in sorted(detection):
                lines.append(f'detected {model} level {level} {view} ' +
                             ' '.join(f'{s} {detection[level][s]}' for s in ('DT', 'DS', 'DJ')))

    # TARGETS
    # Judged on uncollapsed counts: stuck-at test coverage 95% of the block, of
    # the top's own faults and of each partition instance alone (of the
    # partition's own faults when it is the block), transition test coverage
    # 80% of the clk domain. Fault coverage is written beside. With the ports
    # driven the same lines are reported with no verdict.
    checks = [('stuck', 'block', 'all', 95.0)]
    names = sorted({(scope, name) for (model, scope, name, view) in results if model == 'stuck'})
    instances = [name for scope, name in names if scope == 'instance']
    levels = [name for scope, name in names if scope == 'level' and (name != 'eca_port' or not instances)]
    checks += [('stuck', 'level', name, 95.0) for name in levels]
    checks += [('stuck', 'instance', name, 95.0)
               for name in sorted(instances, key=lambda n: int(re.sub(r'\D', '', n) or 0))]
    checks.append(('transition', 'domain', 'clk', 80.0))
    for model, scope, name, target in checks:
        count = results.get((model, scope, name, 'uncollapsed'))
        if count is None:
            failed.append(f'{model} {scope} {name}: no faults counted')
            lines.append(f'target {model} {scope} {name} test_coverage >= {target:.0f} MISSING')
            continue
        verdict = 'PASS' if count.test_coverage() >= target else 'FAIL'
        if args.ports == 'driven':
            verdict = 'REPORTED'
        elif verdict == 'FAIL':
            failed.append(f'{model} {scope} {name} test coverage {count.test_coverage():.2f} < {target:.0f}')
        lines.append(f'target {model} {scope} {name} test_coverage >= {target:.0f} {verdict} '
                     f'{count.test_coverage():.2f} fault_coverage {count.fault_coverage():.2f}')

    if args.run_time:
        with open(args.run_time) as handle:
            lines.append(handle.read().strip().replace('run ', 'run_time ', 1))
    for path in args.patterns:
        count = 0
        with open(path) as handle:
            for line in handle:
                if line.startswith('pattern '):
                    count += 1
        name = re.sub(r'^patterns_|\.txt$', '', path.rsplit('/', 1)[-1])
        lines.append(f'patterns {name} {count}')

    # LARGEST UNDETECTED AND UNTESTABLE GROUPS
    reasons = read_reasons(f'{args.folder}/faults_stuck_untestable.txt')
    undetected = collections.Counter()
    untestable = collections.Counter()
    for status, fault_class, level, pin, kind, pattern in read(f'{args.folder}/faults_stuck.txt'):
        if status in DETECTED:
            continue
        if status == 'UT':
            untestable[(unit_of(level, pin), status, reasons.get((pin, kind), 'no reason listed'))] += 1
            continue
        cause = CAUSES.get(fault_class) or CAUSES.get(status, status)
        undetected[(unit_of(level, pin), status, cause)] += 1
    lines.append('# stuck-at faults not detected (AU, UX, UD) by unit, status and likely cause, largest first')
    for (unit, status, cause), count in undetected.most_common(args.groups):
        lines.append(f'undetected {count} {unit} {status}: {cause}')
    lines.append('# stuck-at faults proved untestable by unit and reason, largest first')
    for (unit, status, cause), count in untestable.most_common(args.groups):
        lines.append(f'untestable {count} {unit}: {cause}')

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines:
        if line.startswith(('target', 'detected stuck', 'coverage stuck block', 'coverage transition domain', 'coverage stuck level',
                            'coverage stuck instance', 'coverage transition block')):
            print(line)
    if failed:
        for item in failed:
            print(f'coverage target missed: {item}')
        sys.exit(1)


if __name__ == '__main__':
    main()
