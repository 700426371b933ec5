Reference model
===============

The reference model (``model/ldpc_model.py``) decodes a codeword from its soft
reads, code table, threshold T and iteration cap, and gives the payload and
``pl_status`` that the block must return. It is bit-exact with the algorithm in
Specification, Decoding, and its pipelined decoder follows the engine schedule
in Specification, Pipeline and Forwarding cycle for cycle. The test cases in
``tests/cases/`` are written by ``model/gen_cases.py`` from the model, and the
testbench reads them with ``$readmemh``. The model runs on Python 3.11 with
numpy and nothing else.

Model
-----

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``candidate_list(read)``
     - The four (symbol, cost) entries of one 12-bit soft read
   * - ``list_word(entries)``
     - The 32-bit list as written into a candidate bank
   * - ``decode_sequential(table, lists, T, cap, lanes)``
     - Decoded symbols, converged bit, iteration count, every flip as
       (iteration, row, lane, candidate index) and the point where the
       syndromes became zero
   * - ``decode_pipelined(table, lists, T, cap, fault, trace, lanes)``
     - The same result from the engine's stage schedule
   * - ``undecoded(reads)``
     - Outcome of a codeword with a framing error (hard decisions, status 0x40)
   * - ``engine_busy_cycles(N, lanes)``
     - 256 x 2 + (2,048 / LANES) x N, the time an engine holds a codeword of N
       full iterations
   * - ``early_stop_cycles(result)``
     - Estimate for a codeword that converges partway through its last
       iteration
   * - ``schedule(busy)``, ``codeword_interval(busy)``, ``steady_interval(counts)``
     - Accept and return times under round-robin dispatch and in-order return
       with eight engines, and the mean codeword interval

The status byte is ``0x40`` for a framing error, else the iteration count in
bits 5 to 1 and the converged bit in bit 0. The iteration count is the iteration
in which the flip that zeroed the syndromes was committed, 0 when the
syndromes are zero after load, and the cap when the codeword did not converge.

Both decoders take ``lanes`` (8 or 4). At four lanes a row is four symbols, an
iteration has 512 rows and a block column 16, and the results differ from those
at eight lanes because at most one symbol flips a row. The test cases must be
generated with the lane count of the engine RTL (``--lanes``).

Sequential decoder
~~~~~~~~~~~~~~~~~~

The sequential decoder takes one row at a time, and every row is scored on
syndromes that hold every earlier flip. A lane whose four syndromes are zero is
skipped, because no alternative can reach T (its gain is at most -13). An
iteration without a flip leaves the state unchanged, so the decoder stops there
and reports the cap without converging. The engine keeps iterating to the cap
and reaches the same result.

Pipelined decoder
~~~~~~~~~~~~~~~~~

The pipelined decoder keeps the stage registers of M, D, S, F and W, the 256
syndrome registers and the decision memory, and steps them one clock at a
time. Cycle 0 is the M cycle of row 0 of iteration 1. Row n of the iteration
sequence (n = 256 x (iteration - 1) + row at eight lanes) is read in cycle n,
is in D in cycle n + 1, in S in n + 2 and in F in n + 3, and its decision is
written at the end of n + 4. In each cycle:

- F chooses, for every lane of the row, the result scored with the flip that
  the row ahead made (taken from the registered flip), then the highest
  qualified gain of the lanes, the lowest lane on a tie;
- D reads the syndrome registers for its row with the flip that F decides in
  the same cycle XORed into the shared checks;
- S scores its row on the syndromes as read and, on the first row of a block
  column, again for each partner lane of the row ahead, using that lane's best
  alternative;
- the flip is added into the syndrome registers at the end of the cycle.

The convergence flag is registered from the OR of the syndrome registers, so it
is seen two cycles after the flip that zeroed them. No row commits a flip once
it is seen. The row that follows the zeroing flip can still commit, but it never
qualifies, because its lanes then see zero syndromes. The first row of
iteration 1 has no row ahead. Load is not stepped: iteration 1 starts from the
syndromes of the complete load. Unload is not modelled.

``fault`` selects a schedule that the engine must not have, so that a test case
can be shown to catch it:

