Verification
============

The top level ``ldpc_decoder`` is verified by one self-checking testbench,
``ldpc_decoder_tb``, written from the specification and the Interface document
without reference to the RTL. It runs in Verilator (``--binary --timing``) once
for each of twelve plusarg sets, and the sign-off tool runs the same bench on
the synthesized and final netlists. A short four-state simulation in Icarus
Verilog checks that no control output is unknown after reset.

Testbench
---------

The design is instantiated once, as ``dut``, with no parameter override and no
hierarchical reference. The bench reads test cases with ``$readmemh`` and writes
no file. ``clk`` takes its period from ``+period_ns`` (1.111 ns in every run)
and ``apb_clk`` runs at 10 ns with a start phase drawn from ``+seed``. All
stimulus randomness comes from the bench's own generators seeded by ``+seed``,
so a run repeats exactly on RTL and on netlists.

Every run starts by asserting both resets together for exactly 40 ns at a
random phase, and no output is judged before that reset has been released. The
first APB access of every run is made in the first ``apb_clk`` cycle after the
release.

Soft-read source
~~~~~~~~~~~~~~~~

The source sends items from a queue. An item is a codeword of a case set, the
all-zero codeword, a short codeword (``sr_last`` on beat n < 256) or a long
codeword (no ``sr_last`` on beat 256, then extra beats up to one with
``sr_last``). Once ``sr_valid`` is raised it is held, with its data, until the
beat is taken. Stalls are inserted only between beats. Across a core reset the
source carries on with the codeword it was sending, as an upstream channel
would.

Expected codewords
~~~~~~~~~~~~~~~~~~

The bench frames the accepted beats as the block must: a codeword ends at its
256th beat or at ``sr_last``, and after a missing ``sr_last`` beats are dropped
up to and including the next ``sr_last``. Framing restarts when ``rst_n`` is
released. An expected codeword is queued at each accepted first beat, so the
queue order is the order of accepted first beats.

.. list-table::
   :header-rows: 1

   * - Frame
     - Expected payload
     - Expected ``pl_status[6:0]``
   * - Beats 1 to 256 of one case codeword, ``sr_last`` on beat 256
     - ``payload.hex`` of the set
     - ``status.hex`` of the set
   * - The all-zero codeword
     - zero
     - 0x01 (converged at load)
   * - Any other frame
     - hard decisions of the accepted beats, zero for missing rows
     - 0x40

The hard decision of symbol bit b of symbol k is ``sr_data[12k+3b+2]``.

Payload receiver
~~~~~~~~~~~~~~~~

The receiver frames returned codewords only by ``pl_status[7]`` and
``pl_last`` and never clears its queue because of a reset. Every transferred
beat is compared with the expected codeword at the head of the queue. A queued
codeword may be skipped only if it was still outstanding while ``rst_n`` was
low. When such codewords are at the head, the returned codeword is compared
with each of them and with the first codeword that is not at risk, and the
earliest one that matches every beat and the status is taken. The codewords
before it count as lost.

The following are errors in every run:

* a beat that differs from the expected codeword (the message gives the codeword,
  the beat, the expected and the seen ``pl_data``),
* a wrong ``pl_status[6:0]`` on the last beat, or a nonzero one on another beat,
* ``pl_status[7]`` set on a beat other than the first,
* ``pl_last`` on any beat but the 256th, or missing on it,
* a codeword returned when none is outstanding, or before its last soft-read
  beat was accepted,
* a codeword cut off without ``pl_last`` when no core reset occurred, and, after
  a codeword cut off by a core reset, a next beat without ``pl_status[7]``,
* a codeword never returned that was not at risk from a core reset,
* ``pl_data``, ``pl_last`` or ``pl_status`` changing, or ``pl_valid`` falling,
  while ``pl_valid`` is high and ``pl_ready`` low,
* ``sr_ready`` low while ``sr_valid`` is high inside a codeword (after its first
  beat and before its last), except for one wait that starts within the first
  four beats, while the codeword's engine is still busy,
* ``sr_ready`` or ``pl_valid`` high from the fifth ``clk`` edge of a core reset
  to the 40th edge after its release (the table reload alone takes 48 cycles),
* ``apb_pready`` high in an access phase from the fourth ``apb_clk`` edge of an
  APB reset to the second edge after its release,
* a first beat accepted more than six cycles after ENABLE was cleared or an APB
  reset was asserted, and before ENABLE was set again.

APB master and register model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB master samples at the rising edge of ``apb_clk`` and drives 1 ns after
it. This is needed in Verilator, where a flop sees a nonblocking write that a
task makes at the flop's own edge. Back-to-back transfers have no idle cycle.

A register model follows every accepted write and predicts the outcome of every
write from the refusal rules of the Interface document (APB registers, Refused
accesses). A write whose ``apb_pslverr`` differs from the prediction is an
error. A refused read must return zero, and an access to an APB-side register or
a refused access must complete without wait states, except the first access
after an APB reset. Read-back of all configuration registers against the model
shows that refused writes changed nothing and that reserved bits read as zero.

