Specification
=============

Puducherry-LDPC (``ldpc_decoder``) is the soft decoder behind the sixteen flash
channels of the SSD controller. It decodes a non-binary quasi-cyclic LDPC code
over GF(16) with a symbol-flipping algorithm. Eight engines each hold one
codeword. The top level turns soft reads into candidate lists, hands each
codeword to an idle engine and returns the decided symbols in arrival order.
The block is implemented in ASAP7 at 900 MHz with OpenROAD-flow-scripts, as a
top level with eight instances of one hardened partition (``ldpc_engine``).

The ports, registers, refused accesses, reset outcomes and engine ports are
given in the Interface document and are not repeated here.

Code
----

A codeword holds 2,048 symbols, of which 1,792 carry data (rate 7/8). A symbol
is an element of GF(16) in polynomial basis, with bit i the coefficient of x^i.
Products are reduced modulo x^4 + x + 1 and sums are XOR.

The parity-check matrix H is an array of 4 block rows by 32 block columns of
64 x 64 blocks. Block (j, b) is the identity matrix cyclically shifted by
t(j, b) and scaled by a nonzero coefficient h(j, b). Symbol 64b + p (p = 0 to
63) is in check (p + t(j, b)) mod 64 of block row j, so every symbol is in
exactly one check of each block row and the code has 256 checks. The syndrome
of a check is the sum of h(j, b) times each of its 32 symbols. The 128 shifts
and coefficients are written over APB (SHIFT and COEF), so the code is not
fixed in the RTL.

Decoding
--------

Candidate lists
~~~~~~~~~~~~~~~

The soft read of a symbol gives a sign and a magnitude (0 to 3) for each of its
four bits. The signs form the hard decision. The cost of a symbol value is the
sum of the magnitudes of the bits in which it differs from the hard decision.
The list generator ranks four candidates:

- candidate 0 is the hard decision, with cost 0,
- candidates 1 to 3 are the three cheapest other values, ordered by cost and
  then by the lower value.

Candidate 0 stays first when a bit of magnitude 0 gives another value a cost
of 0. That value competes for places 1 to 3 like any other. No listed cost
exceeds 3, because each of the four single-bit changes of the hard decision
costs at most 3.

Scoring and flips
~~~~~~~~~~~~~~~~~

Every symbol has a current decision, which is an index into its list and starts
at candidate 0. With x the current candidate, each of the other three candidates
a is scored with the delta d = a + x over the symbol's four checks::

    gain(a) = 4 * (checks satisfied after - checks satisfied before) - (cost(a) - cost(x))

A check with syndrome s and coefficient h is satisfied before the change when
s = 0 and after it when s = h * d. The engine compares h * d with s in the
check's frame, which keeps the multipliers out of the syndrome path. A gain lies
between -19 and 19.

The symbols are processed in rows (see Rows below). For each symbol of a row:

1. The alternative with the highest gain is the symbol's best, the lower
   candidate index winning a tie.
2. The best is qualified when its gain is at least the threshold T (THRESHOLD,
   1 to 19).

Of the qualified symbols of the row, the one with the highest gain flips, the
lowest lane winning a tie. A row therefore flips at most one symbol. A flip sets
the decision to the new index and adds h(j, b) * d into each of the symbol's
four syndromes.

An iteration visits the rows in order. Each row is scored against syndromes
that contain every flip of the rows before it, so the result equals that of a
sequential decoder taking one row at a time. The pipeline below keeps this
exactly.

Decoding stops as soon as all 256 syndromes are zero, which can already be the
case after load, or when the iteration cap (CAP, 1 to 31) has been reached. An
iteration without a flip does not stop decoding. The converged bit and the
iteration count are defined in Interface, Payload stream.

Rows
~~~~

