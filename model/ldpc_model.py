#!/usr/bin/env python3
"""Bit-exact reference model of the Puducherry-LDPC decoder."""

import argparse
import math
import os
import sys

import numpy as np

SYMBOLS = 2048
CHECKS = 256
BEATS = 256
BEAT_SYMBOLS = 8
LANES = 8
COLUMNS = 32
BLOCK_ROWS = 4
CIRCULANT = 64
THRESHOLD_RESET = 8
CAP_RESET = 20


# gf(16) with x^4 + x + 1

def _build_field():
    exp = [0] * 30
    log = [0] * 16
    value = 1
    for power in range(15):
        exp[power] = value
        exp[power + 15] = value
        log[value] = power
        value <<= 1
        if value & 0x10:
            value ^= 0x13
    mul = [[0] * 16 for _ in range(16)]
    for a in range(1, 16):
        for b in range(1, 16):
            mul[a][b] = exp[log[a] + log[b]]
    inv = [0] * 16
    for a in range(1, 16):
        inv[a] = exp[(15 - log[a]) % 15]
    return exp, log, mul, inv


GF_EXP, GF_LOG, GF_MUL, GF_INV = _build_field()
GF_MUL_NP = np.array(GF_MUL, dtype=np.uint8)
GF_INV_NP = np.array(GF_INV, dtype=np.uint8)


# code table

class CodeTable:
    def __init__(self, shifts, coefs):
        self.shifts = [[int(shifts[j][b]) for b in range(COLUMNS)] for j in range(BLOCK_ROWS)]
        self.coefs = [[int(coefs[j][b]) for b in range(COLUMNS)] for j in range(BLOCK_ROWS)]
        for j in range(BLOCK_ROWS):
            for b in range(COLUMNS):
                if not 0 <= self.shifts[j][b] < CIRCULANT:
                    raise ValueError("shift out of range")
                if not 1 <= self.coefs[j][b] <= 15:
                    raise ValueError("coefficient must be nonzero")

        # four (check, coefficient) edges of every symbol
        self.edges = []
        for symbol in range(SYMBOLS):
            b, i = divmod(symbol, CIRCULANT)
            self.edges.append(tuple(
                (CIRCULANT * j + (i + self.shifts[j][b]) % CIRCULANT, self.coefs[j][b])
                for j in range(BLOCK_ROWS)))

        self.checks = [tuple(check for check, _ in edges) for edges in self.edges]
        self.coefs_of = [tuple(coef for _, coef in edges) for edges in self.edges]

        self._partners = {}

    def partners(self, lanes=LANES):
        """For the first row of every block column, the lanes of the row ahead
        that share a check with each of its lanes, as (block row, lane)."""
        if lanes not in self._partners:
            table = []
            for b in range(COLUMNS):
                ahead = (b - 1) % COLUMNS
                per_lane = []
                for lane in range(lanes):
                    found = []
                    for j in range(BLOCK_ROWS):
                        for other in range(lanes):
                            if ((CIRCULANT - lanes + other + self.shifts[j][ahead]) % CIRCULANT
                                    == (lane + self.shifts[j][b]) % CIRCULANT):
                                found.append((j, other))
                    per_lane.append(tuple(found))
                table.append(tuple(per_lane))
            self._partners[lanes] = table
        return self._partners[lanes]

    def shift_word(self, b):
        return sum(self.shifts[j][b] << (8 * j) for j in range(BLOCK_ROWS))

    def coef_word(self, b):
        return sum(self.coefs[j][b] << (4 * j) for j in range(BLOCK_ROWS))

    def matrix(self):
        h = np.zeros((CHECKS, SYMBOLS), dtype=np.uint8)
        for symbol, edges in enumerate(self.edges):
            for check, coef in edges:
                h[check, symbol] = coef
        return h

    def syndromes(self, symbols):
        syndrome = [0] * CHECKS
        for symbol, value in enumerate(symbols):
            if value:
                for check, coef in self.edges[symbol]:
                    syndrome[check] ^= GF_MUL[coef][value]
        return syndrome

    def four_cycles(self):
        count = 0
        for j1 in range(BLOCK_ROWS):
            for j2 in range(j1 + 1, BLOCK_ROWS):
                seen = {}
                for b in range(COLUMNS):
                    delta = (self.shifts[j1][b] - self.shifts[j2][b]) % CIRCULANT
                    count += seen.get(delta, 0)
                    seen[delta] = seen.get(delta, 0) + 1
        return count

    def partner_boundaries(self):
        return sum(1 for b in range(COLUMNS) if any(self.partners()[b]))