At the end of every run, with both streams drained, the core counters are read
and compared with the bench's own counts since the last core reset (CW_IN,
CW_OUT, CW_FAILED, FRAMING_ERRORS, ITERATIONS). CORE_STATUS must show
TABLE_LOADED, ENGINES_IDLE and no busy flag, and STATUS must show ENABLE and
TABLE_COMPLETE as the model has them, LOADER_BUSY and CORE_IN_RESET clear.
STATUS.CORE_IDLE is not checked, because the Interface document does not define
it.

Watchdog
~~~~~~~~

A run fails with ``BENCH FAIL`` when no stream beat or APB transfer completes in
60,000 ``clk`` cycles, or after 400,000 cycles in all. Every wait in the bench
has its own limit, and an APB transfer fails after 200 wait states.

Macro models
~~~~~~~~~~~~

The macros are simulated with the project's models in ``tb/models``, which
the sign-off tool also takes as the macros' models in every bench and netlist
run. Specification, Memories states that the macros are not reset and that
every word is written during load before it is read. Each model holds a
written flag for every word (for every bit of ``fakeregfile_64x64``, which is
written under a mask), and a read of a word that is not fully written ends the
run with ``$error``.

The flags are cleared, and the check starts, after the first 32 edges without
a write. Every bench reaches that point in its opening reset or the table
load that follows it, before any codeword, so a gate-level run's random start
state is not judged. The gate-level runs have not yet been repeated with the
check in the models. The check
therefore covers every read from the opening reset to each engine's first
load. Once an engine has loaded a codeword, all of its words stay written, so
a later read cannot fail it.

The specification states no power intent for the macros. Memories gives their
contents, Pipeline has the enables launched from registers, and Power gives
the grid and the macros' power for the IR check. The models therefore do not
flag a bank that is enabled while its engine is idle, or a read whose data no
stage takes.

Test cases
----------

The Python reference model writes each set to ``tests/cases/SET/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``config.hex``
     - 66 words: SHIFT[b] and COEF[b] register values at lines 2b and 2b+1,
       THRESHOLD at line 64, CAP at line 65
   * - ``meta.hex``
     - number of codewords N, largest iteration count
   * - ``reads.hex``
     - N x 256 beats of 97 bits (``sr_last`` in bit 96, ``sr_data`` below)
   * - ``payload.hex``
     - N x 256 expected ``pl_data`` words
   * - ``status.hex``
     - N expected ``pl_status`` values (bit 7 clear)

A codeword's result depends only on its own soft reads and the set's
configuration, so the bench repeats codewords to lengthen a run. The bench
holds up to 256 codewords a set and two sets at a time.