.. list-table::
   :header-rows: 1

   * - Fault
     - Schedule
   * - ``mask``
     - The first row of a block column is not scored with the flip of the row
       ahead. Its lanes that share a check with that flip may not flip.
   * - ``stale``
     - The first row of a block column is scored only on the syndromes as read.
   * - ``no_forward``
     - The flip decided in F is not XORed into the syndromes read in D.

``--trace DIR N`` prints the flips of codeword N of a case with the cycle in
which F decided each one, for comparison with an engine waveform.

Throughput
~~~~~~~~~~

An engine holds a codeword for 256 cycles of load, 2,048 / LANES cycles for
each iteration and 256 of unload. ``schedule`` starts codeword n when engine
n mod 8 is free and the previous codeword has been accepted, starts its unload
when its iterations are done and the previous codeword has been returned, and
frees the engine when the unload ends. ``early_stop_cycles`` assumes that the
unload starts five cycles after the M cycle of the row whose flip zeroed the
syndromes. The engine's exact figure depends on when its registered
convergence flag starts the unload, so this is an estimate.

.. list-table::
   :header-rows: 1

   * - Iteration counts, repeated
     - Steady interval (cycles per codeword, eight lanes)
   * - 6
     - 256
   * - 7, 5
     - 288
   * - 4, 8
     - 320
   * - 20, then seven of 6
     - 704

At four lanes, codewords of six iterations give 448 cycles per codeword.

Test code
---------

The codes used by the tests are quasi-cyclic, with 4 x 32 circulants of size
64. Shifts are drawn with a seeded generator one block column at a time, and a
column is redrawn until every pair of block rows has 32 distinct shift
differences mod 64, which rules out 4-cycles. Coefficients are drawn from 1 to
15 until H has rank 256. The encoder reduces H to row echelon form over GF(16)
with pivots taken from the last column down, so the parity symbols sit in the
last five block columns, and the data symbols are drawn at random.

.. list-table::
   :header-rows: 1

   * - Code
     - Seed
     - Rank
     - 4-cycles
     - Block column boundaries with partner lanes
     - Used by
   * - main
     - 1
     - 256
     - 0
     - 21 of 32
     - every set except reconfig_b and forward
   * - second
     - 2
     - 256
     - 0
     - 21 of 32
     - reconfig_b
   * - forward
     - 59, with t(0,0) = 0 and t(0,1) = 56 fixed
     - 256
     - 0
     - 20 of 32
     - forward
   * - stress
     - 101, each shift 49 to 63 above the previous column's where possible
     - 256
     - 0
     - 31 of 32
     - self test only

Channel
~~~~~~~

Each code bit is sent as +1 (bit 0) or -1 (bit 1) with Gaussian noise of
deviation sigma added, which gives the received value y. The hard bit is the
sign of y, and the magnitude is the absolute value of y divided by 0.3, rounded
down and limited to 3, so an unreliable bit has a small magnitude. The
coarse read used in list_zero divides by 0.6 instead, which gives magnitude 0
to about one bit in eight at sigma 0.34 (one in fifty with the normal read).

Flip threshold
~~~~~~~~~~~~~~

T was chosen by decoding the same 100 codewords at each value, with a cap of
20. At T = 9 and above a symbol whose change satisfies only two more checks
can no longer flip, and decoding fails at the noise levels that the tests use.
T = 4 converges more often at sigma 0.40 but lets a flip through on a single
satisfied check. The tests use T = 8 (the reset value of THRESHOLD), which gives
the widest spread of iteration counts below the cap. reconfig_b uses T = 6,
boundary T = 12 and threshold T = 15.

.. list-table::
   :header-rows: 1

   * - T
     - Converged at 0.37
     - Mean count at 0.37
     - Converged at 0.40
     - Mean count at 0.40
   * - 4
     - 91
     - 2.01
     - 78
     - 3.22
   * - 5
     - 86
     - 2.29
     - 41
     - 4.63
   * - 6
     - 89
     - 2.16
     - 52
     - 4.10
   * - 7
     - 89
     - 2.15
     - 59
     - 3.75
   * - 8
     - 89
     - 2.12
     - 62
     - 3.87
   * - 9
     - 11
     - 2.73
     - 0
     -
   * - 10
     - 12
     - 2.67
     - 0
     -
   * - 11
     - 12
     - 2.67
     - 0
     -
   * - 12
     - 9
     - 3.00
     - 0
     -

Iteration distributions
~~~~~~~~~~~~~~~~~~~~~~~

