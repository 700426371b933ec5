ldpc_engine synthesis and cell count
====================================

The engine is synthesized flat with ``make engine-synth`` at the slow corner
(``CORNER = WC``), LVT first, with ``SYNTH_ARGS = -noabc``, an empty
``ADDER_MAP_FILE`` and the ABC speed script (``ABC_AREA = 0``). ``DFFHQx4`` and
all RVT cells except the clock gate are barred. The count is taken from
``1_2_yosys.v`` by ``flow/scripts/count_cells.py``.

Results
-------

Both rows are at ``LANES = 8``. The second RTL shares the score logic between
variants and folds the load stage into the input register.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Clock gates
     - Buffers
     - Without buffers
     - Cell area (um2)
     - SLVT
   * - first full pipeline
     - 48,630
     - 4,843
     - 32
     - 3,185
     - 45,445
     - 5,949
     - 0%
   * - score sharing
     - 46,180
     - 4,712
     - 32
     - 3,232
     - 42,948
     - 5,703
     - 0%
   * - shorter flip loop (commit c4623e4)
     - 44,373
     - 4,615
     - 32
     - 3,070
     - 41,303
     - 5,457
     - 0%

Every flop maps to ``DFFHQNx1_ASAP7_75t_L`` and every clock gate to
``ICGx1_ASAP7_75t_R``. The floorplan step removed no flop of the second RTL
(4,712 scan flops after the swap).

Observations
------------

The count is about twice the 24,000 cells that the specification's budget
gives an engine, and most of it is the eight-lane datapath of stages D, S
and F. After placement the engine has 48,118 instances, of which 2,123 are tap
and end cap cells and 3,048 buffers, which is already at the cell limit of
48,000 in ``signoff/ldpc_engine.limits.toml`` before the clock tree and hold
buffers are added. The lane count (8, or 4 with the 512-cycle iteration) and
the cell budget must be settled before the engine is routed.

Not checked: the netlist against the RTL (equivalence), and the count with
``ABC_AREA = 1``.

Lane count
----------

The lane count is kept at 8. A 4-lane engine was not built, so its size is
not measured. From the 8-lane breakdown of the RTL synthesis (score blocks
about 8,000 cells, syndrome rotators 3,000, syndrome update 2,200, the rest
flops, the code table and control that do not scale with the lanes), 4 lanes
would save roughly 7,000 of the 44,373 cells and still lie near 37,000, so
neither value comes near the 24,000 of the budget. At 4 lanes an iteration
takes 512 cycles and a six-iteration codeword 4,096, which breaks the
specification's goal of one codeword every 256 cycles (bench_codeword_cycles
at most 256). The locked cell limit of the engine (48,000, with synthesis
allowed 1.5 times that) holds the 8-lane engine.
