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

The block is **not signed off**, and is open only on a `tool:` row. The
engine is SIGNOFF PASS (run engine 11: setup +7.3 ps, hold +6.5 ps;
`signoff --release` passes too). The top on engine 11's views (run decoder
22, routed ECO stages of d14f348) is routed with no violation and passes
every check of sign-off but drc: setup +22.0 ps at SS and hold +4.2 ps at
FF in both modes, every pin under the 320 ps slew limit (worst 302.7 ps at
SS) and every register clock pin under 60 ps at TT. drc stays open on the
markers over the kit macros' supply pins inside the engines, which the
sign-off's deck does not recognise there (the `tool:` row in
`signoff/pending`; `scripts/check_drc_macro_pins.py` stands in). Release
1.1 (section Release) hands over decoder 22; release 1.0 handed over
decoder 18, which was open on slew and clock slew as well.
The RTL is frozen at commit 97f5046 with one change since (afcab35, from
the crossings report).

`make signoff` at this commit has not been run to its end. Its top-level
steps are those that built decoder 18, then the routed ECO
(`top-eco-route`), the routed hold round (`top-eco-hold`) and the register
ECO (`top-eco-flops`). Decoder 22 went through these stages in three runs,
each on a copy of the one before: decoder 19 (`top-eco-route` of ff8c528,
whose third detailed-route pass ran from the saved database of the second
in a session that does what the stage does there), decoder 20
(`top-eco-hold` before the SDC-order fix of d14f348, then `top-eco-flops`)
and decoder 22 (`top-eco-hold` and `top-eco-flops` of d14f348). From the
stages' times in these runs, a clean run would take 8 to 9 hours, about
three of them in the ECOs' detailed routes, longer than a working session.
Since a46ce5e each stage leaves a stamp (`flow/scripts/run_stages.sh`), so
that `make signoff` run again on the same checkout goes on at the stage
where it stopped. A run on a clean clone of a46ce5e built the engine
identical to engine 11 (final netlist, DEF and the four views byte for
byte, in 58 minutes) and the top through `top-eco`, and then failed in
`top-eco-route` after 5 h 23 min in all (`runs/reports/make_signoff_a46ce5e.txt`):
the clock round's detailed route left 15 violations, shorts and spacing of
three clock nets, and three repair passes in the same session left the same
15 (FLW-0987). They are the 15 that decoder 19's clock round left, which a
pass in a new session on the saved database cleared there. The likely
cause is that a second `detailed_route` in one session does not read the
design again (its log has no DRT-0149 or DRT-0150). Since 3f92f36 each
repair pass runs in a session of its own (`flow/scripts/eco_route_repair.tcl`):
on the database where that run stopped, one such pass routed the 15 to
none in 74 minutes (`runs/reports/eco_repair_session_a46ce5e.txt`). From
that database, the later stages of 3f92f36 (`top-eco-hold`, `top-eco-flops`,
`top-report`, `top-abstract`, at 6 threads) each ended, and the top's
sign-off of the result read setup +21.3 ps at SS and hold +3.7 ps at FF,
passed 24 checks with drc open on the same 3,614 markers over the kit
macros' pins, and could not run power, ir and levels, which read the
engine's sign-off report that the trial's build lacked
(`runs/reports/late_stages_trial_3f92f36.txt`); this trial is not the
clean run. A new `make signoff` on a clean clone of 3f92f36 has built the
engine identical to engine 11 again (82 minutes) and the top through
`top-eco`, and was in `top-eco-route` at this commit; it has not ended,
and its stamps let it go on from there.
The threshold ECO
(`flow/scripts/eco.tcl`) applies its margins only since 4d375d6 (before, a
unit error made them 0 ps): on a copy of engine 11 (run engine 12) it gives
engine 11's netlist and DEF again; the top's threshold ECO has not been run
since.

## Targets