Each row is 200 codewords at T = 8 and a cap of 20. The mean is taken over the
converged codewords. Every converged codeword decoded to the codeword that was
sent.

.. list-table::
   :header-rows: 1

   * - Sigma
     - Hard-bit errors
     - Iteration counts (count: codewords)
     - Mean
     - Converged
   * - 0.30
     - 0.04%
     - 0: 6, 1: 191, 2: 3
     - 0.98
     - 100%
   * - 0.34
     - 0.16%
     - 1: 125, 2: 74, 3: 1
     - 1.38
     - 100%
   * - 0.37
     - 0.35%
     - 1: 20, 2: 125, 3: 34, 4: 7, 6: 1, cap: 13
     - 2.17
     - 93.5%
   * - 0.40
     - 0.64%
     - 2: 13, 3: 46, 4: 26, 5: 16, 6: 3, 7: 3, 8: 1, 13: 1, cap: 91
     - 3.74
     - 54.5%
   * - 0.34, coarse read
     - 0.16%
     - 1: 95, 2: 43, 3: 3, cap: 59
     - 1.35
     - 70.5%

Test cases
----------

Every set is a directory ``tests/cases/SET/`` with five files in
``$readmemh`` format, without a header line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``config.hex``
     - 66, 8 hex digits
     - Line 2b is the SHIFT[b] register value and line 2b + 1 the COEF[b]
       value (b = 0 to 31, layouts as in Interface, APB registers), line 64 T
       and line 65 the cap
   * - ``meta.hex``
     - 2, 8 hex digits
     - Number of codewords N, then the largest iteration count among them
   * - ``reads.hex``
     - N x 256, 25 hex digits
     - Bit 96 is ``sr_last`` (set on beat 256 only) and bits 95 to 0 are
       ``sr_data``
   * - ``payload.hex``
     - N x 256, 8 hex digits
     - Expected ``pl_data``
   * - ``status.hex``
     - N, 2 hex digits
     - Expected ``pl_status`` bits 6 to 0 on the last beat (bit 7 is 0)

A codeword's result depends only on its own reads and the set's configuration,
so the testbench may send the codewords of a set in any order, repeat them or
drop them. The testbench derives the outcome of a framing error from the reads
(hard decisions, symbol 0 for missing rows, status 0x40).

Sets
~~~~

Ordinary codewords are drawn at sigma 0.30, 0.34 and 0.37 in turn, and only
converged ones are kept. Where a set asks for given outcomes, codewords are
drawn until each outcome has its number and are then put in a seeded random
order. Counts are listed in file order, with c for a codeword that reaches the
cap without converging.

.. list-table::
   :header-rows: 1

   * - Set
     - Run
     - Codewords
     - Code, T, cap
     - Iteration counts
   * - workload
     - workload
     - 32
     - main, 8, 6
     - c 5 2 3 c 1 3 4 2 6 2 2 c c 3 4 4 2 2 4 1 3 c 3 c 6 4 5 c 1 3 c
   * - mean_six
     - mean_six
     - 24
     - main, 8, 20
     - 5 and 7 alternating, all converged
   * - stalls
     - stalls
     - 12
     - main, 8, 20
     - 1 1 1 1 2 1 1 1 1 1 1 1
   * - resets
     - resets
     - 16
     - main, 8, 20
     - 1 1 2 1 1 2 1 1 2 1 1 2 1 1 1 2
   * - cap
     - cap
     - 8
     - main, 8, 3
     - c c c c c c c c (status 0x06)
   * - framing
     - framing
     - 12
     - main, 8, 20
     - 1 1 1 1 1 2 1 1 1 1 2 1
   * - reconfig_a
     - reconfig
     - 8
     - main, 8, 12
     - 2 3 4 2 3 c 5 c
   * - reconfig_b
     - reconfig
     - 8
     - second, 6, 9
     - 4 c 2 2 3 c 3 5
   * - apb_errors
     - apb_errors
     - 8
     - main, 8, 20
     - 1 2 2 1 2 2 0 2
   * - forward
     - forward
     - 1
     - forward, 8, 20
     - 1
   * - boundary
     - forward
     - 128
     - main, 12, 4
     - 1 for codewords 0 to 119, 2 for 120 to 127
   * - pick
     - forward
     - 128
     - main, 12, 1
     - c for every codeword
   * - threshold
     - cap
     - 40
     - main, 15, 1
     - 1 for every codeword
   * - list_zero
     - list_zero
     - 30
     - main, 8, 20
     - 3 c, then 1 or c for codewords 2 to 23, then 0 1 1 c 2 c
   * - gap
     - gap
     - 16
     - main, 8, 20
     - 1 1 2 1 1 2 1 2 1 1 1 2 1 2 1 1
   * - order
     - order
     - 12
     - main, 8, 20
     - 8 0 c 1 c 1 c 1 c 1 7 1