# soft reads and candidate lists

def soft_read(hard, magnitudes):
    word = 0
    for bit in range(4):
        word |= (((hard >> bit) & 1) << 2 | magnitudes[bit]) << (3 * bit)
    return word


def hard_decision(read):
    return sum(((read >> (3 * bit + 2)) & 1) << bit for bit in range(4))


def candidate_list(read):
    hard = hard_decision(read)
    magnitudes = [(read >> (3 * bit)) & 3 for bit in range(4)]
    costed = []
    for symbol in range(16):
        if symbol != hard:
            cost = sum(magnitudes[bit] for bit in range(4) if ((symbol ^ hard) >> bit) & 1)
            costed.append((cost, symbol))
    costed.sort()
    return [(hard, 0)] + [(symbol, cost) for cost, symbol in costed[:3]]


def list_word(entries):
    return sum((symbol | cost << 4) << (8 * c) for c, (symbol, cost) in enumerate(entries))


_LIST_CACHE = {}


def candidate_lists(reads):
    lists = []
    for read in reads:
        entry = _LIST_CACHE.get(read)
        if entry is None:
            entry = candidate_list(read)
            _LIST_CACHE[read] = entry
        lists.append(entry)
    return lists


# decode result

class Result:
    def __init__(self, symbols, converged, iterations, flips, stop):
        self.symbols = symbols
        self.converged = converged
        self.iterations = iterations
        self.flips = flips
        self.stop = stop
        self.framing = False

    @property
    def status(self):
        return (0x40 if self.framing else 0) | self.iterations << 1 | int(self.converged)

    def key(self):
        return (tuple(self.symbols), self.converged, self.iterations, tuple(self.flips))


def load_syndromes(table, lists):
    syndrome = [0] * CHECKS
    for symbol in range(SYMBOLS):
        value = lists[symbol][0][0]
        if value:
            for check, coef in table.edges[symbol]:
                syndrome[check] ^= GF_MUL[coef][value]
    return syndrome


def score_lane(syndrome_values, coefs, entries, current):
    x, cost_x = entries[current]
    s0, s1, s2, s3 = syndrome_values
    m0, m1, m2, m3 = (GF_MUL[h] for h in coefs)
    before = (s0 == 0) + (s1 == 0) + (s2 == 0) + (s3 == 0)
    best = None
    for index in range(4):
        if index == current:
            continue
        symbol, cost = entries[index]
        delta = symbol ^ x
        after = (s0 == m0[delta]) + (s1 == m1[delta]) + (s2 == m2[delta]) + (s3 == m3[delta])
        gain = 4 * (after - before) - (cost - cost_x)
        if best is None or gain > best[0]:
            best = (gain, index, delta)
    return best


# sequential decoder

