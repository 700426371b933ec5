ldpc_engine clock tree, routing and sign-off
============================================

The engine is taken from its placed database through the clock tree, global
and detailed routing, fill and GDS with ``make engine-cts engine-route
engine-final``, on 8 threads. The tree is built on an M5 wire estimate from
BUFx4, BUFx8 and BUFx12 in LVT, and timing is repaired only after the SDC has
been read again with the tree built, so that the port budgets count from the
tree's mean arrival (``flow/scripts/cts_post.tcl``). The banks and the decision
memory leave the clock net while the tree is built and are then driven from
the register tree's leaf level.

Run engine 6: first routed engine
---------------------------------

The first run used the placement of run engine 5 with the upper banks of each
stack abutted on the lower ones, a hold margin of 10 ps and the macros' clock
pins hung straight on the nearest leaf net. After the tree, setup was +0.8 ps
and hold met at both corners with placement parasitics. Global routing had no
overflow (20.8% of the M2 to M6 resources). Detailed routing stopped at two
violations after 64 iterations and 35 minutes:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_bank\[2\].u_bank.u_macro net:g_bank\[3\].u_bank.read_data\[0\]
     bbox = (119.2320, 63.6000) - (119.2560, 63.6480) on Layer M4

The database went through fill and GDS and then through
``signoff run signoff/ldpc_engine.toml --only gatesim,logic,layout,decks,timing``.
Placement, size, grid, crossings, LVS, equivalence, RTL, power, exceptions,
constrained, SDC, parasitics, corners, macros and DRC passed (DRC on 37 of 182
windows, with 11,617 markers in the 14 rules that stock blocks also break).
These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and fix
   * - routing
     - the two M4 spacing errors above
     - the first read data pin of an upper bank sits at its bottom edge, beside
       the lower bank's M4 blockage. The upper banks now stand on the next
       2.16 um step, 1.2 um above the lower ones
       (``flow/scripts/floorplan_engine.tcl``).
   * - clocks
     - 9 clock pins at 68.4 ps at typical (limit 60), on the leaf that also
       drove the decision memory's two clock pins
     - each macro now has a copy of the nearest leaf buffer of its own, on
       that leaf's input net
   * - electrical
     - ``scan_out[0]`` met its last flop with no port buffer
     - the flow buffers no constant output, and the RTL ties the scan outputs
       low. The stitch scripts now put a buffer at such a port.
   * - slack
     - hold -1.6 ps at FF, ``load_row_q[13]`` to a bank's ``wd_in[13]``
     - routing took 12 ps of the 10 ps hold margin at a bank input; the margin
       is now 20 ps
   * - ir
     - two feed points on no wire of the engine
     - landings within the engine's 2.16 um die margin meet only the
       abstract's pin shapes; they are left out of ``power.sources``
   * - structure
     - ``test_mode`` unread
     - the engine's clock gates take their test enable from ``scan_en``;
       listed under ``[[allow]]`` with that reason
   * - gatesim
     - all 24 runs stopped at the first clock edge on the return tap's one-hot
       assertion
     - registers start at random values in these runs, before any reset has
       reached them. The RTL's design-rule assertions moved into the commit
       bound bench.

The run's figures (slow SS, typical TT, fast FF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +9.4 / +175.1 / +227.7 ps
   * - Hold slack, func, SS / TT / FF
     - +12.8 / +8.2 / -1.6 ps
   * - Clock latency and skew (SS)
     - 223.0 ps and 50.4 ps; port registers within 42.3 ps of the mean
   * - Placed cells, utilization
     - 48,037, 55.3%
   * - Wire length
     - 244.0 mm (M2 68.8, M3 107.2, M4 54.8, M5 11.1, M6 2.1 mm)
   * - Power on the workload run
     - 35.9 mW (macros 23.4 mW, clock 4.0 mW, leakage 0.7 mW)

Run engine 7: routed clean, ECO, full sign-off
----------------------------------------------

With the fixes above, the engine was placed again on the RTL of 97f5046
(whose netlist equals the one before, since only assertions left the RTL).
After the tree: setup +0.2 ps and hold +20.0 ps with placement parasitics,
4,036 hold buffers at the tree stage. Global routing: no overflow, 21.1% of
the resources, setup -3.8 ps at two ``score_s`` endpoints after repair.
Detailed routing converged to 0 violations. With the final SPEF the slow
corner gave setup +6.9 ps and the fast corner hold -2.5 ps, again at bank 0's
``wd_in[12]``, whose clock arrives 25 ps after the launching register's at
FF through the bank's own clock buffer.

