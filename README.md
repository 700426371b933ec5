# Puducherry-LDPC

Puducherry-LDPC is the soft decoder behind the sixteen flash channels of the
SSD controller. It decodes a rate-7/8 non-binary quasi-cyclic LDPC code over
GF(16) (2,048 symbols, 4 x 32 circulants of 64) with a symbol-flipping
algorithm. A list generator turns each symbol's soft read into four ranked
candidates, a dispatcher loads eight engine partitions (`ldpc_engine`,
`u_engine_0` to `u_engine_7`) over a broadcast bus, and a collector returns the
payload in arrival order. Each engine holds one codeword in four
`fakeram_256x64` banks and one `fakeregfile_64x64`, walks the code eight symbols
a cycle and flips at most one symbol a cycle. Configuration comes over APB on
its own clock. The block is implemented in ASAP7 at 900 MHz with
OpenROAD-flow-scripts, as a top level (`ldpc_decoder`) over eight copies of one
hardened engine.

![ldpc_decoder routed](runs/pictures/ldpc_decoder_small.png)

The block is **not signed off**. Release 1.0 (section Release below) hands
it over in this state. The engine is SIGNOFF PASS (run engine 11: setup
+7.3 ps, hold +6.5 ps; `signoff --release` passes too). The top on engine
11's views (run decoder 18, flow of b95a119) is routed with no violation,
meets setup and hold at every corner and mode at sign-off (setup +20.1 ps,
hold +0.03 ps) and passes 24 of its checks; grid and ir pass on their
figures. It is open on three items, each with its row in `signoff/pending`:
one pin over the slew limit (output844/A, 328.5 ps at SS against 320), the
clock slew limit at TT on 9 register clock pins (65.1 ps against 60), and
the DRC markers on the kit macros' supply pins inside the engines, which the
sign-off's deck does not recognise there (a `tool:` row). The recorded run
read SIGNOFF FAIL because `signoff/pending` still held the grid and ir rows
of decoder 15, which decoder 18 passes; the rows are removed. The RTL is
frozen at commit 97f5046 with one change since (afcab35, from the crossings
report).

`make signoff` at this commit has not been run in one piece. Its top-level
steps are those that built decoder 18, followed by the routed ECO of
ff8c528 (`top-eco-route`), which on a copy of decoder 18 (run decoder 19)
closed the slew pin and the TT clock slew but left hold at FF 4.9 ps short
on 9 paths (section Open); the chain would end on that miss at sign-off.
Decoder 18 stays the reference of the figures below and of release 1.0.

## Targets

Unless a row names another run, the engine's figures are from run engine 11
(`signoff run signoff/ldpc_engine.toml -D variant=e11 --record`: SIGNOFF
PASS with 28 checks passed; `--release` then passed 29) and the top's from
run decoder 18 (`signoff run signoff/ldpc_decoder.toml -D variant=d18 -D
abstract=build/ldpc_engine/abstract_e11 -D engine_variant=e11 --record`:
24 checks passed; grid and ir failed only on the stale pending rows; open
drc, clocks, electrical). Both were built from the RTL of afcab35, engine 11
with the engine flow of aa56abf and decoder 18 with the flow of b95a119
(which leaves the engine's flow as aa56abf had it, apart from the shared
procedures of the tree step; see the route records). The figures are in
`runs/signoff.csv`, `runs/runs.rst` lists the runs and
`runs/reports/own_checks_d18.txt` the own checks on them. Rows that name
engine 9 and decoder 9 are from the flow of 2e2d8cb, confirmed by
`make signoff` on a clean clone of e62314a (4 h 53 min,
`runs/reports/make_signoff.txt`), and were not run again.