Unless a row names another run, the engine's figures are from run engine 11
(`signoff run signoff/ldpc_engine.toml -D variant=e11 --record`: SIGNOFF
PASS with 28 checks passed; `--release` then passed 29) and the top's from
run decoder 22 (`signoff run signoff/ldpc_decoder.toml -D variant=d22 -D
abstract=build/ldpc_engine/abstract_e11 -D engine_variant=e11 --record`:
SIGNOFF OPEN, 28 checks passed, open on drc alone, a `tool:` row;
`runs/reports/ldpc_decoder_d22_signoff.txt`). Both were built from the RTL
of afcab35, engine 11 with the engine flow of aa56abf, decoder 18 with the
flow of b95a119 (which leaves the engine's flow as aa56abf had it, apart
from the shared procedures of the tree step) and decoder 22 from it by the
ECO stages of ff8c528 and d14f348 (see the route records). The figures are
in `runs/signoff.csv`, `runs/runs.rst` lists the runs and
`runs/reports/own_checks_d22.txt` the own checks on them. Rows that name
decoder 18 are from release 1.0 and were not run again on decoder 22. Rows
that name engine 9 and decoder 9 are from the flow of 2e2d8cb, confirmed by
`make signoff` on a clean clone of e62314a (4 h 53 min,
`runs/reports/make_signoff.txt`), and were not run again.

| Target | Measured | Run | State |
| --- | --- | --- | --- |
| Core clock 900 MHz at SS 0.63 V 100 C | engine setup +7.3 ps, hold +6.5 ps; top setup +22.0 ps (SS), hold +4.2 ps (FF; TT +9.8 ps); all corners and modes at sign-off | engine 11, decoder 22 | met |
| APB 100 MHz | met at every corner | decoder 22 | met |
| Scan shift 100 MHz | engine met; top scan_shift setup +650.0 ps, hold +4.2 ps | engine 11, decoder 22 | met |
| Uncertainty 35/8 ps, OCV 5%, macros 10% | `sdc` check passes at both levels | engine 11, decoder 22 | met |
| Clock-domain crossings | every crossing listed and synchronized at both levels | engine 11, decoder 22 | met |
| Timing model of the top against flat timing (tolerance 45 ps) | 20 ports over, all at SS and the model optimistic, up to +68.0 ps (`scan_in[2]` hold); 22 on decoder 18, 37 on decoder 9 | `scripts/model_vs_flat.sh`, decoder 22 (`runs/reports/model_vs_flat_d22.txt`) | missed (Integration note, Timing model accuracy) |
| Port budgets (445/500 ps streams, 5 ns APB) | `sdc` and `constrained` pass; port registers within 33.7 ps of the mean clock arrival at SS (bar 55.6; 34.2 ps in decoder 18) | engine 11, decoder 22 | met |
| Engine inputs at the 300 ps that its views promise | setup +7.3 ps (SS), hold +6.5 ps (FF), every corner and mode | `scripts/engine_inputs.sh`, engine 11 | met |
| Full scan, every chain shifts | engine 2 chains (2,308 and 2,307 flops), top 18 chains; SCAN PASS on the final netlists | `scripts/scan_shift_sim.sh`, engine 11, decoder 22 | met |
| No unknown control output after reset | RESET_X PASS on the RTL and on the final netlists | `scripts/reset_x_sim.sh`, engine 11, decoder 22 | met |
| Flip commits within 7 cycles | 5 cycles, 5,221 flips | `scripts/commit_bound.sh`, own checks of decoder 22 | met |
| Flat timing of the top with eight engines | setup +7.3 ps (inside the engines), hold +12.2 ps (slow) and +4.2 ps (fast), both modes; top registers 7.8 ps after the engines' mean arrival at slow (525.0 against 517.2 ps) | `scripts/flat_timing.sh`, engine 11, decoder 22 | met |
| Block 2:1 | 584.28 x 292.14 um | decoder 22 | met |
| Die area at most 18,000 um2 (engine) and 173,500 um2 (top) | 17,916 um2 and 170,692 um2 (`goals` passes) | engine 11, decoder 22 | met |
| Streams north, APB and clocks south, on M7 | pin order and sides checked on the final top | `scripts/check_layout_targets.py`, decoder 22 | met |
| Engine utilization 53%, aspect 1:1 to 1:1.6 | 52.8% placed, 56.6% final; 138.24 x 129.6 um (1:1.07) | engine 11 | met |
| Channels at most 12 um | 10.368 um | decoder 22 | met |
| Engines M1 to M6, top to M7, M8 and M9 power | engine DRC clean on the sampled windows; top 3,614 M4.W.3 markers and no other judged rule, all on via pads over the kit macros' supply pins inside the engines | engine 11, decoder 22, `scripts/check_drc_macro_pins.py` | top open (`tool:` row) |
| SLVT at most 32% | 0% at both levels | engine 11, decoder 22 | met |
| Static IR drop 1.5% per level, 3% per rail | engine 1.26% VDD, 1.28% VSS; top 0.65% VDD, 0.87% VSS; split drop 1.92% VDD and 2.15% VSS | engine 11, decoder 22, `scripts/check_block_targets.py` | met |
| 40 macros, no fakeram_256x128 | 8 engines x (4 + 1) | `scripts/check_block_targets.py`, engine 11, decoder 22 | met |
| One codeword every 256 cycles (six iterations or fewer) | 256.00 cycles | bench workload | met |
| 2,048 cycles an iteration over the lanes | 256 x 8 = 2,048 | bench workload | met |
| Mean of six iterations | 274.3 cycles a codeword | bench mean_six | known limitation of in-order return |
| Cells: 24,000 an engine, 15,000 at the top, 207,000 in all | engine 44,373 synthesized, 51,859 final; top 35,585 final; 450,457 in all (without taps, fill and decap) | engine 11, decoder 22 | over the plan; `size` passes at both levels. The block is built at 8 lanes, since at 4 an iteration takes 512 cycles and a six-iteration codeword comes every 448 cycles instead of 256; the 4-lane count is an estimate and was not built (Specification, Floorplan) |
| Testbench, gate-level runs | top 16 of 16 bench items, gatesim 24 of 24 at both levels | engine 11, decoder 22 | met |
| Coverage | lines and branches 100% at both levels | CI, decoder 22 | met |
| Mutants | top 30 of 30, control 20 of 20; engine 28 of 30, control 18 of 20 with both benches and 15 of 20 by the block bench alone (release bar 14) | engine 11, decoder 22 | met at both levels |

