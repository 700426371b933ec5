Design review
=============

The plan was reviewed before design work started, again after it was
revised for the engine turnaround, the table loader and the resets, and again
for the speculative unload. The
findings came from reading the plan, and the test or run that covers each one
is listed beside it. Bench runs are named as in the testbench. The other checks
are the project's own scripts and the sign-off command.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - O1, B1. Throughput holds per codeword, not on average
     - Counts alternating 7 and 5 (mean 6) keep an engine busy for 2,304
       cycles, so the block takes one codeword every 288 cycles instead of 256.
       Counts of 4 and 8 give 320, and one capped codeword in eight gives 704.
     - High
     - None within the 40-macro budget, because return is in order and the
       payload stream has no spare rate. The condition is stated per codeword,
       phase changes leave no idle macro cycle, and 28.8 Gb/s is tied to
       LANES = 8.
     - workload (interval on codewords of six iterations or fewer), mean_six
       (interval reported as a known limitation), cap
   * - O2. Forwarding across block column boundaries
     - With t(0,0) = 0 and t(0,1) = 56, row 7 lane 3 and row 8 lane 3 share
       check 59. With errors on both, masking row 8 behind row 7's flip costs a
       second iteration.
     - Medium
     - Row r + 2 receives row r's flip by the forward. Row r + 1 is scored with
       a variant for each partner flip of row r, and F chooses by row r's
       registered flip.
     - forward (this error pair, one iteration in the model and the RTL)
   * - O3. Lane map
     - At LANES = 4 the bank and decision-word packing overflowed, and
       LANES = 6 split a row across block columns.
     - Low
     - LANES is 8 or 4, and the four-lane map is written out.
     - trial synthesis count at the chosen LANES, workload at that value
   * - O4. Candidate 0 rule
     - A bit of magnitude 0 gives a second value of cost 0, which the
       lower-value tie rule could rank ahead of the hard decision.
     - Low
     - Candidate 0 is always the hard decision and candidates 1 to 3 the three
       cheapest other values, so costs are 0 to 3 and T is 1 to 19.
     - list_zero
   * - O5. Idle engines and round robin
     - After an input gap longer than the drain of all engines, every engine is
       idle, which the plan's argument for round robin did not cover.
     - Low
     - Engines become idle in dispatch order, so the next engine in round-robin
       order is idle whenever any engine is.
     - gap, order
   * - L1. Framing realignment
     - With the beat count in charge, one 255-beat codeword shifts every later
       codeword by a row, and each then runs to the cap (one codeword every 704
       cycles, all wrong). A core reset in mid-codeword has the same effect.
     - High
     - A codeword ends at beat 256 or ``sr_last``, whichever comes first. A
       mismatched codeword is returned undecoded with the framing bit, and the
       next beat starts a new codeword.
     - framing, resets
   * - L2. Configuration while engines drain
     - Clearing ENABLE, rewriting the table and setting ENABLE takes 1.3 us,
       while eight engines take at least 2.3 us to drain, so the loader
       overwrote tables in use. An APB reset could also glitch the static cap
       from 12 to 4 or 28 for a cycle.
     - High
     - T and the cap travel with the table through the loader under the same
       write refusal, and the loader starts only when every engine is idle.
     - reconfig, resets (APB reset in mid-traffic)
   * - L3. Zero table
     - After an APB reset every coefficient is zero, so every syndrome stays
       zero and raw hard decisions are returned marked converged.
     - Medium
     - A zero coefficient, T outside 1 to 19 and a cap outside 1 to 31 are
       refused with pslverr, and ENABLE can be set only once all 32 entries
       have been written since the last APB reset.
     - apb_errors
   * - L4. Status read against core reset
     - The acknowledge already in the APB synchronizer arrives one ``apb_clk``
       cycle before the peer-in-reset flag, so a read that meets a core reset
       completes without pslverr and returns cleared data.
     - Medium
     - The core-side hold register has no reset and changes only on a new
       request. A read that meets a core reset ends with pslverr or returns the
       value captured before the reset.
     - resets (``rst_n`` in each ``clk`` cycle of a status read)
   * - L5. Scan controls at the engine edge
     - Registering every engine input made ``scan_en`` a scan flop, so shift
       data toggled the engines' scan multiplexers and clock-gate test enables,
       and case analysis stopped at the register.
     - Medium
     - ``clk``, ``scan_en``, ``test_mode`` and the scan chains are exempt from
       the registration rule.
     - scan shift simulation through every chain
   * - B2. Clock budget
     - With an LVT scan flop at SS (76 ps clock to output, 25 ps setup) about
       920 ps remain for logic, not 1,020 ps. The planned 27 and 28 levels of F
       and S did not fit in LVT and would have pushed SLVT past 32%.
     - High
     - The rotator moves to D, F uses an all-pairs maximum (about 20 levels), S
       carries about 22, and SLVT is kept for the flip loop.
     - placed timing of the engine at the slow corner with scan, clock gates,
       OCV and uncertainty, with the SLVT share
   * - B3. IR feed
     - Fed along every M6 strap the engine could not fail its IR check, but in
       place current enters only at the top's M7 landings. At landings 110 um
       apart the macros alone drop about 12.5 mV (2.0%) at mid-span.
     - Medium
     - M7 landings on the engine's M6 straps at 20 um or less, and the engine's
       own check fed at those points.
     - the engine's ir check with ``power.sources`` at the top's landings, the
       top's ir check

