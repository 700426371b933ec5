ldpc_decoder clock tree, routing and sign-off
=============================================

The top is taken from its placed database through the clock tree, global and
detailed routing, fill, the hold ECO and GDS. The engines are macros with the
views of the engine's run, and the tree builder balances the top's registers
against the insertion delay that those views give (their minimum and maximum
clock tree paths). The top's GDS takes in the engine's.

Run decoder 4: early trial
--------------------------

The top RTL of c4623e4 was placed again on engine views written after the
engine's tree (run engine 6) and taken through the tree and global routing.
Global routing had no overflow. After it, the only setup miss was 31.3 ps on
``u_engine_1/scan_in[1]``: with a stream budget of 445 ps the scan input ran
from the south pins to an engine 290 um away. The scan ports now keep 200 ps
each way in ``func``, where they are quiet. Detailed routing was stopped in
its second pass to free the cores.

Run decoder 5: routed, ECO, sign-off
------------------------------------

The RTL of 97f5046 was placed on the views of engine 7 after its tree, with
the scan output buffers of the new stitch scripts, and routed:

* Clock tree: 55 macro sinks (8 engines and 47 clock gates) and 1,011
  registers on ``clk``. To meet the engines' insertion delay the tree builder
  put a chain of 13 BUFx8 delay buffers ahead of the register tree, and the
  registers' latency is about 640 ps at SS.
* Global routing: no overflow, 13.6% of the M2 to M7 resources, 461 mm
  (``runs/reports/ldpc_decoder_congestion.txt``).
* Detailed routing: 0 violations after 2 h 3 min on 6 threads and 12.7 GB.
* Final views: the engine's routed insertion delay is 188 to 245 ps at SS
  against 197 to 280 ps in the views the tree was built on. With the final
  views, setup was -25.9 ps and hold -51.7 ps (SS) and -35.9 ps (FF).
* ECO (``flow/scripts/eco.tcl``): 497 cells to RVT, hold -41.3 ps (SS) and
  -32.2 ps (FF). No LVT cell was left on the failing hold paths.

``signoff run signoff/ldpc_decoder.toml -D engine_variant=fp3 --record``:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause and next change
   * - slack
     - hold -41.3 ps (SS), -33.8 ps (TT), -35.9 ps (FF), 179 to 271
       endpoints, all from engine outputs to the return taps; setup -7.5 ps
       from ``pl_ready`` to the payload clock gate
     - the tree was balanced on the engine's views after its tree, 35 ps
       later than the routed engine's. The next run builds the tree on the
       routed engine's views, and each engine's ``clk`` pin gets a buffer of
       its own: a leaf buffer drives two engine pins with a slew of 205 ps at
       the pin (``runs/reports/ldpc_decoder_worst_hold.txt``)
   * - electrical
     - 5,929 scan enable pins at up to 129 ns slew; ``scan_in[17]`` without a
       port buffer
     - the flow's SDC holds ``scan_en`` by case analysis, so repair leaves the
       net alone; the flow needs ``scan_en`` free, as the engine's has it. The
       stitch script joins the unused port ``scan_in[17]`` straight to its
       chain and needs to buffer it as it does the scan outputs
   * - crossings
     - the core idle flag and LOADER_BUSY are combined in logic ahead of their
       synchronizers
     - an RTL change: a register after the logic in the ``clk`` domain
   * - structure
     - ``apb_penable`` and four ``apb_pwdata`` bits unread
     - by design; listed under ``[[allow]]`` with the reason after this run
       (``--only structure`` then passes)
   * - levels
     - the engine's own run is FAIL (ir) and OPEN (control mutants)
     - see ``runs/ldpc_engine_route.rst``

The other checks' verdicts are in ``runs/reports/ldpc_decoder_signoff.txt``.
The layout is ``runs/pictures/ldpc_decoder_final.png``.

Runs decoder 6a, 6 and 7: the RTL of afcab35 on the engine of run engine 9
---------------------------------------------------------------------------

The top was synthesized (30,249 cells) and placed on views written after the
engine's tree (setup +87.0 ps at placement, scan chains of 4,397 ``clk`` and
1,401 ``apb_clk`` flops). Three runs share that placement:

* Decoder 6a (variant ``base``): the tree and the repairs on the views after
  the engine's tree, to test the new tree settings while the engine was
  routed. Finished on the routed engine's views.
* Decoder 6 (variant ``d6``): the tree on the routed engine's views (engine
  9), whose minimum clock tree path is 9.4 ps (SS) and 7.5 ps (FF) shorter.
* Decoder 7 (variant ``d7``): the tree of decoder 6, then global routing with
  ``grt_post.tcl``, which reads the SDC again on global-route parasitics and
  repairs hold once more.

Each engine ``clk`` pin now has a leaf buffer of its own, ``scan_en`` is free
in the flow, and the top's M7 straps stand in pairs over the engines' centre
lines. On 6 to 8 threads, the tree took 2 minutes, global routing 12 to 16
and detailed routing 1 h 15 min to 1 h 37 min (13,300 to 13,750 violations
after the first pass, 0 at the end). Global routing had no overflow (13.4% of
the M2 to M7 resources, 447 mm).

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers (tree, global route)
     - Final setup, SS (ps)
     - Final hold, SS / FF (ps)
     - Worst paths
   * - decoder 6a
     - 5,213, 2,677
     - +7.1
     - -8.9 / -18.9
     - hold from ``sr_data`` into ``u_framer.port_data``
   * - decoder 6
     - 4,537, 3,190
     - -65.5
     - -15.9 / -8.3
     - setup from ``pl_ready`` to the payload clock gate
   * - decoder 7
     - 4,537, 3,203
     - -1.6
     - -13.0 / -8.7
     - hold on shift paths (``QN`` to ``SI``) in the collector; setup from
       ``pl_ready``

Figures are from the flow's final report after the ECO (threshold swaps,
``flow/scripts/eco.tcl``), which read the SDC again on the final SPEF.

The stream ports are timed against the register nearest the mean clock
arrival (``at_mean_arrival``). The SDC written after the tree names the
register chosen on placement estimates, and global routing repaired to it. In
decoder 6a that register (``u_core_counters.codewords_in[20]``) was clocked
at 291.6 ps at FF in the final layout, 20.9 ps after the register that the
final SDC chooses (270.7 ps), so the stream inputs lost 21 ps of hold. In
decoder 6 the same shift cost the ``pl_ready`` path to the payload clock gate
95 ps of setup between global routing (+16.5 ps) and the final report. With
``grt_post.tcl`` (decoder 7) that path stood at +32.9 ps after global routing
and -13.9 ps on the final SPEF before the ECO, so global-route parasitics
alone do not settle the reference either.