The dispatcher gives codeword n after a core reset to engine n mod 8. The
``boundary``, ``threshold`` and ``pick`` sets are laid out by engine, so the
bench sends each of them after a multiple of eight codewords since the reset
and fails the run if the count of accepted codewords is not a multiple of
eight when the set starts.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Run
     - Drives
     - Checks beyond those of every run
     - Covers
   * - ``+test=workload``
     - Set ``workload`` (cap 6, every codeword six iterations or fewer, some
       stop at the cap unconverged), 40 codewords with both streams always
       ready. Then single codewords in an idle block: one at the cap of 6, one
       undecoded (framing), and one of set ``cap`` at its cap of 3.
     - Mean interval between accepted first beats, and between returned first
       beats, after the first eight codewords is 256 cycles or fewer.
       FIGURE codeword_cycles, iteration_cycles, lanes.
     - Throughput (O1, B1), 2,048 / LANES cycles an iteration
   * - ``+test=mean_six``
     - Set ``mean_six`` (mean six iterations, cap 20), 32 codewords.
     - FIGURE mean_six_cycles, not held to a limit.
     - Known limitation of O1
   * - ``+test=stalls +seed=1``
     - Set ``stalls``, 16 codewords. ``sr_valid`` low 30% of cycles between
       beats with occasional pauses of 20 to 420 cycles, ``pl_ready`` low 40%
       with occasional holds of 50 to 650 cycles.
     - Payload held under back-pressure, beats taken one a cycle inside a
       codeword after its one permitted wait.
     - Valid/ready on both streams
   * - ``+test=resets +seed=2``
     - Set ``resets``. Seven resets in mid-traffic (core, APB, both, twice
       each, then both with ``test_mode`` high until 50 ns after the
       release, 40 ns at a random phase). A core reset in each ``clk`` cycle
       of a CW_IN read (90 offsets over 100 ns). An APB reset in each ``clk``
       cycle after the write that sets ENABLE (60 offsets over the copy and
       its 16-cycle wait).
     - After each reset an APB access in the first ``apb_clk`` cycle and a
       soft-read beat already waiting complete correctly. A CW_IN read that
       meets a core reset ends with pslverr and zero data or returns a value
       held before the reset. After an APB reset in the table copy,
       CORE_STATUS.TABLE_LOADED is 0 and a waiting codeword is either decoded
       correctly with the table or not taken until the table is written again.
       An APB reset alone loses no codeword.
     - L1, L2, L4, Resets, reset synchronizer bypass
   * - ``+test=cap,late_stop``, first test
     - Set ``threshold`` (T 15, cap 1) first after the reset, then set ``cap``
       (cap 3, codewords that do not converge).
     - At least one case codeword stops at the cap. Every fix of set
       ``threshold`` has a gain of exactly T.
     - Iteration cap, syndrome flops, rotator and score in every engine
   * - ``+test=framing``
     - Set ``framing``. Short codewords of 1, 1, 100 and 255 beats, long ones
       with 1, 37 and 300 extra beats, each followed by a normal codeword. A
       core reset in mid-codeword on both streams.
     - Framing codewords returned with status 0x40, the next codewords decoded
       intact, FRAMING_ERRORS.
     - L1
   * - ``+test=reconfig``
     - Sets ``reconfig_a`` and ``reconfig_b``. Eight codewords held inside by
       ``pl_ready`` low while ENABLE is cleared, the table, T and cap are
       rewritten and ENABLE is set. A second change while eight codewords
       drain freely.
     - All eight codewords are inside during the rewrite, ``pl_valid`` rises
       while ``pl_ready`` is still held low, and every codeword decodes with
       the configuration it was loaded with.
     - L2
   * - ``+test=apb_errors``
     - Set ``apb_errors`` and the all-zero codeword. Reset values, 17 unmapped or
       misaligned addresses read and written, writes to STATUS and every core
       register, a zero in each coefficient position, T of 0, 20 and 31, cap
       0, ENABLE with COEF[31] missing or refused, ENABLE with SHIFT[0]
       missing, writes while enabled, reserved bits set, a write racing the
       loader, core register reads during a 300 ns core reset, an access held
       through an APB reset.
     - Every outcome against the register model, read-back, no codeword
       taken before ENABLE, decoding with the accepted table.
     - L3, Refused accesses
   * - ``+test=forward``
     - Set ``boundary`` (T 12, cap 4) first after the reset, with
       ``pl_ready`` low 10% of cycles, then set ``pick`` (T 12, cap 1). Then
       set ``forward``: shifts t(0,0) = 0 and t(0,1) = 56, errors at row 7
       lane 3 and row 8 lane 3.
     - Set ``forward`` holds a codeword with status 0x03, and the block
       returns it. Every codeword of set ``pick`` stops unconverged at its
       cap.
     - O2, variant scoring, forward and lane maximum in every engine
   * - ``+test=list_zero``
     - Set ``list_zero``, soft reads with magnitude-0 bits, and errors with
       every sorted magnitude pattern and rank of the right symbol in every
       lane. Then eight all-zero codewords in a row, one for each engine.
     - The set holds magnitude-0 bits.
     - O4, list generator
   * - ``+test=gap``
     - Set ``gap``. Eight codewords, an idle gap of 256 x (cap + 2) + 1,024
       cycles, then ten codewords, then a codeword paused for as long inside
       beat 100.
     - The first eight codewords after the gap are accepted within 7 x 256
       cycles.
     - O5
   * - ``+test=order``
     - Set ``order``, iteration counts from 0 to the cap of 20.
     - Return in order of acceptance.
     - In-order return
   * - ``+test=cap,late_stop``, second test
     - After the cap test, in the same run, with the block disabled and
       configured again. Sets ``late_stop/full`` (T 8, cap 1, random soft
       reads) and ``late_stop/late`` (T 8, cap 20), both streams always ready.
       In an idle block: the cap-1 codeword once on each engine, then
       codewords with one wrong bit of magnitude 1 in symbol 8r + 7, which
       flip once, in iteration 1 at row r (0 to 7 and 248 to 255). Then a
       codeword whose last flip is in iteration 6, row 255, followed by eight
       converged at load, the ninth to engine 0 again. Then 24 codewords whose
       last flip is in iteration 6, rows 251 to 255. Then the eight codewords
       converged at load, each alone, and the same eight again alone with a
       257th beat, which are returned undecoded. Both sends of a codeword go
       to the same engine.
     - Each single-flip codeword takes no longer, from its first beat
       accepted to its last payload beat, than the cap-1 codeword on the same
       engine. The six-iteration codeword takes at most that plus 5 x 256.
       ``sr_ready`` never low from the first beat of the nine codewords to
       the last beat of the ninth, which is taken at most 2,048 cycles after
       the first's last beat. ``sr_ready`` never low inside the 24-codeword
       stream, and every interval between its accepted first beats 256 cycles
       or fewer. Each codeword converged at load reaches its first payload
       beat, counted from its first beat accepted, no later than the same
       rows returned undecoded. The figures are printed as INFO lines.
     - Busy time of 256 x (N + 2) whatever the row of the last flip (O1),
       speculative unload after the last load row

Iteration time
~~~~~~~~~~~~~~

The time of one iteration is measured at the ports. In an idle block the
latency from an accepted first beat to the returned first beat is taken for a
codeword that stops at the cap of 6 and for one that stops at the cap of 3
(set ``cap``). Both walk every row of every iteration, so the difference over
three iterations is the iteration time. The undecoded return of a framing
codeword is measured too and gives a second value with the same result. The
lane count is 2,048 divided by the iteration time.