## Open

The open item is in `signoff/pending` (the top's drc row, with decoder
22's figures). In short:

- The top's 3,614 M4.W.3 markers lie on via pads over the kit macros' M4
  supply pins inside the engines, which the sign-off's deck leaves out only
  at the engine's own level. This is a `tool:` row, and
  `scripts/check_drc_macro_pins.py` stands in for it (it passes on decoder
  22 and engine 11). The row was tried again with signoff 1.6d on decoder
  20 and decoder 22, and once more on decoder 22 (`--only drc`,
  `runs/reports/ldpc_decoder_d22_drc_retry.txt`), each time with the same
  3,614 markers and no other judged rule.
- Decoder 22 passes every other check of sign-off (SIGNOFF OPEN, 28 passed).
  The classes that decoder 18 left open closed in the routed ECO stages:
  the slew pin output844/A (328.5 ps in decoder 18) read 228.0 ps in
  decoder 19, and no pin of decoder 22 is over the limit (worst
  place7034/A, 302.7 ps at SS), and the TT clock slew from 65.1 ps on 9
  pins to 59.75 ps at worst, 0.25 ps under the limit, on u_list_gen
  registers that have no nearer sibling leaf. The clock round moved twelve
  launch registers to an earlier leaf and cost hold on the bus-tap paths;
  the routed hold round (`top-eco-hold`) repaired it with 21 hold buffers
  in decoder 20 and 8 more on sr_data paths in decoder 22. Hold at FF is
  +4.2 ps.
- `make signoff` from a clean checkout has not passed: on a clean clone
  of a46ce5e it stopped in `top-eco-route` with 15 detailed-route
  violations after four passes in one session (section above); the repair
  passes now run in sessions of their own, and the run on 3f92f36 has not
  ended at this commit. Decoder 22
  was built stage by stage on copies, and the third detailed-route pass of
  decoder 19 ran in a new session from a saved database.
- Each detailed route of an ECO at the top stops once on DRT-1231 at the SE
  pin of u_apb_regs.gen_entry[5].shift[13] (decoders 19, 20 and 22); the
  stage clears that net and routes again, which costs about five minutes.
- The top's views of decoder 22 (`make top-abstract`, released in 1.1)
  were compared with flat timing (`scripts/model_vs_flat.sh`: MODEL_FLAT
  FAIL, 20 misses at SS, the model optimistic by up to 68.0 ps).
- The top's timing views of decoder 18, and those of decoder 22 again,
  give a maximum clock tree path below the minimum at TT and FF (decoder
  22 at FF: 206.8 against 259.0 ps for `clk`; decoder 18: 203.8 against
  255.1 ps), which no
  register's arrival bears out; the Integration note says what a parent
  should take instead, and `scripts/model_vs_flat.sh` compares the views
  with flat timing (Integration note, Timing model accuracy).
- `signoff --release` passes at the engine (engine 11) and fails at the
  top on decoder 22 on drc alone, the `tool:` row, which a release may not
  leave open (section Release).
- The top's tree builder meets the engines' insertion delay with chains of
  delay buffers ahead of the register tree, so the top's registers are
  clocked late and the clock gates early, which makes the input budgets into
  clock gates tight.

## Release

Release 1.1 is commit bcf50da (`CHANGELOG.md`); the commit after it only
writes this name. Its views are those of run engine 11 and run decoder 22,
written by `make views` (at a46ce5e) with their checksums, runs and
commits in `build/views/MANIFEST` (copy in
`runs/reports/views_manifest_d22.txt`); the Integration note gives decoder
22's figures.

- Closed: the engine (SIGNOFF PASS, `--release` PASS, run engine 11); at the
  top, every check of sign-off but drc, among them timing at every corner
  and mode, electrical (worst slew 302.7 ps), clocks (TT clock slew
  59.75 ps), grid, IR, power, port skew, function, equivalence, LVS,
  mutants and die area, and every own check (run decoder 22).
- Open at this release: the top's drc (`tool:`), and `make signoff` from a
  clean checkout (section Open).
- `signoff run signoff/ldpc_decoder.toml -j 4 -D variant=d22 -D
  abstract=build/ldpc_engine/abstract_e11 -D engine_variant=e11 --release`
  (run decoder 22): SIGNOFF FAIL, 29 checks passed, record 22 of 22; failed
  drc alone, on its `tool:` row
  (`runs/reports/ldpc_decoder_d22_release.txt`).

Release 1.0 is commit b94c884 (`CHANGELOG.md`); the commit after it only writes this name. Its views are those
of run engine 11 and run decoder 18, written by `make views` with their
checksums, runs and commits in `build/views/MANIFEST` (copy in
`runs/reports/views_manifest_d18.txt`); the notes are `doc/handoff.rst` and
`doc/rebank.rst`.

- Closed: the engine (SIGNOFF PASS, `--release` PASS, run engine 11); at the
  top, timing at every corner and mode, grid, IR, power, port skew,
  function, equivalence, LVS, mutants, die area, and every own check.
- Open at this release: the top's electrical (1 pin, 328.5 ps at SS),
  clocks (9 pins at 65.1 ps at TT) and drc (`tool:`) items. Decoder 22,
  after the release, closes the first two (section Open).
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
| `make signoff` | both levels from a clean start to GDS with their threshold, routed, routed-hold and register ECO stages, and pictures (each stage stamped in `build/stamps` by `flow/scripts/run_stages.sh`, so that `make signoff` again after a stop goes on at the stage that was stopped), then `scripts/signoff_all.sh`: the sign-off of both levels and the own checks (scan shift, four-state on netlists, flat timing, commit bound, block targets, layout targets, engine feed points, engine inputs at 300 ps), then `make views` |
| `make views` | the hand-off views of both levels in `build/views` from the final databases and sign-off's extraction, with `MANIFEST` (`flow/views.mk`, `scripts/views_manifest.py`) |
| `make engine-synth engine-floorplan engine-place engine-cts engine-route engine-final engine-eco engine-eco-route engine-abstract` | the engine stage by stage, with its views |
| `make top-synth top-place top-cts top-route top-final top-eco top-eco-route top-eco-hold top-eco-flops top-abstract` | the top on the engine's views (`top-eco-route`, `top-eco-hold` and `top-eco-flops` run sign-off's extraction first) |
| `make views` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/views/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. The documents are in
`doc/`: the specification, the interface, the model, the verification plan and
the design review. The flow is described in `flow/README.rst`.
