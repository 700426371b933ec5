#!/usr/bin/env python3
"""Writes the decoder test cases into tests/cases/, one directory a set."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ldpc_model import (CAP_RESET, LANES, SYMBOLS, THRESHOLD_RESET, candidate_lists, check_case,
                        codeword_interval, decode_pipelined, decode_sequential, early_stop_cycles,
                        engine_busy_cycles, soft_read, steady_interval, write_case)
from qc_code import TestCode, boundary_pairs, boundary_reads, channel, clean_reads, forward_case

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
    touched = set()
    rank_counts = [0, 0, 0, 0]
    for symbol in rng.permutation(SYMBOLS):
        checks = {check for check, _ in table.edges[symbol]}
        if checks & touched:
            continue
        right = int(word[symbol])
        wrong = [value for value in range(16) if value != right]
        hard = int(wrong[rng.integers(len(wrong))])
        others = [value for value in range(16) if value != hard][:3]
        if right not in others:
            continue
        rank = others.index(right) + 1
        if rank_counts[rank] >= 6:
            continue
        rank_counts[rank] += 1
        reads[symbol] = soft_read(hard, [0] * 4)
        touched |= checks
        if sum(rank_counts) == 18:
            break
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
    missing variant or forward costs an iteration."""
    case = CaseSet("boundary", main, 12, CAP_RESET)
    rng = np.random.default_rng(1013)
    pairs = boundary_pairs(main.table, LANES)
    groups = (
        ("variant", [pair for pair in pairs if pair[0] == "variant" and pair[2] >= 64], 1, ("mask", "stale")),
        ("forward", [pair for pair in pairs if pair[0] == "forward" and pair[2] >= 64], 1, ("no_forward",)),
        ("wrap", [pair for pair in pairs if pair[2] < 64], 2, ("mask", "stale")),
    )
    case.faults = []
    for name, candidates, iterations, faults in groups:
        for _ in range(3 if name != "wrap" else 1):
            reads, placed = boundary_reads(main.encode(rng), main.table, candidates, rng, 10, LANES)
            case.add(reads)
            result = case.results[-1]
            if not (result.converged and result.iterations == iterations):
                raise RuntimeError("boundary: %s codeword took %d iterations" % (name, result.iterations))
            lists = candidate_lists(reads)
            counts = {fault: decode_pipelined(main.table, lists, case.threshold, case.cap, fault=fault,
                                              lanes=LANES).iterations
                      for fault in ("mask", "stale", "no_forward")}
            if any(counts[fault] <= iterations for fault in faults):
                raise RuntimeError("boundary: %s codeword does not catch %s" % (name, faults))
            case.faults.append((name, len(placed), iterations, counts))
    return case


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
        list_zero(main),
        plain("gap", main, 1012, 16),
        order(main),
    ]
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
            print("\nboundary set: kind, pairs, iterations, iterations with each fault")
            for row in case.faults:
                print(row)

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
    args = parser.parse_args()
    LANES = args.lanes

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
