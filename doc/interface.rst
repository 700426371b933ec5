Interface
=========

This document gives what is seen at the ports and registers of ``ldpc_decoder``
and at the ports of the ``ldpc_engine`` partition. A testbench can be written
from it and from the algorithm and pipeline in the specification. Times are
given in cycles of the named clock. A cycle in which ``valid`` and ``ready``
are both high at a rising edge is a transfer.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ``sr_valid``
     - in
     - 1
     - clk
     - Soft-read beat valid
   * - ``sr_ready``
     - out
     - 1
     - clk
     - Soft-read beat accepted
   * - ``sr_data``
     - in
     - 96
     - clk
     - Eight soft reads, symbol k in bits 12k+11 to 12k
   * - ``sr_last``
     - in
     - 1
     - clk
     - Last beat of a codeword
   * - ``pl_valid``
     - out
     - 1
     - clk
     - Payload beat valid
   * - ``pl_ready``
     - in
     - 1
     - clk
     - Payload beat accepted
   * - ``pl_data``
     - out
     - 32
     - clk
     - Eight decided symbols, symbol k in bits 4k+3 to 4k
   * - ``pl_last``
     - out
     - 1
     - clk
     - Beat 256 of a codeword
   * - ``pl_status``
     - out
     - 8
     - clk
     - Codeword status, see below
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - Read data, valid when ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - Transfer refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 18
     - clk or apb_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - clk or apb_clk
     - Scan chain outputs

``scan_en`` and ``test_mode`` are held low in functional operation. Scan chains
2k and 2k+1 run through engine k (``u_engine_k``), chain 16 through the top
level's ``clk`` registers and chain 17 through its ``apb_clk`` registers.
Until scan insertion, ``scan_out`` bits 16 and 17 are driven low.

Soft-read stream
----------------

A soft read is 12 bits, one 3-bit sign-magnitude field for each bit of the
symbol. For symbol bit b (0 to 3) the field is bits 3b+2 to 3b of the soft
read. Bit 3b+2 is the hard decision of the bit and bits 3b+1 to 3b its
magnitude (0 to 3). Beat r of a codeword carries symbols 8r to 8r+7.

A codeword ends at its 256th beat or at the beat with ``sr_last``, whichever
comes first.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``sr_last`` on beat 256
     - Normal codeword, decoded
   * - ``sr_last`` on beat n < 256
     - Rows n+1 to 256 are loaded as all-zero soft reads. The codeword is not
       decoded and is returned with the framing bit set. The next beat starts a
       new codeword.
   * - no ``sr_last`` on beat 256
     - The codeword is returned undecoded with the framing bit set. Later beats
       are accepted and dropped, whatever ENABLE, the APB reset and the table
       state, up to and including the next beat with ``sr_last``. The beat
       after that starts a new codeword.

An undecoded codeword returns the hard decision of every symbol (candidate 0,
symbol 0 for a zero-filled row) with status converged 0 and iteration count 0.

``sr_ready`` is low while the core is in reset, while the code table is not
loaded into the engines, and while CTRL.ENABLE (as seen in the core) is clear
or the APB domain is in reset. ENABLE, the APB reset and the table state are
checked at codeword boundaries only, so a clear of CTRL.ENABLE or an APB reset
takes effect at the next boundary. Up to six beats of a codeword are taken
whether or not its engine is busy, however long it stays busy. ``sr_ready`` is
then low until the engine takes rows, and high at one beat a cycle to the end
of the codeword after that. While missing rows are being filled, ``sr_ready``
is low. There is no combinational path from ``sr_valid`` to ``sr_ready``.

Payload stream
--------------

Codewords are returned in the order in which their first beats were
accepted, 256 beats each, beat r carrying the decided symbols 8r to 8r+7.

.. list-table::
   :header-rows: 1

   * - Bit of ``pl_status``
     - Meaning
     - Valid
   * - 0
     - Converged (all 256 syndromes zero after the last flip)
     - with ``pl_last``
   * - 5 to 1
     - Iteration count
     - with ``pl_last``
   * - 6
     - Framing error
     - with ``pl_last``
   * - 7
     - First beat of a codeword
     - every beat

