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


# PARTITION
# One path over all flops from the scan inputs to the scan outputs, cut into
# consecutive segments of equal count. A segment that starts or ends away
# from its pins gets its wire there through the entry or exit latch.
def order_partition(job, report):
    flops = job["flops"]
    points = [(x, y) for name, x, y, clock in flops]
    count = job["segments"]
    order = build_path(points, job["entry"], job["exit"], job["target"])
    segments = []
    first = 0
    for segment in range(count):
        size = len(order) // count + (segment < len(order) % count)
        segments.append(order[first:first + size])
        first += size
    chains = []
    for segment, members in enumerate(segments):
        cells = [flops[i] for i in members]
        hops = hops_of([(x, y) for name, x, y, clock in cells])
        report.append("segment %d: %d flops, longest hop %.1f um, from (%.0f, %.0f) to (%.0f, %.0f)" % (
            segment, len(cells), max(hops, default=0.0), cells[0][1], cells[0][2], cells[-1][1], cells[-1][2]))
        chains.append([("flop", cell[0]) for cell in cells])
    return chains


# TOP
# Each partition's four chains continue in top flops near its scan outputs,
# and chain lengths are equal within one when the top flops lie where the
# chains can reach them. A partition's flops are shared between its chains by
# bearing from its scan outputs. Where the flops don't allow equal lengths
# within the hop limit, the hop limit wins and the lengths differ.
def order_top(job, report):
    partitions = job["partitions"]
    count = len(partitions)
    segment_lengths = job["segment_lengths"]
    chain_count = 4 * count
    limit = job["limit"]
    clk = [flop for flop in job["flops"] if flop[3] == job["main_clock"]]
    other = [flop for flop in job["flops"] if flop[3] != job["main_clock"]]
    other_clocks = sorted({flop[3] for flop in other})
    if len(other_clocks) > 1:
        raise SystemExit("top scan flops on more than two clocks: %s" % " ".join([job["main_clock"]] + other_clocks))

    # Chain lengths equal within one, and the top flops each chain needs
    total = count * sum(segment_lengths) + len(job["flops"])
    lengths = [total // chain_count + (chain < total % chain_count) for chain in range(chain_count)]
    quotas = [lengths[chain] - segment_lengths[chain % 4] for chain in range(chain_count)]

    # Columns split at the middle of each channel
    bounds = []
    for p in range(count):
        low = -math.inf if p == 0 else (partitions[p - 1]["xmax"] + partitions[p]["xmin"]) / 2
        high = math.inf if p == count - 1 else (partitions[p]["xmax"] + partitions[p + 1]["xmin"]) / 2
        bounds.append((low, high))

    def column(x):
        return next(p for p in range(count) if bounds[p][0] <= x < bounds[p][1])

    # The flops of the second clock end a chain of the partition whose column
    # holds most of them, on the side they lie
    other_chain = None
    if other:
        columns = [column(flop[1]) for flop in other]
        other_partition = max(range(count), key=columns.count)
        other_x = sum(flop[1] for flop in other) / len(other)
        other_chain = 4 * other_partition + (2 if other_x >= partitions[other_partition]["exit"][0] else 0)
        quotas[other_chain] -= len(other)
    demand = [sum(quotas[4 * p:4 * p + 4]) for p in range(count)]

    xs = numpy.array([flop[1] for flop in clk])
    ys = numpy.array([flop[2] for flop in clk])
    home = numpy.array([column(x) for x in xs], dtype=int)
    placed = [int((home == p).sum()) for p in range(count)]
    exits = [partitions[p]["exit"] for p in range(count)]

    def from_exit(p, members):
        return numpy.abs(xs[members] - exits[p][0]) + numpy.abs(ys[members] - exits[p][1])

    # First assignment: the flops cut by x into runs as long as each
    # partition needs, so that a partition short of flops in its own column
    # borrows its neighbour's nearest ones. It serves when the columns are
    # nearly balanced.
    by_x = numpy.argsort(xs, kind="stable")
    cut = numpy.zeros(len(clk), dtype=int)
    first = 0
    for p in range(count):
        cut[by_x[first:first + demand[p]]] = p
        first += demand[p]
    cut[by_x[first:]] = count - 1

    # Second assignment: each partition takes flops outward from its scan
    # outputs, nearest to what it holds first, while the hop stays within the
    # limit: its own column's flops up to its need, then its neighbours',
    # then any left that it reaches. Those that no partition reaches stay
    # with their column's partition.
    grown = numpy.full(len(clk), -1)
    reach = numpy.array([from_exit(p, numpy.arange(len(clk))) for p in range(count)])
    held = [0] * count

    def take(p, allowed, bound):
        free = (grown < 0) & allowed
        if not free.any():
            return False
        best = int(numpy.argmin(numpy.where(free, reach[p], numpy.inf)))
        if reach[p][best] > bound:
            return False
        grown[best] = p
        held[p] += 1
        reach[p] = numpy.minimum(reach[p], numpy.abs(xs - xs[best]) + numpy.abs(ys - ys[best]))
        return True

    def share(allowed, wanted):
        waiting = set(p for p in range(count) if wanted(p))
        while waiting:
            p = min(waiting, key=lambda p: (held[p] / max(demand[p], 1), p))
            if not take(p, allowed(p), limit) or not wanted(p):
                waiting.discard(p)

    everywhere = numpy.ones(len(clk), dtype=bool)
    for p in range(count):
        for _ in range(min(4, len(clk))):
            take(p, everywhere, numpy.inf)
    share(lambda p: home == p, lambda p: held[p] < demand[p])
    share(lambda p: numpy.abs(home - p) <= 1, lambda p: held[p] < demand[p])
    share(lambda p: everywhere, lambda p: True)
    grown[grown < 0] = home[grown < 0]

    # Flops of a partition that no run of hops within the limit joins to its
    # scan outputs, and the length spread
    def stranded(owner, p):
        members = numpy.nonzero(owner == p)[0]
        distance = from_exit(p, members)
        found = numpy.zeros(len(members), dtype=bool)
        frontier = distance <= limit
        while frontier.any():
            found |= frontier
            for index in numpy.nonzero(frontier)[0]:
                distance = numpy.minimum(distance, numpy.abs(xs[members] - xs[members[index]]) +
                                         numpy.abs(ys[members] - ys[members[index]]))
            frontier = (distance <= limit) & ~found
        # Both halves by bearing need flops near the outputs
        starts = 0
        if len(members):
            turn = numpy.arctan2(xs[members] - exits[p][0], exits[p][1] - ys[members])
            distance = from_exit(p, members)[numpy.argsort(turn, kind="stable")]
            starts = sum(1 for quarter in numpy.array_split(distance, 2) if len(quarter) and quarter.min() > limit)
        return int((~found).sum()) + starts

    def score(owner):
        lost = sum(stranded(owner, p) for p in range(count))
        spread = max(abs(int((owner == p).sum()) - demand[p]) for p in range(count))
        return (lost, spread)

    candidates = [("cut by x", cut), ("grown from the scan outputs", grown)]
    label, owner = min(candidates, key=lambda candidate: score(candidate[1]))
    lost = [stranded(owner, p) for p in range(count)]
    report.append("top flops assigned %s (out of reach: %s)" % (
        label, ", ".join("%s %d" % (name, score(candidate)[0]) for name, candidate in candidates)))

    # Every chain starts on a top flop, however far
    for p in range(count):
        while (owner == p).sum() < 4:
            others = numpy.nonzero(owner != p)[0]
            owner[others[numpy.argmin(from_exit(p, others))]] = p
    groups = [[clk[index] for index in numpy.nonzero(owner == p)[0]] for p in range(count)]

    # Each partition's chains share what it holds
    for p in range(count):
        excess = len(groups[p]) - demand[p]
        chain = 0
        while excess != 0:
            step = 1 if excess > 0 else -1
            target = 4 * p + chain % 4
            if quotas[target] + step >= 0:
                quotas[target] += step
                excess -= step
            chain += 1

    report.append("partition  flops in its column  needed  taken  out of reach")
    for p in range(count):
        report.append("%-9s  %19d  %6d  %5d  %12d" % (partitions[p]["name"], placed[p], demand[p], len(groups[p]), lost[p]))
    if other:
        report.append("%d flops on %s end chain %d behind a lockup latch" % (len(other), other_clocks[0], other_chain))

    # A partition's flops are halved by bearing from its scan outputs, west
    # and east. Each half is one tour from the outputs back to them, and its
    # two chains are the tour's halves, the second one reversed, so that both
    # start beside the outputs.
    chains = [None] * chain_count
    for p in range(count):
        exit_point = partitions[p]["exit"]
        members = sorted(groups[p], key=lambda flop: math.atan2(flop[1] - exit_point[0], exit_point[1] - flop[2]))
        first = 0
        for pair in (0, 2):
            outward, inward = 4 * p + pair, 4 * p + pair + 1
            cells = members[first:first + quotas[outward] + quotas[inward]]
            first += len(cells)
            tour = build_path([(flop[1], flop[2]) for flop in cells], exit_point, exit_point, job["target"], around=True)
            tour = [cells[i] for i in tour]
            halves = {outward: tour[:quotas[outward]], inward: tour[quotas[outward]:][::-1]}
            for chain in (outward, inward):
                cells = halves[chain]
                items = [("flop", cell[0]) for cell in cells]
                points = [exit_point] + [(cell[1], cell[2]) for cell in cells]
                if chain == other_chain:
                    tail_path = build_path([(flop[1], flop[2]) for flop in other], points[-1], None, job["target"])
                    tail = [other[i] for i in tail_path]
                    items.append(("lockup", ""))
                    items.extend(("flop", cell[0]) for cell in tail)
                    points.extend((cell[1], cell[2]) for cell in tail)
                chains[chain] = items
                hops = hops_of(points)
                report.append("chain %d: %d top flops, longest hop %.1f um, %d over %.0f um" % (
                    chain, sum(1 for kind, name in items if kind == "flop"), max(hops, default=0.0),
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