Results
-------

Measured on the RTL with Verilator 5.046. In the sign-off tool's bench check
the twelve runs took 16.7 s together (the run times of the simulator added
up, ``signoff run signoff/ldpc_decoder.toml --only lock,design,bench,coverage
-j 2 --out build/signoff_mut_bench``), which gave the figures below. A full
build takes about 4 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - workload
     - pass
     - codeword_cycles 256.00, iteration_cycles 256.00, lanes 8.000, 43
       codewords
   * - mean_six
     - pass
     - mean_six_cycles 274.30, 32 codewords
   * - stalls
     - pass
     - 16 codewords
   * - resets
     - pass
     - 70 codewords checked, 107 lost to 95 core resets, 65 APB resets
   * - cap
     - pass
     - 48 codewords (40 of set threshold)
   * - framing
     - pass
     - 20 codewords, 2 lost to the core reset
   * - reconfig
     - pass
     - 48 codewords, 8 inside during each rewrite
   * - apb_errors
     - pass
     - 5 codewords
   * - forward
     - pass
     - 257 codewords (128 of set boundary, 128 of set pick), status 0x03 for
       set forward
   * - list_zero
     - pass
     - 38 codewords
   * - gap
     - pass
     - 22 codewords
   * - order
     - pass
     - 12 codewords

Mutants
-------

The sign-off tool's mutant check draws 30 mutants over all modules and 20 in
control logic (``signoff run signoff/ldpc_decoder.toml --only mutants``). The
first draw left eight datapath survivors, so three kinds of case were added:

* Set ``threshold`` puts every fix exactly at T, so a syndrome flop, rotator
  entry or score term that takes one match away leaves a codeword unconverged.
* Set ``boundary`` is played in the forward run and gives every engine every
  variant pair of the main code, with the right symbols at ranks 1 to 3.
* Set ``list_zero`` gives every lane of the list generator every sorted
  magnitude pattern at every rank, and every lane and rank with all
  magnitudes 0.

The reconfig run also checks that ``pl_valid`` rises while ``pl_ready`` is held
low, which the collector's handshake mutant needed. After the full check, the
list_zero run was given eight all-zero codewords in a row, because a mutant in
the update of ``last_flip_iteration`` shows only on a codeword that converges
at load, and engine 4 had never received one. That mutant was run again on its
own and fails the list_zero run (status 0x03 for 0x01). The full check was
repeated once the resets run had its reset with ``test_mode`` high, and the
draw was the same.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before
     - After
   * - All modules
     - 26 of 30
     - 22 of 30 (2 equivalent)
     - 28 of 30 (2 equivalent)
   * - Control logic
     - 14 of 20
     - 17 of 20
     - 18 of 20

The RTL changed between the two draws, so four mutants of the second draw are
new. The engine's own draw (``signoff/ldpc_engine.toml``, mutants in
``u_engine_0`` only) then caught 28 of 30 over all of its logic (1
equivalent), where 21 of 30 were caught before, and 13 of 20 in control logic
against a bar of 14.

Each of the seven control survivors of the engine was switched on in the
tool's mutant build of the bench, and signatures of the outputs of engine 0
and of the block ports were taken in every cycle of all twelve runs. Six leave
the engine's outputs unchanged. The lost reset of ``unload_m`` changes
``out_data`` in the resets run, and the block ports are unchanged in every
case. The tool's proof leaves the engine's inputs free, so it cannot settle
them, but the top never drives the inputs that would show them.

.. list-table::
   :header-rows: 1

   * - Engine mutant
     - Why the block ports cannot show it
   * - Enable of bank 0 stuck at 1, ``read_q`` stuck at 1
     - Extra bank and decision reads, whose data no stage takes. The macro
       models now catch them (Pick set and macro model check).
   * - Lost reset of ``load_q``
     - The bus tap clears ``bus_load`` in the first cycle of a core reset,
       before the engine's reset register falls, and it stays low after the
       release until a table has been loaded.
   * - Lost reset of ``unload_m``
     - ``out_data`` takes one more beat in the first reset cycle. The return
       tap masks ``out_data`` with ``out_valid``, which is reset.
   * - ``cfg_write_q`` stuck at 1 in the load of T and the cap
     - The loader changes ``cfg_threshold`` and ``cfg_cap`` only in a table
       copy, which starts with every engine idle and ends before a codeword
       is taken.
   * - ``load_last_q`` stuck at 1 in the load of ``framing_flag``, the unload
       test stuck at 1 in the load of ``status_hold``
     - See Remaining survivors.

Pick set and macro model check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four survivors of the second draw at the top level were a comparator bit
of the lane maximum (``ldpc_engine_pick`` of engine 3, bit 1 of lane 0's
score stuck at 0 in ``score[l] > score[k]``), the gain select of one variant
score (``ldpc_engine_score`` of engine 2, lane 0, partner in block row 2,
``best[0]`` inverted in ``gain_each[best]``), and two faults that make an
engine read its memories in every cycle out of reset. In the tool's mutant
netlist, ``read_next`` stuck at 1 in engine 0 (given as the value after the
stop test of the iterate phase) drives ``read_next`` high in every cycle, and
``read_next`` stuck at 1 in the reset mux of ``read_q`` in engine 6 sets
``read_q`` in every cycle out of reset. Two additions answer them:

