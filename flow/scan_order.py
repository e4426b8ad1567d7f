#!/usr/bin/env python3
"""Orders the scan flops of one level for flow/scan_stitch.tcl.

Usage: scan_order.py JOB ORDER

The job lists the flops and the pins that the chains start from; the order
file lists each chain's flops in shift order. Hops are Manhattan distances
between cell centres in um."""

import math
import random
import sys

import numpy


class Path:
    """A path through points whose first node stays first, and whose last
    node stays last when fixed_end is set. A hop costs its length, plus
    weight times its excess over target, so that local search removes long
    hops before it shortens the rest."""

    def __init__(self, points, order, fixed_end, target, weight=10.0, near_count=12):
        self.points = points
        self.order = list(order)
        self.fixed_end = fixed_end
        self.target = target
        self.weight = weight
        self.pos = [0] * len(points)
        self.reindex(0, len(self.order) - 1)
        self.near = self.neighbours(near_count)

    def hop(self, a, b):
        pa = self.points[a]
        pb = self.points[b]
        return abs(pa[0] - pb[0]) + abs(pa[1] - pb[1])

    def cost(self, a, b):
        if a is None or b is None:
            return 0.0
        d = self.hop(a, b)
        return d + self.weight * (d - self.target) if d > self.target else d

    def total(self):
        return sum(self.cost(a, b) for a, b in zip(self.order, self.order[1:]))

    def reindex(self, low, high):
        for k in range(low, high + 1):
            self.pos[self.order[k]] = k

    def neighbours(self, count):
        size = 40.0
        grid = {}
        for index in self.order:
            x, y = self.points[index]
            grid.setdefault((int(x // size), int(y // size)), []).append(index)
        near = [[] for _ in self.points]
        for index in self.order:
            x, y = self.points[index]
            gx, gy = int(x // size), int(y // size)
            ring = 1
            while True:
                found = [other for i in range(gx - ring, gx + ring + 1) for j in range(gy - ring, gy + ring + 1)
                         for other in grid.get((i, j), ())]
                if (len(found) > count + 1 and ring >= 2) or len(found) == len(self.order) or ring > 200:
                    break
                ring += 1
            found.sort(key=lambda other: self.hop(other, index))
            near[index] = [other for other in found if other != index][:count]
        return near

    def at(self, k):
        return self.order[k] if 0 <= k < len(self.order) else None

    def reverse(self, low, high):
        self.order[low:high + 1] = self.order[low:high + 1][::-1]
        self.reindex(low, high)

    # 2-opt on the hops before and after v. Returns the nodes whose hops
    # changed, or None.
    def two_opt(self, v):
        last = len(self.order) - 1
        i = self.pos[v]
        for c in self.near[v]:
            j = self.pos[c]
            if i < last:
                b = self.order[i + 1]
                if j > i + 1 and not (self.fixed_end and j == last):
                    d = self.at(j + 1)
                    if self.cost(v, b) + self.cost(c, d) - self.cost(v, c) - self.cost(b, d) > 1e-9:
                        self.reverse(i + 1, j)
                        return [v, b, c, d]
                if j < i:
                    d = self.order[j + 1]
                    if self.cost(c, d) + self.cost(v, b) - self.cost(c, v) - self.cost(d, b) > 1e-9:
                        self.reverse(j + 1, i)
                        return [v, b, c, d]
            elif not self.fixed_end and j < i:
                d = self.order[j + 1]
                if self.cost(c, d) - self.cost(c, v) > 1e-9:
                    self.reverse(j + 1, i)
                    return [v, c, d]
            if i >= 1:
                z = self.order[i - 1]
                if j > i + 1:
                    y = self.order[j - 1]
                    if self.cost(z, v) + self.cost(y, c) - self.cost(z, y) - self.cost(v, c) > 1e-9:
                        self.reverse(i, j - 1)
                        return [v, z, y, c]
                if 1 <= j < i - 1:
                    y = self.order[j - 1]
                    if self.cost(y, c) + self.cost(z, v) - self.cost(y, z) - self.cost(c, v) > 1e-9:
                        self.reverse(j, i - 1)
                        return [v, z, y, c]
        return None

    # Moves a run of one to three nodes from v on to a better place, either
    # way round.
    def or_opt(self, v):
        last = len(self.order) - 1
        k = self.pos[v]
        for length in (1, 2, 3):
            high = k + length - 1
            if k < 1 or high > (last - 1 if self.fixed_end else last):
                continue
            first = self.order[k]
            end = self.order[high]
            p = self.order[k - 1]
            q = self.at(high + 1)
            removal = self.cost(p, first) + self.cost(end, q) - self.cost(p, q)
            best = None
            for anchor in (first, end):
                for u in self.near[anchor]:
                    i = self.pos[u]
                    if k - 1 <= i <= high or (self.fixed_end and i == last):
                        continue
                    w = self.at(i + 1)
                    for flip in (False, True):
                        s, t = (end, first) if flip else (first, end)
                        gain = removal - (self.cost(u, s) + self.cost(t, w) - self.cost(u, w))
                        if gain > 1e-9 and (best is None or gain > best[0]):
                            best = (gain, u, flip)
            if best:
                gain, u, flip = best
                run = self.order[k:high + 1]
                if flip:
                    run.reverse()
                del self.order[k:high + 1]
                i = self.pos[u] - length if self.pos[u] > high else self.pos[u]
                self.order[i + 1:i + 1] = run
                self.reindex(min(k, i), max(high, i + length))
                return [p, q, u, self.at(self.pos[u] + length + 1)] + run
        return None

    def local(self, queue):
        active = set(queue)
        queue = list(queue)
        while queue:
            v = queue.pop()
            active.discard(v)
            changed = self.two_opt(v) or self.or_opt(v)
            if changed:
                for node in changed + [v]:
                    if node is not None and node not in active:
                        active.add(node)
                        queue.append(node)

    # Local search, then random double-bridge moves near the hops over the
    # target, each kept only if it lowers the cost
    def improve(self, kicks, patience, seed=1):
        self.local(list(self.order))
        generator = random.Random(seed)
        best = self.total()
        last = len(self.order) - 1
        since = 0
        for _ in range(kicks):
            if since >= patience:
                break
            since += 1
            bad = [k for k in range(last) if self.hop(self.order[k], self.order[k + 1]) > self.target]
            if not bad:
                break
            centre = generator.choice(bad)
            low = max(1, centre - 30)
            high = min(last - 1 if self.fixed_end else last, centre + 30)
            if high - low < 4:
                continue
            p1, p2, p3 = sorted(generator.sample(range(low, high + 1), 3))
            saved = list(self.order)
            order = self.order
            self.order = order[:p1] + order[p2:p3] + order[p1:p2] + order[p3:]
            self.reindex(low, high)
            self.local([self.order[k] for k in range(max(0, p1 - 1), min(last, p3) + 1)])
            value = self.total()
            if value < best - 1e-9:
                best = value
                since = 0
            else:
                self.order = saved
                self.reindex(0, last)


def serpentine(points, nodes, start, size=50.0):
    """Rows of size um from the start's side, alternating in direction."""
    xs = [points[n][0] for n in nodes]
    ys = [points[n][1] for n in nodes]
    from_north = start[1] > (min(ys) + max(ys)) / 2
    westward = start[0] > (min(xs) + max(xs)) / 2
    rows = {}
    for n in nodes:
        rows.setdefault(int(points[n][1] // size), []).append(n)
    order = []
    for row in sorted(rows, reverse=from_north):
        order.extend(sorted(rows[row], key=lambda n: points[n][0], reverse=westward))
        westward = not westward
    return order


def rings(points, nodes, start, size=50.0):
    """Rings of size um around the start, alternating in bearing."""
    rows = {}
    for n in nodes:
        rows.setdefault(int(hop(points[n], start) // size), []).append(n)
    order = []
    clockwise = False
    for row in sorted(rows):
        order.extend(sorted(rows[row], key=lambda n: math.atan2(points[n][0] - start[0], start[1] - points[n][1]),
                            reverse=clockwise))
        clockwise = not clockwise
    return order


def build_path(points, start, end, target, around=False, kicks=4000, patience=600):
    """Indexes into points, in path order from start (and to end if given).
    The first path runs in rows, or in rings around the start."""
    if not points:
        return []
    nodes = list(points) + [start] + ([end] if end else [])
    first = len(points)
    sweep = rings if around else serpentine
    order = [first] + sweep(nodes, list(range(first)), start) + ([first + 1] if end else [])
    path = Path(nodes, order, end is not None, target)
    path.improve(kicks, patience)
    return [v for v in path.order if v < first]


def hop(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def hops_of(points):
    return [hop(a, b) for a, b in zip(points, points[1:])]


def bridge(order, points, near, step):
    """Bridges each hop of order longer than step with the fewest flops moved
    from places that can spare them. Returns the new order and the counts of
    hops bridged and left."""
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    bridged = 0
    left = set()
    for attempt in range(400):
        gaps = [k for k in range(len(order) - 1) if hop(points[order[k]], points[order[k + 1]]) > step
                and (order[k], order[k + 1]) not in left]
        if not gaps:
            break
        k = gaps[0]
        fixed = set(order[j] for j in range(1, len(order) - 1)
                    if hop(points[order[j - 1]], points[order[j + 1]]) > step)
        fixed |= {order[0], order[-1], order[k], order[k + 1]}
        path = corridor(xs, ys, near, points[order[k]], {order[k + 1]}, fixed - {order[k + 1]}, step)
        if path is None:
            left.add((order[k], order[k + 1]))
            continue
        moved = set(path)
        before = [index for index in order[:k + 1] if index not in moved]
        after = [index for index in order[k + 1:] if index not in moved]
        order = before + path + after
        bridged += 1
    return order, bridged, len(left)


# PARTITION
# One path runs over all flops from the scan pins and back to them, and is
# cut into one run per segment. Every segment must begin and end within a
# hop of the pins, where the top's lockup latches stand, so a segment whose
# run starts or ends away from them reaches it through corridors of flops
# taken from the other runs, the fewest that keep each step within the
# step, and the runs are cut again around the corridors until both settle.
def order_partition(job, report):
    flops = job["flops"]
    points = [(x, y) for name, x, y, clock in flops]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    count = job["segments"]
    limit = job["limit"]
    step = 0.9 * limit
    entry, exit_point = job["entry"], job["exit"]
    order = build_path(points, entry, exit_point, job["target"])
    sizes = [len(order) // count + (segment < len(order) % count) for segment in range(count)]
    near = corridor_graph(xs, ys, step)

    # The path crosses the macro rows twice, up the east column and back,
    # and local search can leave a hop straight across a macro. Each such
    # hop is bridged by flops moved from places that can spare them.
    order, bridged, unbridged = bridge(order, points, near, step)

    def cut(corridors):
        held = set(index for path in corridors.values() for index in path)
        free = [index for index in order if index not in held]
        runs = []
        first = 0
        for segment in range(count):
            size = sizes[segment] - len(corridors[(segment, "in")]) - len(corridors[(segment, "out")])
            runs.append(free[first:first + max(size, 0)])
            first += max(size, 0)
        runs[-1].extend(free[first:])
        return runs

    def reach(point, members):
        return min((hop(point, points[i]) for i in members), default=math.inf)

    corridors = {(segment, side): [] for segment in range(count) for side in ("in", "out")}
    missing = []
    rounds = 0
    while True:
        rounds += 1
        runs = cut(corridors)
        # A flop that a run can't spare, since its neighbours in the run
        # would then stand more than a step apart, joins no corridor
        spare = set()
        for run in runs:
            for k in range(1, len(run) - 1):
                if hop(points[run[k - 1]], points[run[k + 1]]) > step:
                    spare.add(run[k])
        taken = set(spare)
        found = {}
        missing = []
        for segment in range(count):
            run = runs[segment]
            for side, point, goal in (("in", entry, run[:1]), ("out", exit_point, run[-1:])):
                if reach(point, goal) <= step:
                    found[(segment, side)] = []
                    continue
                blocked = taken | (set(run) - set(goal))
                path = corridor(xs, ys, near, point, set(goal) - spare, blocked - set(goal), step)
                if path is None:
                    missing.append("%d %s" % (segment, side))
                    path = []
                found[(segment, side)] = path
                taken.update(path)
        if found == corridors or rounds >= 12:
            corridors = found
            break
        corridors = found
    runs = cut(corridors)
    report.append("path over %d flops, %d gaps bridged, %d left; cut into %d runs, %d corridor flops after %d rounds%s" % (
        len(order), bridged, unbridged, count, sum(len(path) for path in corridors.values()), rounds,
        "" if not missing else "; no corridor within %.0f um for %s" % (step, ", ".join(missing))))

    chains = []
    for segment in range(count):
        members = corridors[(segment, "in")] + runs[segment] + corridors[(segment, "out")][::-1]
        nodes = [points[i] for i in members] + [entry, exit_point]
        path = Path(nodes, [len(members)] + list(range(len(members))) + [len(members) + 1], True, job["target"])
        path.improve(4000, 600)
        cells = [flops[members[v]] for v in path.order if v < len(members)]
        line = [entry] + [(x, y) for name, x, y, clock in cells] + [exit_point]
        hops = hops_of(line)
        report.append("segment %d: %d flops (corridors %d in, %d out), longest hop %.1f um (pins included), %d over %.0f um" % (
            segment, len(cells), len(corridors[(segment, "in")]), len(corridors[(segment, "out")]),
            max(hops, default=0.0), sum(1 for h in hops if h > limit), limit))
        chains.append([("flop", cell[0]) for cell in cells])
    return chains


# TOP
# The top's flops lie where the data flow puts them, mostly at the west end
# with the power and step units, so the chains follow that placement. The
# flops are ordered along the strip in bands of x, and cut into one run per
# chain, the chains taken in the order of their partitions from west to
# east. A chain whose run lies away from its partition's scan outputs
# reaches it through a corridor of flops taken from the runs on its way, the
# fewest that keep each hop within the step, and the runs are cut again
# around the corridors until both settle.
def corridor_graph(xs, ys, step):
    grid = {}
    for index in range(len(xs)):
        grid.setdefault((int(xs[index] // step), int(ys[index] // step)), []).append(index)
    near = []
    for index in range(len(xs)):
        gx, gy = int(xs[index] // step), int(ys[index] // step)
        found = []
        for i in (gx - 1, gx, gx + 1):
            for j in (gy - 1, gy, gy + 1):
                for other in grid.get((i, j), ()):
                    d = abs(xs[other] - xs[index]) + abs(ys[other] - ys[index])
                    if other != index and d <= step:
                        found.append((other, d))
        near.append(found)
    return near


def corridor(xs, ys, near, start, goal, blocked, step):
    """Fewest flops from start (a point) to any flop of goal, none of them
    blocked; ties go to the shorter wire. Returns the flops before the goal,
    or None when no such path exists."""
    import heapq
    first = [(1.0 + d / (100.0 * step), index) for index in range(len(xs))
             for d in [abs(xs[index] - start[0]) + abs(ys[index] - start[1])]
             if d <= step and index not in blocked]
    if not first:
        return None
    best = {}
    before = {}
    queue = []
    for cost, index in first:
        if cost < best.get(index, math.inf):
            best[index] = cost
            before[index] = None
            heapq.heappush(queue, (cost, index))
    while queue:
        cost, index = heapq.heappop(queue)
        if cost > best[index]:
            continue
        if index in goal:
            path = []
            node = before[index]
            while node is not None:
                path.append(node)
                node = before[node]
            return path[::-1]
        for other, d in near[index]:
            if other in blocked:
                continue
            value = cost + 1.0 + d / (100.0 * step)
            if value < best.get(other, math.inf):
                best[other] = value
                before[other] = index
                heapq.heappush(queue, (value, other))
    return None


def order_top(job, report):
    partitions = job["partitions"]
    count = len(partitions)
    segment_lengths = job["segment_lengths"]
    chain_count = 4 * count
    limit = job["limit"]
    step = 0.9 * limit
    clk = [flop for flop in job["flops"] if flop[3] == job["main_clock"]]
    other = [flop for flop in job["flops"] if flop[3] != job["main_clock"]]
    other_clocks = sorted({flop[3] for flop in other})
    if len(other_clocks) > 1:
        raise SystemExit("top scan flops on more than two clocks: %s" % " ".join([job["main_clock"]] + other_clocks))

    # Chain lengths equal within one, and the top flops each chain needs
    total = count * sum(segment_lengths) + len(job["flops"])
    lengths = [total // chain_count + (chain < total % chain_count) for chain in range(chain_count)]
    need = [lengths[chain] - segment_lengths[chain % 4] for chain in range(chain_count)]
    exits = [partitions[chain // 4]["exit"] for chain in range(chain_count)]

    xs = [flop[1] for flop in clk]
    ys = [flop[2] for flop in clk]
    band = 40.0
    strip = sorted(range(len(clk)), key=lambda i: (int(xs[i] // band), ys[i] if int(xs[i] // band) % 2 == 0 else -ys[i]))
    chain_order = [chain for p in sorted(range(count), key=lambda p: partitions[p]["exit"][0])
                   for chain in range(4 * p, 4 * p + 4)]
    near = corridor_graph(xs, ys, step)

    # A band of the strip that holds both the pipeline band and the bus
    # slave below it jumps between them (159 um in chain 14 of one build),
    # and a run cut across that jump can't avoid it, so the strip is
    # bridged first. A flop whose removal would open a gap in the strip
    # joins no corridor.
    strip, bridged, unbridged = bridge(strip, list(zip(xs, ys)), near, step)
    spare = set(strip[k] for k in range(1, len(strip) - 1)
                if hop((xs[strip[k - 1]], ys[strip[k - 1]]), (xs[strip[k + 1]], ys[strip[k + 1]])) > step)
    report.append("strip over %d flops, %d gaps bridged, %d left" % (len(strip), bridged, unbridged))

    def cut(corridors):
        held = set(index for path in corridors.values() for index in path)
        free = [index for index in strip if index not in held]
        runs = {}
        first = 0
        for chain in chain_order:
            size = max(need[chain] - len(corridors[chain]), 0)
            runs[chain] = free[first:first + size]
            first += size
        runs[chain_order[-1]] = runs[chain_order[-1]] + free[first:]
        return runs

    def gap(chain, runs):
        exit_point = exits[chain]
        return min((abs(xs[i] - exit_point[0]) + abs(ys[i] - exit_point[1]) for i in runs[chain]), default=math.inf)

    # The flops of the second clock end the chain whose run lies nearest
    # them, behind a lockup latch. The corridors move the runs, so the chain
    # is chosen again in every round.
    other_chain = None
    corridors = {chain: [] for chain in range(chain_count)}
    base_need = list(need)
    if other:
        centre = (sum(flop[1] for flop in other) / len(other), sum(flop[2] for flop in other) / len(other))

    def pick_other(corridors):
        need[:] = base_need
        runs = cut(corridors)
        chosen = min(range(chain_count), key=lambda chain: min(
            (abs(xs[i] - centre[0]) + abs(ys[i] - centre[1]) for i in runs[chain]), default=math.inf))
        need[chosen] -= len(other)
        return chosen

    # Runs and corridors until they settle
    rounds = 0
    while True:
        rounds += 1
        previous_other = other_chain
        if other:
            other_chain = pick_other(corridors)
        runs = cut(corridors)
        taken = set()
        found = {}
        missing = []
        for chain in sorted(range(chain_count), key=lambda chain: -gap(chain, runs)):
            if gap(chain, runs) <= step:
                found[chain] = []
                continue
            path = corridor(xs, ys, near, exits[chain], set(runs[chain]), taken | (spare - set(runs[chain])), step)
            if path is None:
                missing.append(chain)
                path = []
            found[chain] = path
            taken.update(path)
        if (found == corridors and other_chain == previous_other) or rounds >= 12:
            corridors = found
            break
        corridors = found
    runs = cut(corridors)
    report.append("top flops cut into runs along the strip, %d corridor flops after %d rounds%s" % (
        sum(len(path) for path in corridors.values()), rounds,
        "" if not missing else "; no corridor within %.0f um for chains %s" % (step, " ".join(map(str, missing)))))
    if other:
        report.append("%d flops on %s end chain %d behind a lockup latch" % (len(other), other_clocks[0], other_chain))

    # Each chain's path from the exit latch through its corridor and run
    chains = [None] * chain_count
    for chain in range(chain_count):
        exit_point = exits[chain]
        members = corridors[chain] + runs[chain]
        if not members:
            raise SystemExit("chain %d has no top flop" % chain)
        points = [(xs[i], ys[i]) for i in members]
        run_points = [(xs[i], ys[i]) for i in runs[chain]]
        link = points[len(corridors[chain]) - 1] if corridors[chain] else exit_point
        run_order = list(range(len(corridors[chain]), len(members)))
        if run_order and hop(points[run_order[-1]], link) < hop(points[run_order[0]], link):
            run_order.reverse()
        end = None
        if chain == other_chain:
            end = min(((flop[1], flop[2]) for flop in other), key=lambda point: min(hop(point, q) for q in run_points or points))
        nodes = points + [exit_point] + ([end] if end else [])
        order = [len(points)] + list(range(len(corridors[chain]))) + run_order + ([len(points) + 1] if end else [])
        path = Path(nodes, order, end is not None, job["target"])
        path.improve(4000, 600)
        cells = [clk[members[v]] for v in path.order if v < len(points)]
        items = [("flop", cell[0]) for cell in cells]
        line = [exit_point] + [(cell[1], cell[2]) for cell in cells]
        if chain == other_chain:
            tail_path = build_path([(flop[1], flop[2]) for flop in other], line[-1], None, job["target"])
            tail = [other[i] for i in tail_path]
            items.append(("lockup", ""))
            items.extend(("flop", cell[0]) for cell in tail)
            line.extend((cell[1], cell[2]) for cell in tail)
        chains[chain] = items
        hops = hops_of(line)
        report.append("chain %d: %d top flops (corridor %d), longest hop %.1f um, %d over %.0f um" % (
            chain, sum(1 for kind, name in items if kind == "flop"), len(corridors[chain]), max(hops, default=0.0),
            sum(1 for h in hops if h > limit), limit))
    return chains


def read_job(path):
    job = {"flops": [], "partitions": [], "segment_lengths": [], "target": 100.0, "limit": 150.0}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "flop":
            job["flops"].append((words[1], float(words[2]), float(words[3]), words[4]))
        elif key in ("entry", "exit"):
            job[key] = (float(words[1]), float(words[2]))
        elif key == "segments":
            job["segments"] = int(words[1])
        elif key == "partition":
            job["partitions"].append({"name": words[1], "xmin": float(words[2]), "xmax": float(words[3]),
                                      "exit": (float(words[4]), float(words[5]))})
        elif key == "segment_length":
            job["segment_lengths"].append(int(words[1]))
        elif key == "main_clock":
            job["main_clock"] = words[1]
        elif key == "hop":
            job["target"] = float(words[1])
            job["limit"] = float(words[2])
        elif key == "level":
            job["level"] = words[1]
    return job


def main():
    job = read_job(sys.argv[1])
    report = []
    if job["level"] == "partition":
        chains = order_partition(job, report)
    else:
        chains = order_top(job, report)
    with open(sys.argv[2], "w") as result:
        for chain, items in enumerate(chains):
            result.write("chain %d\n" % chain)
            for kind, name in items:
                result.write("%s %s\n" % (kind, name) if name else "%s\n" % kind)
            result.write("end\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