The eight capped codewords of workload keep their engines busy for the full
2,048 cycles. The reconfig run loads reconfig_a, rewrites the table, T and cap
with reconfig_b while the first eight codewords drain, and then sends
reconfig_b.

The list_zero set holds:

- codeword 0, with every magnitude 0 and symbol errors whose checks do not
  meet, one or two for each lane and each rank of the right symbol (candidate
  1, 2 or 3). All costs are 0, so only the order by symbol value puts the right
  symbol in the list;
- codeword 1, the same with three more errors whose right symbol is not in the
  list (does not converge);
- codewords 2 to 23, with at most 40 errors each in distinct rows and checks.
  Between them they hold, in every lane, each of the 35 sorted patterns of four
  magnitudes with the right symbol at each rank that the pattern allows. The
  list generator has one unit a lane, and only the decided entry reaches the
  payload, so an entry is checked only where it is the right symbol;
- codeword 24, with every magnitude 0 and no error (converged at load);
- codewords 25 to 29, coarse reads at sigma 0.30, 0.34, 0.37, 0.34 and 0.37.

Some pattern codewords do not converge, because a clean symbol whose four
checks all hold other errors can pass T = 8 on three matches. Their payload is
still exact.

Forward case
~~~~~~~~~~~~

The forward code has t(0,0) = 0 and t(0,1) = 56, so symbol 59 (row 7, lane 3)
and symbol 67 (row 8, lane 3) are both in check 59 of block row 0. The codeword
is read with every bit right at magnitude 3, except one bit of each of these
two symbols, which is wrong at magnitude 1. The right symbol is then candidate 1
with cost 1 for both, and the two errors do not cancel in check 59.

In iteration 1, row 7 lane 3 makes three of its checks satisfied while check 59
stays unsatisfied, a gain of 4 x 3 - 1 = 11, and flips. Scored with that flip,
row 8 lane 3 satisfies all four checks (gain 15) and flips, which zeroes every
syndrome. Under masking, row 8 lane 3 is barred in iteration 1 because its
partner lane flipped in row 7, and it flips only in iteration 2.

.. list-table::
   :header-rows: 1

   * - Schedule
     - Flips (iteration, row, lane, candidate)
     - Status
   * - Engine schedule, and the sequential decoder
     - (1, 7, 3, 1), (1, 8, 3, 1)
     - 0x03, one iteration
   * - ``mask``
     - (1, 7, 3, 1), (2, 8, 3, 1)
     - 0x05, two iterations
   * - ``stale``
     - (1, 7, 3, 1), (1, 8, 3, 1)
     - 0x03
   * - ``no_forward``
     - (1, 7, 3, 1), (1, 8, 3, 1)
     - 0x03

This case catches masking only. On stale syndromes row 8 lane 3 still gains
11, which passes T = 8.

Boundary set
~~~~~~~~~~~~

The boundary set covers the other two faults. Each codeword holds pairs of
symbol errors that share one check across a block column boundary, at most one
pair at each boundary, with no other check and no row in common between
pairs. The first error of a pair has a right symbol of cost 0 and flips with a
gain of 12. The second has cost 1 and reaches T = 12 only when it is
scored with the first one's flip (gain 15 against 11). A missing variant score
or forward therefore delays the second flip by an iteration. Both right
symbols are drawn at candidate rank 1, 2 or 3, with magnitude-0 bits placing
cheaper candidates ahead of them.

The variant logic of an engine is reached only at the first row of a block
column, in the lane and block row of the pair, so the set is laid out by
engine. Codeword n is decoded by engine n mod 8 when the set is sent first
after a core reset. The codewords of each engine hold between them all 102
variant pairs of the main code outside the wrap, and the boundaries left over
in each codeword take forward pairs.