An ECO with hold buffers and incremental routing (global route from the
routed database, then the detailed router) restarted detailed routing on the
whole engine, with 584,443 violations half way through its first pass, and
was stopped. ``flow/scripts/eco.tcl`` instead swaps the LVT buffers and
gates of failing hold paths for their RVT twins, which keep footprint and
pins, so no wire changes:

.. code-block:: text

   [INFO FLW-0960] before the ECO, fast: setup 211.0 ps, hold -2.5 ps
   [INFO FLW-0961] pass 1: 2 cells to RVT
   [INFO FLW-0960] after the ECO, fast: setup 211.0 ps, hold 4.0 ps

The same stage renamed ``scan_out[0]_buffer`` and its nets, whose bus index
inside the name did not survive the SPEF (the power, IR and parasitics checks
of the sign-off run on the database before the ECO had failed on it).

``signoff run signoff/ldpc_engine.toml -D variant=fp3 --record`` (excerpt in
``runs/reports/ldpc_engine_signoff.txt``): 25 checks pass, among them bench,
coverage, gatesim (24 of 24), equivalence, RTL, structure, crossings, LVS,
DRC (37 of 182 windows, 11,894 markers in the 14 rules that stock blocks
break too), routing, slack, clocks, electrical and power. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ir
     - VDD 1.84%, VSS 1.82% (limit 1.5%), 12.9 mV at the decision memory
       (68.98, 113.28 um)
     - the decision memory stands at the middle of the north edge, where the
       M5 and M6 straps (5.4 and 10.8 um pitch) carry the macro's current from
       the nearest M7 landings; a denser M6 pitch over it is the next change
   * - mutants (control)
     - 13 of 20
     - the survivors need engine inputs that the top never drives
       (``doc/verification.rst``)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - Value
   * - Setup and hold slack, worst over modes and corners
     - +6.9 ps (func, SS) and +6.2 ps
   * - Clock skew and port registers against the mean
     - within the check's limits (clocks passes)
   * - Cells, utilization
     - 51,791 without taps and fill, 56.6% of the core
   * - Power on the workload run
     - 36.1 mW
   * - Worst setup path
     - stage F, ``variant_s`` to ``syndrome`` (``runs/reports/ldpc_engine_final_worst_setup.txt``)

The layout is ``runs/pictures/ldpc_engine_final.png``.

Run engine 8: wider M5 straps, new feed points
----------------------------------------------

The decision memory's drop in run engine 7 lay mostly on M5. The macro's
current rises from its M4 rails through the 0.12 um M5 straps to the M6
straps above and below it, about 2.2 um of M5 each way at 3.86 ohm/um. The
M5 straps are now 0.216 um wide, the next width of the layer's width table.
On the floorplan, with the macros' power alone and the feed points of run
engine 7, a trial of the drop analysis read:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VSS drop, macros only
   * - 0.12 um every 5.4 um (run engine 7)
     - 1.77%
   * - 0.12 um every 2.7 um
     - 1.35%
   * - 0.216 um every 5.4 um
     - 1.20%
   * - 0.312 um every 5.4 um
     - 1.14%

The engine is fed at the landings of the top's new grid (pairs every
9.288 um, 180 points a net). Variant ``fp4`` was built from the floorplan of
run engine 7 on 8 threads: placement 3 minutes, the tree 5, global routing 5.5
and detailed routing 1 h 13 min (10,057 violations after the first pass, 0
after the stubborn tiles pass). The ECO swapped 2 cells and took hold at FF
from -0.5 to +4.5 ps.

``signoff run signoff/ldpc_engine.toml -D variant=fp4 --record``: SIGNOFF FAIL,
24 checks pass, ir among them at 1.26% on VDD and 1.28% on VSS. Setup is
+2.2 ps and hold +6.8 ps over all modes and corners, power 36.1 mW. Failed or
open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and fix
   * - electrical
     - 28 scan enable pins at 354 ps (limit 320 ps at SS), and ``scan_in[1]``
       with no port buffer
     - the ``scan_en`` tree was sized on placement estimates; repair now
       keeps slews 20% inside the limits (``SLEW_MARGIN``). The flow buffers
       no port whose net has no load yet, and the stitch script now puts a
       buffer at an unread scan input
   * - mutants (control)
     - 13 of 20
     - unchanged; the survivors leave the top's ports unchanged
   * - ir
     - passes
     - failed only on the pending row, now removed

Run engine 9: a clean rebuild with ``make engine-all``
------------------------------------------------------

Variant ``base``, built from synthesis with the committed flow on 8 threads
(``make engine-all``, 77 minutes from synthesis to the views): the fixes of
run engine 8 (scan input buffers, a slew margin of 20%, wider M5 straps) and
the ECO's setup pass are all in. Detailed routing took 55 minutes (14,730
violations after the first pass, 0 after the tenth). The ECO found nothing to
swap.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ps)
     - Fast hold (ps)
     - Cells
   * - placement
     - +9.8
     - -14.1 (before the tree)
     - 45,446 (52.8% utilization)
   * - final, after the ECO
     - +1.8
     - +3.7
     - 51,679 (56.5%)