A row is the set of symbols that an engine scores in one cycle. At LANES = 8,
row r = 8b + m (m = 0 to 7) holds symbols 64b + 8m to 64b + 8m + 7, which is
beat r of the soft-read stream. These eight symbols are in eight consecutive
checks (mod 64) of every block row. At LANES = 4 row l holds symbols 4l to
4l + 3 and an iteration has 512 rows. Because at most one symbol flips a row, the
lane count changes the decoded result, and the reference model must be run with
the engine's LANES. LANES is set in the engine RTL to 8 or 4 after the first
synthesis, and no other value is supported.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Job
   * - List generator
     - top
     - clk
     - Eight soft reads to eight candidate lists a cycle
   * - Dispatcher
     - top
     - clk
     - Frames codewords, picks engines in round-robin order, drives the bus
   * - Collector
     - top
     - clk
     - Gives unload credits and returns payload in dispatch order
   * - Register block
     - top
     - apb_clk
     - Configuration, status, code table master copy, core register reads
   * - Table loader
     - top
     - clk
     - Copies the code table, T and the cap into every engine
   * - Engine (x 8)
     - partition
     - clk
     - Loads, decodes and unloads one codeword

Dispatcher
~~~~~~~~~~

The dispatcher gives codeword n after a core reset to engine n mod 8. It
hands the first row of a codeword to the next engine in that order only when
that engine is idle. The conditions on which the port takes beats are given in
Interface, Soft-read stream. Engines become idle in dispatch order, because
return is in order. Whenever any engine is idle, the next one in round-robin
order is therefore idle too, and round-robin dispatch loses no engine time.

A codeword ends at its 256th beat or at the beat with ``sr_last``, whichever
comes first. The framer at the input port counts beats, fills missing rows with all-zero soft
reads, drops beats after beat 256 up to and including ``sr_last``, and marks a
mismatched codeword with ``bus_framing``. The engine returns such a codeword
undecoded at once. The next beat always starts a new codeword, so the block
realigns with the upstream after any framing error or mid-codeword core reset.

Each bus row is registered at the spine centre, at the bus tap and at the
engine input. ``bus_load`` selects one engine.

Collector
~~~~~~~~~

The collector returns codewords in dispatch order and gives credits to one
engine at a time in that order, 256 for each codeword, against free space in
its output buffer. It gives the next engine its credits ahead of that engine's
unload, so the payload stream changes engine without a bubble. The buffer must
hold at least the beats of one credit round trip (credit register to engine
and back through the return registers), so that ``pl_valid`` stays high through
a codeword while ``pl_ready`` is high. ``pl_status`` bit 7 is set on the first
beat of each codeword.

An engine that converges early spends the credits that it was given ahead
while the engine before it is still returning beats, so the two streams can be
in flight together. The south (even) and north (odd) engines therefore return
on separate registered AND-OR paths into two buffers of 18 entries, and the
collector reads them in dispatch order. Consecutive codewords always come from
one even and one odd engine, so no path ever carries two streams at once. A
buffer of 17 entries is the least that keeps the interval at 256 cycles (16
gives 256.1 in the workload test), and 18 leaves one entry of margin.

Register block and table loader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block holds the configuration and the master copy of the code
table in the APB domain. Writes to the table, T and the cap are refused while
ENABLE or LOADER_BUSY is set, so the master copy never changes while the loader
reads it. Core registers are read through a four-phase request and acknowledge
into a core-side hold register.

The loader broadcasts the 32 entries on the ``cfg_*`` port, one entry a cycle,
with T and the cap captured on every write. It then waits 16 cycles and marks
the table loaded only if ENABLE stayed set and the APB domain stayed out of
reset for the whole copy and wait (see Resets for why this suffices). The start
conditions and the abort rule are given in Interface, Code table loading.
The loader starts only when every engine is idle and the input path is empty,
so a codeword always
finishes with the table, T and cap that its engine was loaded with.

Engine
------

Phases
~~~~~~

An engine has three phases. Load writes each incoming row into the candidate
banks, clears the row's decision bits and adds h * c0 of each symbol into the
syndromes. Iterate walks the rows repeatedly with no gap between iterations.
Unload reads each row with its decisions and sends the eight decided symbols as
one ``out_data`` beat. Load and unload take 256 cycles at both lane counts, and
an iteration takes 2,048 / LANES cycles.

Phase changes leave no idle memory cycle:

- row 0 of the first iteration is read in the cycle after the last load write,
- unload reads row 0 in the cycle after the last iteration reads its last row,
- the next load's first write follows the last unload read.

