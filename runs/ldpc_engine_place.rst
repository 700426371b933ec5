ldpc_engine placement at 900 MHz
================================

The engine is placed with ``make engine-place`` on ASAP7 at 1,111 ps. The
floorplan puts the four candidate banks in two stacks on the west and east
edges (west stack mirrored, pins facing inward), the decision memory against
the north edge and all 367 signal pins on the north edge on M5. Flops are
swapped for ``SDFH`` scan flops after the floorplan and stitched into two
chains of 2,356 by location after global placement. Timing is reported at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, 35 ps setup uncertainty,
5% derate on cells and nets and 10% on the macros, from
``flow/sdc/ldpc_engine_func.sdc``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Core (um)
     - Utilization
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold before the tree (ps)
     - Global place overflow
   * - 1
     - first full pipeline
     - 140.832 x 129.6
     - 50.8%
     - 49,104
     - -37.7
     - -8,713
     - not counted
     - -14.5
     - 0.16% of tiles
   * - 2
     - score sharing
     - 140.832 x 129.6
     - 50.3%
     - 48,282
     - -22.9
     - -3,589
     - 495
     - -14.0
     - not kept
   * - 3
     - score sharing
     - 136.512 x 127.44
     - 52.7%
     - 48,118
     - -38.8
     - -9,381
     - 682
     - -14.3
     - 0.30% of tiles
   * - 4
     - c4623e4, rotation beside the pick
     - 136.512 x 127.44
     - 50.9%
     - 45,616
     - -11.8
     - -42
     - 10
     - -13.1
     - not kept

Run 4 was first a trial in the variant ``rtl2109`` on RTL that was still
being changed, and was then repeated in ``base`` on the committed RTL
(c4623e4) with the same figures: WNS -11.8 ps, TNS -42.3 ps, hold -13.1 ps,
45,616 cells, 50.9%. That database is the reference now, and its worst path
(``runs/reports/ldpc_engine_place_worst_path.txt``) has moved to stage S, from
``partner_lane_d`` to ``score_s`` through 22 cells. With the flip loop
shortened, the engine's outline from run 3 leaves it at 50.9%, below the 53%
of the specification, so the outline is to be derived again.
SLVT is 0% in every run, since the placement target of -55 ps was met in LVT.
Cells include about 2,100 tap and end cap cells.

Run 1 to run 2
--------------

The RTL changed between the runs (score logic shared between the variants,
load stage folded into the input register), which took 2,450 cells out and
moved the worst slack from -37.7 ps to -22.9 ps on the same outline. The core
was sized for the first RTL and stood at 50.3%.

Run 2 to run 3
--------------

The outline was derived again from the second RTL's area for 53% and shrank
by 4.7%. Utilization came to 52.7%, and the worst slack fell back to -38.8 ps,
all of it in the same one-cycle flip loop. The placer's routing overflow
doubled but stays under half a percent of the tiles.

Worst paths
-----------

Every failing endpoint of run 3 is in stage F or its forward::

    syndrome                  650 endpoints, worst   -38.8 ps
    syndrome_d                 27 endpoints, worst   -31.4 ps
    last_flip_iteration         5 endpoints, worst   -14.3 ps

The worst path runs from ``partner_lane_s[54]`` through 20 logic cells and
7 buffers to ``syndrome[772]``. It is the flip loop of stage F:

#. ``flip_lane_w[partner_lane_s]`` picks the partner's registered flip
   (8:1 select) and the variant is chosen by priority (about 3 levels).
#. The chosen gain and qualifier are selected from the five variants
   (about 3 levels).
#. ``ldpc_engine_pick`` compares the eight lanes pairwise and ANDs the results
   (about 7 levels), then the winner gates the chosen product.
#. ``ldpc_engine_place`` rotates the eight 4-bit values by ``base_s`` and
   selects the group (about 4 levels), and the result is XORed into the
   syndrome flop, with buffering of the winner's fanout to the 1,024 flops.