Bits 6 to 0 are zero on beats other than the last. The iteration count is the
number of the iteration (1 to the cap) in which the last flip was committed
when the codeword converged, 0 when it converged at load (no flip), and the
cap when it did not converge. A receiver discards an unfinished codeword when
it sees a beat with bit 7 set, which happens only after a core reset.

``pl_valid`` stays high until its beat is taken, and from the first beat of a
codeword to its last (a core reset aside). ``pl_data``, ``pl_last`` and
``pl_status`` hold their value while ``pl_valid`` is high and ``pl_ready`` is
low. ``pl_valid`` is low while the core is in reset.
There is no combinational path from ``pl_ready`` to ``pl_valid``, and
``pl_valid`` never waits for ``pl_ready``: a beat is offered whether or not the
receiver is ready.

Throughput
----------

An engine spends 256 cycles on each of load, N iterations and unload, with no
idle cycle between them or between codewords, and a codeword that converges
keeps it no longer (Engine partition ports). With ``sr_valid`` and ``pl_ready``
held high, the block therefore accepts one codeword every 256 cycles as long as
every codeword needs six iterations or fewer. A codeword that needs more holds
up those behind it, because return is in arrival order. In an idle block with
``pl_ready`` high, the first payload beat of a codeword that runs N full
iterations comes 273 + 256 x N cycles after its first beat is accepted, and
that of a codeword returned undecoded 273 cycles after.

APB registers
-------------

APB3 with zero wait states for the APB-side registers and wait states for the
core registers. A write takes effect at the ``apb_clk`` edge that ends its
setup phase. Addresses are byte addresses, and every register is 32 bits
wide at a multiple of 4. Reserved bits read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x004
     - STATUS
     - RO
     - 0x8
     - bit 0 ENABLE, bit 1 TABLE_COMPLETE, bit 2 LOADER_BUSY, bit 3 CORE_IDLE,
       bit 4 CORE_IN_RESET
   * - 0x008
     - THRESHOLD
     - RW
     - 8
     - bits 4:0 flip threshold T, 1 to 19
   * - 0x00C
     - CAP
     - RW
     - 20
     - bits 4:0 iteration cap, 1 to 31
   * - 0x010
     - CW_IN
     - RO, core
     - 0
     - Codewords whose first beat was accepted
   * - 0x014
     - CW_OUT
     - RO, core
     - 0
     - Codewords whose last beat was transferred
   * - 0x018
     - CW_FAILED
     - RO, core
     - 0
     - Codewords with converged 0 (framing errors included)
   * - 0x01C
     - FRAMING_ERRORS
     - RO, core
     - 0
     - Codewords with the framing bit set
   * - 0x020
     - ITERATIONS
     - RO, core
     - 0
     - Sum of the iteration counts
   * - 0x024
     - CORE_STATUS
     - RO, core
     - 0x2
     - bit 0 TABLE_LOADED, bit 1 ENGINES_IDLE, bits 15:8 engine busy flags
   * - 0x100 + 8b
     - SHIFT[b], b = 0 to 31
     - RW
     - 0
     - t(0,b) bits 5:0, t(1,b) bits 13:8, t(2,b) bits 21:16, t(3,b) bits 29:24
   * - 0x104 + 8b
     - COEF[b], b = 0 to 31
     - RW
     - 0
     - h(0,b) bits 3:0, h(1,b) bits 7:4, h(2,b) bits 11:8, h(3,b) bits 15:12

CTRL, THRESHOLD, CAP, SHIFT and COEF are the configuration and live in the APB
domain. STATUS is made of APB-side flags (LOADER_BUSY, CORE_IDLE and
CORE_IN_RESET pass through two-stage synchronizers). CORE_IDLE is set while
no codeword is held anywhere in the core (input path, engines and return
buffers), so it reads 1 after reset. The core registers (0x010 to 0x024) live
in the core domain, return to their reset values on a core reset, and are read
over a four-phase request and acknowledge. CW_FAILED, FRAMING_ERRORS and
ITERATIONS count a codeword when its last beat is transferred, as CW_OUT does.
The 32-bit counters wrap.