Unload can start while the last rows still flip, because their flips write only
decision words 62 and 63 and ``out_status`` is needed only with ``out_last``.
A codeword marked with ``bus_framing`` skips iterate and is unloaded with
converged 0 and count 0.

Pipeline
~~~~~~~~

Edges are counted from the edge that launches the row address.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edges
     - Work
   * - A
     - 0
     - Row address and memory enables launched from registers
   * - M
     - 0 to 1
     - Candidate read (four banks) and decision read, both registered at edge 1
   * - D
     - 1 to 2
     - Current symbol x, deltas and cost deltas of the three alternatives, the
       products h * d (96 at eight lanes) with the block column's
       coefficients, syndrome read through a pre-decoded rotator with the flip
       that F decides in this cycle XORed in before the register
   * - S
     - 2 to 3
     - Match and zero tests, gains, best of three and threshold per lane, for
       the syndromes as read and for each partner flip of the row ahead
   * - F
     - 3 to 4
     - Variant select by the registered flip of the row ahead, lane maximum by
       all-pairs comparison, XOR of h * d into four syndromes at edge 4 and
       forward into D
   * - W
     - 4 to 5
     - Decision write under the write mask at edge 5

A flip commits at edge 5, within the bound of 7 cycles after its row's
candidate read. The syndromes are 256 registers of 4 bits.

Forwarding
~~~~~~~~~~

In the cycle in which F decides the flip of row r, D reads the syndromes of
row r + 2 and S scores row r + 1.

Row r + 2 receives row r's flip by the forward. The bank read, rotate, XOR and
forward share that cycle, and this is the one-cycle flip loop of the engine.

Row r + 1 is scored before row r's flip is known. S scores each of its lanes on
the syndromes as read and again for each flip of row r that touches one of the
lane's checks (a partner flip), and F picks the result that matches the flip
row r actually made. Rows in one block column touch disjoint checks, so partner
lanes exist only across a block column boundary, including the wrap from the
last row to row 0. A lane has at most one partner in each block row, which gives
at most four variants. Block column boundaries are at least eight rows apart,
so the row ahead never has variants of its own when it is a partner row, and
its chosen alternatives are in registers when S needs them. No flip is
committed on a stale syndrome.

Decision memory and convergence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A decision word holds 32 symbols. A flip writes 2 bits under the write mask. A
later row of the same word reads only its own bits, and a symbol is read again
only one iteration after its own flip, so a read during a write of the same
word returns old data without effect.

Convergence is a registered OR of the 1,024 syndrome bits, set at edge 5 of the
row whose flip cleared them. Rows still in the pipeline when it is set commit
nothing. No flip can qualify once every syndrome is zero (its gain is at most
-13), so the early stop does not change the result.

The end of the load and the end of each iteration below the cap are followed by
a speculative unload, because a last flip in rows 251 to 255 sets the flag only
after rows 0 to 4 of the next iteration have been launched. Those five rows are
read for the iteration as usual, and each read is also an unload read if every
row before it was one and the engine holds a credit for it. Their beats wait in
the output delay line, which puts every unload beat on ``out_valid`` five edges
after its read is launched. In the cycle in which row 4 is in stage A, the flag
shows every flip up to row 255 of the ending iteration (or the last load row).
If it is set, the beats are kept and the unload goes on with the first row that
was not read as an unload row. If not, the beats are squashed, the engine's
credit count takes their credits back, and the iteration goes on. A flip of row
0 or later sets the flag after that cycle, and the unload then starts with row
0. At the cap the unload starts after row 255 without speculation, and a
codeword marked with ``bus_framing`` is unloaded at once. Speculation is
defined for LANES = 8, the only lane count that is built.

A codeword that converges therefore never holds its engine longer than one that
runs the same number of full iterations, as long as the engine holds credits
for its first five unload reads when the iteration ends. An engine is then busy
for at most 256 x (N + 2) cycles for a codeword of count N, whatever the row of
its last flip. Without those credits its unload waits for them, as any unload
does. The status (converged, count and framing bit) is taken when unload read
255 is issued and held until the last beat leaves.