The ``syndrome_d`` endpoints take the same path up to the winner and end in the
forward into the syndrome read of row r + 2. ``last_flip_iteration`` ends the
same maximum in the iteration record.

Two RTL changes would take levels out of the loop without changing the
schedule. The rotation of ``ldpc_engine_place`` depends only on ``base_s`` and
each lane's chosen product, so it can run in parallel with
``ldpc_engine_pick``, leaving only the winner's AND and the XOR after the
maximum (about 4 levels, 120 to 150 ps). The partner lane can be registered as
a one-hot vector in stage S, so that the hit test is an AND-OR with
``flip_lane_w`` in place of an 8:1 select (about 2 levels).

Run 3 to run 4
--------------

The RTL moved the rotation of ``ldpc_engine_place`` ahead of the winner, as
proposed above, and the winner now gates the rotated values through one-hot
AND-OR terms. With the outline unchanged the flip loop no longer fails. The
ten failing endpoints are all in stage S::

    score_s                    10 endpoints, worst   -11.8 ps

The worst path runs from ``partner_lane_d[81]`` to ``score_s[195]``. Cell area
fell by 4%, so utilization fell to 50.9%, still inside 53% +-3. The outline
should be derived again once that RTL is final.

Checks
------

``scripts/check_layout_targets.py`` passes on run 3: utilization 52.7%,
supply pins on M6, all 367 signal pins on the north edge, the banks ``MY`` on
the west and ``R0`` on the east edge, the decision memory ``R0`` at the north
edge, no row or cell inside the 1 um macro halos, one hold buffer strip beside
each pin edge, 4,712 scan flops and two chains through all of them.

``scan_en`` reaches the 4,712 scan flops and the 32 clock gates (``SE``)
through buffers only. ``test_mode`` drives nothing inside the engine, which
has no reset synchronizer.

Before the tree, the worst hold slack is -14.3 ps at the fast corner in both
modes, at the write address and data inputs of the macros, whose Liberty asks
for 50 ps of hold. These are left for hold repair after the tree, in the
strips kept free beside the pin edges. In scan_shift the worst setup slack at
the slow corner is +4,806 ps.

pdngen reports 110 places (PDN-0110) where an M5 strap overlaps the end of the
west banks' M4 supply rails too little for a via. The other straps over those
banks connect, and the grid has not yet been checked for drop.

Not done or not checked
-----------------------

* No setup repair runs in placement (the stock ORFS place step sizes and
  buffers for slew and capacitance only). Timing repair is left to the stage
  after the clock tree.
* Hold is reported before the tree only.
* The shift mode was timed once by hand on run 3 (figures above), not by
  ``make engine-place``.
* ``signoff run signoff/ldpc_engine.toml --early`` on run 3 passes lock,
  placement (taps), exceptions and constrained (19 of 19 items). It fails sdc
  only because the configuration gives no ``[[timing.port]]`` for the port
  budgets, drivers and loads that the SDCs set.
* The macro timing rests on typical-only views with a 10% derate, so all
  slack figures above are estimates.

Run 5: outline for 53%
----------------------

The outline of run 3 was derived from the RTL before the flip loop was
shortened, and left run 4 at 50.9%. From the 5,815 um2 of cells that run 4
placed, the core for 53% is 16,713 um2, and ``flow/ldpc_engine/config.mk`` now
gives a core of 133.92 x 125.28 um in a die of 138.24 x 129.6 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Core
     - 136.512 x 127.44 um
     - 133.92 x 125.28 um
   * - Utilization
     - 50.9%
     - 52.7%
   * - Cells
     - 45,616
     - 45,414
   * - WNS, TNS (slow)
     - -11.8 ps, -42.3 ps
     - +6.9 ps, 0
   * - Hold before the tree (fast)
     - -13.1 ps
     - -14.2 ps

The shorter wires of the smaller core took the last ten failing ``score_s``
endpoints over, and the worst path is still the stage S score into
``score_s``. Every check of ``scripts/check_layout_targets.py`` passes (bank
orientations, halos and buffer strips, 367 north pins on M5, two chains of
2,308 and 2,307 flops).