Entry b of the code table is complete when both SHIFT[b] and COEF[b] have been
written (and accepted) since the last APB reset. TABLE_COMPLETE is set when all
32 entries are complete.

Refused accesses
~~~~~~~~~~~~~~~~

A refused access ends in its first access cycle with ``apb_pslverr`` high,
changes nothing, and a refused read returns zero.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - Any access to an address not in the map, or with ``apb_paddr[1:0]`` not 0
     - pslverr
   * - Write to STATUS or a core register
     - pslverr
   * - Write to SHIFT, COEF, THRESHOLD or CAP while ENABLE or LOADER_BUSY is set
     - pslverr
   * - Write to COEF with any of its four coefficients zero
     - pslverr
   * - Write to THRESHOLD with T outside 1 to 19
     - pslverr
   * - Write to CAP with a cap outside 1 to 31
     - pslverr
   * - Write to CTRL with ENABLE = 1 while TABLE_COMPLETE is clear
     - pslverr, ENABLE stays 0
   * - Read of a core register while CORE_IN_RESET is set
     - pslverr
   * - Read of a core register that meets a core reset
     - pslverr, or the value captured before the reset

Writes to CTRL with ENABLE = 0 are always accepted. A write of ENABLE = 1 while
it is already set is accepted and changes nothing.

Core register reads
~~~~~~~~~~~~~~~~~~~

The APB side raises a request that passes a two-stage synchronizer into the
core. The core captures the addressed register into a hold register, which has
no reset and changes only on a new request, and raises the acknowledge. The
APB side completes the read when the synchronized acknowledge is seen and drops
the request. A later core register read waits (``apb_pready`` low) until the
acknowledge has fallen. If CORE_IN_RESET rises while a read waits for its
acknowledge, the read ends with pslverr. A core register read therefore takes
about six to ten ``apb_clk`` cycles.

Code table loading
------------------

The table loader copies the 32 entries, T and the cap into every engine. It
starts when ENABLE is set (as seen in the core), the APB domain is not in reset,
the table is not loaded, every engine is idle and no beat is held in the framer
or the list generator. It writes one entry a cycle,
then waits 16 cycles. The table is marked loaded (CORE_STATUS.TABLE_LOADED)
only if ENABLE stayed set and the APB domain stayed out of reset during the
whole copy and wait. Otherwise the copy is dropped and starts again when the
conditions hold. The table is marked not loaded when ENABLE (as seen in the
core) is clear, when the APB domain is in reset, and by a core reset.

Changing the configuration: clear ENABLE, wait until LOADER_BUSY is clear,
write the table, T and cap, and set ENABLE. Codewords already accepted finish
with the table, T and cap that their engines were loaded with. The loader starts
only once every engine is idle and the input path is empty, and no codeword is
accepted until it has finished.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer, followed by two plain registers. The second of these drives
every synchronous reset of its domain, so that every register of a domain
enters and leaves reset on the same edge. Each domain's reset state is also
carried into the other domain as a "peer in reset" flag through a two-stage
synchronizer. The flag is taken from the reset synchronizer's output, which
falls as soon as the reset pin is asserted, so the other domain sees the flag
before any register of the resetting domain is cleared. The engines' reset
passes two more registers, the bus tap register that all eight engines share
and the engine's input register, so engines enter and leave reset two cycles
after the rest of the core.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - Every codeword in flight is dropped. ``sr_ready`` and ``pl_valid`` are
       low while the core is in reset. The core registers return to their reset
       values and the table-loaded flag is cleared. The APB configuration is kept, and the loader copies it
       again after the reset if ENABLE is set. A partly returned codeword is
       cut off without ``pl_last``, and the next returned codeword starts with
       ``pl_status[7]`` set.
   * - ``apb_rst_n`` alone
     - The configuration and ENABLE are cleared (THRESHOLD and CAP to their
       reset values, SHIFT and COEF to zero). ``apb_pready`` is low while the
       APB domain is in reset. The core stops taking codewords at the next
       codeword boundary and finishes and returns those that it holds.
   * - both together
     - Both of the above.