Unload and early idle
~~~~~~~~~~~~~~~~~~~~~

Unload reads are issued only against credits, so once the remaining reads are
covered they cannot stall. ``busy`` falls when the remaining unload reads are
covered by credits and their number equals the dispatch latency of five edges.
The next codeword's first row then reaches the engine in the cycle after its
last unload read. The latency and the credit rules are given in Interface,
Engine partition ports.

Code table
~~~~~~~~~~

Each engine holds the 32 entries of 40 bits (four shifts and four coefficients
of a block column) in registers, with its own copies of T and the cap. The entry
of the next block column is fetched into a register one block column ahead.

Four lanes
~~~~~~~~~~

At LANES = 4 a bus row still carries eight lists and is written whole at one
address of all four banks. Row 2q is read from banks 0 and 1 at address q and
row 2q + 1 from banks 2 and 3. Unload reads all four banks at one
address. The placement of a symbol's decision is the same at both lane counts.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Per engine
     - Size (um)
     - Wrapper
     - Contents
   * - Candidate bank k (0 to 3)
     - ``fakeram_256x64``, single port
     - 4
     - 16.72 x 42.00
     - ``ldpc_cand_ram``
     - Address r holds the lists of bus row r, lane 2k in bits 31:0 and
       lane 2k + 1 in bits 63:32
   * - Decision memory
     - ``fakeregfile_64x64``, one read and one write port, write mask
     - 1
     - 8.36 x 28.00
     - ``ldpc_dec_rf``
     - Symbol n's 2-bit index in word n / 32 (rounded down), bits
       2(n mod 32) + 1 to 2(n mod 32)

The block has 40 macros (32 of ``fakeram_256x64`` and 8 of
``fakeregfile_64x64``). The macros are not reset. Every word is written during
load before it is read.

The memory release withdrew ``fakeram_256x128``, of which the architecture had
placed two in each engine for the candidate lists. The lists were rebanked onto
four ``fakeram_256x64`` per engine. The read still takes one cycle and is
registered at once, so iteration time and latency are unchanged. The build
removes the withdrawn macro from its run-time copy of the platform by script,
and a project check fails on any instance of it in a netlist or layout.

Simulation uses the project's own models of both macros, because the kit's
regfile model has different ports from its LEF and Liberty and the kit's RAM
model ORs new data into the old word on a write. The macros have typical-only
timing views, used with a 10% derate, so every timing, power and IR figure
that depends on them is an estimate.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - scan_shift
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Setup is checked at SS, 0.63 V, 100 C. Uncertainty is 35 ps for setup and
8 ps for hold in both modes, with 5% OCV on cells and 10% on the macros. The
external driver of every input is ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Clock
   * - ``sr_*``, ``pl_*``
     - func
     - 445 ps
     - 500 ps
     - ``clk``
   * - ``apb_p*``
     - func
     - 5 ns
     - 5 ns
     - ``apb_clk``
   * - All ports
     - scan_shift
     - 3 ns
     - 3 ns
     - ``clk`` or ``apb_clk`` by chain

The signals that cross between the clocks are:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ENABLE, peer-in-reset flags, core idle, loader busy
     - Two-stage synchronizer
   * - Code table, T and cap master copy into the loader
     - Qualified by the synchronized ENABLE and held stable by the write refusal
   * - Core registers to APB reads
     - Four-phase request and acknowledge, data in a core-side hold register
       while the acknowledge is high

Of the 1,111 ps period, about 920 ps remain for logic and wire after the
uncertainty, OCV and an LVT scan flop's clock to output (about 76 ps) and setup
(about 25 ps) at SS. Stage F needs about 20 levels and stage S about 22, at
about 35 ps a level in LVT. SLVT cells, at most 32% of all cells, are used for
the flip loop first. Every path between the top and an engine is flop to flop.

Resets
------

Structure
~~~~~~~~~

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the ``apb_clk`` domain.
Each is asserted asynchronously into a two-stage synchronizer, whose flops are
the only ones in the design with an asynchronous reset. Two plain registers
follow each synchronizer, and the second drives every synchronous reset of its
domain. Every register of a domain therefore enters and leaves reset on the
same edge. The engines' reset passes two more registers, one bus tap register
for all eight engines and the input register of each engine, so the engines
follow the rest of the core by two cycles.

