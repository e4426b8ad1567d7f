#!/usr/bin/env python3
"""Bit-exact reference model of the coefficient adaptation engine."""

import argparse
import sys

MU_RESET = 0x040
DELTA_RESET = 0x0000100
PAVG_RESET = 4
WINDOW_DELAY = 12
TAPS = 16
SUBBANDS = 32


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


# POWER AND STEP

def power_next(power, xi, xq, pavg):
    x2 = xi * xi + xq * xq
    return power + ((x2 * 16 - power) >> pavg)


def reciprocal(dn):
    return min(1023, ((1 << 18) // dn + 1) >> 1)


def step_of(power, delta, mu):
    d = power + delta
    if d == 0:
        d = 1
    lead = d.bit_length() - 1
    dn = d >> (lead - 7) if lead >= 7 else d << (7 - lead)
    q = mu * reciprocal(dn)
    if q == 0:
        return 0, 31
    k = q.bit_length() - 1
    m = q << (9 - k) if k < 9 else q >> (k - 9)
    e = lead + 4 - k
    if e < 0:
        return 1023, 0
    if e > 31:
        return 0, 31
    return m, e


# SCALED ERROR AND TAP UPDATE

def scale_error(error, m, e):
    p = error * m
    if e == 0:
        return sat16(p * 16)
    return sat16((p * 16 + (1 << (e - 1))) >> e)


def tap_update(w, g, r):
    re = g[0] * r[0] + g[1] * r[1]
    im = g[1] * r[0] - g[0] * r[1]
    return sat16(w[0] + ((re + 1024) >> 11)), sat16(w[1] + ((im + 1024) >> 11))


def pack_word(w):
    return ((w[0] & 0xFFFF) << 16) | (w[1] & 0xFFFF)


def unpack_sample(bits24):
    return sext(bits24 >> 12, 12), sext(bits24, 12)


# ENGINE

def clear_words():
    words = []
    for a in range(256):
        s, pair = a >> 3, a & 7
        words.append(((s << 4 | 2 * pair + 1) << 9 | (s << 4 | 2 * pair), 0))
    return words


class Engine:
    """Stream of one block from the first cycle after rst_n rises.

    Cycle 0 is the cycle of the first clk edge after the release. beats maps
    a cycle to its 48-bit ref_data. errors[p] lists (first_valid, subband, i, q)
    in acceptance order, optionally with the accepting cycle as a fifth item
    (first_valid when absent). Acceptance timing doesn't change the words.

    writes[p] lists the CTRL and CLEAR writes that reach port p, each taking
    effect between two acceptances: ("adapt", cycle, enable) or
    ("clear", cycle, end). A sample accepted at or after the cycle of a write
    is handled under it. A clear streams its zeros after the updates of the
    samples accepted before it and discards every sample accepted until its
    end (the cycle after its last pair, given by the caller because it
    depends on the stream). A clear written while another runs is merged
    with it.
    """

    def __init__(self, mu=MU_RESET, delta=DELTA_RESET, pavg=PAVG_RESET, adapt=0xF):
        self.mu = mu
        self.delta = delta
        self.pavg = pavg
        self.adapt = adapt

    def history(self, beats):
        samples = [[] for _ in range(SUBBANDS)]
        power = [0] * SUBBANDS
        for number, cycle in enumerate(sorted(beats)):
            pair = number % 16
            for half in range(2):
                s = 2 * pair + half
                x = unpack_sample(beats[cycle] >> (24 * half))
                power[s] = power_next(power[s], x[0], x[1], self.pavg)
                samples[s].append((cycle, x, step_of(power[s], self.delta, self.mu)))
        return samples

    def run(self, beats, errors, writes=None):
        samples = self.history(beats)
        streams = []
        for p in range(4):
            coef = [[(0, 0)] * TAPS for _ in range(SUBBANDS)]
            words = clear_words()
            timeline = []
            for order, error in enumerate(errors[p]):
                accept = error[4] if len(error) > 4 else error[0]
                timeline.append((accept, 1, order, error[:4]))
            for order, write in enumerate(writes[p] if writes else []):
                timeline.append((write[1], 0, order, write))
            adapt = self.adapt >> p & 1
            clear_end = -1
            for cycle, kind, _, item in sorted(timeline):
                if kind == 0 and item[0] == "adapt":
                    adapt = item[2]
                elif kind == 0 and item[0] == "clear":
                    if cycle >= clear_end:
                        words.extend(clear_words())
                        coef = [[(0, 0)] * TAPS for _ in range(SUBBANDS)]
                        clear_end = item[2]
                elif adapt and cycle >= clear_end:
                    first_valid, s, ei, eq = item
                    words.extend(self.update(coef[s], samples[s], s, first_valid, ei, eq))
            streams.append(words)
        return streams

    def update(self, taps, samples, s, first_valid, ei, eq):
        stamp = -1
        for n, (cycle, _, _) in enumerate(samples):
            if cycle <= first_valid - WINDOW_DELAY:
                stamp = n
        m, e = samples[stamp][2] if stamp >= 0 else (0, 31)
        g = (scale_error(ei, m, e), scale_error(eq, m, e))
        for k in range(TAPS):
            x = samples[stamp - k][1] if stamp - k >= 0 else (0, 0)
            taps[k] = tap_update(taps[k], g, x)
        words = []
        for pair in range(7, -1, -1):
            addr = (s << 4 | 2 * pair + 1) << 9 | (s << 4 | 2 * pair)
            words.append((addr, pack_word(taps[2 * pair + 1]) << 32 | pack_word(taps[2 * pair])))
        return words


# SELF-TEST

def selftest():
    checks = [
        ("reciprocal 128", reciprocal(128), 1023),
        ("reciprocal 192", reciprocal(192), 683),
        ("reciprocal 255", reciprocal(255), 514),
        ("step D=0 MU=0", step_of(0, 0, 0), (0, 31)),
        ("step reset values, P=0", step_of(0, DELTA_RESET, MU_RESET), (1023, 0)),
        ("step P=2^25 MU=0x40", step_of(1 << 25, 0, 0x40), (1023, 14)),
        ("step P=3*2^20 MU=0x800", step_of(3 << 20, 0, 0x800), (683, 5)),
        ("step P=1 MU=1", step_of(1, 0, 1), (1023, 0)),
        ("step largest exponent", step_of((1 << 28) - 1, (1 << 28) - 1, 1), (514, 23)),
        ("power rise", power_next(0, 1024, 0, 4), 1 << 20),
        ("power decay", power_next(1 << 20, 0, 0, 4), 983040),
        ("power floor", power_next(5, 0, 0, 1), 2),
        ("g half up", scale_error(1, 1, 5), 1),
        ("g negative half", scale_error(-1, 1, 5), 0),
        ("g -3/2", scale_error(-3, 1, 5), -1),
        ("g saturate high", scale_error(2047, 1023, 0), 32767),
        ("g saturate low", scale_error(-2048, 1023, 0), -32768),
        ("tap real", tap_update((0, 0), (32767, 0), (2047, 0)), (32751, 0)),
        ("tap imaginary", tap_update((0, 0), (32767, 0), (0, 2047)), (0, -32751)),
        ("tap saturate", tap_update((32767, -32768), (32767, 0), (2047, 2047)), (32767, -32768)),
        ("tap round -1024", tap_update((5, 5), (1, 0), (-1024, 0)), (5, 5)),
        ("tap round -1025", tap_update((5, 5), (1, 0), (-1025, 0)), (4, 5)),
    ]
    failed = 0
    for name, got, want in checks:
        if got != want:
            print(f"selftest FAIL {name}: got {got}, expected {want}")
            failed += 1

    # one update by hand: x(n) = (1024, 0) in subband 1, e = (512, 0),
    # P = 2^20 after one sample with PAVG 4, D = 2^20 + 256, L = 20,
    # dn = 128, R = 1023, Q = 65472, K = 15, m = 1023, E = 9,
    # g = (512 * 1023 * 16 + 256) >> 9 = 16368, tap 0 = (16368 * 1024 + 1024) >> 11 = 8184
    beats = {4: 1024 << 36, 5: 0}
    streams = Engine().run(beats, [[(30, 1, 512, 0)], [], [], []])
    if len(streams[0]) != 256 + 8:
        print(f"selftest FAIL update length {len(streams[0])}")
        failed += 1
    else:
        addr, data = streams[0][-1]
        if addr != (1 << 4 | 1) << 9 | (1 << 4) or data & 0xFFFFFFFF != 8184 << 16 or data >> 32 != 0:
            print(f"selftest FAIL hand update: addr {addr:05x} data {data:016x}")
            failed += 1
    if streams[1][:3] != [(1 << 9, 0), (3 << 9 | 2, 0), (5 << 9 | 4, 0)]:
        print("selftest FAIL clear stream addresses")
        failed += 1

    # software clear: the update accepted before the write streams first, the
    # sample accepted during the clear is discarded, the one after starts
    # from zero coefficients, and a second CLEAR during the clear is merged
    error_a = (30, 1, 512, 0, 40)
    error_b = (30, 1, -300, 77, 60)
    error_c = (30, 1, 512, 0, 400)
    writes = [[("clear", 50, 320), ("clear", 200, 470)], [("adapt", 50, 0), ("adapt", 100, 1)], [], []]
    streams = Engine().run(beats, [[error_a, error_b, error_c], [error_a, error_b, error_c], [], []], writes)
    first = Engine().run(beats, [[error_a], [], [], []])[0][256:]
    expected = clear_words() + first + clear_words() + first
    if streams[0] != expected:
        print(f"selftest FAIL software clear stream, {len(streams[0])} words")
        failed += 1
    first_two = Engine().run(beats, [[error_a, error_c], [], [], []])[0]
    if streams[1] != first_two:
        print("selftest FAIL adaptation off discards, on resumes")
        failed += 1

    print("selftest PASS" if failed == 0 else f"selftest FAIL {failed} checks")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