The minimum length of either reset is 40 ns (four periods of ``apb_clk``).
The first access after a reset may come in the first cycle after the reset
pin is released: the block holds ``sr_ready`` and ``apb_pready`` low until its
logic is out of reset.

Engine partition ports
----------------------

Every functional input of ``ldpc_engine`` is registered at its edge and every
output comes from a register. ``clk``, ``scan_en``, ``test_mode`` and the scan
chains are exempt.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered at the engine's edge
   * - ``bus_load``
     - in
     - 1
     - Row write for this engine
   * - ``bus_row``
     - in
     - 256
     - Eight candidate lists, lane k in bits 32k+31 to 32k
   * - ``bus_last``
     - in
     - 1
     - With the 256th row of a codeword
   * - ``bus_framing``
     - in
     - 1
     - With ``bus_last``: return the codeword undecoded
   * - ``cfg_write``
     - in
     - 1
     - Code table write, also captures ``cfg_threshold`` and ``cfg_cap``
   * - ``cfg_column``
     - in
     - 5
     - Block column of the entry
   * - ``cfg_entry``
     - in
     - 40
     - t(0..3) in bits 5:0, 11:6, 17:12, 23:18; h(0..3) in bits 27:24,
       31:28, 35:32, 39:36
   * - ``cfg_threshold``
     - in
     - 5
     - Flip threshold T
   * - ``cfg_cap``
     - in
     - 5
     - Iteration cap
   * - ``out_credit``
     - in
     - 1
     - One unload credit in each cycle in which it is high
   * - ``out_valid``
     - out
     - 1
     - Unload beat valid
   * - ``out_data``
     - out
     - 32
     - Eight decided symbols, valid with ``out_valid``, held from the last
       beat of a codeword until the next codeword's last row
   * - ``out_first``
     - out
     - 1
     - First beat of the codeword
   * - ``out_last``
     - out
     - 1
     - 256th beat of the codeword
   * - ``out_status``
     - out
     - 7
     - ``pl_status`` bits 6 to 0, valid with ``out_last``, else zero
   * - ``busy``
     - out
     - 1
     - The engine holds a codeword and cannot take a new first row
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls, unregistered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Two scan chains, outputs driven low until scan insertion

A candidate list holds four entries of 8 bits, entry c in bits 8c+7 to 8c of
the lane's 32 bits, with the symbol in the low nibble and the cost in the high
nibble. Entry 0 is the hard decision with cost 0.

An engine issues an unload read only against a credit, so once the remaining
reads are covered by credits they cannot stall. ``out_credit`` is registered at
the input and counted one edge later, a read can be launched against a counted
credit, and the beat of that read is registered at ``out_valid`` five edges
after its launch. ``busy`` falls when at most
five unload reads remain and all of them are covered by credits. With credits
in hand it falls exactly five reads before the end, so that the next codeword's
first row is written in the cycle after the last unload read. ``busy`` rises one
edge after the first ``bus_load`` of a codeword is held in the input register.
Rows of a codeword may come with gaps between them, and ``bus_last`` must come
with the 256th row. An engine is busy for at most 256 x (N + 2) cycles for a
codeword of count N, whatever the row of its last flip, as long as it holds
credits for its first unload reads when its last iteration ends. The dispatch
latency from ``busy`` falling at the engine's output register to the first
``bus_load`` at the engine's input register is five edges: return register at
the column, return register at the centre, dispatcher decision and bus register
at the centre, the bus tap register, and the engine's input register. The top level gives credits to the
engines in dispatch order, one engine at a time and 256 for each codeword,
against free space in the collector's buffer, and gives the next engine its
credits ahead of its unload.