Each domain's reset state is carried into the other domain as a peer-in-reset
flag (CORE_IN_RESET in the APB domain). The flag is taken from the
synchronizer output, ahead of the two plain registers, and passes a two-stage
synchronizer in the receiving domain.

Minimum length
~~~~~~~~~~~~~~

Either reset must be held low for at least 40 ns (four ``apb_clk`` periods).

A domain's own registers would be cleared by any pulse that resets the
synchronizer, because the synchronizer holds its output low for two edges after
release. The length is set by the crossings. A 40 ns ``rst_n`` pulse spans at
least four ``apb_clk`` edges, so CORE_IN_RESET is set for at least two
``apb_clk`` cycles even when the first and last samples are lost to
metastability, and a core register read waiting for its acknowledge ends with
pslverr. In the ``clk`` domain 40 ns is 36 cycles, against the six edges of the
deepest reset path (synchronizer, two plain registers, bus tap and engine
input register). An APB reset clears the read request, and the core drops the
acknowledge within a few ``clk`` cycles, long before the APB domain leaves
reset and can issue the next request.

Each reset alone
~~~~~~~~~~~~~~~~

A core reset alone clears the dispatcher, the collector, every engine's state
and table-loaded flag, the loader and the core registers. Codewords in flight
are dropped. The APB configuration is kept, and the loader copies it again
after the reset if ENABLE is set. The hold register of the core register read
has no reset and changes only on a new request.

An APB reset alone clears the configuration and ENABLE. The core sees the
peer-in-reset flag, marks the table not loaded and stops accepting codewords at
the next codeword boundary. Engines that hold codewords finish them with their
loaded tables, and the collector returns them.

The APB registers clear only after the two plain register stages, at least one
``apb_clk`` period after ``apb_rst_n`` falls, while the core's peer-in-reset
flag arrives within a few ``clk`` cycles. A table copy that could have read a
cleared entry is therefore always seen by the loader as disturbed and dropped.
The 16-cycle wait after the copy covers a reset or a clear of ENABLE that
arrives during the last copy cycles.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - func
     - 0
     - 0
     - Functional operation
   * - scan_shift
     - 1
     - 1
     - Scan shift at 100 MHz on both clocks

The design has full scan. Every register is a scan flop except the reset
synchronizer stages, because no ASAP7 scan flop has an asynchronous reset. The
18 chains never mix the two clock domains (assignment in Interface, Block
ports). Clock gates are ``ICGx1`` cells behind a wrapper, with the test enable
(``SE``) tied to ``scan_en``. While ``test_mode`` is 1 the reset pin replaces
the output of its synchronizer, so the domain reset is controlled from the pin.
``scan_en`` and ``test_mode`` reach the scan multiplexers and clock gates of
the engines as plain nets, without an engine input register.

Throughput
----------

With ``sr_valid`` and ``pl_ready`` held high, the block accepts one codeword
every 256 cycles while every codeword needs six iterations or fewer. This is
2,048 symbols every 256 cycles, or 28.8 Gb/s coded at 900 MHz, and it holds
only at LANES = 8. The condition holds per codeword, not on average. Return is
in arrival order and there is no storage beyond the engines, so a slow codeword
holds up those behind it, and the payload stream has no spare rate to recover
the lost slots.

.. list-table::
   :header-rows: 1

   * - Iterations per codeword (LANES = 8)
     - Longest engine occupancy (cycles)
     - Interval (cycles a codeword)
   * - 6 or fewer
     - 2,048
     - 256
   * - 7 and 5 alternating (mean 6)
     - 2,304
     - 288
   * - 4 and 8 alternating (mean 6)
     - 2,560
     - 320
   * - One at the cap of 20 in every eight, others 6 or fewer
     - 5,632
     - 704

The intervals assume that each codeword runs its full iterations. At LANES = 4
an iteration takes 512 cycles, and six-iteration codewords arrive one every
448 cycles. The workload run measures the interval on codewords of six
iterations or fewer. The mean-six run reports its interval as a known
limitation of in-order return.