| Target | Measured | Run | State |
| --- | --- | --- | --- |
| Core clock 900 MHz at SS 0.63 V 100 C | engine setup +7.3 ps, hold +6.5 ps; top setup +20.1 ps (SS), hold +0.03 ps (FF, after the register ECO; -2.7 ps before it); all corners and modes at sign-off | engine 11, decoder 18 | met |
| APB 100 MHz | met at every corner | decoder 18 | met |
| Scan shift 100 MHz | engine met; top scan_shift setup +650.0 ps, hold +0.03 ps | engine 11, decoder 18 | met |
| Uncertainty 35/8 ps, OCV 5%, macros 10% | `sdc` check passes at both levels | engine 11, decoder 18 | met |
| Clock-domain crossings | every crossing listed and synchronized at both levels | engine 11, decoder 18 | met |
| Timing model of the top against flat timing (tolerance 45 ps) | 22 ports over, all at SS and the model optimistic, up to +69.2 ps (`scan_in[2]` hold); 37 on decoder 9 | `scripts/model_vs_flat.sh`, decoder 18 | missed (Integration note, Timing model accuracy) |
| Port budgets (445/500 ps streams, 5 ns APB) | `sdc` and `constrained` pass; port registers within 34.2 ps of the mean clock arrival at SS (bar 55.6; 68.4 ps in decoder 15) | engine 11, decoder 18 | met |
| Engine inputs at the 300 ps that its views promise | setup +7.3 ps (SS), hold +6.5 ps (FF), every corner and mode | `scripts/engine_inputs.sh`, engine 11 | met |
| Full scan, every chain shifts | engine 2 chains (2,308 and 2,307 flops), top 18 chains; SCAN PASS on the final netlists | `scripts/scan_shift_sim.sh`, engine 11, decoder 18 | met |
| No unknown control output after reset | RESET_X PASS on the RTL and on the final netlists | `scripts/reset_x_sim.sh`, engine 11, decoder 18 | met |
| Flip commits within 7 cycles | 5 cycles, 5,221 flips | `scripts/commit_bound.sh`, own checks of decoder 18 | met |
| Flat timing of the top with eight engines | setup +7.3 ps (inside the engines), hold +11.9 ps (slow) and +0.03 ps (fast), both modes; top registers 7 ps after the engines' mean arrival at slow (520.2 against 512.9 ps) | `scripts/flat_timing.sh`, engine 11, decoder 18 | met |
| Block 2:1 | 584.28 x 292.14 um | decoder 18 | met |
| Die area at most 18,000 um2 (engine) and 173,500 um2 (top) | 17,916 um2 and 170,692 um2 (`goals` passes) | engine 11, decoder 18 | met |
| Streams north, APB and clocks south, on M7 | pin order and sides checked on the final top | `scripts/check_layout_targets.py`, decoder 18 | met |
| Engine utilization 53%, aspect 1:1 to 1:1.6 | 52.8% placed, 56.6% final; 138.24 x 129.6 um (1:1.07) | engine 11 | met |
| Channels at most 12 um | 10.368 um | decoder 18 | met |
| Engines M1 to M6, top to M7, M8 and M9 power | engine DRC clean on the sampled windows; top 3,614 M4.W.3 markers and no other judged rule, all on via pads over the kit macros' supply pins inside the engines | engine 11, decoder 18, `scripts/check_drc_macro_pins.py` | top open (`tool:` row) |
| SLVT at most 32% | 0% at both levels | engine 11, decoder 18 | met |
| Static IR drop 1.5% per level, 3% per rail | engine 1.26% VDD, 1.28% VSS; top 0.65% VDD, 0.87% VSS; split drop 1.92% VDD and 2.15% VSS | engine 11, decoder 18, `scripts/check_block_targets.py` | met |
| 40 macros, no fakeram_256x128 | 8 engines x (4 + 1) | `scripts/check_block_targets.py`, engine 11, decoder 18 | met |
| One codeword every 256 cycles (six iterations or fewer) | 256.00 cycles | bench workload | met |
| 2,048 cycles an iteration over the lanes | 256 x 8 = 2,048 | bench workload | met |
| Mean of six iterations | 274.3 cycles a codeword | bench mean_six | known limitation of in-order return |
| Cells: 24,000 an engine, 15,000 at the top, 207,000 in all | engine 44,373 synthesized, 51,859 final; top 35,556 final; 450,428 in all (without taps, fill and decap) | engine 11, decoder 18 | over the plan; `size` passes at both levels. The block is built at 8 lanes, since at 4 an iteration takes 512 cycles and a six-iteration codeword comes every 448 cycles instead of 256; the 4-lane count is an estimate and was not built (Specification, Floorplan) |
| Testbench, gate-level runs | top 16 of 16 bench items, gatesim 24 of 24 at both levels | engine 11, decoder 18 | met |
| Coverage | lines and branches 100% at both levels | CI, decoder 18 | met |
| Mutants | top 30 of 30, control 20 of 20; engine 28 of 30, control 18 of 20 with both benches and 15 of 20 by the block bench alone (release bar 14) | engine 11, decoder 18 | met at both levels |

## Open

The open items are in `signoff/pending` (the top's rows, with decoder 18's
figures). In short:

- Slew at the top: 1 pin over the 320 ps limit at SS and TT in decoder 18
  (15 in decoder 15, 58 in decoder 9; none in decoder 19, below): output844/A, the north output buffer
  of pl_data[0], at 328.5 ps (SS) and 320.2 ps (TT). The wires between the
  port strip and the spine and the south port wires now run on M4 to M7
  (4d07d90); this net is the longest of the strip nets (about 190 um, 143.9
  um of it on M5).
- Clock slew at TT: 9 register clock pins over 60 ps in decoder 18 (worst
  65.1 ps; 27 pins and 68.2 ps in decoder 15; none in decoder 19, below), all on one leaf of
  u_dispatcher.row_clk whose far registers hang on about 80 um of routed
  wire, 36 um of it on M2. In decoder 18 the flow's TT clock check stopped
  the chain at the top's final report; in decoder 19 it passed.