.. list-table::
   :header-rows: 1

   * - Codewords
     - Pairs
     - Rows of a pair (f is the first row of a block column)
     - Iterations
     - Faults that cost an iteration
   * - 0 to 119 (15 for each engine)
     - variant pairs first, then forward pairs
     - f - 1 and f, f - 1 and f + 1, or f - 2 and f
     - 1
     - ``mask`` and ``stale`` where the codeword holds a variant pair,
       ``no_forward`` where it holds a forward pair
   * - 120 to 127 (one for each engine)
     - one wrap pair
     - 255 and row 0 of the next iteration
     - 2
     - ``mask`` and ``stale``

A wrap pair needs a second iteration anyway, which would hide a late forward
elsewhere in the codeword, so it is sent alone. The main code has seven variant
pairs across the wrap and no forward pair, so the forward at the wrap is
covered only by the ordinary sets. The cap of 4 keeps a failing run short.

Threshold set
~~~~~~~~~~~~~

Every error of the threshold set is isolated (no check and no row shared with
another error) and has a right symbol of cost 1, at candidate rank 1, 2 or 3.
With T = 15 each fix has a gain of exactly T, so any fault in the syndrome
flops, the rotator or the score that takes one match away leaves the symbol
unflipped, and the codeword ends unconverged at the cap of 1. A clean symbol
cannot reach 15. Codeword n is decoded by engine n mod 8 when the set is sent
first after a core reset. Errors are placed so that each engine's five
codewords read every check of every block row with each syndrome bit at 0 and
at 1 where the coefficients allow it, which reaches between 1,871 and 1,900 of
the 2,048 conditions for each engine.

Intervals
~~~~~~~~~

Measured from the first accepted codeword to the last, with ``sr_valid`` and
``pl_ready`` held high and every engine free at the start:

.. list-table::
   :header-rows: 1

   * - Set
     - Full iterations (cycles per codeword)
     - Early-stop estimate
   * - workload
     - 256.0
     - 256.0
   * - mean_six
     - 278.3
     - 270.0
   * - order
     - 581.8
     - 581.8

Every other set gives 256. The mean_six figure lies below the steady 288
because the first eight codewords find every engine free and because the
codewords of count 7 converge partway through their seventh iteration.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``python3 model/gen_cases.py``
     - Writes every set into ``tests/cases/`` (about 40 s). Every codeword is
       decoded by both decoders, and the run stops if they differ.
   * - ``python3 model/gen_cases.py --check``
     - Also decodes every set again from its files
   * - ``python3 model/gen_cases.py --stats``
     - Also prints the threshold sweep, the distributions and the tables of
       this page (about a minute)
   * - ``python3 model/gen_cases.py --lanes 4 --out DIR``
     - Sets for an engine with four lanes
   * - ``python3 model/ldpc_model.py --selftest``
     - The model's own checks, exit status 1 on a failure (about 3 s)
   * - ``python3 model/ldpc_model.py --check DIR ...``
     - Decodes case directories again and compares
   * - ``python3 model/ldpc_model.py --trace DIR N``
     - Flips of codeword N with their F cycles

The generator is seeded, so a run writes the same files each time. The self
test checks the field, the list generator on ties and magnitude-0 bits, the
list word packing, the forward case under the engine schedule and under
masking, agreement of the two decoders on 48 codewords of the stress code at
four noise levels and three settings of T and cap, two boundary codewords that
must catch each fault, six codewords at four lanes, and the steady intervals
above.

Generated files
---------------