Floorplan
---------

Outline
~~~~~~~

The block is a 2:1 rectangle. The engines stand in two rows of four, and the
top level's own logic fills a horizontal spine between the rows that every
engine faces. Plain channels of 10 um separate the engine columns and hold no
cells.

.. list-table::
   :header-rows: 1

   * - Engine
     - Column (west to east)
     - Row
     - Orientation
     - Port edge
   * - ``u_engine_k``, k even
     - k / 2
     - south
     - R0
     - north
   * - ``u_engine_k``, k odd
     - (k - 1) / 2
     - north
     - MX
     - south

For engine width w, height h, channel c and spine height s, a 2:1 outline
needs 4w + 3c = 2(2h + s), so::

    s = 2(w - h) + 1.5c

The plan's budget was 24,000 cells an engine and 15,000 at the top (about
2,900 um2 of cells an engine), which gave an engine of 110 x 102 um and a block
of 470 x 235 um. The first synthesis reset these sizes. The engine synthesizes
to 44,373 cells (5,457 um2) and places with about 5,810 um2 of cells beside the
3,043 um2 of macros, so 53% utilization needs a core of about 16,700 um2. The core is
133.92 x 125.28 um (a multiple of 0.432 um across and 2.16 um up, aspect 1.07)
inside an engine of 138.24 x 129.6 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - From the first synthesis
   * - Engine (w x h)
     - 110 x 102 um
     - 138.24 x 129.6 um
   * - Channel c
     - 10 um
     - 10.368 um (the column pitch is rounded to 0.432 um)
   * - Spine s
     - 31 um
     - 32.94 um (2(w - h) + 1.5c = 32.83 um, rounded up to whole rows), of
       which the port strip takes 6.48 um, leaving 26.46 um
   * - Block
     - 470 x 235 um
     - 584.28 x 292.14 um
   * - Top cells
     - 15,000
     - 31,824 placed, 24.5% of the spine's rows

Size
~~~~

The planned size is corrected to the measured one at LANES = 8. The engine
synthesizes to 44,373 cells and ends at 51,679 after placement, scan, the
clock tree and repair (run engine 9), and the top ends at 33,646 (run
decoder 9), so the block holds 447,078 cells without taps, fill and decap,
against the plan's 24,000, 15,000 and 207,000. The block is built at
LANES = 8 because the throughput needs it. At LANES = 4 an iteration takes
512 cycles and the block takes a six-iteration codeword every 448 cycles
instead of 256. A 4-lane engine was not built, so its cell count is only an
estimate from the breakdown of the 8-lane one.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan (cells)
     - Measured at LANES = 8 (cells)
   * - Engine
     - 24,000
     - 44,373 synthesized, 51,679 final
   * - Top
     - 15,000
     - 33,646 final
   * - Block
     - 207,000
     - 447,078

Port strip
~~~~~~~~~~

The north row stands 6.48 um below the north edge. The strip between them
holds rows only under the north pins, 10 um beyond the first and the last
pin, and takes the stream ports' input buffers and output drivers and the
repeaters of their wires, but no register. Each port wire is then a short
drop from its M7 pin, and a buffer drives the long wire to the spine. The
channels hold no cells.

Spine
~~~~~

The broadcast bus runs along the spine from a register at its centre to the
bus tap, which feeds all eight engines. The RTL has a tap for each column, but
the four differ only in their ``bus_load`` and ``out_credit`` bits, and
synthesis merges the rest into one register set. That set drives the row,
``bus_last``, ``bus_framing``, the ``cfg_*`` port and the reset of every
engine. Only the load and credit registers remain for each column, two of
each. The engines return on two AND-OR paths (south and north engines),
registered at each column and at the centre. The list generator, dispatcher
and collector sit at the centre of the spine, and the register block sits
near the south pins.

Pins
~~~~