Revised plan
------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1. Engine turnaround
     - The bus latency between ``busy`` falling and the next first row came on
       top of the 2,048 cycles that a six-iteration codeword holds an engine,
       so six-iteration codewords no longer arrived one every 256 cycles.
     - High
     - Unload reads are issued only against reserved collector buffer space
       (credits), and ``busy`` falls early by the dispatch latency.
     - workload, stalls, order
   * - R2. APB reset during the table copy
     - An APB reset in mid-copy clears the master copy while the loader reads
       it, and the engines could mark a partly cleared table loaded.
     - High
     - The loader waits 16 cycles after the copy and marks the table loaded
       only if ENABLE stayed set and the APB domain stayed out of reset. The
       APB registers clear only after two plain register stages, so the core's
       peer-in-reset flag arrives first.
     - resets (APB reset during the copy), reconfig
   * - R3. Reset edges
     - An asynchronously asserted reset reaches the synchronous-reset registers
       of a domain on different edges, so for a cycle one side of a handshake
       is cleared while the other still acts.
     - Medium
     - Two plain registers after each synchronizer drive every synchronous
       reset of the domain, so the domain enters and leaves reset on one edge.
     - resets, four-state reset simulation, structural check of the reset tree
   * - R4. Early ``sr_last``
     - The plan gave two rules for an early ``sr_last``. With ``sr_last`` on
       beat 200, keeping the count in charge takes 56 beats of the next
       codeword, and ending at ``sr_last`` does not.
     - Medium
     - The codeword ends at beat 256 or ``sr_last``, whichever comes first.
     - framing
   * - R5. Payload receiver after a core reset
     - A core reset cuts off a partly returned codeword without ``pl_last``,
       and the receiver appends the next codeword's beats to it.
     - Medium
     - ``pl_status`` bit 7 marks the first beat of every codeword.
     - resets (core reset during unload)
   * - R6. Return collision
     - With credits given ahead and one AND-OR return, an engine that converges
       early unloads while the engine before it still returns its banked beats,
       and the two streams interleave on the return path.
     - High
     - Separate return paths and buffers for the south and north engines.
       Consecutive codewords alternate between them, so each path carries one
       stream at a time.
     - order, mean_six, workload
   * - R7. Beats taken ahead
     - With a registered ``sr_ready``, the port register and three list
       generator stages, the first row can wait at the bus only if up to six
       beats enter before the engine is free, which the first contract (four)
       did not allow.
     - Low
     - The contract allows six beats ahead and one wait inside a codeword.
     - workload, mean_six, order (the bench checks the bound)

Speculative unload
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - U1. Keep decision for a flip in row 255
     - With the flag set at edge 5 of row 255, a beat of row 0 that left the
       engine three edges after stage M would be registered at the output
       before the keep or squash decision.
     - High
     - The plan gives absolute edges: a beat is registered at ``out_valid``
       five edges after its read is launched, and the decision is taken in the
       cycle in which row 4 is in stage A, one edge before row 0's beat
       leaves.
     - late_stop (flips in rows 248 to 255)
   * - U2. Status of the last beat
     - Read at the last beat, the engine's live state would already belong to
       the next codeword or to a new cap, since the next first row arrives
       in the cycle after unload read 255.
     - Medium
     - The status is taken when unload read 255 is issued and held until the
       last beat leaves.
     - workload, reconfig, late_stop
   * - U3. Collector buffer depth
     - The delay line adds three cycles to the credit round trip, and the plan
       still gave 14 entries as the least.
     - Medium
     - A sweep of the depth gives 17 entries as the least (16 gives 256.10
       cycles a codeword), and the 18 entries stay, with one of margin. More
       margin would cover only later changes of engine latency, which need the
       sweep again.
     - workload
   * - U4. Four lanes
     - At LANES = 4 the rows after an iteration read two banks at a time and
       cannot serve as unload reads.
     - Low
     - Speculation is defined for LANES = 8, the only lane count built.
     - none (LANES = 4 is not built)
   * - U5. Credits at the end of an iteration
     - A codeword behind a slower one has no credits when its last iteration
       ends, so its busy time exceeds 256 x (N + 2) while it waits.
     - Low
     - The bound is stated for an engine that holds credits for its first five
       unload reads, and an unload without them waits as any unload does.
     - late_stop (full-rate streams)
   * - U6. Latency
     - Every payload beat comes three cycles later, and the plan gave no
       latency figure.
     - Low
     - The Interface gives the first-beat latency, 273 + 256 x N cycles in an
       idle block.
     - workload (return latency)
