#!/usr/bin/env python3
"""Writes the decoder test cases into tests/cases/, one directory a set."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ldpc_model import (CAP_RESET, CIRCULANT, COLUMNS, GF_MUL, LANES, SYMBOLS, THRESHOLD_RESET,
                        candidate_lists, check_case, hard_decision,
                        codeword_interval, decode_pipelined, decode_sequential, early_stop_cycles,
                        engine_busy_cycles, soft_read, steady_interval, write_case)
from qc_code import TestCode, boundary_pairs, channel, clean_reads, forward_case

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

MAIN_SEED = 1
SECOND_SEED = 2

# noise levels (deviation of the +-1 bit values)
LOW = 0.30
MEDIUM = 0.34
HIGH = 0.37
SEVERE = 0.40


class CaseSet:
    def __init__(self, name, code, threshold, cap, table=None):
        self.lanes = LANES
        self.name = name
        self.code = code
        self.table = table or code.table
        self.threshold = threshold
        self.cap = cap
        self.codewords = []
        self.results = []

    def decode(self, reads):
        lists = candidate_lists(reads)
        result = decode_sequential(self.table, lists, self.threshold, self.cap, self.lanes)
        pipelined = decode_pipelined(self.table, lists, self.threshold, self.cap, lanes=self.lanes)
        if pipelined.key() != result.key():
            raise RuntimeError("%s: pipelined and sequential decoders differ" % self.name)
        return result

    def add(self, reads):
        self.codewords.append(reads)
        self.results.append(self.decode(reads))

    def write(self, root):
        write_case(os.path.join(root, self.name), self.table, self.threshold, self.cap,
                   self.codewords, self.results)


def draw(code, rng, sigma, threshold, cap, step=0.3):
    word = code.encode(rng)
    reads = channel(rng, word, sigma, step)
    lists = candidate_lists(reads)
    return reads, decode_sequential(code.table, lists, threshold, cap, LANES)


def outcome(result):
    return result.iterations if result.converged else "cap"


def fill_bins(case, rng, sigmas, bins, limit=4000):
    """Draws codewords until every bin of outcomes holds its count, then
    returns them in a seeded random order."""
    chosen = []
    wanted = dict(bins)

    # without a cap bin, a draw can be dropped once it passes the largest count
    screen = case.cap if "cap" in bins else min(case.cap, max(bins))
    for attempt in range(limit):
        if not any(wanted.values()):
            break
        reads, result = draw(case.code, rng, sigmas[attempt % len(sigmas)], case.threshold, screen)
        key = outcome(result) if result.converged or screen == case.cap else None
        if wanted.get(key, 0) > 0:
            wanted[key] -= 1
            chosen.append((reads, result))
    if any(wanted.values()):
        raise RuntimeError("%s: bins not filled, still wanted %s" % (case.name, wanted))
    return [chosen[n] for n in rng.permutation(len(chosen))]


def ordinary(case, rng, count):
    sigmas = (LOW, MEDIUM, HIGH)
    attempt = 0
    while len(case.codewords) < count:
        reads, result = draw(case.code, rng, sigmas[attempt % len(sigmas)], case.threshold, case.cap)
        attempt += 1
        if result.converged:
            case.add(reads)


# sets

def workload(main):
    case = CaseSet("workload", main, THRESHOLD_RESET, 6)
    rng = np.random.default_rng(1001)
    bins = {1: 3, 2: 6, 3: 6, 4: 5, 5: 2, 6: 2, "cap": 8}
    for reads, _ in fill_bins(case, rng, (HIGH, SEVERE), bins):
        case.add(reads)
    return case


def mean_six(main):
    case = CaseSet("mean_six", main, THRESHOLD_RESET, CAP_RESET)
    rng = np.random.default_rng(1002)
    picked = fill_bins(case, rng, (SEVERE,), {5: 12, 7: 12})
    fives = [item for item in picked if item[1].iterations == 5]
    sevens = [item for item in picked if item[1].iterations == 7]
    for five, seven in zip(fives, sevens):
        case.add(five[0])
        case.add(seven[0])
    return case


def cap(main):
    case = CaseSet("cap", main, THRESHOLD_RESET, 3)
    rng = np.random.default_rng(1003)
    for reads, _ in fill_bins(case, rng, (HIGH, SEVERE), {"cap": 8}):
        case.add(reads)
    return case


def reconfig(name, code, threshold, cap_value, seed):
    case = CaseSet(name, code, threshold, cap_value)
    rng = np.random.default_rng(seed)
    bins = {2: 2, 3: 2, 4: 1, 5: 1, "cap": 2}
    for reads, _ in fill_bins(case, rng, (HIGH, SEVERE), bins):
        case.add(reads)
    return case


def forward():
    table, reads = forward_case()
    case = CaseSet("forward", None, THRESHOLD_RESET, CAP_RESET, table)
    case.add(reads)
    result = case.results[0]
    if not (result.converged and result.iterations == 1):
        raise RuntimeError("forward: the case does not converge in one iteration")
    return case


def list_zero(main):
    case = CaseSet("list_zero", main, THRESHOLD_RESET, CAP_RESET)
    rng = np.random.default_rng(1004)
    table = main.table

    # all magnitudes zero
    word = main.encode(rng)
    reads = [soft_read(int(value), [0] * 4) for value in word]
    # one or two errors for each lane and rank, because the list generator has
    # one symbol unit a lane and only the chosen entry reaches the payload
    touched = set()
    rank_counts = {}
    for limit in (1, 2):
        for symbol in rng.permutation(SYMBOLS):
            checks = {check for check, _ in table.edges[symbol]}
            if checks & touched:
                continue
            right = int(word[symbol])
            choices = []
            for hard in rng.permutation(16):
                others = [value for value in range(16) if value != hard][:3]
                if hard != right and right in others:
                    key = (int(symbol) % LANES, others.index(right) + 1)
                    if rank_counts.get(key, 0) < limit:
                        choices.append((int(hard), key))
            if not choices:
                continue
            hard, key = min(choices, key=lambda choice: -choice[1][1])
            rank_counts[key] = rank_counts.get(key, 0) + 1
            reads[symbol] = soft_read(hard, [0] * 4)
            touched |= checks
    if len(rank_counts) != 3 * LANES:
        raise RuntimeError("list_zero: only %d of the lane and rank pairs placed" % len(rank_counts))
    case.add(reads)

    # three more errors, right symbol unlisted
    unlisted = list(reads)
    placed = 0
    for symbol in rng.permutation(SYMBOLS):
        checks = {check for check, _ in table.edges[symbol]}
        if checks & touched or int(word[symbol]) < 4:
            continue
        unlisted[symbol] = soft_read(int(word[symbol]) ^ 8 if int(word[symbol]) >= 8 else 15, [0] * 4)
        touched |= checks
        placed += 1
        if placed == 3:
            break
    case.add(unlisted)

    # every sorted magnitude pattern with the right symbol at every rank it can
    # take, in every lane. At most 40 errors a codeword, because denser errors
    # make wrong flips on clean symbols at T = 8
    patterns = [(a, b, c, d) for a in range(4) for b in range(a, 4) for c in range(b, 4) for d in range(c, 4)]
    wanted = {(lane, pattern, rank) for lane in range(LANES) for pattern in patterns for rank in (1, 2, 3)}
    for _ in range(40):
        if not wanted:
            break
        word = main.encode(rng)
        reads = clean_reads(word)
        touched = set()
        rows = set()
        for symbol in rng.permutation(SYMBOLS):
            symbol = int(symbol)
            checks = {check for check, _ in table.edges[symbol]}
            if len(rows) == 40:
                break
            if checks & touched or symbol // LANES in rows:
                continue
            right = int(word[symbol])
            open_keys = [key for key in wanted if key[0] == symbol % LANES]
            for n in rng.permutation(len(open_keys)):
                _, pattern, rank = open_keys[n]
                magnitudes = [int(value) for value in rng.permutation(pattern)]
                found = [hard for hard in range(16) if hard != right
                         and candidate_lists([soft_read(hard, magnitudes)])[0][rank][0] == right]
                if found:
                    reads[symbol] = soft_read(found[int(rng.integers(len(found)))], magnitudes)
                    wanted.discard(open_keys[n])
                    touched |= checks
                    rows.add(symbol // LANES)
                    break
        case.add(reads)
    if wanted:
        raise RuntimeError("list_zero: %d lane, pattern and rank cases not placed" % len(wanted))

    # no errors
    case.add(clean_reads(main.encode(rng), 0))

    # coarse reads
    for sigma in (LOW, MEDIUM, HIGH, MEDIUM, HIGH):
        reads, _ = draw(main, rng, sigma, case.threshold, case.cap, step=0.6)
        case.add(reads)
    return case


def boundary(main):
    """Error pairs across block column boundaries at T = 12. The second error of
    each pair reaches the threshold only with the first one's flip, so a
    missing variant or forward costs an iteration. Codeword n goes to engine
    n mod 8 when the set follows a core reset, and each engine's codewords
    hold every variant pair of the code between them, one pair at each
    boundary of a codeword, with forward pairs at the boundaries left over."""
    case = CaseSet("boundary", main, 12, 4)
    rng = np.random.default_rng(1013)
    table = main.table
    pairs = boundary_pairs(table, LANES)
    wrap = [pair for pair in pairs if pair[0] == "variant" and pair[2] < CIRCULANT]
    pairs = [pair for pair in pairs if pair[2] >= CIRCULANT]
    by_column = {}
    for pair in pairs:
        by_column.setdefault(pair[2] // CIRCULANT, []).append(pair)
    words = [[] for _ in range(8)]
    for engine in range(8):
        open_variant = {pair for pair in pairs if pair[0] == "variant"}
        open_forward = {pair for pair in pairs if pair[0] == "forward"}
        while open_variant and len(words[engine]) < 40:
            word = main.encode(rng)
            reads = clean_reads(word)
            used_checks = set()
            used_rows = set()
            placed = []
            columns = sorted(rng.permutation(COLUMNS),
                             key=lambda column: -sum(1 for pair in by_column.get(int(column), []) if pair in open_variant))
            for column in columns:
                group = by_column.get(int(column), [])
                order = [group[n] for n in rng.permutation(len(group))]
                order.sort(key=lambda pair: (pair not in open_variant, pair not in open_forward, pair[0] != "variant"))
                for pair in order:
                    checks = {check for symbol in pair[1:] for check, _ in table.edges[symbol]}
                    rows = {pair[1] // LANES, pair[2] // LANES}
                    if checks & used_checks or rows & used_rows:
                        continue
                    if not place_pair(rng, word, table, reads, pair):
                        continue
                    used_checks |= checks
                    used_rows |= rows
                    placed.append(pair)
                    open_variant.discard(pair)
                    open_forward.discard(pair)
                    break
            words[engine].append((reads, placed))
        if open_variant:
            raise RuntimeError("boundary: engine %d misses %d variant pairs" % (engine, len(open_variant)))

    # engines that finished early repeat their own codewords, to keep codeword n on engine n mod 8
    rounds = max(len(group) for group in words)
    for group in words:
        group.extend(group[:rounds - len(group)])

    # a pair across the wrap from row 255 to row 0 needs a second iteration,
    # which would hide a late forward elsewhere, so it goes alone
    for engine in range(8):
        word = main.encode(rng)
        reads = clean_reads(word)
        pair = wrap[engine % len(wrap)]
        if not place_pair(rng, word, table, reads, pair):
            raise RuntimeError("boundary: wrap pair %s not placed" % (pair,))
        words[engine].append((reads, [pair]))
    rounds += 1
    case.faults = []
    for round_number in range(rounds):
        for engine in range(8):
            reads, placed = words[engine][round_number]
            case.add(reads)
            result = case.results[-1]
            iterations = 2 if any(pair[2] < CIRCULANT for pair in placed) else 1
            if not (result.converged and result.iterations == iterations):
                raise RuntimeError("boundary: codeword %d took %d iterations" % (len(case.results) - 1, result.iterations))
            lists = candidate_lists(reads)
            counts = {fault: decode_pipelined(table, lists, case.threshold, case.cap, fault=fault,
                                              lanes=LANES).iterations
                      for fault in ("mask", "stale", "no_forward")}
            kinds = sum(1 for pair in placed if pair[0] == "variant")
            faults = (("mask", "stale") if kinds else ()) + (("no_forward",) if kinds < len(placed) else ())
            if any(counts[fault] <= iterations for fault in faults):
                raise RuntimeError("boundary: codeword %d does not catch %s: %s %d" % (len(case.results) - 1, faults, counts, iterations))
            case.faults.append((len(case.results) - 1, kinds, len(placed) - kinds, iterations, counts))
    return case


def single_error(rng, right, magnitude, rank):
    """Soft read of one symbol with one wrong bit of the given magnitude, whose
    right symbol is candidate rank of the list at the cost of that magnitude.
    Magnitude-0 bits among the others push the right symbol down the list."""
    for _ in range(200):
        wrong_bit = int(rng.integers(4))
        magnitudes = [int(value) for value in rng.choice((2, 3), size=4)]
        magnitudes[wrong_bit] = magnitude
        if rank > 1:
            others = [bit for bit in range(4) if bit != wrong_bit]
            for bit in rng.permutation(others)[:int(rng.integers(1, 3))]:
                magnitudes[int(bit)] = int(rng.choice((0, 1)))
        read = soft_read(right ^ (1 << wrong_bit), magnitudes)
        entries = candidate_lists([read])[0]
        if entries[rank] == (right, magnitude):
            return read
    return None


def exact_threshold(main):
    """Isolated errors whose right symbol costs 1, at T = 15, so every fix has a
    gain of exactly T and anything that takes 4 from it leaves the codeword
    unconverged at the cap of 1. Codeword n goes to engine n mod 8 when the set
    follows a core reset. Each engine's codewords are chosen so that every
    check of every block row is read by a fix with each syndrome bit at 0 and
    at 1."""
    case = CaseSet("threshold", main, 15, 1)
    rng = np.random.default_rng(1014)
    table = main.table
    rounds = 5
    words = [[None] * rounds for _ in range(8)]
    case.coverage = []
    for engine in range(8):
        wanted = {(check, bit, value) for check in range(256) for bit in range(4) for value in (0, 1)}
        for round_number in range(rounds):
            word = main.encode(rng)
            reads = clean_reads(word)
            used_checks = set()
            used_rows = set()
            for symbol in rng.permutation(SYMBOLS):
                symbol = int(symbol)
                checks = [check for check, _ in table.edges[symbol]]
                if used_checks & set(checks) or symbol // LANES in used_rows:
                    continue
                right = int(word[symbol])
                rank = 1 + len(used_rows) % 3
                read = single_error(rng, right, 1, rank)
                if read is None:
                    continue
                delta = right ^ hard_decision(read)
                seen = {(check, bit, (GF_MUL[coef][delta] >> bit) & 1)
                        for check, coef in table.edges[symbol] for bit in range(4)}
                if not seen & wanted and len(used_rows) % 4:
                    continue
                wanted -= seen
                reads[symbol] = read
                used_checks |= set(checks)
                used_rows.add(symbol // LANES)
            words[engine][round_number] = reads
        case.coverage.append(2048 - len(wanted))
    for round_number in range(rounds):
        for engine in range(8):
            case.add(words[engine][round_number])
            result = case.results[-1]
            if not (result.converged and result.iterations == 1):
                raise RuntimeError("threshold: codeword %d does not converge in one iteration" % (len(case.results) - 1))
    return case


def place_pair(rng, word, table, reads, pair):
    """Errors on both symbols of a boundary pair. The first symbol's right value
    costs 0 and the second's costs 1, each at a candidate rank drawn from 1 to 3,
    and the two errors must not cancel in their shared check."""
    _, first, second = pair
    shared = (dict(table.edges[first]).keys() & dict(table.edges[second]).keys()).pop()
    for _ in range(50):
        first_read = single_error(rng, int(word[first]), 0, int(rng.integers(1, 4)))
        second_read = single_error(rng, int(word[second]), 1, int(rng.integers(1, 4)))
        if first_read is None or second_read is None:
            continue
        first_term = GF_MUL[dict(table.edges[first])[shared]][int(word[first]) ^ hard_decision(first_read)]
        second_term = GF_MUL[dict(table.edges[second])[shared]][int(word[second]) ^ hard_decision(second_read)]
        if first_term != second_term:
            reads[first] = first_read
            reads[second] = second_read
            return True
    return False


def fix_read(rng, right, cost, rank=None, cheap_ahead=False):
    """Soft read of one isolated error whose fix costs cost, at the given rank
    of the list or at any rank that the magnitudes allow. With cheap_ahead the
    candidate just ahead of the right symbol costs 0."""
    for _ in range(20):
        for choice in ([rank] if rank else rng.permutation((1, 2, 3))):
            read = single_error(rng, right, cost, int(choice))
            if read is None:
                continue
            if cheap_ahead and candidate_lists([read])[0][int(choice) - 1][1] != 0:
                continue
            return read
    return None


# gains of the lower and the higher lane of a pair in one row. Together they
# take every single-bit fault of either lane comparator of ldpc_engine_pick
# to a different winner
PICK_GAINS = ((14, 15), (14, 13), (16, 16), (13, 13), (13, 14), (13, 16))


def pick(main):
    """Rows with two qualified lanes at T = 12 and a cap of 1, so the lane that
    loses the row stays wrong in the payload. Codeword n goes to engine n mod 8
    when the set follows a core reset. Each engine gets every lane pair at
    each gain pair of PICK_GAINS, and at every variant pair of the code (lane
    and block row of the partner) a second qualified lane in the partner row,
    once above and once below the lane that needs the variant."""
    case = CaseSet("pick", main, 12, 1)
    rng = np.random.default_rng(1015)
    table = main.table

    variant_pairs = {}
    for kind, first, second in boundary_pairs(table, LANES):
        if kind != "variant" or second < CIRCULANT:
            continue
        shared = dict(table.edges[first]).keys() & dict(table.edges[second]).keys()
        if len(shared) == 1:
            block_row = shared.pop() // CIRCULANT
            variant_pairs.setdefault((second % LANES, block_row), []).append((first, second))

    words = []
    for engine in range(8):
        items = [("pick", low, high, gains) for low in range(LANES) for high in range(low + 1, LANES)
                 for gains in PICK_GAINS]
        items += [("variant", key, second_wins) for key in sorted(variant_pairs) for second_wins in (True, False)]
        items = [items[n] for n in rng.permutation(len(items))]
        engine_words = []
        for _ in range(100):
            if not items:
                break
            reads, placed, winners, losers = place_items(rng, main, table, items, variant_pairs)
            if not placed:
                raise RuntimeError("pick: engine %d has %d items that do not fit" % (engine, len(items)))
            result = case.decode(reads)
            flipped = {LANES * row + lane for _, row, lane, _ in result.flips}
            if result.converged or flipped != winners or flipped & losers:
                continue
            items = [item for item in items if item not in placed]
            engine_words.append(reads)
        if items:
            raise RuntimeError("pick: engine %d has %d items left" % (engine, len(items)))
        words.append(engine_words)

    rounds = max(len(group) for group in words)
    for group in words:
        group.extend(group[:rounds - len(group)])
    for round_number in range(rounds):
        for engine in range(8):
            case.add(words[engine][round_number])
    return case


def place_items(rng, main, table, items, variant_pairs):
    """Clean reads of a fresh codeword with as many items as fit, every error
    isolated from the others in its checks and every item in rows of its own.
    Returns the reads, the items placed and the symbols that must flip and
    must not flip in iteration 1."""
    word = main.encode(rng)
    reads = clean_reads(word)
    used_checks = set()
    used_rows = set()
    placed = []
    winners = set()
    losers = set()

    def free(symbols):
        checks = {check for symbol in symbols for check, _ in table.edges[symbol]}
        if len(checks) != 4 * len(symbols) or checks & used_checks:
            return None
        return checks

    for item in items:
        if item[0] == "pick":
            _, low, high, gains = item
            for row in rng.permutation(SYMBOLS // LANES):
                row = int(row)
                symbols = (LANES * row + low, LANES * row + high)
                checks = free(symbols)
                if row in used_rows or checks is None:
                    continue
                new = [fix_read(rng, int(word[symbol]), 16 - gain) for symbol, gain in zip(symbols, gains)]
                if None in new:
                    continue
                for symbol, read in zip(symbols, new):
                    reads[symbol] = read
                used_checks |= checks
                used_rows.add(row)
                placed.append(item)
                winner = 0 if gains[0] >= gains[1] else 1
                winners.add(symbols[winner])
                losers.add(symbols[1 - winner])
                break
        else:
            _, key, second_wins = item
            options = variant_pairs[key]
            for n in rng.permutation(len(options)):
                first, second = options[int(n)]
                rows = {first // LANES, second // LANES}
                checks = {check for symbol in (first, second) for check, _ in table.edges[symbol]}
                if rows & used_rows or checks & used_checks:
                    continue
                rival = None
                for lane in rng.permutation(LANES):
                    other = second - second % LANES + int(lane)
                    other_checks = {check for check, _ in table.edges[other]}
                    if other != second and not other_checks & (checks | used_checks):
                        rival = other
                        checks |= other_checks
                        break
                if rival is None:
                    continue
                new = variant_reads(rng, word, table, first, second, second_wins)
                rival_read = fix_read(rng, int(word[rival]), 2 if second_wins else 1)
                if new is None or rival_read is None:
                    continue
                reads[first], reads[second] = new
                reads[rival] = rival_read
                used_checks |= checks
                used_rows |= rows
                placed.append(item)
                winners.add(first)
                winners.add(second if second_wins else rival)
                losers.add(rival if second_wins else second)
                break
    return reads, placed, winners, losers


def variant_reads(rng, word, table, first, second, second_wins):
    """Reads of a variant pair. The first error costs 0 (gain 12), and the two
    do not cancel in their shared check. The second costs 1 behind a candidate
    of cost 0 when it must win its row, and 2 at rank 1 when it must lose, so
    that a gain taken from the wrong alternative shows as 0 or as 29 to 31."""
    shared = (dict(table.edges[first]).keys() & dict(table.edges[second]).keys()).pop()
    for _ in range(50):
        first_read = fix_read(rng, int(word[first]), 0)
        if second_wins:
            second_read = fix_read(rng, int(word[second]), 1, 2, cheap_ahead=True)
        else:
            second_read = fix_read(rng, int(word[second]), 2, 1)
        if first_read is None or second_read is None:
            continue
        first_term = GF_MUL[dict(table.edges[first])[shared]][int(word[first]) ^ hard_decision(first_read)]
        second_term = GF_MUL[dict(table.edges[second])[shared]][int(word[second]) ^ hard_decision(second_read)]
        if first_term != second_term:
            return first_read, second_read
    return None


def order(main):
    case = CaseSet("order", main, THRESHOLD_RESET, CAP_RESET)
    rng = np.random.default_rng(1005)
    fast = [(clean_reads(main.encode(rng)), None)] + fill_bins(case, rng, (LOW,), {1: 5})
    slow = fill_bins(case, rng, (SEVERE,), {"cap": 4, 7: 1, 8: 1})
    for quick, long in zip(fast, slow):
        case.add(long[0])
        case.add(quick[0])
    return case


def plain(name, main, seed, count):
    case = CaseSet(name, main, THRESHOLD_RESET, CAP_RESET)
    ordinary(case, np.random.default_rng(seed), count)
    return case


# Codewords of the late_stop run. LATE_SEED and an index give a draw of
# late_draw(). The indices were found by late_search() over indices 0 to
# 79,999 at SEVERE, T 8, with 8 lanes (about 26 minutes on one core, so CI
# does not run it): each draw converges with its last flip in iteration 6 at
# the row given. LATE_CASE2 is the first codeword of the nine of the second
# part of the run, LATE_STREAM the codewords of its third part.
LATE_SEED = 1016
LATE_CASE2 = (21341, 255)
LATE_STREAM = ((36720, 255), (3882, 251), (42742, 255), (6722, 252), (49403, 255), (1466, 253),
               (51796, 255), (28460, 254), (60151, 255), (7659, 251), (65872, 255), (17519, 252),
               (70152, 255), (5489, 253), (21341, 255), (32506, 254))
LATE_ROWS = tuple(range(8)) + tuple(range(248, 256))


def late_draw(main, index):
    rng = np.random.default_rng([LATE_SEED, index])
    word = main.encode(rng)
    return channel(rng, word, SEVERE)


def late_search(main, start, count, iteration=6, rows=range(251, 256)):
    """Indices of late_draw() whose last flip is in the given rows of the given
    iteration at T 8 (the search that found LATE_CASE2 and LATE_STREAM)."""
    hits = []
    for index in range(start, start + count):
        result = decode_sequential(main.table, candidate_lists(late_draw(main, index)), THRESHOLD_RESET,
                                   iteration, LANES)
        if result.converged and result.stop[0] == iteration and result.stop[1] in rows:
            hits.append((index, result.stop[1]))
    return hits


def late_stop(main):
    """Sets of the late_stop run, at T 8 with the main code.

    late_stop/full, cap 1: a codeword of random soft reads, which runs the one
    iteration and does not converge.

    late_stop/late, cap 20:
      0 to 15   a valid codeword read at magnitude 3 with one wrong bit of
                magnitude 1 in symbol 8r + 7, r in LATE_ROWS (0 to 7, then
                248 to 255), which makes one flip, in iteration 1 at row r,
                and converges (status 0x03)
      16        LATE_CASE2, last flip in iteration 6 at row 255 (status 0x0d)
      17 to 24  valid codewords read at magnitude 3 (converged at load)
      25 on     LATE_STREAM, last flip in iteration 6 at rows 251 to 255
    """
    rng = np.random.default_rng(1017)
    full = CaseSet("late_stop/full", main, THRESHOLD_RESET, 1)
    full.add([int(value) for value in rng.integers(0, 4096, size=SYMBOLS)])
    if full.results[0].converged or full.results[0].status != 0x02:
        raise RuntimeError("late_stop/full: the random codeword has status %02x" % full.results[0].status)

    late = CaseSet("late_stop/late", main, THRESHOLD_RESET, CAP_RESET)
    for row in LATE_ROWS:
        word = main.encode(rng)
        reads = clean_reads(word)
        symbol = LANES * row + LANES - 1
        bit = int(rng.integers(4))
        magnitudes = [3, 3, 3, 3]
        magnitudes[bit] = 1
        reads[symbol] = soft_read(int(word[symbol]) ^ (1 << bit), magnitudes)
        late.add(reads)
        result = late.results[-1]
        if ([flip[:3] for flip in result.flips] != [(1, row, LANES - 1)] or not result.converged
                or result.stop != (1, row) or result.symbols != [int(value) for value in word]):
            raise RuntimeError("late_stop: the single error at row %d gives flips %s" % (row, result.flips))

    def add_late(index, row):
        late.add(late_draw(main, index))
        result = late.results[-1]
        if not (result.converged and result.iterations == 6 and result.stop == (6, row)):
            raise RuntimeError("late_stop: draw %d stops at %s, converged %d, expected (6, %d)"
                               % (index, result.stop, result.converged, row))

    add_late(*LATE_CASE2)
    for _ in range(8):
        late.add(clean_reads(main.encode(rng)))
        if late.results[-1].status != 0x01:
            raise RuntimeError("late_stop: a clean codeword does not converge at load")
    for index, row in LATE_STREAM:
        add_late(index, row)
    return [full, late]


def generate(root):
    main = TestCode(MAIN_SEED)
    second = TestCode(SECOND_SEED)
    sets = [
        workload(main),
        mean_six(main),
        plain("stalls", main, 1006, 12),
        plain("resets", main, 1007, 16),
        cap(main),
        plain("framing", main, 1008, 12),
        reconfig("reconfig_a", main, THRESHOLD_RESET, 12, 1009),
        reconfig("reconfig_b", second, 6, 9, 1010),
        plain("apb_errors", main, 1011, 8),
        forward(),
        boundary(main),
        exact_threshold(main),
        pick(main),
        list_zero(main),
        plain("gap", main, 1012, 16),
        order(main),
    ] + late_stop(main)
    for case in sets:
        case.write(root)
        counts = [outcome(result) for result in case.results]
        print("%-11s %3d codewords  T %2d  cap %2d  %s" % (case.name, len(counts), case.threshold, case.cap,
                                                        " ".join(str(count) for count in counts)))
    return sets


def distribution(code, seed, sigma, threshold, cap, count, step=0.3):
    rng = np.random.default_rng(seed)
    histogram = {}
    right = 0
    for _ in range(count):
        word = code.encode(rng)
        reads = channel(rng, word, sigma, step)
        result = decode_sequential(code.table, candidate_lists(reads), threshold, cap, LANES)
        key = outcome(result)
        histogram[key] = histogram.get(key, 0) + 1
        right += result.symbols == [int(value) for value in word]
    converged = [key for key, number in histogram.items() for _ in range(number) if key != "cap"]
    return histogram, converged, right


def statistics(sets):
    main = TestCode(MAIN_SEED)
    print("code: rank %d, 4-cycles %d, boundaries with partner lanes %d"
          % (main.rank, main.table.four_cycles(), main.table.partner_boundaries()))

    print("\nthreshold sweep, 100 codewords each, cap 20: T, then converged and mean count at each level")
    for threshold in range(4, 13):
        line = []
        for n, sigma in enumerate((HIGH, SEVERE)):
            _, converged, _ = distribution(main, 3000 + n, sigma, threshold, CAP_RESET, 100)
            line.append("%3d %5.2f" % (len(converged), np.mean(converged) if converged else 0))
        print("T %2d   %s" % (threshold, "   ".join(line)))

    print("\ndistribution at T 8, cap 20, 200 codewords each")
    levels = [("%.2f" % sigma, sigma, 0.3) for sigma in (LOW, MEDIUM, HIGH, SEVERE)] + [("%.2f coarse" % MEDIUM, MEDIUM, 0.6)]
    for n, (name, sigma, step) in enumerate(levels):
        histogram, converged, right = distribution(main, 4000 + n, sigma, THRESHOLD_RESET, CAP_RESET, 200, step)
        keys = sorted((key for key in histogram if key != "cap")) + (["cap"] if "cap" in histogram else [])
        print("%-12s mean %.2f converged %3d right %3d  %s" % (name, np.mean(converged), len(converged), right,
              " ".join("%s:%d" % (key, histogram[key]) for key in keys)))

    table, reads = forward_case()
    lists = candidate_lists(reads)
    print("\nforward case")
    for fault in (None, "mask", "stale", "no_forward"):
        result = decode_pipelined(table, lists, THRESHOLD_RESET, CAP_RESET, fault=fault, lanes=LANES)
        print("%-10s converged %d iterations %d flips %s" % (fault or "plan", result.converged, result.iterations, result.flips))

    for case in sets:
        if case.name == "boundary":
            print("\nboundary set: codeword, variant pairs, forward pairs, iterations, iterations with each fault")
            for row in case.faults:
                print(row)
        if case.name == "threshold":
            print("\nthreshold set: check, bit and value conditions reached of 2048, by engine")
            print(case.coverage)

    print("\nintervals from the first accepted codeword to the last: full iterations, early stop")
    for case in sets:
        full = codeword_interval([engine_busy_cycles(result.iterations, LANES) for result in case.results])
        early = codeword_interval([early_stop_cycles(result, lanes=LANES) for result in case.results])
        if full is not None:
            print("%-11s %6.1f %6.1f" % (case.name, full, early))
    for pattern in ([6], [7, 5], [4, 8], [20] + [6] * 7):
        print("steady %-28s %6.1f" % (pattern, steady_interval(pattern, lanes=LANES)))


def main():
    global LANES

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES, help="output directory (default tests/cases)")
    parser.add_argument("--check", action="store_true", help="decode every written set again from its files")
    parser.add_argument("--stats", action="store_true", help="print the iteration distributions and threshold sweep")
    parser.add_argument("--lanes", type=int, choices=(8, 4), default=LANES, help="engine lane count (default 8)")
    parser.add_argument("--late-search", nargs=2, type=int, metavar=("START", "COUNT"),
                        help="print the late_stop draws in START to START + COUNT - 1 whose last flip is in "
                             "iteration 6, rows 251 to 255, and write no case")
    args = parser.parse_args()
    LANES = args.lanes

    if args.late_search:
        for index, row in late_search(TestCode(MAIN_SEED), *args.late_search):
            print("draw %d: last flip in iteration 6, row %d" % (index, row))
        return 0

    sets = generate(args.out)
    failures = 0
    if args.check:
        for case in sets:
            errors = check_case(os.path.join(args.out, case.name), LANES)
            for error in errors:
                print("FAIL", error)
            failures += len(errors)
        print("check: %d sets, %d failures" % (len(sets), failures))
    if args.stats:
        statistics(sets)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