* Set ``pick`` (T 12, cap 1, 128 codewords) is played in the forward run after
  set ``boundary``, so codeword n is decoded by engine n mod 8. Every error
  is isolated from the others in its checks and has a row of its own. Each
  engine's 16 codewords hold every pair of lanes at each of six pairs of
  gains for the lower and the higher lane (14 and 15, 14 and 13, 16 and 16,
  13 and 13, 13 and 14, 13 and 16). Between them these pairs send every
  single-bit fault of an operand of either lane comparator of
  ``ldpc_engine_pick`` to another winner, except stuck-at-1 faults of the
  qualified bit of either score and of bits 2 and 3 of the lower lane's
  score, which no gain from 13 to 16 can show. The codewords also hold each
  of the 32 lane and block row combinations of the main code's variant
  pairs twice, with a second qualified lane in the partner row. The variant
  lane beats it once (gain 15 against 14, its right symbol behind a
  candidate of cost 0) and loses to it once (gain 14 against 15, its right
  symbol at rank 1). A gain taken from another alternative then reads as 0
  in the first case and as 29 to 31 in the second, and the wrong lane wins.
  The cap of 1 leaves the lane that loses a row wrong in the payload, and
  every codeword ends unconverged (status 0x02).
* The macro models check that no word is read before it has been written
  (Testbench, Macro models). An engine that reads while idle reads word 0
  before its first load.

Before the full check, the two datapath faults were also confined to their
instances in a copy of the RTL and selected by plusarg. The comparator fault
fails the forward run with lane 0 against each of lanes 1 to 7 of engine 3,
and the gain select fault fails it in every lane and variant of engine 2 (32
instances). The bank 0 enable and ``read_q`` stuck at 1 in engine 0 fail all
twelve runs at 36 to 37 ns, from zero and from all-ones start states.
Without a mutant, the twelve runs pass from zero, all-ones and random start
states with the new models, and so do the three runs of ``ldpc_engine_tb``,
the four-state reset check and the flip commit bound check (COMMIT PASS,
largest latency 5 cycles, 5,221 flips).

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before
     - After
   * - ``ldpc_decoder``, all modules
     - 26 of 30
     - 28 of 30 (2 equivalent)
     - 30 of 30 (2 equivalent)
   * - ``ldpc_decoder``, control logic
     - 14 of 20
     - 18 of 20
     - 20 of 20
   * - ``ldpc_engine``, all modules
     - 26 of 30
     - 28 of 30 (1 equivalent)
     - 28 of 30 (1 equivalent)
   * - ``ldpc_engine``, control logic
     - 14 of 20
     - 16 of 20
     - 18 of 20
   * - ``ldpc_engine``, control logic, block bench alone (binds at a
       release)
     - 14 of 20
     - 13 of 20
     - 15 of 20

Both columns come from ``signoff run CONFIG --only mutants -j 1 --out DIR``
with the default draw, before and after the additions. ``DIR`` is
``build/signoff_mut_before_top`` and ``build/signoff_mut_after_top`` for
``signoff/ldpc_decoder.toml``, and ``build/signoff_mut_before_engine`` and
``build/signoff_mut_after_engine`` for ``signoff/ldpc_engine.toml``. The
release figure is the tool's note on the design's own bench alone (65.0 % and
75.0 %). In the after runs the comparator and gain select faults fail the
forward run. The other four fail the framing run, the top's two at 51 ns on
a read of word 0 of the decision memory and the engine's two at 37 ns on a
read of word 0 of bank 0. The same draw at the top level with the bench
check (``signoff run signoff/ldpc_decoder.toml --only lock,design,bench,coverage
-j 2 --out build/signoff_mut_bench``) passes every run, and coverage stays at
100 % of lines and branches.

Remaining survivors
~~~~~~~~~~~~~~~~~~~

The engine's draw of the RTL with the speculative unload left three
survivors in control logic, with every run of both benches passing:
``load_last_q`` stuck at 1 in the load of ``framing_flag``, the condition of
the ``out_data`` load stuck at 1, and the value of ``speculate`` after the
last load row stuck at 0. Two checks answer the last two:

* The engine bench holds ``out_data`` to its value while ``out_valid`` is low
  and no codeword in the engine has had its last row (Engine testbench). The
  resets run fails with the ``out_data`` load on in every cycle.
* The late-stop run sends each codeword converged at load alone, and then the
  same rows as an undecoded codeword, to each engine. Without the speculative
  reads after the last load row, the unload of the converged codeword starts
  two cycles late, so its first payload beat comes 275 cycles after its first
  beat was accepted instead of 273, and the run fails on every engine.

Each check was seen to fail with its mutant written into a copy of the RTL
and to pass without it. The mutant check was then run again
(``signoff run signoff/ldpc_engine.toml --only
lock,design,bench,mutants,coverage -j 3``), with the same draw. Before is
the draw on the benches without the two checks.