Both streams enter in the middle of the north edge on M7 and drop over the two
central north engines (``u_engine_3`` and ``u_engine_5``) on M7 to the spine
centre. APB, clocks, resets and test ports enter in the middle of the south
edge on M7. Pins stand on every fourth M7 track (0.256 um), skipping the
tracks under the M7 power straps, in this order from west to east, with every
bus from its highest bit down:

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
   * - North (142 pins)
     - ``sr_valid``, ``sr_ready``, ``sr_last``, ``sr_data[95:0]``,
       ``pl_valid``, ``pl_ready``, ``pl_last``, ``pl_status[7:0]``,
       ``pl_data[31:0]``
   * - South (123 pins)
     - ``scan_out[17:0]``, ``scan_in[17:0]``, ``test_mode``, ``scan_en``,
       ``rst_n``, ``clk``, ``apb_clk``, ``apb_rst_n``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pready``, ``apb_pslverr``,
       ``apb_prdata[31:0]``

The north order is the block's side of the edge that the channel datapath
fixed, and it must match that neighbour's order.

Engine
~~~~~~

The engine's ports lie on its spine edge on M5. The four candidate banks stand
in two stacks of two on the east and west edges, pins facing inward. The east
stack (banks 2 and 3) is placed R0 and the west stack (banks 0 and 1) MY,
because the macro has its pins on the west edge when placed R0. The decision
memory sits beside the spine edge. Lanes 0 to 3 fill the middle beside the west
banks and lanes 4 to 7 beside the east banks, around the syndrome registers and
the lane maximum at the centre. About five buffer sites are kept free beside
each macro pin, because the macro pins need hold buffering.

Power
~~~~~

The engine grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top grid has M8 and M9 straps and M7 landings onto the engines' M6
straps at a pitch of 20 um or less. Fed only at landings 110 um apart, the
engine's macros alone would drop about 12.5 mV (2.0%) at mid-span by hand
estimate.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Level
   * - M5
     - 0.216 (engine), 0.12 (spine)
     - 5.4
     - both
   * - M6
     - 0.288
     - 10.8 (engine), 5.4 (spine)
     - both
   * - M7
     - 0.544, VDD and VSS 1 um apart
     - 9.288
     - top
   * - M8, M9
     - 1.6
     - 5.4
     - top

The M7 pair pitch divides the column pitch of 148.608 um 16 times, and one
pair stands astride the centre line of every engine. The drop analysis takes
an engine's current into the middle of each of its M6 supply straps, so every
strap has a landing of its own net 0.5 um from its middle.

The static IR-drop limit of 3% per rail is shared as 1.5% inside an engine and
1.5% at the top, because the drops of the two levels add. The engine's own IR
check is fed at the top's landing points (``power.sources``), so its share is
measured as the engine is fed in place. Each ``fakeram_256x64`` is taken at
1.8 mW and each ``fakeregfile_64x64`` at 1.0 mW.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power layers
   * - Engine
     - M1 to M6
     - M1, M2, M5, M6
   * - Top
     - M1 to M7 (M7 only over the engines)
     - M7 landings, M8, M9

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters on the south edge and is distributed along the spine to the top
registers and to each engine's ``clk`` pin on its spine edge. Each engine has
its own clock tree, and the top tree balances the spine registers against the
engines' insertion delay from their timing models. The tree builder takes a
macro's maximum clock tree path, while the engine's registers are clocked from
the minimum to the maximum of its own tree. The top tree is therefore built on
copies of the views whose maximum is the minimum, and every later step reads
the views themselves. Each engine ``clk`` pin has a leaf buffer of its own. ``apb_clk`` serves only the
register block and the APB side of the crossings. The flat timing of the top
with all eight engines checks every path across the boundary.

RTL freeze
----------

The RTL is frozen at commit 97f5046, the first state that went through
placement, clock tree, routing and the sign-off at both levels. From then on
an RTL change needs a reason from a report, a review or a failing test, named
in its commit. The changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - afcab35
     - The core idle flag and LOADER_BUSY are each a ``clk`` register
       (reset values 1 and 0) ahead of their synchronizers.
     - The crossings check of run decoder 5 found both combined in logic
       ahead of their synchronizers into ``apb_clk``.

With the outline sized for 53% utilization after placement, the engine is
138.24 x 129.6 um (17,916 um2) and the block 584.28 x 292.14 um (170,691 um2).
