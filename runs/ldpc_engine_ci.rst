ldpc_engine CI through global placement
=======================================

``make ci-engine-place`` synthesizes the engine, builds its floorplan and runs
timing-driven global placement in the ``ci`` variant, then runs
``make ci-engine-checks``. The checks fail the target on any of the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - How
   * - Unconstrained endpoint, func
     - ``3_3_place_gp.odb``
     - ``check_setup -unconstrained_endpoints`` (``flow/scripts/ci_checks.tcl``)
   * - Unconstrained endpoint, scan_shift
     - ``3_3_place_gp.odb``
     - as above, with the endpoints behind a clock gate counted apart
   * - Name that matches nothing
     - every log of the variant
     - a quoted name in an STA "not found" warning (``flow/scripts/scan_logs.sh``)
   * - Illegal macro
     - ``3_3_place_gp.odb``
     - not fixed, outside the core, off the manufacturing grid, overlapping
       another macro or a row
   * - Unconnected supply
     - ``2_floorplan.odb``
     - ``check_power_grid`` on VDD and VSS, and any supply pin on no net
   * - Floorplan and scan targets
     - ``3_3_place_gp.odb``
     - ``scripts/check_layout_targets.py --global-placement``

The supply check reads the floorplan database because global placement
leaves cells off the rows and new port buffers without supply nets, and
``check_power_grid`` then reports every cell. The cells inside a macro halo are
not counted at global placement for the same reason.

First runs
----------

The first complete run stopped in the checks, not in the design.

``reset_timing_derate`` does not exist in this OpenROAD. The checks now read
one SDC a session, without the flow's written SDC, so no reset is needed.

``check_power_grid`` on ``3_3_place_gp.odb`` reported ``PSM-0038`` (unconnected
M1 shapes) on unlegalized cells, and 6,088 supply pins on no net from the
buffers that global placement adds. The grid is now checked on the floorplan
database.

In scan_shift the check found 1,280 unconstrained endpoints::

    Warning: There are 1280 unconstrained endpoints.

With ``scan_en`` held at 1 by case analysis, OpenSTA passes no clock edge
through ``ICGx1``, so the 1,185 registers behind the 32 table clock gates have
no clock, and 95 scan inputs fed by them have no arrival. The check now counts
an endpoint apart when its register, or the register that drives its scan
input through buffers, is clocked by an ICG, and fails on any other::

    unconstrained endpoints: 0, behind clock gates held open: 1280

In func the scan ports had no delays, which left ``scan_out[0]``,
``scan_out[1]`` and the first scan input unconstrained. They now take the
func budget (see the engine's constraints).

``scan_logs.sh`` first matched Liberty's ``STA-1111`` warnings ("timing group
... not found" between the RVT FF and SS views), which name no SDC object. It
now matches only a quoted name.

Failing on bad inputs
---------------------

Each check was seen to fail once on a deliberately broken input under
``build/ldpc_engine/ci_bad``.

.. list-table::
   :header-rows: 1

   * - Broken input
     - Result
   * - func SDC without the output delays of ``out_data``
     - ``CI FAIL: unconstrained_func.sdc: 32 unconstrained endpoints``
   * - func SDC naming a port ``bus_rowx``
     - ``[WARNING STA-0366] port 'bus_rowx' not found.`` then
       ``CI FAIL: the constraints name objects that do not exist``
   * - bank 1 moved onto bank 0
     - ``CI FAIL: g_bank\[0\].u_bank.u_macro overlaps g_bank\[1\].u_bank.u_macro``
   * - VDD pin of bank 2 disconnected in the floorplan database
     - ``CI FAIL: 1 supply pins on no net``
   * - bank 0 turned to R0
     - ``FAIL  g_bank\[0\].u_bank.u_macro MY at the west edge: R0 at the west edge``
   * - ``MAX_ROUTING_LAYER = M7`` in a copy of the configuration
     - ``FAIL  MAX_ROUTING_LAYER M6: M7``

Note that ``check_power_grid`` itself did not fail on the disconnected macro
pin; the count of supply pins on no net did.

Result
------

On the current RTL every check passes::

    CI PASS: constraints macros on 3_3_place_gp.odb with ldpc_engine_func.sdc
    CI PASS: constraints on 3_3_place_gp.odb with ldpc_engine_scan_shift.sdc
    CI PASS: supplies on 2_floorplan.odb with ldpc_engine_func.sdc
    CI PASS: no unmatched names in 15 logs
    check_layout_targets: all passed

Not covered: ``signoff run --early`` is not part of this target, and the
checks of the top level are not written yet.