.. list-table::
   :header-rows: 1

   * - ``ldpc_engine`` draw
     - Bar
     - Before
     - After
   * - All modules
     - 26 of 30
     - 28 of 30 (1 equivalent)
     - 28 of 30 (1 equivalent)
   * - Control logic
     - 14 of 20
     - 17 of 20
     - 19 of 20
   * - Control logic, block bench alone (binds at a release)
     - 14 of 20
     - 14 of 20
     - 15 of 20

Coverage stays at 100 % of the engine's lines (283 of 283) and branches (114
of 114). The table gives the reason for the one survivor left, and for the
unload test of ``status_hold``, a survivor of the draw before the speculative
unload that is not drawn from the present RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no input that the top gives can show it
   * - ``load_last_q`` stuck at 1 in the load of ``framing_flag``
     - The flag also takes ``bus_framing`` of every earlier row, not only of
       the last. It is read only into ``status_hold``, which loads only in
       the unload phase, and the last row of every codeword writes the right
       value before unload starts. A row reaches the engine in the unload
       phase only against the dispatch rule, because the next codeword's
       first row comes in the cycle after the last unload read (Interface,
       Engine partition ports), when the phase is already idle.
   * - The unload test stuck at 1 in the load of ``status_hold``
     - ``status_hold`` then loads in every cycle. The only extra load before
       ``out_status`` takes it with the last beat is in the first idle cycle
       after the last unload read. Its inputs are registers, which change
       then only on a configuration write reaching the engine's input
       register 3 edges after ``busy`` falls. The table loader starts only
       when every engine is idle (Specification, Register block and table
       loader), and its first ``cfg_write`` reaches an engine's input
       register 6 edges after that engine's ``busy`` register fell (return
       registers at the column and the centre, the loader's start and write
       registers, the bus tap register and the input register).

The engine's draw over all of its logic keeps two survivors that the pick set
does not reach: ``zero[3]`` stuck at 0 in ``satisfied_before`` of lane 0,
variant 4, and ``flip_lane[4]`` inverted in the variant hit of lane 7. That
draw stays at 28 of 30 against a bar of 26.

Engine testbench
----------------

``ldpc_engine_tb`` drives the engine's ports directly with the stimulus that
the top never gives: a reset of one cycle in the middle of an unload, rows
driven through the release of a reset, a configuration written while the
engine is idle, and credits held back for 14 x 256 cycles and then given at
15% of cycles. It is listed as an ``[[extra_bench]]`` of the engine's sign-off
configuration, which builds it with the engine RTL and the macro models, so
it counts for the mutants and coverage but not at a release.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=decode +seed=1``, ``+seed=3``
     - 17 codewords of sets ``cap`` and ``reconfig_b`` with the second
       table written 5 edges after ``busy`` falls. Every beat, ``out_first``,
       ``out_last`` and ``out_status`` against the case files, no beat
       without a credit, ``busy`` high while beats remain.
   * - ``+test=resets +seed=2``
     - 5 codewords checked and 5 cut by resets. ``out_valid``, ``busy`` and
       ``out_status`` low in reset, no ``busy`` or ``out_valid`` after it
       without a first row.

In all three runs ``out_data`` must keep its value in every cycle in which
``out_valid`` is low (Interface, Engine partition ports) while no codeword in
the engine has had its last row. The one-cycle reset in the middle of an
unload leaves a beat in the output delay line, and an ``out_data`` register
that loads in every cycle takes that beat after the release. The resets run
then fails at edge 2,697. The rule is not judged while a codeword iterates,
because the RTL loads ``out_data`` with ``out_valid`` low at every squashed
speculative unload (Limits).

The three runs pass on the RTL from zero and all-ones start states, with the
macro models' check in place. With both benches, the engine's control draw
is 19 of 20. The lost resets of ``load_q`` and ``unload_m``, ``cfg_write_q``
stuck at 1 and the ``out_data`` load stuck on are caught by the resets run,
and the bank 0 enable stuck at 1 and ``read_q`` inverted in the enable of
bank 2 by the block bench. The one survivor is that of Mutants, Remaining
survivors. The engine bench does not show it, because ``load_last_q`` needs
rows sent against the dispatch rule (a first row within 5 edges of the end of
unload).

For every codeword whose rows come without gaps at the dispatch latency and
whose credits are given ahead, the bench checks that ``busy`` is high for at
most 256 x (N + 2) - 6 cycles, where N is the iteration count of the expected
status. The engine's 256 x (N + 2) cycles run from one first row to the next,
and six of them fall outside ``busy``: the five dispatch edges and the edge
between the first row and the rise of ``busy``. Each check is printed as an
INFO line. Both decode runs check the codewords below, and the resets run
checks six codewords of set ``cap``, all at 1,274 cycles.