The clock tree reaches the registers in 111 to 288 ps at SS (the decision
memory last). The routed engine's minimum clock tree path in its views is
188.0 ps at SS and 110.4 ps at FF, 9.4 and 7.5 ps below the views written
after the tree (``build/ldpc_engine/abstract_cts``).

``signoff run signoff/ldpc_engine.toml --record``: SIGNOFF OPEN, 26 checks
pass, among them electrical, ir, timing, drc, lvs and gatesim (24 of 24).
Setup is +1.8 ps and hold +5.6 ps over all modes and corners, power 36.1 mW.
The one open check is the control draw of the mutants, 13 of 20 with the
block bench alone (``signoff/pending``). The engine's own bench
(``ldpc_engine_tb``, an ``[[extra_bench]]`` of the engine configuration)
catches 16 of 20 in a run of its own (Verification, Engine testbench), which
does not count at a release.

The layout is ``runs/pictures/ldpc_engine_final.png``; the worst setup path
is in ``runs/reports/ldpc_engine_final_worst_setup.txt``.

The same sign-off with the engine's bench listed as an ``[[extra_bench]]``
(``signoff run signoff/ldpc_engine.toml -j 4 --record``, after the control
mutants row was removed from ``signoff/pending``): SIGNOFF PASS, 27 checks.
The control draw is 16 of 20 with both benches and 65% by the block bench
alone, which binds at a release
(``runs/reports/ldpc_engine_signoff.txt``).

Run engine 10: the top's input slew
-----------------------------------

The engine's inputs were timed from a BUFx4, whose edge at an input pin is
about 40 ps, while the top promises only the 300 ps of the engine's views.
Engine 10 was built from synthesis (``ENGINE_VARIANT=e10``, 8 threads) with
the flow's constraints in ``flow/sdc/ldpc_engine_flow.sdc``, which give every
input 300 ps, and 30 fF at every output (the top's worst engine output load
on decoder 9 was 26.5 fF). Synthesis gave the netlist of engine 9 byte for
byte.

``scripts/engine_inputs.sh`` times a final engine on sign-off's extraction
with 300 ps at every input. On engine 9 it fails at SS (setup -3.5 ps on the
scan_en paths), which is the failure on a bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine 9
     - Engine 10
   * - Flow, final report: setup at SS, hold at FF (ps)
     - +1.8, +3.7
     - +4.9, +5.2
   * - Sign-off hold at FF (ps)
     - +5.6
     - -4.0 on 8 of 14,347 endpoints (bus_row[199] to load_row_q[199])
   * - 300 ps inputs (``engine_inputs.sh``): setup at SS, hold at FF (ps)
     - -3.5, not run with the corrected constraints
     - +4.9, -4.5
   * - Register clock pin slew at TT (ps)
     - not checked in the flow
     - 28.6 (``clock_slew_typical.tcl``)

The hold miss is the flow's own doing. With 300 ps on both edges, the flow
saw the input hold paths with a slow edge, and sign-off's BUFx4 gives a fast
one. The constraints now time setup with 300 ps (``-max``) and hold with a
BUFx4 (``-min``) at every data input, and give the clock one slew of 300 ps,
since a slow late and a fast early clock edge counted its slew twice (a first
try with both edges split read hold -16 ps). Engine 10 was not rebuilt with
them. Its ECO by threshold swaps on the corrected constraints saw hold
-1.9 ps at FF and took it to +0.3 ps with two cells to RVT. It adds no
buffer, and sign-off then read hold -1.7 ps at FF on 8 endpoints (worst
cfg_threshold[4] to cfg_threshold_q[4], 4.9 ps in all), so engine 10 is not
signed off. The tree step's hold repair on the corrected constraints needs a
rebuild from the tree.

``signoff run signoff/ldpc_engine.toml -D variant=e10 -j 5 --record`` after
the ECO: SIGNOFF FAIL with 27 checks passed and slack failed (setup
+4.9 ps at SS, hold -1.7 ps at FF). Electrical, ir (1.28%), power
(36.1 mW), drc, lvs, gatesim (24 of 24, with the macro models' new
read-before-write check) and mutants (28 of 30, control 18 of 20 with both
benches) pass; the die is 17,916 um2 against the goal of 18,000.

The layout of engine 10 is ``runs/pictures/ldpc_engine_e10_final.png`` and
its worst hold path at FF is in ``runs/reports/ldpc_engine_e10_worst_hold.txt``.

