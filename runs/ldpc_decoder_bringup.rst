ldpc_decoder: floorplan, grid and constraints bring-up
=======================================================

These runs took the top level from synthesis to a placed database while the
engine abstract was not yet written. They used a stand-in abstract of
``ldpc_engine`` (120 x 110 um, M5 pins on the north edge, M6 supply straps at a
10.8 um pitch, flat slow, typical and fast timing), which was kept under the
build folder and is not part of the design. Every figure below comes from that
stand-in unless it says otherwise.

Exceptions lost at scan replacement
-----------------------------------

The placed top reported a setup slack of -4,486 ps at the slow corner on an
APB path that should have had 4.5 ns to spare::

   Startpoint: apb_paddr[3] (input port clocked by apb_clk)
   Endpoint: u_apb_regs.gen_entry[12].u_coefficient_gate.u_icg
                        1111.0 1111.0   max_delay
                        -4486.2   slack (VIOLATED)

The SDC that the flow wrote after the floorplan step held the crossing bounds
without their ``-to`` lists::

   set_max_delay -ignore_clock_latency -from [get_clocks {apb_clk}] 1111.0000
   set_false_path -hold -from [get_clocks {clk}]

The SDC written after synthesis was still correct. The floorplan step swaps
every ``DFFHQNx1`` for its scan twin ``SDFHx1`` with ``swapMaster``, and the
timer then drops the swapped registers from every exception that names them,
whether by pin or by cell. An exception left with only its ``-from`` clock
bounds the whole domain to 1,111 ps and removes hold from it, and the flow
writes it into every later SDC. ``unset_path_exceptions`` crashed the session
(signal 11), and reading the SDC again over the old constraints left the
blanket bounds in place.

The fix is ``flow/scripts/scan_replace_decoder.tcl``. It runs the scan
replacement and then clears the timer's constraints (``sta::clear_sta``) and
reads the project's SDC again, before the flow writes its copy. The exceptions
also name the receiving registers as cells with their source clock, so that a
scan shift path into SI keeps its checks.

.. list-table::
   :header-rows: 1

   * - Written SDC after the floorplan
     - Before
     - After
   * - Crossing bounds with their ``-to`` list
     - 0 of 4
     - 4 of 4
   * - Blanket ``set_false_path -hold``
     - 2
     - 0
   * - Worst slack of the APB paths, slow corner
     - -4,486 ps
     - 4,508 ps (swapped netlist, before placement)

The sign-off SDC reads the project's files directly and was never affected.

Grid generation that did not end
--------------------------------

The grid step ran for 29 minutes at "Inserting grid: core" and grew past
3.4 GB before it was stopped. The grid script called ``pdngen`` itself, and the
flow's ``pdn.tcl`` calls it again after sourcing the script. That run also gave
the M8 to M9 connection a pair of cut pitches (``-cut_pitch {0.114 0.114}``).
The script now leaves ``pdngen`` to the flow and gives single cut pitches, and
the grid step takes 11 seconds. Which of the two caused the hang was not
isolated. The generated vias were measured:

.. list-table::
   :header-rows: 1

   * - Connection
     - Cuts in one via
     - Cut spacing
   * - M6 to M7
     - 4 x 7
     - 46 nm
   * - M7 to M8
     - 21 x 7
     - 46 nm
   * - M8 to M9
     - 14 x 14
     - 74 nm

Die size on the row grid
------------------------

The first floorplan stopped in macro placement::

   [ERROR MPL-0034] Cannot place u_engine_1 at (0, 145.048) (120, 255.048),
   outside of the core (0, 0) (510.084, 254.88).

The die had been made exactly 4w + 3c wide, and the floorplan snapped the core
to whole rows and sites. The die height is now rounded up to whole rows and
the width is twice the height, so the core is the whole die. The east column
keeps less than 0.54 um to the die edge.

Scan ports in the functional mode
---------------------------------

``signoff run --early`` on the synthesized netlist first failed ``constrained``
because the scan ports had a false path in func and no delay, and then
``sdc`` once they had the stream budgets::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
   no [[timing.port]] gives input_ns (the SDC has [0, 0.445] ns as written at SS)

The locked limits give scan ports a budget only in scan_shift. The SDC keeps
the stream budgets on them in func, and the sign-off configuration needs an
entry of its own for them::

   [[timing.port]]
   name = "scan_*"
   modes = ["func"]
   input_ns = [0.0, 0.445]
   output_ns = [0.0, 0.5]

With that entry in a configuration under the build folder, the early run gave
``lock``, ``sdc``, ``constrained`` and ``exceptions`` as passed (SIGNOFF
PARTIAL, 14 exceptions, 380 excepted endpoints). The project's own
``signoff/ldpc_decoder.toml`` did not exist at the time, so this was not run
against it.

Not checked
-----------

Sign-off also needs a typical view of the engine, and the early run refused a
macro without one. The engine abstract has slow and fast views only.
