Runs
====

Each row is one run of the flow that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, 35 ps setup uncertainty, 5%
derates and 10% on the typical-only macros, after placement and before the
clock tree, so every figure is an estimate. Hold is at the fast corner before
the tree, for the runs through engine 5 and decoder 3. The records named in
the last column give the cause and the reports.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - engine 1
     - first full pipeline (not committed)
     - placement
     - -37.7
     - -8,713
     - -14.5
     - not routed
     - not run
     - core 140.8 x 129.6 um, 50.8%
     - ldpc_engine_place
   * - engine 2
     - score sharing (not committed)
     - placement
     - -22.9
     - -3,589
     - -14.0
     - not routed
     - not run
     - core 140.8 x 129.6 um, 50.3%
     - ldpc_engine_place
   * - engine 3
     - score sharing (not committed)
     - placement
     - -38.8
     - -9,381
     - -14.3
     - not routed
     - not run
     - core 136.5 x 127.4 um, 52.7%
     - ldpc_engine_place
   * - engine 4
     - c4623e4 (shorter flip loop)
     - placement
     - -11.8
     - -42.3
     - -13.1
     - not routed
     - not run
     - die 140.8 x 131.8 um, 50.9%, 45,616 cells
     - ldpc_engine_place
   * - decoder 1
     - top of 51050d2 on the engine abstract of engine 2
     - placement
     - +107.4
     - 0
     - +14.6
     - not routed
     - not run
     - die 594.5 x 297.3 um, spine 23.5%, 31,897 cells
     - ldpc_decoder_place

   * - decoder 2
     - ab39b4b on the engine abstract of engine 4
     - placement
     - +98.8
     - 0
     - +14.6
     - not routed
     - not run
     - die 594.5 x 297.3 um, spine 23.4%, 31,879 cells
     - ldpc_decoder_place

   * - engine 5
     - c4623e4, outline for 53%
     - placement
     - +6.9
     - 0
     - -14.2
     - not routed
     - not run
     - die 138.24 x 129.6 um, 52.7%, 45,414 cells
     - ldpc_engine_place
   * - decoder 3
     - top RTL of 51050d2 on the engine abstract of engine 5
     - placement
     - +83.6
     - 0
     - +14.8
     - not routed
     - not run
     - die 584.3 x 292.1 um, spine 24.5%, 31,824 cells
     - ldpc_decoder_place

   * - engine 6
     - c4623e4, banks abutted
     - detailed routing, fill, GDS, sign-off without function checks
     - +9.4 (SS, extracted)
     - 0
     - -1.6 (FF)
     - 0 (20.8% used)
     - 2 after 64 passes
     - die 138.24 x 129.6 um, 55.3%, 48,037 cells
     - ldpc_engine_route
   * - decoder 4 (trial)
     - top RTL of c4623e4 on the engine views after the tree of engine 6
     - global routing; detailed routing stopped
     - not kept
     - not kept
     - not kept
     - 0 (13.4% used)
     - stopped in pass 2
     - die 584.3 x 292.1 um
     - ldpc_decoder_route
   * - engine 7
     - 97f5046, bank gap, macro clock buffers
     - GDS, ECO, full sign-off
     - +6.9 (SS, extracted)
     - 0
     - +6.2 (sign-off, after the ECO)
     - 0 (21.1% used)
     - 0
     - die 138.24 x 129.6 um, 56.6%, 51,791 cells
     - ldpc_engine_route
   * - decoder 5
     - 97f5046 on the views of engine 7 (tree on the views after the tree of engine 7)
     - GDS, ECO, full sign-off
     - -25.9 (SS, extracted)
     - -46.3
     - -41.3 (SS), -32.2 (FF)
     - 0 (13.4% used)
     - 0
     - die 584.3 x 292.1 um, 38,364 cells
     - ldpc_decoder_route
   * - engine 8
     - 97f5046, M5 straps 0.216 um, new feed points (variant fp4)
     - GDS, ECO, full sign-off
     - +2.2 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - die 138.24 x 129.6 um
     - ldpc_engine_route
   * - engine 9
     - afcab35 (engine RTL of 97f5046), clean rebuild with ``make engine-all``
     - GDS, ECO, full sign-off
     - +1.8 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0 (21.5% used)
     - 0
     - die 138.24 x 129.6 um, 56.5%, 51,679 cells
     - ldpc_engine_route
   * - decoder 6a (trial)
     - afcab35, tree on the views after the tree of engine 9
     - GDS, ECO, full sign-off
     - +7.1 (SS, extracted)
     - 0
     - -8.9 (SS), -18.9 (FF)
     - 0 (13.4% used)
     - 0
     - die 584.3 x 292.1 um, 39,835 cells
     - ldpc_decoder_route
   * - decoder 6
     - afcab35 on the views of engine 9
     - GDS, ECO
     - -65.5 (SS, extracted)
     - -432.6
     - -15.9 (SS), -8.3 (FF)
     - 0 (13.4% used)
     - 0
     - die 584.3 x 292.1 um, 39,666 cells
     - ldpc_decoder_route
   * - decoder 7
     - afcab35 on the views of engine 9, port budgets read again after global routing
     - GDS, ECO, sign-off without drc
     - -1.6 (SS, extracted)
     - -1.9
     - -13.0 (SS), -8.7 (FF)
     - 0 (13.4% used)
     - 0
     - die 584.3 x 292.1 um, 39,679 cells
     - ldpc_decoder_route
   * - decoder 8
     - afcab35 on the views of engine 9, chains by clock gate, ``test_mode``
       free, spine edge rails on M5
     - GDS, ECO, full sign-off
     - -29.6 (SS, sign-off)
     - -109.9 (sign-off)
     - -3.5 (FF, sign-off)
     - 0 (14.0% used)
     - 0
     - die 584.3 x 292.1 um, 33,655 cells
     - ldpc_decoder_route
   * - decoder 9 (wide M7)
     - afcab35 on the views of engine 9, engine copies beside their leaf,
       M7 at 0.096 um on the 142 north port nets
     - detailed routing, stopped
     - +46.8 (SS, global route)
     - 0
     - +10.1 (global route)
     - 0 (14.0% used)
     - 428 router violations (426 RECTONLY on M7) from iteration 6 on
     - die 584.3 x 292.1 um
     - ldpc_decoder_route
   * - decoder 9
     - afcab35 on the views of engine 9, engine copies beside their leaf,
       setup margin 40 ps, slow-corner hold ECO (variant ``d9e``)
     - GDS, ECO, full sign-off
     - +50.1 (SS, sign-off)
     - 0
     - +0.4 (FF, sign-off)
     - 0 (14.0% used)
     - 0
     - die 584.3 x 292.1 um, 33,646 cells
     - ldpc_decoder_route
   * - decoder 10 (engine-row obstructions)
     - afcab35 on the views of engine 9, M1 to M6 obstructed over the
       channels and the engines' margins, router layers to M8
     - global routing, overflow
     - not reached
     - not reached
     - not reached
     - 11,535, then 1,545 with M8 in the router's range
     - not routed
     - die 584.3 x 292.1 um
     - ldpc_decoder_route
   * - decoder 10
     - afcab35 on the views of engine 9, slew margin 30%, far registers to
       a nearer leaf
     - global routing
     - +56.1 (SS, global route)
     - 0
     - +10.0 (global route)
     - 0 (13.9% used)
     - not routed
     - die 584.3 x 292.1 um
     - ldpc_decoder_route
   * - decoder 11
     - decoder 10 on engine 9's views with ``default_max_transition`` 320 ps
     - global routing; detailed routing stopped in its second iteration
     - +41.7 (SS, global route)
     - 0
     - +10.1 (global route)
     - 0 (14.0% used)
     - not routed
     - die 584.3 x 292.1 um
     - ldpc_decoder_route
   * - engine 9 and decoder 9, ``make signoff``
     - e62314a, clean clone, both levels from synthesis
     - GDS, ECO, views, full sign-off and own checks
     - +50.1 (top, SS, sign-off)
     - 0
     - +0.4 (top, FF, sign-off)
     - 0 (14.0% used)
     - 0
     - same netlists and DEF as engine 9 and decoder 9 (``d9e``)
     - ldpc_decoder_route
   * - engine 10
     - afcab35; flow of c1d937b (300 ps inputs, 30 fF outputs)
     - GDS, threshold ECO, sign-off
     - +4.9 (flow, SS)
     - 0
     - -1.7 after the ECO, -4.0 before (sign-off, FF, 8 endpoints)
     - 0
     - 0
     - die 138.24 x 129.6 um, 51,225 cells
     - ldpc_engine_route
   * - decoder 12
     - afcab35; port strip without the step that keeps registers out
     - placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 95 registers and 72 gates in the port strip
     - ldpc_decoder_route
   * - decoder 13
     - afcab35; flow of 017aee9 on engine 10's views, 12 threads
     - GDS, threshold ECO; the TT clock check failed, not signed off
     - -30.0 (SS, flow extraction; +42.3 at global route)
     - -34.9
     - +0.1 (FF, flow extraction)
     - 0 (14.6% used)
     - 0
     - die 584.3 x 292.1 um, 35,369 cells final
     - ldpc_decoder_route
   * - engine 11
     - afcab35; flow of aa56abf (300 ps inputs for setup, BUFx4 for hold), 8 threads from synthesis
     - GDS, threshold ECO, sign-off (``--record``, then ``--release``)
     - +7.3 (sign-off, SS)
     - 0
     - +6.5 (sign-off, FF)
     - 0
     - 0
     - die 138.24 x 129.6 um, 51,859 cells; SIGNOFF PASS
     - ldpc_engine_route
   * - decoder 14
     - afcab35; strong port drivers and split clock leaves (b4f1db5, first form), engine 10's views, 6 threads
     - global route
     - +39.9 (global route)
     - 0
     - +10.0
     - 0
     - not routed
     - die 584.3 x 292.1 um
     - ldpc_decoder_route
   * - decoder 15
     - afcab35; flow of b4f1db5 on engine 11's views, 12 threads
     - GDS, threshold ECO, sign-off (``--record``); the TT clock check stopped the chain before the views
     - +29.4 (sign-off, SS)
     - 0
     - +0.1 (sign-off, FF)
     - 0 (14.3% used)
     - 0
     - die 584.3 x 292.1 um, 35,592 cells final; SIGNOFF FAIL (grid, ir; open drc, clocks, electrical)
     - ldpc_decoder_route
   * - decoder 16
     - decoder 15's tree, resistance-aware global routing, 3 threads
     - global route
     - +57.6 (global route)
     - 0
     - +10.0
     - 0
     - not routed
     - die 584.3 x 292.1 um
     - ldpc_decoder_route
   * - decoder 17
     - decoder 15's flow with the strip drivers' supplies (b99df1d), 3 threads
     - placement
     - +111.1
     - 0
     - -16.3 (before the tree)
     - not routed
     - not run
     - die 584.3 x 292.1 um
     - ldpc_decoder_route
   * - decoder 17t
     - decoder 17's placement, first form of the strip-net layers and the tree steps of 4d07d90, 3 threads
     - global route (trial)
     - n/a
     - n/a
     - n/a
     - 0
     - not routed
     - strip nets' M3 guides 4,422 um (12,824 in decoder 15); 94 hold buffers of the sr_data paths in the strip
     - ldpc_decoder_route
   * - decoder 18, global-route trials
     - afcab35; engine 11's views, 12 threads, the forms of 4d07d90 one after another on one placement and tree
     - global route, four times
     - +40.3 to +52.8 (global route)
     - 0
     - +3.9 to +10.0
     - 0
     - not routed
     - strip nets on M3: 31 of 142 with the layer range alone; port buffers' inputs up to 344 ps behind hold chains between pin and port buffer; hold +3.9 ps after hold buffers left the strip (see the route record)
     - ldpc_decoder_route
   * - decoder 18
     - afcab35; flow of 4d07d90 and the register ECO of b95a119 on engine 11's views, 12 threads
     - GDS, threshold ECO, register ECO, sign-off (``--record``, then ``--release``)
     - +20.1 (sign-off, SS)
     - 0
     - +0.03 (sign-off, FF; -2.7 before the register ECO)
     - 0 (14.6% used)
     - 0
     - die 584.3 x 292.1 um, 35,556 cells final; open electrical (1 pin), clocks (9 pins at TT), drc (``tool:``)
     - ldpc_decoder_route
   * - engine 11, routed ECO
     - a copy of engine 11 (variant ``e11r``); ``make engine-eco-route`` of ff8c528, 2 threads
     - routed ECO, final report, GDS
     - +5.7 (flow, SS; unchanged)
     - 0
     - +33.1 (flow, SS; unchanged)
     - n/a
     - n/a
     - 0 pins over 320 ps at SS, 0 clock pins over 60 ps at TT, 0 cells changed, nothing routed; netlist identical to engine 11's
     - ldpc_engine_route
   * - decoder 19
     - a copy of decoder 18's final database; ``make top-eco-route`` of ff8c528, 12 threads
     - routed ECO (slew and clock rounds), final report, GDS, register ECO
     - +21.9 (sign-off, SS)
     - 0
     - -4.9 (sign-off, FF; -6.2 before the register ECO)
     - n/a
     - 0 (after three passes of detailed routing: 15, 15, 0)
     - 3 strip-net cells moved, 12 clock pins to a sibling leaf; electrical and clocks pass at sign-off (--only slack,electrical,clocks), hold fails at FF on 9 bus-tap paths; no full sign-off
     - ldpc_decoder_route
   * - engine 12
     - a copy of engine 11 from its routed database; ``make engine-final engine-eco`` of 4d375d6 (ECO margins in ps), 8 threads
     - final, threshold ECO, final report, GDS
     - +5.7 (flow, SS; unchanged)
     - 0
     - +4.5 (flow, FF, after the ECO; as engine 11)
     - n/a
     - n/a
     - 2 cells to RVT as in engine 11; netlist and DEF identical to engine 11's; not signed off (same design)
     - ldpc_engine_route
   * - decoder 20
     - a copy of decoder 19's final database; ``make top-eco-hold`` (before the SDC-order fix of d14f348) and ``make top-eco-flops`` of 4d375d6, 12 threads
     - routed hold round, final report, GDS, register ECO, sign-off (``--record``)
     - +21.4 (sign-off, SS)
     - 0
     - -0.355 (sign-off, FF, 1 endpoint: sr_data[29])
     - n/a
     - 0 (one pass)
     - 21 hold buffers on the bus-tap paths; SIGNOFF FAIL on slack (hold) and on the electrical and clocks pending rows (nothing under them); drc open (``tool:``, 3,614 markers)
     - ldpc_decoder_route
   * - decoder 21
     - a copy of decoder 19's final database; the register ECO of 4d375d6 alone, 2 threads
     - register ECO (no report, GDS or sign-off)
     - +246.0 (flow, FF)
     - 0
     - -0.4 (flow, FF; -4.9 before)
     - n/a
     - n/a
     - 8 registers and 28 data-path cells to a slower threshold; a test of the stage, not carried on
     - ldpc_decoder_route
   * - decoder 22
     - a copy of decoder 20's final database; ``make top-eco-hold`` and ``make top-eco-flops`` of d14f348, 12 threads
     - routed hold round, final report, GDS, register ECO, sign-off (``--record``)
     - +22.0 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - n/a
     - 0 (one pass)
     - 8 hold buffers on sr_data paths; SIGNOFF OPEN, 28 checks passed, open on drc alone (``tool:``, 3,614 markers); own checks 11 of 11
     - ldpc_decoder_route
   * - decoder 22, release 1.1
     - decoder 22's databases, ``make views`` at a46ce5e, ``signoff --release`` (4 jobs)
     - views, release sign-off
     - +22.0 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - n/a
     - 3,614 M4.W.3 (``tool:``)
     - SIGNOFF FAIL, 29 checks passed, record 22 of 22, failed drc alone; views manifest in ``runs/reports/views_manifest_d22.txt``
     - ldpc_decoder_route
   * - engine and decoder ``base``, ``make signoff``
     - a46ce5e, clean clone, both levels from synthesis, 8 and 12 threads
     - engine: every stage, identical to engine 11 (netlist, DEF, views); top: through ``top-eco``, failed in ``top-eco-route``
     - +20.1 (top, SS, sign-off extraction before the routed ECO)
     - n/a
     - +11.9 (top, SS, same)
     - n/a
     - 15 detailed-route violations left after four passes of the clock round (FLW-0987), the same 15 as decoder 19's
     - make signoff failed (exit 2) after 5 h 23 min; ``runs/reports/make_signoff_a46ce5e.txt``
     - ldpc_decoder_route
   * - decoder ``base`` of the clean run of a46ce5e, repair pass in a new session
     - ``flow/scripts/eco_route_repair.tcl`` of 3f92f36, on the database saved after the clock round's fourth pass, 12 threads
     - one repair pass of ``top-eco-route``'s clock round (8 nets cleared, seed 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - 15 violations before; 427, 396, 390 and 0 after the router's four iterations, as in decoder 19's pass in a new session
     - 0 violations, ``6_1_fill.odb`` written, 73 min 53 s; ``runs/reports/eco_repair_session_a46ce5e.txt``
     - ldpc_decoder_route
   * - decoder 22, drc tried again
     - ``signoff run ... --only drc`` (signoff 1.6d), 4 threads
     - drc alone
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,614 M4.W.3 markers, byte for byte those of the release run; ``scripts/check_drc_macro_pins.py``: all on kit macro supply pins
     - drc OPEN on its ``tool:`` row, 4,833 s; ``runs/reports/ldpc_decoder_d22_drc_retry.txt``
     - ldpc_decoder_route
   * - decoder ``base`` of the clean run of a46ce5e, later stages trial
     - 3f92f36, ``TOP_NUM_CORES=6``, from the repair pass's ``6_1_fill.odb``
     - ``do-6_report do-gds``, ``top-eco-hold`` (28 hold buffers, one detailed route), ``top-eco-flops`` (1 register to RVT), ``top-report``, ``top-abstract``; then the top's sign-off of the result
     - +21.3 (SS)
     - n/a
     - +3.7 (FF)
     - n/a
     - hold round: pass 0 left 0 violations (452, 320, 316, 1 and 0 by iteration)
     - each stage ended; sign-off SIGNOFF FAIL, 24 passed (slack, electrical, clocks, mutants among them), drc open on the same 3,614 M4.W.3 markers (``scripts/check_drc_macro_pins.py`` PASS), power, ir and levels errored and record failed on power_mw, since the trial's build had no engine sign-off report; ``runs/reports/late_stages_trial_3f92f36.txt``
     - ldpc_decoder_route
   * - engine and decoder ``base``, ``make signoff``
     - 3f92f36, clean clone, empty HOME, 8 and 12 threads
     - engine: every stage (82 min), final netlist, DEF and the four views byte for byte those of engine 11; top: ``top-synth`` to ``top-eco`` ended, then stopped in ``top-eco-route``'s first repair pass before the landing
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top-route``: the same violation counts by iteration as the clean run of a46ce5e, 0 at the end
     - not ended; its build was not kept for a later session
     - ldpc_decoder_route

   * - engine and decoder ``base``, ``make signoff``
     - e1dc024 (speculative unload); 1dd5dfc, clean clone, empty HOME, 8 and 12 threads
     - engine: every stage (1 h 52 min beside other jobs); top: ``top-synth`` to ``top-eco`` ended (top route 0 violations; threshold ECO: 18 cells to RVT, flow's SS hold -9.9 to +4.2 ps), stopped at the start of ``top-eco-route``
     - +5.1 (engine, SS, sign-off)
     - n/a
     - +7.0 (engine, FF, sign-off)
     - n/a
     - engine ``5_route_drc.rpt``: 0 violations at the end; the flow's own final report reads setup -7.0 ps at SS on ``scan_en`` to the code table's scan enables (its SDC gives every input 300 ps of slew), where sign-off's slack passes
     - engine sign-off SIGNOFF FAIL, 27 passed, record alone failed (figures of engine 11 in ``runs/signoff.csv``); ``runs/reports/ldpc_engine_base_1dd5dfc_signoff.txt``; top crossings PASS 9 of 9 on its global-route netlist, ``runs/reports/ldpc_decoder_crossings_1dd5dfc.txt``
     - ldpc_engine_route

   * - engine ``base`` sign-off with ``--record``
     - e1dc024; the engine of the clean run of 1dd5dfc, signed off in the checkout at 4a0f85b (``-j 3``, 149 min beside the top's ECO route)
     - sign-off: SIGNOFF PASS, 28 checks passed, 18 figures recorded
     - +5.1 (SS, ``score_s[149]``)
     - 0
     - +7.0 (FF)
     - n/a
     - engine drc 3 of 3 passed
     - die 17,916 um2; cell area 6,718 um2
     - ``runs/reports/ldpc_engine_base_1dd5dfc_record.txt``; own checks ``runs/reports/own_checks_engine_base_1dd5dfc.txt`` (engine_inputs fails: -7.9 ps at SS on ``scan_en``)

   * - decoder ``base`` after ``top-eco``, sign-off probe
     - e1dc024; copy of the clean run's top after ``top-eco`` (1dd5dfc), ``signoff --only clocks,electrical,slack``
     - sign-off checks on the routed top before ``top-eco-route``
     - +6.6 (SS)
     - 0
     - +3.7
     - n/a
     - not run
     - n/a
     - clocks fail (78.9 ps at TT on 48 pins, two leaves), electrical fails (4 pins over 320 ps at SS), slack passes; ``runs/reports/ldpc_decoder_base_1dd5dfc_pre_eco_route.txt``

   * - decoder ``base``, ``top-eco-route`` at 4ab070c
     - e1dc024; the clean run's top after ``top-eco``, stage run alone in the clone (12 threads)
     - slew round (2 buffers, 6 strip cells moved), clock round (3 pins to a sibling, two leaves split into three copies); detailed route pass 0: 582 violations (mostly metal spacing to the M1 and M2 rails in the spine, x 150 to 450 um, y 130 to 155 um); repair pass 1: 116; repair pass 2: 0
     - -2.4 (SS, sign-off probe: ``pl_ready`` to ``u_collector.reserved``)
     - -5.2
     - -1.5 (FF)
     - n/a
     - 0 (flow)
     - n/a
     - clocks pass (54.5 ps at TT), electrical passes (304.7 ps at SS), slack fails; then ``top-eco-hold``: 6 hold buffers, 0 route violations, FF hold +4.8 ps (flow); ``top-eco-flops`` stops on setup -2.4 ps at SS (FLW-0989); ``runs/reports/ldpc_decoder_base_4ab070c_post_eco_route.txt``

   * - engine ``base``, ``engine-eco-route`` with the setup round (87912ef)
     - e1dc024; copy of the signed-off engine, in the checkout (8 threads)
     - setup round: 1 buffer up one size (flow's SS setup -7.0 to +2.2 ps); detailed route pass 0: 122 violations (two DRT-1231 restarts); repair pass 1: 0
     - +1.3 (``scripts/engine_inputs.sh``, 300 ps inputs, SS)
     - 0
     - +6.9 (FF)
     - n/a
     - 0 (flow)
     - n/a
     - ``runs/reports/ldpc_engine_base_87912ef_setup_round.txt``

   * - engine ``base``, sign-off with ``--record`` (after the setup round of 87912ef)
     - e1dc024; in the checkout (``-j 4``)
     - SIGNOFF PASS, 28 checks; 18 figures recorded in ``runs/signoff.csv``
     - +4.6 (SS)
     - 0
     - +6.9 (FF)
     - n/a
     - clean
     - 54,342 cells, 58.5% final
     - ``runs/reports/ldpc_engine_base_87912ef_record.txt``

   * - decoder ``base``, ``top-eco-hold`` to ``top-abstract`` at 6196721, then sign-off with ``--record``
     - e1dc024; the clean run's clone after ``top-eco-route`` at 4ab070c (12 threads), on engine ``base`` after its setup round; sign-off in the checkout (``-j 12``)
     - setup round: 1 cell sized on the extraction (``place8328`` BUFx2 to BUFx12f, SS -2.4 to +28.7 ps); hold round: 6 hold buffers, detailed route 0 violations; ``top-eco-flops``: nothing to change; SIGNOFF OPEN, 28 checks passed, drc open on its ``tool:`` row alone (3,614 M4.W.3 markers, all on kit macro supply pins)
     - +27.3 (SS, ``pl_ready``)
     - 0
     - +2.6 (SS), +4.8 (FF)
     - n/a
     - 0 (flow); drc ``tool:`` row
     - 35,041 cells
     - ``runs/reports/ldpc_decoder_base_6196721_eco_hold.txt``, ``runs/reports/ldpc_decoder_base_6196721_record.txt``, ``runs/reports/own_checks_base_6196721.txt``

   * - engine and decoder ``base``, ``make signoff``
     - e1dc024; 44e4c85, clean clone, empty HOME, 8 and 12 threads
     - engine: every stage (2 h 38 min; ``engine-eco-route``'s setup round resized one buffer, as at 87912ef); top: ``top-synth`` to ``top-cts`` ended, then ``top-route`` stopped in the repair after the first global route with GRT-0183 (heap underflow during 3D maze routing) on ``clknet_0_u_apb_regs.gen_entry[3].shift_clk``, a net with the tree builder's double-spacing rule; the first global route had taken 128 extra iterations (20 min)
     - n/a
     - n/a
     - n/a
     - 0 after the first global route
     - not routed
     - n/a
     - ``runs/reports/ldpc_decoder_44e4c85_clean_run_grt.txt``

   * - decoder ``base`` of cd6efaf (``-apply_ndr none``), ``top-cts`` to ``top-abstract``, then sign-off probes
     - e1dc024; copy of the clean run of 44e4c85 after ``top-place``, stages run one at a time (12 threads, about 70 min from ``top-cts``); probes in the copy
     - tree: the same FLW lines as with the rules; first global route: 4 extra iterations (39 s); ``top-route`` detailed route 0 violations (12 min 34 s); ``top-eco``: 39 cells to RVT; ``top-eco-route``: 3 strip cells moved, one leaf split into two copies, 0 violations; ``top-eco-hold``: setup round nothing to size, 5 hold cells, 0 violations; ``top-eco-flops``: nothing to change. Probes: clocks, electrical, slack, placement, structure, equiv, crossings, grid, macros, constrained, exceptions, sdc, routing and lvs pass; power and ir ERROR (no engine sign-off report in the copy); then, after the engine's ``--only power`` (36.515 mW), the top's power passes (10.31 mW, the engines counted only as their Liberty states, not comparable with the recorded 302.3 mW); drc, function checks and record not run
     - +52.1 (SS, sign-off probe: ``u_collector.u_payload_gate`` enable)
     - 0
     - +6.3 (SS), +3.3 (FF)
     - 0
     - 0 (flow); drc not run
     - n/a
     - ``runs/reports/ldpc_decoder_cd6efaf_stages.txt``, ``runs/reports/ldpc_decoder_cd6efaf_probe.txt``; slack, area, wire-length and endpoint figures recorded in ``runs/signoff.csv`` (``--only`` with ``--record``), power not; full sign-off, own checks and views not run

   * - clean ``make signoff`` of 2370159, both levels
     - e1dc024; clean clone, empty HOME, engine 8 threads, top 12, lock compared
     - every stage, sign-off of both levels, own checks and views ran (make exit 2 on flat timing); engine SIGNOFF PASS (29, record 20 of 20); top SIGNOFF OPEN on drc alone (29 passed, record 22 of 22, 302.43 mW); own checks 12 of 13; final netlists and DEF equal those of the cd6efaf copy above, the engine's netlist, LEF and views equal to 87912ef's
     - engine +4.6 (SS); top +52.1 (SS)
     - 0
     - engine +6.9 (FF); top +3.3 (FF); flat -6.85 (FF, 30 endpoints)
     - 30 (flat, FF)
     - top 3,614 M4.W.3 on kit macro supply pins (``tool:`` row)
     - n/a
     - ``runs/reports/clean_run_2370159.txt``, ``runs/reports/views_manifest_2370159.txt``, ``runs/pictures/ldpc_decoder_2370159_final.png``

Figures of engines 6 to 9 and decoders 5 to 8 are with extracted parasitics and
propagated clocks; the earlier rows are placement estimates. Report excerpts
are in ``runs/reports/`` and the layout pictures in ``runs/pictures/``.

Outlines at 53% engine utilization
----------------------------------

The engine's outline is derived for 53% utilization after placement (cells
with scan flops, clock gates and repair buffers, and the 3,043 um2 of
macros), and the block's outline follows from it, from the 10.368 um channels
and from the spine that the 2:1 ratio leaves.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Utilization
   * - ``ldpc_engine``
     - 138.24 x 129.6 (core 133.92 x 125.28)
     - 17,916
     - 52.8% placed, 56.5% final (engine 9)
   * - ``ldpc_decoder``
     - 584.28 x 292.14 (columns at 148.608 um, spine 32.94 um)
     - 170,691
     - spine rows 24.5% placed (decoder 3)