The shift paths are repaired to ``LDPC_SCAN_HOLD_MARGIN`` (2 ps), and the
routing took up to 10 ps from them. Sign-off times them in ``func`` too, since
the scan flop's ``SI`` arc is not cut by the case on ``scan_en``. The next top
run needs the shift paths at the functional margin of 10 ps and a setup
margin on the stream ports.

``signoff run signoff/ldpc_decoder.toml -D variant=base`` (decoder 6a, every
check): SIGNOFF FAIL, 21 checks pass. The crossings check passes on the RTL
of afcab35 (its pending row was removed).

.. list-table::
   :header-rows: 1

   * - Check
     - Finding (decoder 6a)
     - Cause
   * - slack
     - setup -32.6 ps (``pl_ready`` to the payload clock gate), hold -8.9 ps
       (SS) and -11.8 ps (FF), 45 to 55 endpoints
     - the port references above; engine outputs into the return taps on the
       views after the tree
   * - electrical
     - 31 pins over the slew limit at SS, worst ``_52005_/A`` 777 ps and the
       ``test_mode`` port 406 ps
     - ``test_mode`` is held by case analysis in the flow's SDC, so repair
       leaves its net unbuffered, as it did ``scan_en``
   * - clocks
     - clock slew 62.5 ps against 60 ps at TT on two ``u_list_gen`` registers
     - a leaf of the gated list-generator tree; the flow repairs clock slew
       only at SS and FF
   * - drc
     - 3,602 markers of M4.W.3 (vertical M4 width an even multiple of the
       minimum), the first at y = 127.10 um over ``u_engine_2`` and
       ``u_engine_4``
     - via pads on the kit macros' supply pins inside the engines (decoder
       8 below)
   * - power, ir, levels
     - not run: each needs the engine's sign-off report, which was missing
       while the engine's sign-off was run again
     - run again on decoder 7

``signoff run signoff/ldpc_decoder.toml -D variant=d7`` (decoder 7, every
check but drc, in ``build/signoff_top_d7``): setup passes at every corner and
mode. Open or failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding (decoder 7)
   * - slack
     - hold -13.0 ps (SS), -6.1 ps (TT), -7.2 ps (FF) at 97, 35 and 27
       endpoints, all shift paths into ``SI`` in the collector
   * - electrical
     - 37 pins over the slew limit at SS, worst the ``test_mode`` inverter's
       input (725 ps) and the ``test_mode`` port (395 ps)
   * - clocks
     - clock slew 71.4 ps against 60 ps at TT on 10 list-generator registers
   * - ir
     - VSS 4.91% (34.4 mV) at an output buffer in the spine, VDD within the
       limit (``--only power,ir,levels``, run again once the engine's
       report was written; power 298.4 mW and levels pass there)

Run decoder 8: chains by clock gate, spine edge rails
-----------------------------------------------------

Decoder 7 left four causes open, and each was traced before this run:

* Shift hold. Chains stitched by location alone linked neighbours on
  different gated trees, up to 107 ps apart at SS, and the shift paths took
  3,521 hold buffers at the tree and 7,740 in all. The top's chains now take
  the flops of one clock net after another (``scan_stitch_decoder.tcl``), and
  the shift paths are repaired to 10 ps, like the functional ones.
* ``test_mode``. The flow's SDC held it by case analysis, so its net was not
  buffered. It is now left free in the flow like ``scan_en``.
* VSS drop. The spine's M5 straps stopped 0.5 um inside the spine, because
  the engines' grid halo (1.08 um) left no room for a via on the VSS rails at
  its north and south edges. Those two rails fed their rows over M1 and M2
  alone (34.4 mV at ``output865``). The engines' grid halo is now half the
  rows' halo, and the straps reach both edge rails.
* DRC. Every M4.W.3 marker of decoder 6a lies on a via pad over an M4 supply
  pin of a kit macro inside an engine (``scripts/check_drc_macro_pins.py``:
  3,414 on ``fakeram_256x64`` and 188 on ``fakeregfile_64x64``). The kit's
  pins are 96 nm tall, so the pad has the pin's footprint. The engine's own
  check leaves the black-box macros out, and the top's check does not
  recognise them inside the engine's GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Decoder 7
     - Decoder 8
   * - Hold buffers at the tree (functional, shift)
     - 1,016, 3,521 (decoder 6)
     - 1,172, 191
   * - Setup and hold after the tree (ps)
     - +13.2, +2.0 (decoder 6)
     - +56.8, +10.0
   * - Global routing
     - no overflow
     - no overflow, setup +17.1 ps, hold +9.6 ps
   * - Detailed routing
     - 0 violations, 75 min
     - 0 violations, 94 min on 8 threads, partly beside a CI run
   * - Cells at the top (without taps, fill and decap)
     - 39,679
     - 33,655
   * - Flow report after the ECO (ps)
     - setup -1.6, hold -13.0 (SS), -8.7 (FF)
     - setup +0.9, hold -4.4 (SS), -25.6 (FF)

