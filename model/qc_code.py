"""Quasi-cyclic test codes, their encoder and a soft-read channel."""

import numpy as np

from ldpc_model import (BLOCK_ROWS, CHECKS, CIRCULANT, COLUMNS, GF_INV_NP, GF_MUL, GF_MUL_NP, SYMBOLS,
                        CodeTable, soft_read)


def search_shifts(rng, fixed=None, partner_rich=False):
    """Shifts with no 4-cycle: for every pair of block rows the 32 shift
    differences must be distinct mod 64. fixed maps (j, b) to a shift.

    partner_rich draws each shift 49 to 63 above the one of the previous block
    column where it can, so that rows 8b+7 and 8b+8 share checks in most block
    rows."""
    fixed = fixed or {}
    for _ in range(1000):
        shifts = [[0] * COLUMNS for _ in range(BLOCK_ROWS)]
        used = {(j1, j2): set() for j1 in range(BLOCK_ROWS) for j2 in range(j1 + 1, BLOCK_ROWS)}
        ok = True
        for b in range(COLUMNS):
            for attempt in range(2000):
                if partner_rich and b > 0 and attempt < 1000:
                    column = [(shifts[j][b - 1] + int(rng.integers(49, 64))) % CIRCULANT for j in range(BLOCK_ROWS)]
                else:
                    column = [int(rng.integers(CIRCULANT)) for j in range(BLOCK_ROWS)]
                column = [fixed.get((j, b), column[j]) for j in range(BLOCK_ROWS)]
                deltas = {pair: (column[pair[0]] - column[pair[1]]) % CIRCULANT for pair in used}
                if all(deltas[pair] not in used[pair] for pair in used):
                    break
            else:
                ok = False
                break
            for pair in used:
                used[pair].add(deltas[pair])
            for j in range(BLOCK_ROWS):
                shifts[j][b] = column[j]
        if ok:
            return shifts
    raise RuntimeError("no 4-cycle-free shift table found")


def row_reduce(h):
    # pivots from the last column down, so parity lands at the end
    matrix = h.copy()
    pivots = []
    rank = 0
    for column in range(matrix.shape[1] - 1, -1, -1):
        rows = np.nonzero(matrix[rank:, column])[0]
        if rows.size == 0:
            continue
        pivot = rank + rows[0]
        if pivot != rank:
            matrix[[rank, pivot]] = matrix[[pivot, rank]]
        matrix[rank] = GF_MUL_NP[GF_INV_NP[matrix[rank, column]], matrix[rank]]
        others = np.nonzero(matrix[:, column])[0]
        others = others[others != rank]
        if others.size:
            matrix[others] ^= GF_MUL_NP[matrix[others, column][:, None], matrix[rank][None, :]]
        pivots.append(column)
        rank += 1
        if rank == matrix.shape[0]:
            break
    return matrix[:rank], pivots


class TestCode:
    def __init__(self, seed, fixed=None, partner_rich=False):
        rng = np.random.default_rng(seed)
        shifts = search_shifts(rng, fixed, partner_rich)

        # redraw the coefficients until H has full rank
        for _ in range(20):
            coefs = rng.integers(1, 16, size=(BLOCK_ROWS, COLUMNS)).tolist()
            self.table = CodeTable(shifts, coefs)
            reduced, pivots = row_reduce(self.table.matrix())
            if len(pivots) == CHECKS:
                break
        self.rank = len(pivots)
        self.parity = np.array(pivots)
        self.info = np.array(sorted(set(range(SYMBOLS)) - set(pivots)))
        self.generator = reduced[:, self.info]

    def encode(self, rng):
        word = np.zeros(SYMBOLS, dtype=np.uint8)
        data = rng.integers(0, 16, size=self.info.size).astype(np.uint8)
        word[self.info] = data
        word[self.parity] = np.bitwise_xor.reduce(GF_MUL_NP[self.generator, data[None, :]], axis=1)
        return word


def quantize(values, step):
    return np.minimum(3, (np.abs(values) / step).astype(np.int64))