def decode_sequential(table, lists, threshold, cap, lanes=LANES):
    syndrome = load_syndromes(table, lists)
    nonzero = sum(1 for s in syndrome if s)
    current = [0] * SYMBOLS
    flips = []
    if nonzero == 0:
        return Result([entry[0][0] for entry in lists], True, 0, flips, (0, -1))

    edges = table.edges
    rows = SYMBOLS // lanes
    checks = table.checks
    coefs = table.coefs_of
    for iteration in range(1, cap + 1):
        flipped = False
        for row in range(rows):
            best = None
            for lane in range(lanes):
                symbol = lanes * row + lane
                c0, c1, c2, c3 = checks[symbol]
                values = (syndrome[c0], syndrome[c1], syndrome[c2], syndrome[c3])
                if values == (0, 0, 0, 0):
                    continue
                gain, index, delta = score_lane(values, coefs[symbol], lists[symbol], current[symbol])
                if gain >= threshold and (best is None or gain > best[0]):
                    best = (gain, lane, index, delta)
            if best is None:
                continue
            _, lane, index, delta = best
            symbol = lanes * row + lane
            current[symbol] = index
            flips.append((iteration, row, lane, index))
            flipped = True
            for check, h in edges[symbol]:
                before = syndrome[check]
                after = before ^ GF_MUL[h][delta]
                syndrome[check] = after
                nonzero += (after != 0) - (before != 0)
            if nonzero == 0:
                symbols = [lists[g][current[g]][0] for g in range(SYMBOLS)]
                return Result(symbols, True, iteration, flips, (iteration, row))

        # Stop after an iteration without a flip. The state then repeats up to
        # the cap, which the engine runs to with the same result.
        if not flipped:
            break

    symbols = [lists[g][current[g]][0] for g in range(SYMBOLS)]
    return Result(symbols, False, cap, flips, (cap, rows - 1))


# pipelined decoder