- The top's 3,614 M4.W.3 markers lie on via pads over the kit macros' M4
  supply pins inside the engines, which the sign-off's deck leaves out only
  at the engine's own level. This is a `tool:` row, and
  `scripts/check_drc_macro_pins.py` stands in for it (it passes on decoder
  18 and engine 11). The row was last tried with signoff 1.6d, on decoder
  18; decoder 19's drc was not run.
- Hold at the top is +0.03 ps at FF (decoder 18), after a register ECO on
  sign-off's extraction made three u_framer.port_data registers RVT; the
  flow's own final report reads -21.6 ps there, since its port budgets
  name a reference register chosen at global route. The margin is thin.
- The routed ECO (`make top-eco-route`, ff8c528, now in `top-all`; the
  engine's `make engine-eco-route` is in `engine-all` and leaves engine 11
  as it is) was run on a copy of decoder 18 (run decoder 19). It moved the
  spine cells of three strip nets into their corridor's mouth and twelve
  clock pins of the late u_dispatcher.row_clk leaf to a sibling leaf, and
  after three passes of detailed routing (about 2.5 hours) left no
  violation. On sign-off's `--only slack,electrical,clocks` run, electrical
  and clocks then pass (worst slew 302.7 ps at SS, clock slew 59.75 ps at
  TT), but hold at FF fails by 4.9 ps on 9 u_dispatcher.bus_row to
  gen_column[2].u_bus_tap paths, whose launch clock now comes earlier; the
  register ECO took it from -6.2 ps only. Decoder 19 had no full sign-off
  run. A hold round with buffers ahead of the clock round's routing, or a
  clock round that bounds a moved pin's arrival shift, is next. `make
  signoff` from a clean checkout would now take the ECO into the top and
  end on that hold miss; it has not been run.
- The top's timing views of decoder 18 give a maximum clock tree path below
  the minimum at TT and FF (FF: 203.8 against 255.1 ps for `clk`), which no
  register's arrival bears out; the Integration note says what a parent
  should take instead, and `scripts/model_vs_flat.sh` compares the views
  with flat timing (Integration note, Timing model accuracy).
- `signoff --release` passes at the engine (engine 11) and fails at the top
  (decoder 18) on the items above (section Release).
- The top's tree builder meets the engines' insertion delay with chains of
  delay buffers ahead of the register tree, so the top's registers are
  clocked late and the clock gates early, which makes the input budgets into
  clock gates tight.

## Release

Release 1.0 is commit b94c884 (`CHANGELOG.md`); the commit after it only writes this name. Its views are those
of run engine 11 and run decoder 18, written by `make views` with their
checksums, runs and commits in `build/views/MANIFEST` (copy in
`runs/reports/views_manifest_d18.txt`); the notes are `doc/handoff.rst` and
`doc/rebank.rst`.

- Closed: the engine (SIGNOFF PASS, `--release` PASS, run engine 11); at the
  top, timing at every corner and mode, grid, IR, power, port skew,
  function, equivalence, LVS, mutants, die area, and every own check.
- Open: the top's electrical (1 pin), clocks (9 pins at TT) and drc
  (`tool:`) items above.
- `signoff run signoff/ldpc_engine.toml -D variant=e11 --release` (run engine
  11): SIGNOFF PASS, 29 checks passed (`runs/reports/ldpc_engine_e11_signoff.txt`).
- `signoff run signoff/ldpc_decoder.toml -D variant=d18 -D
  abstract=build/ldpc_engine/abstract_e11 -D engine_variant=e11 --release`
  (run decoder 18): SIGNOFF FAIL, 25 checks passed, record 22 of 22; failed
  drc, clocks and electrical (the open items, which a release may not leave
  open) and grid and ir (only on the pending rows of decoder 15 that the
  file still held; their figures pass) (`runs/reports/ldpc_decoder_d18_signoff.txt`).

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, OpenSTA (`sta`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, regenerated cases, four-state reset check, `signoff --only lock,design,bench,mutants,coverage` at both levels, the engine through global placement with its checks, `signoff --early` at both levels, the floorplan settings check |
| `make signoff` | both levels from a clean start to GDS with their threshold, routed and register ECO stages, and pictures, then `scripts/signoff_all.sh`: the sign-off of both levels and the own checks (scan shift, four-state on netlists, flat timing, commit bound, block targets, layout targets, engine feed points, engine inputs at 300 ps), then `make views` |
| `make views` | the hand-off views of both levels in `build/views` from the final databases and sign-off's extraction, with `MANIFEST` (`flow/views.mk`, `scripts/views_manifest.py`) |
| `make engine-synth engine-floorplan engine-place engine-cts engine-route engine-final engine-eco engine-eco-route engine-abstract` | the engine stage by stage, with its views |
| `make top-synth top-place top-cts top-route top-final top-eco top-eco-route top-eco-flops top-abstract` | the top on the engine's views (`top-eco-route` and `top-eco-flops` run sign-off's extraction first) |
| `make views` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/views/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. The documents are in
`doc/`: the specification, the interface, the model, the verification plan and
the design review. The flow is described in `flow/README.rst`.