.. code-block:: text

   tests/cases/apb_errors/config.hex      model/gen_cases.py
   tests/cases/apb_errors/meta.hex        model/gen_cases.py
   tests/cases/apb_errors/reads.hex       model/gen_cases.py
   tests/cases/apb_errors/payload.hex     model/gen_cases.py
   tests/cases/apb_errors/status.hex      model/gen_cases.py
   tests/cases/boundary/config.hex        model/gen_cases.py
   tests/cases/boundary/meta.hex          model/gen_cases.py
   tests/cases/boundary/reads.hex         model/gen_cases.py
   tests/cases/boundary/payload.hex       model/gen_cases.py
   tests/cases/boundary/status.hex        model/gen_cases.py
   tests/cases/cap/config.hex             model/gen_cases.py
   tests/cases/cap/meta.hex               model/gen_cases.py
   tests/cases/cap/reads.hex              model/gen_cases.py
   tests/cases/cap/payload.hex            model/gen_cases.py
   tests/cases/cap/status.hex             model/gen_cases.py
   tests/cases/forward/config.hex         model/gen_cases.py
   tests/cases/forward/meta.hex           model/gen_cases.py
   tests/cases/forward/reads.hex          model/gen_cases.py
   tests/cases/forward/payload.hex        model/gen_cases.py
   tests/cases/forward/status.hex         model/gen_cases.py
   tests/cases/framing/config.hex         model/gen_cases.py
   tests/cases/framing/meta.hex           model/gen_cases.py
   tests/cases/framing/reads.hex          model/gen_cases.py
   tests/cases/framing/payload.hex        model/gen_cases.py
   tests/cases/framing/status.hex         model/gen_cases.py
   tests/cases/gap/config.hex             model/gen_cases.py
   tests/cases/gap/meta.hex               model/gen_cases.py
   tests/cases/gap/reads.hex              model/gen_cases.py
   tests/cases/gap/payload.hex            model/gen_cases.py
   tests/cases/gap/status.hex             model/gen_cases.py
   tests/cases/list_zero/config.hex       model/gen_cases.py
   tests/cases/list_zero/meta.hex         model/gen_cases.py
   tests/cases/list_zero/reads.hex        model/gen_cases.py
   tests/cases/list_zero/payload.hex      model/gen_cases.py
   tests/cases/list_zero/status.hex       model/gen_cases.py
   tests/cases/mean_six/config.hex        model/gen_cases.py
   tests/cases/mean_six/meta.hex          model/gen_cases.py
   tests/cases/mean_six/reads.hex         model/gen_cases.py
   tests/cases/mean_six/payload.hex       model/gen_cases.py
   tests/cases/mean_six/status.hex        model/gen_cases.py
   tests/cases/order/config.hex           model/gen_cases.py
   tests/cases/order/meta.hex             model/gen_cases.py
   tests/cases/order/reads.hex            model/gen_cases.py
   tests/cases/order/payload.hex          model/gen_cases.py
   tests/cases/order/status.hex           model/gen_cases.py
   tests/cases/reconfig_a/config.hex      model/gen_cases.py
   tests/cases/reconfig_a/meta.hex        model/gen_cases.py
   tests/cases/reconfig_a/reads.hex       model/gen_cases.py
   tests/cases/reconfig_a/payload.hex     model/gen_cases.py
   tests/cases/reconfig_a/status.hex      model/gen_cases.py
   tests/cases/reconfig_b/config.hex      model/gen_cases.py
   tests/cases/reconfig_b/meta.hex        model/gen_cases.py
   tests/cases/reconfig_b/reads.hex       model/gen_cases.py
   tests/cases/reconfig_b/payload.hex     model/gen_cases.py
   tests/cases/reconfig_b/status.hex      model/gen_cases.py
   tests/cases/resets/config.hex          model/gen_cases.py
   tests/cases/resets/meta.hex            model/gen_cases.py
   tests/cases/resets/reads.hex           model/gen_cases.py
   tests/cases/resets/payload.hex         model/gen_cases.py
   tests/cases/resets/status.hex          model/gen_cases.py
   tests/cases/stalls/config.hex          model/gen_cases.py
   tests/cases/stalls/meta.hex            model/gen_cases.py
   tests/cases/stalls/reads.hex           model/gen_cases.py
   tests/cases/stalls/payload.hex         model/gen_cases.py
   tests/cases/stalls/status.hex          model/gen_cases.py
   tests/cases/threshold/config.hex       model/gen_cases.py
   tests/cases/threshold/meta.hex         model/gen_cases.py
   tests/cases/threshold/reads.hex        model/gen_cases.py
   tests/cases/threshold/payload.hex      model/gen_cases.py
   tests/cases/threshold/status.hex       model/gen_cases.py
   tests/cases/workload/config.hex        model/gen_cases.py
   tests/cases/workload/meta.hex          model/gen_cases.py
   tests/cases/workload/reads.hex         model/gen_cases.py
   tests/cases/workload/payload.hex       model/gen_cases.py
   tests/cases/workload/status.hex        model/gen_cases.py