def decode_pipelined(table, lists, threshold, cap, fault=None, trace=None, lanes=LANES):
    """Follows the A M D S F W schedule of the engine. Cycle 0 is the M cycle of
    iteration 1 row 0, so row n of the iteration sequence is in D at n+1, S at
    n+2, F at n+3 and W at n+4.

    fault selects a schedule that the engine must not have, to show what the
    test cases catch:
      "mask"        the first row of a block column is not scored with the
                    flip of the row ahead, and its lanes that share a check
                    with that flip may not flip
      "stale"       the first row of a block column is scored only on the
                    syndromes as read
      "no_forward"  the flip decided in F is not forwarded into the row in D
    """
    if fault not in (None, "mask", "stale", "no_forward"):
        raise ValueError("unknown fault %r" % fault)
    syndrome = load_syndromes(table, lists)
    memory = [0] * SYMBOLS
    flips = []
    if not any(syndrome):
        return Result([entry[0][0] for entry in lists], True, 0, flips, (0, -1))

    edges = table.edges
    rows = SYMBOLS // lanes
    column_rows = CIRCULANT // lanes
    partners = table.partners(lanes)
    last_row = rows * cap - 1
    coefs_of = table.coefs_of

    m_register = None
    d_register = None
    s_register = None
    f_register = None
    w_register = None
    converged_seen = False
    stop = None
    cycle = 0

    while True:
        f_row = cycle - 3
        m_row = cycle

        # stage F
        flip = None
        if s_register is not None:
            row = s_register["row"] % rows
            candidates = []
            for lane in range(lanes):
                outcome = s_register["base"][lane]
                if f_register is not None and f_register["lane"] in s_register["variants"][lane]:
                    if fault == "mask":
                        outcome = None
                    elif fault != "stale":
                        outcome = s_register["variants"][lane][f_register["lane"]]
                if outcome is not None and outcome[0] >= threshold:
                    candidates.append((outcome[0], -lane, outcome[1], outcome[2]))
            if candidates and not converged_seen:
                gain, negative_lane, index, delta = max(candidates)
                lane = -negative_lane
                flip = {"row": s_register["row"], "lane": lane, "index": index, "delta": delta,
                        "symbol": lanes * row + lane}

        # stage D with forward
        d_next = None
        if m_register is not None:
            sequence = m_register["row"]
            row = sequence % rows
            read = []
            for lane in range(lanes):
                symbol = lanes * row + lane
                values = [syndrome[check] for check, _ in edges[symbol]]
                if flip is not None and fault != "no_forward":
                    for j, (check, h) in enumerate(edges[symbol]):
                        for flip_check, flip_h in edges[flip["symbol"]]:
                            if flip_check == check:
                                values[j] ^= GF_MUL[flip_h][flip["delta"]]
                read.append((values, m_register["current"][lane]))
            d_next = {"row": sequence, "lanes": read}

        # stage S with partner variants
        s_next = None
        if d_register is not None:
            sequence = d_register["row"]
            row = sequence % rows
            base = []
            best_alternatives = []
            variants = []
            ahead = s_register if (row % column_rows == 0 and s_register is not None) else None
            for lane in range(lanes):
                symbol = lanes * row + lane
                values, current = d_register["lanes"][lane]
                result = score_lane(values, coefs_of[symbol], lists[symbol], current)
                base.append(result)
                best_alternatives.append(result[2])
                lane_variants = {}
                if ahead is not None:
                    ahead_column = (row // column_rows - 1) % COLUMNS
                    shared = {}
                    for j, other in partners[row // column_rows][lane]:
                        shared.setdefault(other, []).append(j)
                    for other, block_rows in shared.items():
                        shifted = list(values)
                        for j in block_rows:
                            shifted[j] ^= GF_MUL[table.coefs[j][ahead_column]][ahead["alternatives"][other]]
                        lane_variants[other] = score_lane(shifted, coefs_of[symbol], lists[symbol], current)
                variants.append(lane_variants)
            s_next = {"row": sequence, "base": base, "alternatives": best_alternatives, "variants": variants}

        # stage M
        m_next = None
        if m_row <= last_row and not converged_seen:
            row = m_row % rows
            m_next = {"row": m_row, "current": [memory[lanes * row + lane] for lane in range(lanes)]}

        # clock edge
        converged_next = converged_seen or not any(syndrome)
        if flip is not None:
            for check, h in edges[flip["symbol"]]:
                syndrome[check] ^= GF_MUL[h][flip["delta"]]
            iteration = flip["row"] // rows + 1
            flips.append((iteration, flip["row"] % rows, flip["lane"], flip["index"]))
            if trace is not None:
                trace.append((cycle, iteration, flip["row"] % rows, flip["lane"], flip["index"]))
            if not any(syndrome):
                stop = (iteration, flip["row"] % rows)
        if w_register is not None:
            memory[w_register["symbol"]] = w_register["index"]
        w_register = flip
        f_register = None
        if s_register is not None:
            f_register = {"lane": flip["lane"] if flip is not None else None}
        s_register = s_next
        d_register = d_next
        m_register = m_next
        converged_seen = converged_next
        cycle += 1

        if converged_seen or f_row >= last_row:
            break

    if w_register is not None:
        memory[w_register["symbol"]] = w_register["index"]
    symbols = [lists[g][memory[g]][0] for g in range(SYMBOLS)]
    if stop is not None and not any(syndrome):
        return Result(symbols, True, stop[0], flips, stop)
    return Result(symbols, False, cap, flips, (cap, rows - 1))


# throughput

def engine_busy_cycles(iterations, lanes=LANES):
    return 2 * BEATS + (SYMBOLS // lanes) * iterations


def early_stop_cycles(result, latency=5, lanes=LANES):
    """Estimate for a converged codeword whose unload starts latency cycles
    after the M cycle of the row whose flip zeroed the syndromes. The engine's
    own figure depends on when its registered convergence flag starts the unload."""
    if not result.converged or result.iterations == 0:
        return engine_busy_cycles(result.iterations, lanes)
    iteration, row = result.stop
    return BEATS + (SYMBOLS // lanes) * (iteration - 1) + row + latency + BEATS


def schedule(busy, engines=8, phase=BEATS):
    """Accept and return times of codewords with the given engine busy cycles,
    dispatched round robin and returned in arrival order, with sr_valid and
    pl_ready held high. Returns (first beat accepted, last beat returned)."""
    accepted = []
    returned = []
    for n, cycles in enumerate(busy):
        start = accepted[-1] + phase if accepted else 0
        if n >= engines:
            start = max(start, returned[n - engines])
        unload = max(start + cycles - phase, returned[-1] if returned else 0)
        accepted.append(start)
        returned.append(unload + phase)
    return accepted, returned


def codeword_interval(busy, engines=8, phase=BEATS):
    if len(busy) < 2:
        return None
    accepted, _ = schedule(busy, engines, phase)
    return (accepted[-1] - accepted[0]) / (len(busy) - 1)


def steady_interval(pattern, engines=8, lanes=LANES, repeats=64):
    """Codeword interval once a repeating pattern of iteration counts has
    settled, measured over whole rounds of the engines."""
    counts = list(pattern) * repeats
    accepted, _ = schedule([engine_busy_cycles(n, lanes) for n in counts], engines)
    period = len(pattern) * engines // math.gcd(len(pattern), engines)
    window = period * (len(counts) // period // 2)
    return (accepted[-1] - accepted[-1 - window]) / window


# framing

def undecoded(reads):
    result = Result([hard_decision(read) for read in reads], False, 0, [], (0, -1))
    result.framing = True
    return result


def decode(table, reads, threshold, cap):
    return decode_sequential(table, candidate_lists(reads), threshold, cap)


# case files

def beat_words(reads):
    words = []
    for row in range(BEATS):
        data = 0
        for lane in range(BEAT_SYMBOLS):
            data |= reads[BEAT_SYMBOLS * row + lane] << (12 * lane)
        words.append(data | (1 << 96 if row == BEATS - 1 else 0))
    return words


def payload_words(symbols):
    words = []
    for row in range(BEATS):
        words.append(sum(symbols[BEAT_SYMBOLS * row + lane] << (4 * lane) for lane in range(BEAT_SYMBOLS)))
    return words


def write_case(directory, table, threshold, cap, codewords, results):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "config.hex"), "w") as out:
        for b in range(COLUMNS):
            out.write("%08x\n%08x\n" % (table.shift_word(b), table.coef_word(b)))
        out.write("%08x\n%08x\n" % (threshold, cap))
    with open(os.path.join(directory, "meta.hex"), "w") as out:
        out.write("%08x\n%08x\n" % (len(codewords), max(result.iterations for result in results)))
    with open(os.path.join(directory, "reads.hex"), "w") as out:
        for reads in codewords:
            out.writelines("%025x\n" % word for word in beat_words(reads))
    with open(os.path.join(directory, "payload.hex"), "w") as out:
        for result in results:
            out.writelines("%08x\n" % word for word in payload_words(result.symbols))
    with open(os.path.join(directory, "status.hex"), "w") as out:
        out.writelines("%02x\n" % result.status for result in results)


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]


def read_case(directory):
    config = read_hex(os.path.join(directory, "config.hex"))
    shifts = [[(config[2 * b] >> (8 * j)) & 0x3F for b in range(COLUMNS)] for j in range(BLOCK_ROWS)]
    coefs = [[(config[2 * b + 1] >> (4 * j)) & 0xF for b in range(COLUMNS)] for j in range(BLOCK_ROWS)]
    meta = read_hex(os.path.join(directory, "meta.hex"))
    beats = read_hex(os.path.join(directory, "reads.hex"))
    codewords = []
    for n in range(meta[0]):
        reads = []
        for row in range(BEATS):
            word = beats[BEATS * n + row]
            if (word >> 96) != (row == BEATS - 1):
                raise ValueError("%s: sr_last wrong on codeword %d beat %d" % (directory, n, row + 1))
            reads.extend((word >> (12 * lane)) & 0xFFF for lane in range(BEAT_SYMBOLS))
        codewords.append(reads)
    return CodeTable(shifts, coefs), config[64], config[65], meta, codewords


def check_case(directory, lanes=LANES):
    table, threshold, cap, meta, codewords = read_case(directory)
    payload = read_hex(os.path.join(directory, "payload.hex"))
    status = read_hex(os.path.join(directory, "status.hex"))
    errors = []
    if len(payload) != BEATS * meta[0] or len(status) != meta[0]:
        errors.append("%s: file lengths do not match meta.hex" % directory)
        return errors
    largest = 0
    for n, reads in enumerate(codewords):
        lists = candidate_lists(reads)
        result = decode_sequential(table, lists, threshold, cap, lanes)
        if decode_pipelined(table, lists, threshold, cap, lanes=lanes).key() != result.key():
            errors.append("%s: codeword %d, pipelined and sequential decoders differ" % (directory, n))
        if payload_words(result.symbols) != payload[BEATS * n:BEATS * (n + 1)]:
            errors.append("%s: codeword %d, payload differs" % (directory, n))
        if result.status != status[n]:
            errors.append("%s: codeword %d, status %02x expected %02x" % (directory, n, status[n], result.status))
        largest = max(largest, result.iterations)
    if largest != meta[1]:
        errors.append("%s: largest iteration count %d, meta.hex says %d" % (directory, largest, meta[1]))
    return errors


# self test

def selftest():
    from qc_code import TestCode, boundary_pairs, boundary_reads, channel, forward_case

    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    # field
    expect(GF_EXP[15] == 1 and GF_EXP[4] == 0x3, "gf(16) polynomial")
    expect(all(GF_MUL[a][GF_INV[a]] == 1 for a in range(1, 16)), "gf(16) inverse")

    # list generator ties
    expect(candidate_list(soft_read(5, [0, 0, 0, 0])) == [(5, 0), (0, 0), (1, 0), (2, 0)], "all magnitudes zero, hard 5")
    expect(candidate_list(soft_read(1, [0, 0, 0, 0])) == [(1, 0), (0, 0), (2, 0), (3, 0)], "all magnitudes zero, hard 1")
    expect(candidate_list(soft_read(10, [0, 3, 3, 3])) == [(10, 0), (11, 0), (2, 3), (3, 3)], "one magnitude-0 bit")
    expect(candidate_list(soft_read(0, [2, 1, 3, 1])) == [(0, 0), (2, 1), (8, 1), (1, 2)], "cost ties")
    expect(candidate_list(soft_read(15, [3, 3, 3, 3])) == [(15, 0), (7, 3), (11, 3), (13, 3)], "all magnitudes three")
    expect(list_word([(10, 0), (11, 0), (2, 3), (3, 3)]) == 0x33320B0A, "list word packing")
    expect(undecoded([soft_read(9, [1, 2, 3, 0])] * SYMBOLS).status == 0x40, "framing status")

    # forward case
    table, reads = forward_case()
    lists = candidate_lists(reads)
    sequential = decode_sequential(table, lists, THRESHOLD_RESET, CAP_RESET)
    pipelined = decode_pipelined(table, lists, THRESHOLD_RESET, CAP_RESET)
    masked = decode_pipelined(table, lists, THRESHOLD_RESET, CAP_RESET, fault="mask")
    expect(sequential.converged and sequential.iterations == 1, "forward case converges in one iteration")
    expect(pipelined.key() == sequential.key(), "forward case, pipelined decoder")
    expect(masked.converged and masked.iterations == 2, "forward case with masking takes two iterations")

    # decoders agree on the stress code
    code = TestCode(101, partner_rich=True)
    expect(code.table.four_cycles() == 0, "stress code has no 4-cycle")
    rng = np.random.default_rng(102)
    compared = 0
    boundary_flips = 0
    rows = SYMBOLS // LANES
    for sigma in (0.34, 0.37, 0.40, 0.43):
        for threshold, cap in ((8, 20), (4, 12), (12, 6)):
            for _ in range(4):
                word = code.encode(rng)
                lists = candidate_lists(channel(rng, word, sigma))
                a = decode_sequential(code.table, lists, threshold, cap)
                b = decode_pipelined(code.table, lists, threshold, cap)
                expect(a.key() == b.key(), "sequential and pipelined differ at sigma %.2f T %d" % (sigma, threshold))
                committed = set((f[0], f[1]) for f in a.flips)
                boundary_flips += sum(1 for f in a.flips if f[1] % LANES == 7
                                      and (f[0] + (f[1] == rows - 1), (f[1] + 1) % rows) in committed)
                compared += 1
    expect(boundary_flips > 0, "no flip pair across a block column boundary was exercised")

    # boundary pairs catch each fault
    pairs = [pair for pair in boundary_pairs(code.table) if pair[2] >= CIRCULANT]
    for kind, faults in (("variant", ("mask", "stale")), ("forward", ("no_forward",))):
        reads, _ = boundary_reads(code.encode(rng), code.table, [pair for pair in pairs if pair[0] == kind], rng, 12)
        lists = candidate_lists(reads)
        a = decode_sequential(code.table, lists, 12, CAP_RESET)
        b = decode_pipelined(code.table, lists, 12, CAP_RESET)
        expect(a.converged and a.iterations == 1 and a.key() == b.key(), "%s pairs, pipelined decoder" % kind)
        for fault in faults:
            c = decode_pipelined(code.table, lists, 12, CAP_RESET, fault=fault)
            expect(c.iterations > 1, "%s pairs do not catch the %s fault" % (kind, fault))
        compared += 1

    # four lanes
    for sigma in (0.37, 0.40):
        for _ in range(3):
            word = code.encode(rng)
            lists = candidate_lists(channel(rng, word, sigma))
            a = decode_sequential(code.table, lists, THRESHOLD_RESET, CAP_RESET, lanes=4)
            b = decode_pipelined(code.table, lists, THRESHOLD_RESET, CAP_RESET, lanes=4)
            expect(a.key() == b.key(), "sequential and pipelined differ at four lanes, sigma %.2f" % sigma)
            compared += 1

    # throughput
    expect(engine_busy_cycles(6) == 2048, "busy cycles at six iterations")
    expect(steady_interval([6]) == 256, "interval at six iterations")
    expect(steady_interval([7, 5]) == 288, "interval for 7 and 5")
    expect(steady_interval([4, 8]) == 320, "interval for 4 and 8")
    expect(steady_interval([20, 6, 6, 6, 6, 6, 6, 6]) == 704, "interval with one capped codeword in eight")
    expect(steady_interval([6], lanes=4) == 448, "interval at six iterations and four lanes")

    for message in failures:
        print("FAIL", message)
    print("selftest: %d codewords compared, %d flip pairs across a boundary, %d failures"
          % (compared, boundary_flips, len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--check", nargs="*", metavar="DIR", help="decode case directories again and compare")
    parser.add_argument("--trace", nargs=2, metavar=("DIR", "N"), help="print the flips of codeword N of a case")
    parser.add_argument("--lanes", type=int, choices=(8, 4), default=LANES, help="engine lane count (default 8)")
    args = parser.parse_args()

    ok = True
    if args.selftest:
        ok = selftest() and ok
    if args.check:
        for directory in args.check:
            errors = check_case(directory, args.lanes)
            for error in errors:
                print("FAIL", error)
            print("%s: %s" % (directory, "ok" if not errors else "%d errors" % len(errors)))
            ok = ok and not errors
    if args.trace:
        table, threshold, cap, _, codewords = read_case(args.trace[0])
        trace = []
        result = decode_pipelined(table, candidate_lists(codewords[int(args.trace[1])]), threshold, cap,
                                  trace=trace, lanes=args.lanes)
        print("cycle iteration row lane index")
        for flip in trace:
            print("%5d %9d %3d %4d %5d" % flip)
        print("status %02x" % result.status)
    if not (args.selftest or args.check or args.trace):
        parser.print_help()
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