def channel(rng, word, sigma, step=0.3):
    """Soft reads of a codeword sent as +-1 per bit with Gaussian noise of
    deviation sigma. The magnitude is |y| in units of step, clipped at 3."""
    bits = (word[:, None] >> np.arange(4)) & 1
    received = 1.0 - 2.0 * bits + sigma * rng.standard_normal(bits.shape)
    hard = (received < 0).astype(np.int64)
    magnitude = quantize(received, step)
    fields = hard << 2 | magnitude
    return [int(value) for value in (fields << (3 * np.arange(4))).sum(axis=1)]


def clean_reads(word, magnitude=3):
    return [soft_read(int(value), [magnitude] * 4) for value in word]


FORWARD_SEED = 59


def forward_case():
    """Shifts t(0,0) = 0 and t(0,1) = 56 put symbol 59 (row 7 lane 3) and
    symbol 67 (row 8 lane 3) in check 59. Both are read with one wrong bit of
    magnitude 1, so the right symbol is candidate 1 of each."""
    code = TestCode(FORWARD_SEED, fixed={(0, 0): 0, (0, 1): 56})
    word = code.encode(np.random.default_rng(FORWARD_SEED))
    reads = clean_reads(word)
    for symbol, bit in ((59, 0), (67, 2)):
        magnitudes = [3, 3, 3, 3]
        magnitudes[bit] = 1
        reads[symbol] = soft_read(int(word[symbol]) ^ (1 << bit), magnitudes)
    return code.table, reads


def boundary_pairs(table, lanes=8):
    """Symbol pairs across a block column boundary that share one check, as
    (kind, first symbol, second symbol). The first is in the row before the
    second in the iteration order. With the first row of block column b called
    row f, "variant" pairs (rows f-1 and f) need the scoring of row f with the
    flip of the row ahead, "forward" pairs (rows f-1 and f+1, or f-2 and f)
    need the forward into stage D. For b = 0 the first symbol is in the last
    row and the second in the next iteration."""
    pairs = []
    for b in range(COLUMNS):
        ahead = (b - 1) % COLUMNS
        last = CIRCULANT - lanes
        for first_offset, second_offset, kind in ((last, 0, "variant"), (last, lanes, "forward"),
                                                  (last - lanes, 0, "forward")):
            for j in range(BLOCK_ROWS):
                for p in range(lanes):
                    for lane in range(lanes):
                        first_check = (first_offset + p + table.shifts[j][ahead]) % CIRCULANT
                        if first_check == (second_offset + lane + table.shifts[j][b]) % CIRCULANT:
                            pairs.append((kind, CIRCULANT * ahead + first_offset + p, CIRCULANT * b + second_offset + lane))
    return pairs


def boundary_reads(word, table, pairs, rng, count, lanes=8):
    """Clean reads with up to count pairs of errors whose checks and rows do not
    meet. The first symbol of a pair is read with a wrong bit of magnitude 0
    (cost 0), the second with one of magnitude 1 (cost 1)."""
    reads = clean_reads(word)
    used_checks = set()
    used_rows = set()
    placed = []
    for n in rng.permutation(len(pairs)):
        kind, first, second = pairs[n]
        checks = {check for symbol in (first, second) for check, _ in table.edges[symbol]}
        rows = {first // lanes, second // lanes}
        if checks & used_checks or rows & used_rows:
            continue
        # the two errors must not cancel in the shared check
        first_bit = int(rng.integers(4))
        second_bit = int(rng.integers(4))
        shared = dict(table.edges[first]).keys() & dict(table.edges[second]).keys()
        check = shared.pop()
        first_term = GF_MUL[dict(table.edges[first])[check]][1 << first_bit]
        while GF_MUL[dict(table.edges[second])[check]][1 << second_bit] == first_term:
            second_bit = (second_bit + 1) % 4
        for symbol, bit, magnitude in ((first, first_bit, 0), (second, second_bit, 1)):
            magnitudes = [3, 3, 3, 3]
            magnitudes[bit] = magnitude
            reads[symbol] = soft_read(int(word[symbol]) ^ (1 << bit), magnitudes)
        used_checks |= checks
        used_rows |= rows
        placed.append(pairs[n])
        if len(placed) == count:
            break
    return reads, placed