.. list-table::
   :header-rows: 1

   * - Codeword
     - N
     - ``busy`` high (cycles)
     - Bound (cycles)
   * - ``cap`` 0 to 7, 2 again, stopped at the cap
     - 3
     - 1,274
     - 1,274
   * - ``cap`` 1 with ``bus_framing``
     - 0
     - 506
     - 506
   * - ``reconfig_b`` 0, last flip at row 121
     - 4
     - 1,401
     - 1,530
   * - ``reconfig_b`` 1, stopped at the cap
     - 9
     - 2,810
     - 2,810

With the bound lowered by one cycle, all three runs fail at every codeword
that meets it exactly. With ``busy`` made to fall one read late in the RTL
(at unload read 252 instead of 251), the same codewords exceed the bound by
one cycle and all three runs fail. No codeword of the two sets has its last
flip in rows 251 to 255, so the bench does not reach the speculative unload,
and the engine RTL from before speculation also passes the check. The lost
reset of ``unload_m`` is caught only by the one-cycle reset, since the
interface gives ``rst_n`` no minimum length.

Four-state reset check
----------------------

``scripts/reset_x_sim.sh`` compiles the RTL, the macro models and
``ldpc_reset_x_tb`` with ``iverilog -g2012`` in the order of ``design.json``.
Both resets are held low for 40 ns with both clocks running and every input at
an idle value, then released. From 60 ns after the release, ``sr_ready``,
``pl_valid``, ``pl_last`` and ``scan_out`` are sampled at every ``clk`` edge
and ``apb_pready`` and ``apb_pslverr`` at every ``apb_clk`` edge for 500 ns.
Any X or Z fails the script with a nonzero exit code.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL as it stands
     - RESET_X PASS, 542 ``clk`` cycles after reset
   * - Copy with the reset of ``pl_last`` in the collector removed
     - RESET_X FAIL, 450 unknown samples of ``pl_last``, exit code 1

Icarus parses the RTL with warnings only (``$error`` in ``always_ff`` and
constant selects in ``always_*``). The check inherits the optimism of four-state
``if``: a copy with the reset of the framer's beat counter removed still
passes, because the unknown count selects a branch that drives ``sr_ready``
from known values.

Coverage
--------

The sign-off tool's coverage check (``signoff run CONFIG --only coverage``)
counts lines and branches of the RTL over all twelve runs, at the top level and
at the engine level. The one branch that the runs did not reach was the
``test_mode`` arm of the release select in ``ldpc_reset_sync``. The resets run
now makes one reset with ``test_mode`` high, and no exclusion is needed.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches before
     - Branches after
   * - ``ldpc_decoder``
     - 100 % (676 of 676)
     - 99.63 % (268 of 269)
     - 100 % (269 of 269)
   * - ``ldpc_engine``
     - 100 % (253 of 253)
     - 100 % (102 of 102)
     - 100 % (102 of 102)

Flip commit bound
-----------------

``scripts/commit_bound.sh`` builds ``ldpc_commit_bound_tb`` with Verilator
(``--binary --timing``), the RTL in the order of ``design.json`` and the macro
models, and runs it once. The bench instantiates ``ldpc_decoder`` and, unlike
the main bench, observes each of the eight engines at the pins of its memory
wrappers. Bank 0 stands for the four candidate banks, which share enable, write
and address.

A decision write goes to one row, given by its address and by the 16-bit slot
that its mask covers. If the last bank access to that row was a write, the
decision write is the clear of a loaded row. Otherwise it commits a flip. The
cycles are counted from the edge that launches the row's last bank read to the
edge at which the decision memory takes the write, as the specification
counts edges (Engine, Pipeline), and a flip that takes more than 7 is an error.

The APB master writes the configuration of each case set and sets ENABLE as in
the main bench. The sets ``workload``, ``mean_six`` (``pl_ready`` low 30 % of
cycles), ``threshold``, ``cap`` (``pl_ready`` low 50 %) and ``order`` are sent
once each. The cap of 1 in set ``threshold`` makes the last flips of every
codeword commit after unload has started. Every returned beat and status is
compared with the set's files.

The script prints ``COMMIT PASS`` with the largest latency, the bound and the
count of flips, and exits with 0. It prints ``COMMIT FAIL`` and exits nonzero
when a flip exceeds the bound, an engine commits no flip, a decision write
covers more than one row, a returned codeword differs, a case set is missing,
the build fails, the simulation runs past 2 ms of simulated time or 600 s of
wall time, or no result line is printed. ``--bound N`` and ``--rtl DIR`` run
it with another bound or on a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL as it stands
     - COMMIT PASS, largest latency 5 cycles, bound 7, 5,221 flips in 5,221
       decision writes, 116 codewords, 29,696 row clears
   * - Copy with three more registers on the decision write port
     - COMMIT FAIL, largest latency 8 cycles, every flip over the bound, all
       codewords still correct
   * - RTL run with ``--bound 4``
     - COMMIT FAIL, largest latency 5 cycles

Each flip wrote one lane. The pipeline commits at 5 cycles, so one more
register on the write path would still pass at 6.

