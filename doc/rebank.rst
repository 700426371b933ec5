Candidate bank rebank
=====================

Each engine holds the candidate lists of one codeword, 256 rows of eight
lists of 32 bits, in four single-port ``fakeram_256x64`` banks. The
architecture had placed them in two ``fakeram_256x128`` banks, and the memory
release withdrew that macro. This note gives the rebanked storage, why the
pipeline did not change, and how the build keeps the withdrawn macro out.

Storage
-------

The lists of an engine take 256 x 256 = 65,536 bits, and a row is read whole
in one cycle. Both arrangements hold exactly that, one row at one address, so
a row spans every bank.

.. list-table::
   :header-rows: 1

   * - Item
     - Architecture
     - Rebanked
   * - Macro
     - ``fakeram_256x128``, single port
     - ``fakeram_256x64``, single port
   * - Banks an engine
     - 2
     - 4
   * - Bits of a row in each bank
     - 128 (four lists)
     - 64 (two lists)
   * - Macros an engine, with the decision memory
     - 3
     - 5
   * - Macros in the block
     - 24
     - 40

Bank map
--------

Bank k (``g_bank[k].u_bank``, wrapper ``ldpc_cand_ram``) holds at address r
the lists of bus row r for lanes 2k and 2k + 1.

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits 31:0
     - Bits 63:32
     - Placement
   * - 0
     - lane 0
     - lane 1
     - west stack, MY
   * - 1
     - lane 2
     - lane 3
     - west stack, MY
   * - 2
     - lane 4
     - lane 5
     - east stack, R0
   * - 3
     - lane 6
     - lane 7
     - east stack, R0

The west stack is mirrored because the macro has its pins on its west edge
when placed R0, and both stacks face the lanes between them (Specification,
Floorplan). At four lanes a row is still written whole at one address of all
four banks, and row 2q is read from banks 0 and 1 at address q and row
2q + 1 from banks 2 and 3. The block is built at eight lanes.

Read timing
-----------

The candidate read is stage M of the engine pipeline (Specification,
Pipeline): the row address and the bank enables are launched from registers
at edge 0, and the lists are registered at edge 1. The rebank keeps this for
two reasons that can be read in the RTL:

* The four banks share one enable (a load write or a read), one write strobe
  and one address (``row_a``), all from stage A registers. No bank is
  selected or addressed apart from the others, so the four 64-bit words of a
  row come out of the same edge, as the two 128-bit words would have.
* The read data is the macro's own output register, taken at edge 1. Lane l's
  list is a fixed slice of bank l / 2 (rounded down), so stage D starts from
  the bank outputs with no select between banks.

The macros have typical-only timing views, read at every corner with a 10%
derate. With that derate the engine meets 900 MHz at SS with setup +7.3 ps
and hold +6.5 ps at FF (run engine 11, sign-off).

Iteration time and flip latency
-------------------------------

Both figures are measured on the rebanked RTL and agree with the
architecture's own: one row a cycle, so 2,048 / 8 = 256 cycles an iteration,
and a flip committed at edge 5 of its row, within the bound of 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Architecture
     - Measured
     - Run
   * - Cycles an iteration (eight lanes)
     - 256
     - 256.00
     - workload bench run, sign-off of run engine 11 and of run decoder 18
   * - Cycles a codeword, six iterations or fewer
     - 256
     - 256.00
     - workload bench run, sign-off of run engine 11 and of run decoder 18
   * - Read to commit of a flip
     - 5 edges, bound 7
     - at most 5 cycles over 5,221 flips (``COMMIT PASS``)
     - ``scripts/commit_bound.sh``, own checks of run decoder 18

The commit bound bench watches the pins of every engine's memory wrappers and
counts from the edge that launches a row's last bank read to the edge at which
the decision memory takes the flip (Verification, Flip commit bound). Bank 0
stands for all four, since they share enable, write and address.

Area and power
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Each
     - An engine
     - Block
   * - Count of ``fakeram_256x64``
     - 1
     - 4
     - 32
   * - Area (um2)
     - 702.24 (16.72 x 42.00 um)
     - 2,808.96
     - 22,471.68
   * - Power taken in the power and IR checks (mW)
     - 1.8
     - 7.2
     - 57.6

With the decision memory (8.36 x 28.00 um, 1.0 mW) an engine holds
3,043 um2 of macros. The block target check counted 40 macros (32
``fakeram_256x64`` and 8 ``fakeregfile_64x64``, all inside the engines) in
the layouts and final netlists of run engine 11 and run decoder 18. The
macro power is the value that the engine's sign-off limits assign to each
macro (``power.macro_mw``), not a measurement, so the engine's 36.16 mW (run
engine 11) and the block's 299.5 mW (run decoder 18) are estimates.

Withdrawn macro in the build
----------------------------

``make platform`` runs ``flow/scripts/make_platform.sh``, which copies the
installed ASAP7 platform to ``build/platform/asap7`` and deletes every file
whose name contains ``fakeram_256x128`` (its LEF, Liberty and Verilog). The
step fails if any text file of the copy still names the macro or any GDS of
the copy holds a structure of that name. Every flow step reads the platform
from that copy, so synthesis cannot map to the macro and placement cannot
load it.

``scripts/check_block_targets.py`` then checks the results (target
``no_fakeram_256x128``): every netlist given to it is searched line by line
for the name, the masters and macro instances of each level's database, and
the cell names of each level's GDS. Run on engine 11 and decoder 18 in the
own checks, it found none in 4 netlists (synthesis and final of both levels), 2
databases and 2 GDS files.