The ECO swapped 115 cells to RVT and one to LVT. The worst hold path left in
the flow's report is ``sr_data[25]`` into ``u_framer.port_data[25]`` at FF
(``runs/reports/ldpc_decoder_worst_hold.txt``): the reference register of the
flow's SDC is clocked at 245.5 ps and the framer's port register at
309.8 ps. The routed trunk net ``clkbuf_1_0_0_clk`` runs 207 um, from its
driver at x = 276.6 um to the own clock buffers of ``u_engine_0`` and
``u_engine_1`` at x = 69.1 um (``cts_post.tcl`` hangs each engine pin's own
buffer on its leaf's input net), and its delay to ``clkbuf_leaf_1_clk`` reads
78.7 ps at FF. The tree was balanced before those buffers were added.

``signoff run signoff/ldpc_decoder.toml -D variant=d8 -j 6 --record``
(decoder 8, every check, in ``build/signoff/ldpc_decoder``). The shift paths
pass at every corner and mode, and power (298.3 mW), ir and levels pass
with the engine's report of run engine 9. Open or failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding (decoder 8)
   * - slack
     - setup -29.6 ps at SS from ``pl_ready`` into the collector's counters
       (9 endpoints), hold -3.5 ps at FF from ``sr_data`` into the framer's
       port registers (5 endpoints)
   * - electrical
     - 44 pins over the 320 ps slew limit at SS, worst the input buffers of
       north stream ports (``input807/A`` on ``sr_last``, 388 ps). The port
       wires cross an engine on M7 to buffers in the spine.
   * - clocks
     - clock slew 74.7 ps against 60 ps at TT on 3 register clock pins of the
       list generator (10 in decoder 7)
   * - ir
     - passes: VSS 1.03% (7.2 mV at ``u_engine_5``), VDD 0.59%, and the
       spine's worst VSS rail point 2.7 mV (34.4 mV in decoder 7). The
       pending row was removed.
   * - drc
     - 3,602 M4.W.3 markers, all on via pads over the kit macros' M4 supply
       pins inside the engines (``scripts/check_drc_macro_pins.py``:
       DRC_MACRO_PINS PASS); the pending row is a ``tool:`` row

The own checks on decoder 8 (``runs/reports/own_checks.txt``) pass except
flat timing. The split drop is 1.86% on VDD and 2.31% on VSS, so the block
targets pass and their pending row was removed.

Still open after this run: the stream ports' setup and hold, where the
capturing registers are clocked far from the port budget's reference
register (a counter of the collector at 458.1 ps against 524.5 ps at SS), the
return taps' hold behind the engines at FF in flat timing, the input buffers
of the north stream ports, and the clock slew of three list-generator
registers at TT. The tree's balance with the engines' own clock buffers in
place is the common cause to take up next.

Run decoder 9: engine clock copies beside their leaf, the slow-corner hold ECO
------------------------------------------------------------------------------

The machine was new, so the engine was built again from a clean start with
``make engine-all`` (8 threads). Its sign-off, ``signoff run
signoff/ldpc_engine.toml -j 3 --record``, gave SIGNOFF PASS with the figures of
run engine 9 (setup +1.8 ps, hold +5.6 ps, 44,373 cells synthesized,
36.108 mW), and ``runs/signoff.csv`` did not change. The top (RTL of afcab35,
variant ``d9``) was then built on 12 threads with these changes, each traced
to a decoder 8 finding:

* Engine clock pins. ``cts_post.tcl`` still gives each engine pin that shares
  its leaf net a copy of that leaf, but now beside the leaf instead of at the
  pin. On the tree's database (slow corner, placement estimates) the eight
  engine pins are clocked between 306 and 331 ps; with the copies at the pins
  the same tree gave 309 to 371 ps, and the longest clock trunk net fell from
  243 to 123 um. A trial with ``-macro_clustering_size 1`` stopped the tree
  builder with a segmentation fault in ``writeClockNetsToDb``, and one with
  ``-macro_clustering_max_diameter 15`` still hung two engines on one leaf
  (315 to 393 ps); neither was kept.
* Clock buffers far from their sinks. After legalization, 31 clock buffers
  stood more than 10 um from their sinks' box (the farthest 46.3 um); each
  was moved to a free site at its sinks' centroid and locked while the cells
  around it were legalized again.
* Setup on the stream ports. ``SETUP_SLACK_MARGIN = 40``. After the tree:
  setup +65.3 ps, hold +10.0 ps; after global routing (no overflow, 13.99%
  used): setup +46.6 ps, hold +10.0 ps.
* North port wires. The 142 north port nets were given M7 at three times
  its minimum width (0.096 um). With twice the spacing as well, global
  routing overflowed at the pins and began to drop the rule net by net
  (GRT-0273), and was stopped. With the width alone, global routing had no
  overflow, but detailed routing stood at 428 violations from its sixth
  iteration to its eleventh, 426 of them RECTONLY on M7
  (``runs/reports/ldpc_decoder_congestion.txt``): the kit's V6 and V7 pads
  are 32 nm wide, so a 96 nm wire that ends on one is no rectangle. Routing
  was stopped in its twelfth iteration, about 95 minutes in, the rule taken
  out, and the top routed again from the tree.

Detailed routing then ended with 0 violations in 73 minutes on 12 threads,
partly beside trials of the routed ECO below. The flow's threshold-swap ECO
moved 88 cells to RVT. The flow's final report read setup +79.6 ps, hold
-0.9 ps at SS and -1.5 ps at FF.

A first sign-off run on ``d9`` was stopped after 25 minutes, once its slack
check had reported the one miss left: hold -0.95 ps at SS on one
endpoint, a shift path from ``u_collector.gen_buffer[0].u_buffer.gen_entry[3].entry[0]``
QN straight into SI of ``gen_entry[10].entry[37]``, two gated trees 101 ps
apart, with no cell between the flops. Setup passed at every corner and FF
hold passed. The ECO (``flow/scripts/eco.tcl``) now also repairs hold at the
slow corner, and on a path with no gate or buffer it makes the launching
flop its RVT twin where the flop's setup paths keep 100 ps at SS. Run on a
copy of ``d9`` (variant ``d9e``), it swapped that one flop, and the flow's
hold at SS went to +7.1 ps with setup unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Decoder 8
     - Decoder 9
   * - Engine pins' clock arrival after the tree (slow, estimates)
     - not measured
     - 306 to 331 ps
   * - Setup and hold after the tree (ps)
     - +56.8, +10.0
     - +65.3, +10.0
   * - Global routing
     - no overflow, setup +17.1 ps, hold +9.6 ps
     - no overflow, setup +46.6 ps, hold +10.0 ps
   * - Detailed routing
     - 0 violations, 94 min on 8 threads
     - 0 violations, 73 min on 12 threads
   * - Cells at the top (without taps, fill and decap)
     - 33,655
     - 33,646
   * - Flow report after the ECO (ps)
     - setup +0.9, hold -4.4 (SS), -25.6 (FF)
     - setup +79.6, hold +7.1 (SS), -1.5 (FF)

The routed ECO that adds cells (``make top-eco-route``,
``flow/scripts/eco_route.tcl``) was not run on the top. On a copy of the
finished engine, a hold round at the fast corner (8 ps margin) inserted two
buffers; detailed routing then held about 340 violations, most of them M1
and M2 spacing, and stopped in its second iteration with DRT-1231 on the D
pin of a register beside one of them. Clearing the wires within 1 um and
3 um of the new cells, and a free site on either side of each, did not
remove the DRT-1231. The stage stays out of ``top-all``.

``signoff run signoff/ldpc_decoder.toml -D variant=d9e -j 10 --record``
(decoder 9, every check, in ``build/signoff/ldpc_decoder``, 40 minutes):
SIGNOFF FAIL with 25 checks passed. Setup and hold pass at every corner and
mode (setup +50.1 ps at SS, hold +0.4 ps at FF); the slack check failed only
because the pending row of decoder 8 was still listed, and with the row
removed ``--only slack,clocks,electrical`` passes slack. Power (298.4 mW),
ir (VDD 0.59%, VSS 1.03%), levels, mutants (28 of 30, control 18 of 20),
bench, gatesim, lvs, routing and crossings pass
(``runs/reports/ldpc_decoder_signoff.txt``). Open:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding (decoder 9)
   * - electrical
     - 58 pins over the 320 ps slew limit at SS (5 at TT, 4 at FF): 8 input
       buffers of north stream ports (``input771/A`` on ``sr_data[64]``,
       393 ps), and 50 pins of routed nets in the spine (20 placement
       buffers, 19 gate pins, 6 output buffers, 4 flop pins, 1 wire buffer).
       The flow's repair sees these nets on global-route estimates only.
   * - clocks
     - clock slew 88.1 ps against 60 ps at TT on 4 register clock pins,
       worst ``u_list_gen.gen_symbol[2].u_symbol.hard_cost_q[3]``, whose leaf
       net ``clknet_leaf_25`` of the gated list-generator tree reaches 7
       sinks spread over 130 um of the spine
   * - drc
     - 3,602 M4.W.3 markers, all on via pads over the kit macros' M4 supply
       pins inside the engines (``scripts/check_drc_macro_pins.py``:
       DRC_MACRO_PINS PASS); the pending row is a ``tool:`` row

The own checks on decoder 9 (``runs/reports/own_checks.txt``) pass, flat
timing included. Next: a slew margin for the flow's repair or a routed ECO
that routes clean, and smaller sink clusters for the gated trees.

Runs decoder 10 and 11: slew margin, far registers, engine pin slew
-------------------------------------------------------------------

Three findings of decoder 9 were followed up on its synthesis netlist (RTL of
afcab35, views of engine 9), on 6 threads and only as far as global routing,
since the cores were busy with ``make signoff`` from a clean checkout.

* Slew in the spine. An OpenROAD session on decoder 9's global-route
  database (``estimate_parasitics -global_routing``) put the 50 spine pins
  that sign-off found over 320 ps at 1.08 to 1.34 times their estimate
  (``place6043/Y`` 285 ps estimated, 381 ps at sign-off), and one wire
  buffer's input at 1.83 times. ``SLEW_MARGIN = 30`` in the top's
  ``config.mk`` repairs to 224 ps; at 50% the same estimate had 14,592
  pins to repair, at 30% 2,102.
* The TT clock slew. ``cts_post.tcl`` moves a register that stands more
  than 40 um (``LDPC_CLOCK_SINK_REACH``) from its leaf buffer to the nearest
  leaf of the same tree, if that one is less than half as far. On decoder 9's
  tree the register clock pins read up to 95.8 ps at TT on placement
  estimates (4 over 60 ps; sign-off later read 88.1 ps on the same 4).
* The north port wires. The router took the north stream port nets down the
  2.16 um margins beside the engines' obstructions and down the channels on
  M3 (``sr_data[64]``: 130 um of M3 from the pin, then 35 um of M2 in the
  spine to its buffer).

Decoder 10 first obstructed M1 to M6 over the channels, the engines' side
margins and their outer edges. Global routing then overflowed (11,535 after
30 iterations, all over the engines near the pins): the router gave M7,
the top routing layer, no capacity over the engines, whose views obstruct M1
to M6 (M7 resources 814,519 with the engines, 4,061,318 with them taken out
of a copy of the database). Taking the
router's layer range to M8 with M8 obstructed over the die opened M7 over
the engines (2,162,098) and let three probe nets run straight down on M7,
but with all 265 port nets global routing still overflowed (1,545 with the
whole design; 12 to 2,302 in probes of the port nets alone, with M1 to M4 or
M1 to M6 obstructed in the channels, with the straps taken out or the M7
derate at 0): the nets still jogged over the engines near the pins. The
obstructions and the layer range were taken out, and the port wires stay
as in decoder 9.

Decoder 10 was then built again without them, from floorplan to global
routing:

* the tree moved 8 registers to a nearer leaf (the farthest had stood
  70.5 um from its leaf buffer), and 39 clock buffers to their sinks. The
  register clock pins read at most 49.3 ps at TT on placement estimates
  (none over 60 ps; 95.8 ps in decoder 9);
* after the tree: setup +64.7 ps, hold +10.0 ps; after global routing (no
  overflow, 13.90% used, 3 extra iterations): setup +56.1 ps, hold +10.0 ps;
* on global-route estimates the worst cell pin read 252 ps (322 ps in
  decoder 9); 152 pins stood over 224 ps and none over 280 ps (decoder 9:
  603 and 115).

The same session also read the engine input pins. Nothing limits their slew:
the engine's views have no ``max_transition``, so neither the flow's repair
nor sign-off looks at them. On sign-off's extracted SS parasitics of
decoder 9 (variant ``d9e``), 643 of 2,592 engine input pins are over 320 ps,
the worst ``u_engine_6/bus_row[144]`` at 869 ps; inside the engine such a
pin drives cells whose limit is 320 ps. ``write_abstract.tcl`` now writes
``default_max_transition`` (``LDPC_VIEW_MAX_TRANSITION = 320`` ps, the
kit's limit) into each view it writes, at both levels. Decoder 11 is
decoder 10 on engine 9's views written so (``make engine-abstract
ENGINE_ABSTRACT_DIR=build/ldpc_engine/abstract_mt``), from floorplan to
global routing:

* after the tree: setup +61.8 ps, hold +10.0 ps; after global routing (no
  overflow, 14.02% used): setup +41.7 ps, hold +10.1 ps;
* on global-route estimates the worst engine input pin read 254.8 ps
  (``u_engine_7/cfg_entry[8]``; 717 ps in decoder 10) and the worst cell
  pin under 250 ps (35 over 224 ps).

Decoder 11 then went into detailed routing on 6 threads: 2,242 violations
after the first iteration (decoder 9: 2,059). It was stopped in the second
iteration, 78 minutes in, to leave the cores to the sign-off of the run from
a clean checkout below. Neither run was signed off. Open: the port wires,
and whether the routed slews of decoder 11 stay under 320 ps.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran in one piece on a clean clone of e62314a (the flow of
decoder 9), with an empty HOME and the machine's environment only, in
4 h 53 min (engine on 8 threads, top on 12; ``runs/reports/make_signoff.txt``).
It rebuilt both levels from synthesis to GDS with their ECO stages, wrote
the views and pictures, and ran ``scripts/signoff_all.sh``. The final
netlists of both levels and the top's DEF are byte for byte those of engine 9
and decoder 9 (variant ``d9e``), and the figures are the same:

* engine: SIGNOFF PASS, 27 checks passed (setup +1.8 ps, hold +5.6 ps,
  36.108 mW, IR drop 1.28%);
* top: SIGNOFF OPEN, 26 checks passed, open drc, clocks and electrical, each
  with its row in ``signoff/pending`` (setup +50.1 ps, hold +0.4 ps,
  298.4 mW, IR drop 1.03%, mutants 28 of 30 and control 18 of 20). The
  drc check, tried again, gave the same 3,602 M4.W.3 markers on the kit
  macros' supply pins, so its ``tool:`` row stays;
* own checks: drc_macro_pins, engine_sources, scan_engine, scan_top,
  reset_x_netlist, flat_timing (setup +1.81 ps, hold +11.28 ps slow and
  +0.44 ps fast), commit_bound, block_targets (21 of 21; split drop 1.86%
  VDD, 2.31% VSS), engine_layout and top_layout pass.

``make`` exits with an error, since ``signoff_all.sh`` counts the top's
open sign-off as a failure (11 passed, 1 failed). The flow changes of
decoders 10 and 11 came after this run and are not in it.

Flat timing
-----------

``scripts/flat_timing.sh`` on the sign-off runs' netlists and SPEFs of both
levels: see ``runs/reports/ldpc_decoder_flat_timing.txt``. On engine 9 and
decoder 7, setup is met (+1.8 ps, inside the engines) and hold misses
-13.0 ps (slow) and -7.2 ps (fast) on the same shift paths as the top's own
sign-off. The top's registers are clocked within 2 ps of the engines' mean
at slow (514.7 against 512.8 ps), where decoder 5 had them 86 ps late. On
engine 9 and decoder 8, the shift paths pass, setup misses -29.6 ps on the
``pl_ready`` paths and hold -3.6 ps (slow) and -6.5 ps (fast, 26 endpoints),
worst from ``u_engine_7`` into a return tap, which is clocked 57 ps after
the engine's output register at fast. The top's registers are clocked within
1 ps of the engines' mean at slow (494.1 against 495.0 ps). On engine 9 and
decoder 9 (variant ``d9e``) flat timing passes in both modes at both
corners: setup +1.8 ps (inside the engines), hold +11.3 ps (slow) and
+0.4 ps (fast). The top's registers are clocked 3 ps after the engines' mean
at slow (489.1 against 486.1 ps).

Runs decoder 12 and 13: the port strip
--------------------------------------

In decoder 9 each north stream port's first cell stood in the spine, one
engine height from its M7 pin, and the port wire ran down an engine margin on
M3 (sr_last: 5.4 kohm and 37 fF at SS, sr_data[64] 393 ps at its input
buffer). Nothing could be placed near the pins. The north row now stands
6.48 um below the north edge, and the strip above it has rows only under the
pins (x 260.48 to 324.26 um). The spine gives up that height and keeps
26.46 um; the outline, the pin order and the plain channels are unchanged.

In decoder 12 the strip had no other guard, and global placement put 95 port
registers and 72 gates in it beside the port buffers, which would have
carried a clock branch up there. flow/scripts/port_strip.tcl now runs after
global placement: it sets each port buffer under its pin and sends every
other cell that would legalize into the strip to the spine's north row.

Decoder 13 (engine 10's views, 12 threads) placed 142 port buffers and 46
wire buffers in the strip and no register, with 333 cells sent to the spine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Decoder 9
     - Decoder 13
   * - Placement: setup at SS (ps)
     - +118.5
     - +61.5
   * - Spine rows, utilization
     - 17,984 um2, 24.6%
     - 14,542 um2, 31.0%
   * - Global routing: overflow, setup, hold (ps)
     - none, +46.6, +10.0
     - none, +42.3, +10.0
   * - Slew repair at global route
     - not recorded
     - 146 violations at 70% of the limit, repaired
   * - Detailed routing
     - 0 violations, 73 min on 12 threads
     - 0 violations, about 2 h on 12 threads beside other runs
   * - Final report (flow extraction): setup at SS, hold at FF (ps)
     - +79.6, -1.5 before the ECO
     - -30.0 (TNS -34.9), +0.1; the ECO found nothing to swap
   * - Register clock pins over 60 ps at TT (flow extraction)
     - 4 (88.1 ps, sign-off)
     - 42 (109.9 ps, u_dispatcher.bus_row[104])

The port wires themselves are now short: sr_last has 152 ohm and 0.18 fF on
the flow's extraction, where decoder 9 had 5.3 kohm and 35.5 fF on
sign-off's. The long wire has moved behind the port buffer, and the buffer
stayed a BUFx2: sr_data[46]'s buffer drives 4.6 kohm and 30.1 fF to
u_framer.port_data[46] in the spine, which sees 388.5 ps at SS. Seven such
nets and one output driver are over the 320 ps limit (15 pins in all), and
the repair on global-route estimates did not see them. The worst setup path
now runs from sr_valid through its strip buffer and a wire buffer to
u_framer.sr_ready (-30.0 ps). The port buffers need sizing for the wire they
drive and the wires an upper layer, and neither was tried.

The TT clock check (``flow/scripts/clock_slew_typical.tcl``) stopped the
chain at the final report, before the top's views: 42 register clock pins
read over 60 ps, most of them bus registers of the dispatcher. Decoder 13 was
not signed off. The picture is ``runs/pictures/ldpc_decoder_d13_final.png``
and the report lines are in ``runs/reports/ldpc_decoder_d13_final.txt`` and
``runs/reports/ldpc_decoder_d13_congestion.txt``.

Runs decoder 14 to 17: strong port drivers, split clock leaves
--------------------------------------------------------------

Two flow changes (b4f1db5) answer decoder 13. flow/scripts/port_strip.tcl
makes each north input port buffer a BUFx12f (``DECODER_PORT_BUFFER``) and
feeds each north output port buffer from a BUFx12f of its own in the
spine's north row under its pin, marked dont_touch, so that the channel wire
between strip and spine has a strong driver at its head. The tree step
(flow/scripts/cts_post.tcl) now counts every clock buffer that clocks
registers as a leaf: the gated trees' leaves (clkbuf_N_M__f_*) had been left
out, and one of u_dispatcher.row_clk drove 7 registers over 154 um of the
spine in decoder 13. Registers still farther than 40 um from their leaf
(``LDPC_CLOCK_SINK_REACH``) get a copy of that leaf at their centroid, one
for each side.

Decoder 14 (engine 10's views, 6 threads) was judged at global route. With
the input port buffers dont_touch, the hold repair at global route stopped
(RSZ-3009: it tried to buffer at the port sr_data[58]); they are free since.
Decoder 15 is the full run on engine 11's views (12 threads). Decoder 16 is
decoder 15's tree with resistance-aware global routing
(``ENABLE_RESISTANCE_AWARE=1``, 3 threads), taken to global route only.
Decoder 17 is decoder 15's placement again after the supply fix below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Decoder 13
     - Decoder 14
     - Decoder 15
   * - Placement: setup at SS (ps)
     - +61.5
     - +102.6
     - +111.1
   * - Tree step: registers moved to a nearer leaf, to leaf copies
     - 21, none
     - 94, 92 on 25 copies
     - 80 on 22 copies (and the moves)
   * - Global routing: overflow, setup, hold (ps)
     - none, +42.3, +10.0
     - none, +39.9, +10.0
     - none, +47.3, +10.0
   * - Slew repairs at global route (70% of the limit)
     - 146
     - 58
     - 49
   * - Detailed routing
     - 0 violations
     - not run
     - 0 violations, 93 min on 12 threads beside sign-off runs
   * - Final report (flow extraction): setup at SS, hold at FF (ps)
     - -30.0, +0.1
     - not run
     - +29.4, -12.0 before the threshold ECO, -10.2 after it (41 cells to RVT)
   * - Pins over the 320 ps slew limit at SS (flow extraction)
     - 15 (388.5 ps)
     - not run
     - 15 (368.6 ps, output874/A)
   * - Register clock pins over 60 ps at TT (flow extraction)
     - 42 (109.9 ps)
     - not run
     - 27 (68.2 ps, u_list_gen.gen_symbol[3].u_symbol.list[11])

The port drivers removed the setup miss (sr_valid's path is no longer the
worst; the worst is +29.4 ps inside the list generator). They did not
remove the slew misses. The wire itself sets the edge: on the flow's
extraction u_framer.port_data[86] hangs on 5.2 kohm and 34.1 fF of wire from
its BUFx12f (137.5 um on M3) and sees 347.5 ps, and output874/A on
strip_drive_30's net (5.8 kohm, 36.0 fF, 145.9 um on M3) sees 368.6 ps. With
BUFx2 drivers decoder 13 read 388.5 ps on the same kind of wire. What is
left is the wire's resistance, so these nets need an upper layer: in
decoder 13 a net that went down on M7 (net801, 130.7 um) had 2.6 kohm.
Resistance-aware global routing (decoder 16) moved the 43 output nets'
vertical guides only a little (M3 3,814 to 3,129 um, M5 1,823 to 2,504 um,
M7 283 to 159 um) and gave setup +57.6 ps at global route; it was not routed.

The clock leaves: 27 register clock pins at TT read over 60 ps, against 42
in decoder 13, and the worst fell from 109.9 to 68.2 ps. The worst leaf now
is clkbuf_4_7__f_ of the list generator's gated tree, a BUFx8 that drives 26
registers within 31 x 18 um: it is the load, not the distance, since the
moves add registers to a leaf without resizing it.

The 43 strip drivers' 86 supply pins stayed on no net: global_connect leaves
dont_touch cells alone (tried on decoder 15's database). port_strip.tcl now
connects them before it marks them (b99df1d); decoder 17's placement has
them on VDD and VSS and the same setup figure as decoder 15.

Decoder 15 was signed off as built (``signoff run signoff/ldpc_decoder.toml
-D variant=d15 -D abstract=build/ldpc_engine/abstract_e11 -D
engine_variant=e11 -j 8 --record``, after engine 11's SIGNOFF PASS): SIGNOFF
FAIL with 24 checks passed, grid and ir failed, and drc, clocks and
electrical open (``runs/reports/ldpc_decoder_d15_signoff.txt``).

- slack passes at every corner and mode: setup +29.4 ps at SS (from
  u_framer.read_pointer[0] to the list generator), hold +0.1 ps at FF
  (u_list_gen.gen_symbol[2].u_symbol.hard_cost_q[1] to hard_pick_q[1]) and
  +5.2 ps at SS. The flow's own extraction had read hold -10.2 ps at FF on
  the sr_data port registers; sign-off's reads them positive.
- grid and ir fail on the 43 strip drivers, whose supply pins were on no
  net (86 pins); fixed in the flow since (b99df1d), not signed off again.
- electrical: 15 pins over 320 ps at SS, as on the flow's extraction
  (output874/A 368.6 ps, u_framer.port_data[86]/D 347.5 ps).
- clocks: 27 register clock pins over 60 ps at TT (68.2 ps), and port skew
  at SS of 68.4 ps against 55.6 ps on 96 of 189 port registers
  (u_framer.port_data[29] at 448.8 ps against the mean of 517.3 ps), which
  decoder 9 passed.
- drc: 3,588 M4.W.3 markers and no other judged rule; the stand-in
  ``scripts/check_drc_macro_pins.py`` places all 3,588 on the kit macros'
  M4 supply pins inside the engines (3,472 fakeram_256x64, 116
  fakeregfile_64x64): DRC_MACRO_PINS PASS.
- Passed besides: power 299.5 mW, mutants 30 of 30 and control 20 of 20,
  gatesim 24 of 24, lvs, equiv, levels (engine 11's PASS), goals.

``signoff run ... --release`` on decoder 15 (``--out
build/signoff/ldpc_decoder_release``, 6 threads): SIGNOFF FAIL with 25
checks passed (the record check passes 22 of 22 figures) and grid, ir, drc,
clocks and electrical failed. At a release an open item fails, so drc (the
``tool:`` row: the same 3,588 markers, all on kit macro supply pins by the
stand-in), clocks and electrical fail with the figures above, and grid and
ir on the strip drivers' supplies. The log is at the end of
``runs/reports/ldpc_decoder_d15_signoff.txt``.

The own checks of ``scripts/signoff_all.sh`` (its sign-off steps left out)
ran on engine 11 and decoder 15 (``runs/reports/own_checks_d15.txt``): flat
timing of the top with eight engines passes (setup +7.3 ps inside the
engines, hold +5.2 ps at slow and +0.1 ps at fast, both modes), and so do
scan shift at both levels (18 and 2 chains), the four-state check on the
netlists, the commit bound, the engine's inputs at 300 ps, its feed points
and the layout targets; ``check_block_targets.py`` fails only on the split IR
drop, since the top's ir check gave no figure. The model comparison was not
run. The picture is
``runs/pictures/ldpc_decoder_d15_final.png`` and the flow's report lines
are in ``runs/reports/ldpc_decoder_d15_final.txt``.

Run decoder 18: strip and south port wires on M4 to M7, clock leaves, port skew
-------------------------------------------------------------------------------

Decoder 15 left three classes open at sign-off, and each was traced on its
own databases before decoder 18 (flow of 4d07d90, engine 11's views, 12
threads, synthesis identical to decoder 15's):

* Slew at SS: all 15 pins over the limit lay on wires that run one engine
  height between the pins and the spine. Eight were strip nets (the north
  stream wires, BUFx12f-driven, mostly M3). The other seven were south port
  nets, which have no strip: scan_in[4] and scan_in[5] reached their buffers
  in the spine 130 um from the pin (wire2975/A 331.4 ps, wire2976/A
  324.9 ps), and the BUFx2 output buffers of apb_prdata[14], scan_out[13] and
  scan_out[17] drove such wires to their pins (327.3, 327.1 and 324.8 ps).
* Clock slew at TT: the 27 pins over 60 ps hung on four buffers of gated
  trees (BUFx8 leaves of the list generator's stage 2 and of
  u_dispatcher.row_clk), whose registers the slow corner's placement
  estimate put at 51.5 to 64.3 ps.
* Port skew at SS: the 96 u_framer.port_data registers hang on the gated
  tree of u_framer.u_port_gate, which the tree builder balanced short. They
  read 448.8 to 451.9 ps at SS against the mean of 517.3 ps (sign-off), and
  53.4 ps before the mean on the tree step's own estimate; every other port
  register was within the bar.

The changes (flow/scripts/strip_layers.tcl, strip_procs.tcl, cts_post.tcl,
grt_post.tcl):

* The strip nets and the port nets longer than 40 um are typed CLOCK for
  global routing, whose clock layer range is M4 to M7, and SIGNAL again
  after it.
* Clock buffers whose registers see more than 40 ps on the slow estimate go
  up one size (14 in decoder 18, all BUFx8 to BUFx12).
* A clock gate whose port registers arrive more than 10 ps before the
  clock's mean gets tree buffers in front of its clock input (two BUFx4 in
  front of u_framer.u_port_gate.u_icg: 53.4 ps before the mean, then 1.6).
* The 52 output port buffers more than 40 um from their pins become
  BUFx12f.

Decoder 18's placement and tree were routed globally four times while the
steps took their final form (the runs table's trial row):

1. The layer range alone: 31 of the 142 strip nets and 17 of the 116 long
   south port nets still ran on M3 in the corridors next to the pins, with
   no overflow anywhere.
2. With the port nets and the strong output buffers: the hold repair of the
   sr_data paths, which the later port_data clock now needs, put chains of
   BUFx2 between the pins and their port buffers; the step that sends the
   strip's other cells to the spine moved the second of such a chain, and
   input798/A read 344 ps on the estimate.
3. With the strip's port nets dont_touch, the repair buffered after the
   port buffers; the 77 hold buffers beside the port buffers went to the
   spine, where they add less delay than the repair counted (hold +3.9 ps),
   and 31 strip nets were still on M3.
4. With M3 taken out of the two corridors (283.8 to 300.2 um, 5 um short of
   each engine row's ends) and a second repair after the move (107 cells
   moved, hold +2.8 ps before the second repair, 4 more after it): the strip
   nets' M3 guides total 959 um (12,824 um in decoder 15), all 116 south port
   nets run on M5 or M7, no overflow, setup +52.8 ps and hold +10.0 ps on the
   estimate. The worst slews left on the estimate are spine nets of the
   placement repair (place7034/A 264.0 ps), as in decoder 15.

Decoder 18 was then routed in detail on the fourth global route (0
violations after 7 iterations, about 90 min on 12 threads) and finished
with the threshold ECO. The flow's final report read hold -24.8 ps at FF on
the sr_data paths into u_framer.port_data, whose clock now comes about 50 ps
later through the two delay buffers; its port budgets still name the
reference register chosen at global route. Sign-off, which chooses the
register nearest the mean arrival of the extracted tree at each corner, read
hold -2.7 ps at FF on three of those paths (sr_data[29], [28] and [57]) and
passed everything else in slack. These paths run from the port buffer
through one hold buffer to the register, both already RVT. A register ECO
on sign-off's extraction (make top-eco-flops, b95a119) made the three
registers their RVT twins, whose hold time at D is shorter, with the same
footprint and pins, so the wires and the extraction stay valid: hold 0.0 ps
at FF, setup +20.1 ps and hold +11.9 ps at SS on the same extraction. In
this run the step's first form stopped after writing the database, at its
SS check (a return outside a procedure); the check and the final report
were run again by hand with the committed script's arguments.

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - Decoder 15
     - Decoder 18
   * - Setup at SS, hold at FF (ps)
     - +29.4, +0.1
     - +20.1, +0.03 (after the register ECO; -2.7 before it)
   * - Pins over the 320 ps slew limit (SS, TT, FF)
     - 15, 6, 5 (worst 368.6 ps)
     - 1, 1, 0 (output844/A: 328.5, 320.2, 315.8 ps)
   * - Register clock pins over 60 ps at TT
     - 27 (68.2 ps)
     - 9 (65.1 ps, u_dispatcher.bus_row[235])
   * - Port skew of clk at SS, TT, FF (bar 55.6 ps)
     - 68.4 (fails), 43.2, 29.9
     - 34.2, 27.2, 24.1
   * - grid, ir
     - fail (43 strip drivers on no supply)
     - pass; drop 0.654% VDD, 0.871% VSS
   * - Power at TT on the workload (mW)
     - 299.5
     - 299.5
   * - Cells (flow's count without taps, fill and decap)
     - 35,592
     - 35,556

The slew pin left is output844/A, the north output buffer of pl_data[0]:
its net strip_drive_net_0 runs 29.5 um on M4 from the driver under the pin
to the corridor and 143.9 um up it on M5, about 190 um, the longest strip
net, since that pin lies at the east end of the strip. The clock slew left
is one leaf of u_dispatcher.row_clk, a BUFx12 after the tree step, whose
output edge is 22.0 ps at TT: its nine far registers hang on about 80 um of
routed wire, 36 um of it on M2 (sign-off's extraction, 65.1 ps at
bus_row[235]). The tree step judges reach in straight lines on placement,
where they were within 40 um.

Run decoder 19: routed ECO for the last slew pin and the TT clock slew
-----------------------------------------------------------------------

Decoder 19 starts from decoder 18's finished database (a copy, variant
``d19``) and runs ``make top-eco-route`` of ff8c528 on it, on sign-off's
extraction of that database (``signoff run --only parasitics``, 59 s), 12
threads.

* Slew round (SS): four input pins over the 300 ps target: output844/A
  (328.5 ps, strip_drive_net_0), output874/A (318.6 ps, strip_drive_net_30),
  hold10993/A (318.5 ps, net801) and place7034/A (304.1 ps, net7034). The
  first three are strip nets whose spine cell stood under its pin; each
  moved along its row into the mouth of the corridor between u_engine_3
  and u_engine_5 (strip_drive_0 18.36 um, strip_drive_30 15.44 um,
  hold10993 16.74 um), which takes out the stretch of wire from the cell to
  the corridor. net7034 is a spine net; ``repair_design`` found it and left
  it as it was (it is under the limit of 320 ps). Six nets lost their wires
  and were routed again globally, the three strip nets on M4 to M7.
* Clock round (TT, same extraction, since the slew round touches no clock
  net): 26 register clock pins over the 55 ps target. Twelve, the far
  registers of the leaf clkbuf_4_0__f_u_dispatcher.row_clk (63.1 to 65.1 ps,
  25 to 39 um from it), moved to its sibling clkbuf_split_11 (a BUFx8 that
  drove two registers, 2.5 to 17.2 um from them). The other 14 (55.2 to
  59.8 ps: 13 u_list_gen.gen_symbol[3] registers and bus_row[212]) have no
  sibling leaf 5 um nearer and stay.
* Detailed routing of the 8 changed nets, with every other wire in place:
  DRT-1231 on the SE pin of u_apb_regs.gen_entry[5].shift[13] at the first
  try; its net (net7967) lost its wires, and routing started again. The
  router then worked over the whole die (939 violations after its first
  iteration, 721 after the second and third) and ended after 60 iterations
  and 58 minutes with 15: shorts of the two leaf nets with three signal
  nets on M2 and M4 beside the moved clock pins, and spacing of two tree
  nets with the tree's non-default rule (CTS_NDR_4 on a u_list_gen gated
  clock, CTS_NDR_9 on a u_framer entry clock) to the rails on M1 and M2.
  The first form of the stage stopped there and kept no database; the
  committed form saves it and routes the named nets again. Clearing the 8
  nets and routing once more (34 minutes) gave the same 15.
* The third pass took the non-default rule off the two tree nets and
  routed with seed 2 (what the committed stage does when a pass repeats
  the violations of the one before). It was run from the database saved
  after the second pass, by a session that does what the stage does in
  that pass, since the stage's own run had been stopped at the start of a
  plain third pass of its previous form. It ended with 0 violations after
  54 minutes (422 violations after the first iteration). Routing of the
  ECO took about 2.5 hours in all.

The final report and GDS were then made again, and ``make top-eco-flops``
ran on the new extraction: hold at FF was -6.2 ps on nine
paths, u_dispatcher.bus_row to gen_column[2].u_bus_tap.row registers, whose
launch clock now comes earlier through the sibling leaf; the register ECO
made the nine capture registers RVT (-4.9 ps after it), and its SS check
passed (setup +21.9 ps, hold +12.0 ps). The flow's own TT clock check on
the final report passed (worst 59.8 ps).

``signoff run signoff/ldpc_decoder.toml -D variant=d19 -D
abstract=build/ldpc_engine/abstract_e11 -D engine_variant=e11 --only
slack,electrical,clocks`` (own folder; no other check run, so no verdict):

.. list-table::
   :header-rows: 1

   * - Figure at sign-off
     - Decoder 18
     - Decoder 19
   * - Setup at SS, hold at FF (ps)
     - +20.1, +0.03
     - +21.9, -4.9 (9 endpoints in func and in scan_shift, 17.1 ps in all; TT +1.6)
   * - Worst input slew at SS (ps)
     - 328.5 (output844/A, over 320)
     - 302.7 (place7034/A); output844/A 228.0, output874/A 148.2, hold10993/A 122.0
   * - Register clock pin slew at TT (ps)
     - 65.1 (9 pins over 60)
     - 59.75 (u_list_gen.gen_symbol[3] registers, none over 60)
   * - Port skew of clk at SS (bar 55.6 ps)
     - 34.2
     - 33.7
   * - electrical, clocks
     - fail (pending rows)
     - pass (the pending rows have nothing under them)

So the routed ECO closes both classes it was written for, and costs hold:
the twelve moved clock pins now arrive 10 to 20 ps earlier, and their
registers launch onto the bus taps' registers, whose hold margin at FF was
about 10 ps. A register ECO cannot recover that. Next: a hold round with
buffers on those paths before the clock round's detailed route, or a clock
round that bounds the arrival shift of a moved pin. Decoder 19 is not
signed off (no full sign-off run), and decoder 18 stays the reference of
the release. Decoder 19's layout is ``runs/pictures/ldpc_decoder_d19_final.png``.
