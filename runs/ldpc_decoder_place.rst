ldpc_decoder: placement on the engine abstract
==============================================

The top level was synthesized and placed on the engine abstract of 20:45
(``build/ldpc_engine/abstract``, an outline of 140.832 x 131.76 um with slow and
fast views). Clocks are ideal and parasitics are estimated from placement, so
every slack below is an estimate before the clock tree.

Floorplan
---------

The engine outline is larger than the 110 x 102 um of the plan, so the die
grew from about 470 x 235 um. With w = 140.832 um, h = 131.76 um and a channel
of 10 um, s = 2(w - h) + 1.5c gives a spine of 33.1 um. The column pitch is
rounded up to 151.2 um (350 x 0.432 um) so that the engines' M5 pins stand on
the top's M5 tracks, and the die height is rounded up to whole rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 594.54 x 297.27 um (2:1), 176,739 um2
   * - Column pitch and channel
     - 151.2 um, 10.368 um
   * - Spine
     - 33.75 um between the engine rows, 117 rows of cells
   * - North pins (M7)
     - 142, x = 276.176 to 318.672 um
   * - South pins (M7)
     - 123, x = 278.992 to 314.832 um
   * - M6 to M7 landings
     - 312 to 388 an engine, in columns 5.4 um apart

Legalization failures
---------------------

The first placement stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 177 instances:
   [ERROR DPL-0036] Detailed placement failed.

Of the 177, 82 were input port buffers, 31 output port buffers, 55 repair
buffers on long nets and 9 logic cells. Global placement had left them under
the pins, over the central engines or in the middle channel, up to 135 um
from the nearest spine row, and the stock window of 100 rows is 27 um. The
window is now 60 x 140 um (``DETAIL_PLACEMENT_ARGS``). The largest move was
then 133.4 um and the average 1.1 um.

The second attempt legalized every cell but failed the check that follows::

   [WARNING DPL-0004] Placed in rows check failed (5856).

The row halo of 5 um left a row sliver 0.368 um wide in each channel, since a
channel is 10.368 um, and the tap step cut the 1,101 rows into 3,069 and put
endcaps in the slivers. A halo of 6 um removes them, and 117 rows remain, all
in the spine. The repair buffers of placement had no supply connection
(3,414 pins), so ``global_connect`` now runs after detailed placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (without taps and fill)
     - 31,897, of which 5,800 flops (5,796 scan)
   * - Cell area
     - 4,405 um2
   * - Spine utilization
     - 23.5% of 18,782 um2 of rows
   * - Die utilization with the engines
     - 86.5%
   * - Setup at the slow corner
     - WNS +107.4 ps, TNS 0
   * - Hold at the fast corner
     - +14.6 ps
   * - SLVT share
     - 0%
   * - check_placement
     - clean
   * - check_power_grid VDD and VSS
     - all shapes connected, every supply pin on a net
   * - Scan chains
     - 16 (clk): 4,395 flops, 17 (apb_clk): 1,401 flops

The worst path of each group at the slow corner:

.. list-table::
   :header-rows: 1

   * - Group
     - Path
     - Slack
   * - clk
     - ``pl_ready`` through five gates to ``u_collector.gen_buffer[1].u_buffer.count[4]``
     - +107.4 ps
   * - clk, into an engine
     - ``scan_in[1]`` to ``u_engine_0/scan_in[1]``
     - +114.3 ps
   * - clk, out of an engine
     - ``u_engine_*/scan_out`` to ``scan_out[12]``
     - +151.2 ps
   * - crossing bounds
     - ``u_collector.reserved[1][1]`` to ``u_core_idle_sync.meta``
     - +669.5 ps
   * - apb_clk
     - ``apb_paddr[4]`` to ``u_apb_regs.prdata[8]``
     - +4,048.2 ps

The stream inputs spend their budget on the 131 um from the north pins to the
port buffers at the spine edge::

   445.0  445.0 ^ input external delay
    72.9  517.9 ^ pl_ready (in)
    75.4  593.3 ^ input692/Y (BUFx2_ASAP7_75t_L)

Global placement estimated 38% of its routing tiles as overflowing. The engine
abstract blocks M1 to M6 over 84% of the die, and the estimate was not checked
with the global router, because routing was not part of this run.

Not checked
-----------

- ``signoff run --early`` on the placed database passed lock, placement (taps),
  exceptions and constrained. Sdc failed on the engine derates::

     fail derate/func: u_engine_0, u_engine_1, u_engine_2 and 5 more: derated 5%,
     with a typical view only (at least 10% each way)

  The abstract has no typical view, and the configuration under the build
  folder named first the slow view and then a renamed copy of it in its place.
  Both failed the same way. The same item passed with the stand-in abstract,
  which had three views, and the cause of the difference was not found.
- The grid step also makes supply pins of the M1, M2, M6 and M8 shapes that
  reach the die edge, besides the M9 pins (110). They were not removed.
- No clock tree, routing, parasitic extraction or drop analysis was run.

Placement on the engine of 53%
------------------------------

With the engine outline of 138.24 x 129.6 um the die becomes 584.28 x
292.14 um (still 2:1), the column pitch 148.608 um, the channels 10.368 um and
the spine 32.94 um. The column pitch is no longer a multiple of the 10.8 um
strap pitch of M7, so each engine column meets the landings at its own offset.
The landings stay at most 5.4 um apart, and the engine's own IR run must take
its feed points from the column that it stands in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Decoder 2
     - Decoder 3
   * - Die
     - 594.54 x 297.27 um
     - 584.28 x 292.14 um
   * - Cells
     - 31,879
     - 31,824
   * - Spine utilization
     - 23.4%
     - 24.5%
   * - Setup WNS, TNS (slow)
     - +98.8 ps, 0
     - +83.6 ps, 0
   * - apb_clk WNS
     - +3,821.5 ps
     - +4,084.9 ps
   * - Hold before the tree (fast)
     - +14.6 ps
     - +14.8 ps

The worst clk path runs from ``pl_ready`` to the count of the north return
buffer (``runs/reports/ldpc_decoder_place_worst_paths.txt``), and all 27
checks of ``scripts/check_layout_targets.py`` pass.