The same bench checks the design rules that the RTL does not assert, because
every register of a gate-level run starts at a random value and no register
can tell that a reset has acted. Once the bench has released its reset, at
every ``clk`` edge at which the block's core reset is inactive, at most one
engine may be valid at each of the two centre return taps, and in every
engine out of reset a load write may not meet a bank read, ``bus_load`` may
not arrive while the engine holds a codeword, and ``bus_last`` must come with
row 256. The RTL as it stands passes 109,768 return path checks. A copy of
the engine that reads the banks during every load write fails with 29,696
errors.

Scan shift
----------

``scripts/scan_shift_sim.sh LEVEL NETLIST [ENGINE_NETLIST]`` checks every scan
chain of a netlist. ``scripts/scan_chains.py`` first traces each chain from
``scan_in[k]`` to ``scan_out[k]`` through buffers and inverters, at the top
level through the engine netlist as well. The trace fails unless every scan
flop lies on exactly one chain, the chain lengths add up to the scan flop
count and no chain mixes ``clk`` and ``apb_clk``. It gives each chain's length
and whether it inverts (``SDFH`` has only ``QN``).

A Verilator bench then holds ``scan_en``, ``test_mode`` and both resets at 1
and shifts a pseudo-random pattern of twice the longest chain plus 64 bits into
every chain at once. Each ``scan_out`` must equal its input delayed by the
traced length and inverted as traced. ``apb_clk`` rises a quarter period after
``clk``, so a chain that strays into the other domain loses a bit. Cell models
are written at run time from the kit's typical Liberty by
``scripts/gate_cells.py``, and the clock gate has a model of its own.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - Engine, placed
     - SCAN PASS, 2 chains of 2,308 and 2,307 flops
   * - Top with the placed engine
     - SCAN PASS, 18 chains over 42,716 flops (chain 16 on ``clk`` 4,395,
       chain 17 on ``apb_clk`` 1,401)
   * - Engine copy with one link cut
     - SCAN FAIL, the trace finds chain 1 broken after 1,549 flops
   * - Engine copy with one flop's ``SE`` tied low
     - SCAN FAIL, 1,186 of 2,373 bits of chain 1 wrong
   * - Top copy with a ``clk`` and an ``apb_clk`` flop swapped between chains
     - SCAN FAIL, the trace reports mixed clocks

Two flops swapped between the engine's two chains still pass, since both
chains shift correctly and nothing ties a flop to a chain within one clock.

The four-state reset check also runs on netlists:
``scripts/reset_x_sim.sh --netlist TOP.v ENGINE.v`` runs the same bench on the
top netlist with the engine netlist in Icarus, with the same run-time cell
models. ``scan_out`` is not sampled there, because the last flop of a chain is
often a data register without reset. The placed netlists give RESET_X PASS,
and a copy with the reset input of the collector's ``pl_last`` flop tied
inactive fails with 450 unknown samples. An unknown clock gate enable still
clocks its flops in simulation, since a change from 0 to X counts as an edge.

DRC markers on macro pins
-------------------------

The top's design rule check reads the engine's GDS, in which the kit's
``fakeram_256x64`` and ``fakeregfile_64x64`` cells are empty. Each engine's
power grid lands on the macros' M4 supply pins, which are 96 nm tall in the
kit's LEF, with vias whose M4 pads have exactly the pin's footprint. Without
the pins the pads stand alone, and each end of a pad reads as an M4.W.3 marker
(M4 height an even multiple of the minimum width). The engine's own check
leaves the macros' areas out, since it recognises them as black boxes.

``scripts/check_drc_macro_pins.py`` maps every marker of the rule from the
top's ``violations.txt`` into the engine and then into the macro, through the
placements of both DEF files, and passes only when each one lies on an M4
supply pin of the macro's LEF. It fails on a marker elsewhere and on any input
that it cannot read, and a list without a marker of the rule does not pass.
``scripts/check_drc_macro_pins_cases.sh`` runs it on two lists in
``tests/cases/drc_macro_pins``: markers on pins of one bank of ``u_engine_3``
pass, and the same list with one marker moved 0.144 um into the gap between
two pins fails. Both runs are part of CI.

Limits
------

* The bench checks the refusal of configuration writes while LOADER_BUSY is set
  only as far as the outcome is consistent with read-back, because the moment
  at which the synchronized flag is seen cannot be predicted at the ports.
* STATUS.CORE_IDLE is not checked (it is not defined).
* The main bench holds ``scan_en`` low. ``test_mode`` is high only around one
  reset of the resets run, where the checks of every other reset apply and no
  check of its own is made. Scan shift is checked on netlists only (Scan
  shift).
* Expected payloads of case codewords come from the reference model. The bench
  checks the model's intent for the forward, cap, workload and list_zero sets,
  but not its arithmetic.
* Random start states are applied only by the gate-level runs of the sign-off
  tool. The RTL runs start from Verilator's initial values.
* The engine loads ``out_data`` with the first beat of every squashed
  speculative unload while ``out_valid`` stays low, so the Interface holds
  ``out_data`` only from the last beat of a codeword until the next
  codeword's last row, and the engine bench judges it in that window. Judged
  in every cycle instead, the rule fails all three engine runs, the first at
  edge 359 of ``+test=decode +seed=1``. The block ports do not show the
  load, since the return tap masks ``out_data`` with ``out_valid``.