Run engine 11: the corrected input constraints from synthesis
-------------------------------------------------------------

Engine 11 is engine 10's flow with the corrected constraints of aa56abf
(300 ps on the data inputs for setup, a BUFx4 for hold, one 300 ps slew on
the clock), built from synthesis (``ENGINE_VARIANT=e11``, 8 threads, 73
minutes to the views). The tree step's script was later edited in b4f1db5:
the edit that reaches the engine moves the creation of the macro clock
buffers into a shared procedure, and the engine's tree step was not run
again with it (on decoder 14, whose tree step uses the same procedure for
its engine clock pins, the database came out the same byte for byte).

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine 10
     - Engine 11
   * - Flow, final report: setup at SS, hold at FF (ps)
     - +4.9, +5.2
     - +5.7, -1.0 before the threshold ECO, +4.5 after it (2 cells to RVT)
   * - Sign-off setup at SS, hold at FF (ps)
     - +4.9, -1.7 (after the ECO)
     - +7.3, +6.5
   * - 300 ps inputs (``engine_inputs.sh``): setup at SS, hold at FF (ps)
     - +4.9, -4.5
     - +7.3, +6.5 (ENGINE INPUTS PASS)
   * - Register clock pin slew at TT (ps)
     - 28.6
     - 27.5
   * - Cells without taps, fill and decap
     - 51,225
     - 51,859

``signoff run signoff/ldpc_engine.toml -D variant=e11 -j 6 --record``:
SIGNOFF PASS, 28 checks passed (not applicable: frozen, antenna, rebuilt,
levels, faults). Power 36.16 mW (TT, workload), IR drop 1.264% VDD and
1.277% VSS, gatesim 24 of 24, mutants 28 of 30 and control 18 of 20 with
both benches (15 of 20, 75%, by the engine's own bench, over the release
bar of 70%), clock skew 15.0 ps at SS, die 17,916 um2 against the goal of
18,000. The first sign-off run of engine 11 (without ``--record``) failed
only on the pending row ``ldpc_engine:slack`` of engine 10, under which
nothing failed; the row is removed.

The layout of engine 11 is ``runs/pictures/ldpc_engine_e11_final.png``.

``signoff run signoff/ldpc_engine.toml -D variant=e11 -j 4 --release --out
build/signoff/ldpc_engine_release``: SIGNOFF PASS, 29 checks passed (the
release bars; its record check passes 20 of 20 figures). Both runs are in
``runs/reports/ldpc_engine_e11_signoff.txt``.

Routed ECO on engine 11
-----------------------

``make engine-eco-route`` (ff8c528, in ``engine-all`` from that commit on)
ran on a copy of engine 11 (variant ``e11r``, 2 threads), on sign-off's
extraction of it: the slew round found no input pin over 320 ps at SS and
the clock round no register clock pin over 60 ps at TT, so no cell changed
and nothing was routed again; the final report and GDS were made once more,
and the netlist is identical to engine 11's. Engine 11 itself and its
sign-off stand as recorded above.

Engine of the speculative unload (clean run of 1dd5dfc)
-------------------------------------------------------

The RTL of e1dc024 reads rows 0 to 4 after the load and after each
iteration below the cap as speculative unload reads, and puts every beat
through a three-stage delay line, about 110 registers more. ``make signoff``
on a clean clone of 1dd5dfc (empty HOME, 8 threads for the engine) built
the engine in 1 h 52 min beside other jobs. Global routing ended with its
repair at -1.3 ps (RSZ-0062, ``score_s[193]``), and detailed routing with
no violation. The threshold ECO found no RVT cell on a failing path and
changed nothing, and the routed ECO found no input pin over 320 ps and no
register clock pin over 60 ps.

The flow's own final report reads setup -7.0 ps at SS, on ``scan_en`` to
the scan enables of the code table's registers, because the flow gives
every input 300 ps of slew. Sign-off's timing, with the port's driving cell,
passes on every corner and mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine 11
     - engine ``base`` of 1dd5dfc
   * - Setup at SS (sign-off, func)
     - +7.3 ps
     - +5.1 ps (``best_product_by_row[9]`` to ``score_s[149]``)
   * - Hold at FF (sign-off, func)
     - +6.5 ps
     - +7.0 ps (``load_row_q`` to bank 2)
   * - Setup at SS, scan_shift
     - n/a
     - +4,738.7 ps
   * - Cells, final (without taps, fill and decap)
     - 51,859
     - 54,342 (4,721 flops)
   * - Utilization, final
     - 56.6%
     - 58.2%

The sign-off of this engine is in
``runs/reports/ldpc_engine_base_1dd5dfc_signoff.txt`` and its layout in
``runs/pictures/ldpc_engine_final.png``.
