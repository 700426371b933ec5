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

Both levels carry the present RTL. A clean `make signoff` of 2370159 (a
clean clone, empty HOME, engine on 8 threads, top on 12) ran every stage,
the sign-off of both levels, the own checks and the views, and ended with
exit 2 on one own check (`runs/reports/clean_run_2370159.txt`, pictures
`runs/pictures/ldpc_engine_2370159_final.png` and
`runs/pictures/ldpc_decoder_2370159_final.png`, views
`runs/reports/views_manifest_2370159.txt`):

- **Engine**: **SIGNOFF PASS**, 29 checks passed, the lock compared and
  record 20 of 20 (setup +4.6 ps at SS, hold +6.9 ps at FF, 36.51 mW). Its
  final netlist, LEF and three timing views are byte for byte those of the
  signed-off engine of 87912ef (`runs/reports/views_manifest_base_6196721.txt`).
- **Top**: **SIGNOFF OPEN**, 29 checks passed, open on drc alone, whose
  row in `signoff/pending` starts with `tool:` (the same 3,614 M4.W.3
  markers on the kit macros' supply pins inside the engines,
  `scripts/check_drc_macro_pins.py` standing in). Record 22 of 22: setup
  +52.1 ps at SS, hold +3.3 ps at FF, 302.43 mW, 4,885 um2 of cells,
  415,460 um of wire. The top's clock tree takes no non-default rule
  (`CTS_ARGS` in `flow/ldpc_decoder/config.mk`).
- **Own checks**: 12 of 13 pass. Flat timing (`scripts/flat_timing.sh`)
  fails hold at FF by up to -6.85 ps on 30 endpoints, from the engines'
  `out_data` registers into the return taps of `gen_column[3]` (worst
  `u_engine_6` into `gen_column[3].gen_row[0].u_return_tap.data[29]`),
  which the top's sign-off on the engine views passes (section Open).

The stages of that run give the same final netlists and DEF at both
levels as the earlier copy whose top stages ran one at a time at cd6efaf.
The figures below name the run that made them; rows that name decoder
`base` at 6196721 are of the layout before the top's tree lost its
non-default rule.

## Targets

Rows that name the clean run of 2370159 are of the present layout
(`runs/reports/clean_run_2370159.txt`). Rows that name decoder `base` are
of the top after the stages at 6196721, whose tree carried the non-default
rule (SIGNOFF OPEN on the drc `tool:` row alone,
`runs/reports/ldpc_decoder_base_6196721_record.txt`, own checks in
`runs/reports/own_checks_base_6196721.txt`), and rows that name engine
`base` are of the engine of 87912ef, which the clean run reproduces. Rows
that name engine 11 or a decoder with a number are of the RTL of afcab35,
before the speculative unload (release 1.1). Rows that name the bench are
of the present RTL and benches. `runs/runs.rst` lists the runs and
`runs/signoff.csv` holds the recorded figures.

| Target | Measured | Run | State |
| --- | --- | --- | --- |
| Core clock 900 MHz at SS 0.63 V 100 C | engine setup +4.6 ps (SS), hold +6.9 ps (FF) at every corner and mode; top setup +52.1 ps (SS, `u_collector.u_payload_gate` enable), hold +3.3 ps (FF) on the engine views | clean run of 2370159 | met at sign-off; flat hold at FF missed (row below) |
| APB 100 MHz | met at every corner | decoder base | met |
| Scan shift 100 MHz | engine met; top scan_shift setup +627.9 ps, hold +2.6 ps | engine base, decoder base | met |
| Uncertainty 35/8 ps, OCV 5%, macros 10% | `sdc` check passes at both levels | engine base, decoder base | met |
| Clock-domain crossings | every crossing listed and synchronized; `crossings` passes at both levels (top 9 of 9) | engine base, decoder base | met |
| Timing model of the top against flat timing (tolerance 45 ps) | MODEL_FLAT FAIL: 103 port bits over, all at SS but 6 (scan_out hold at FF); the model optimistic up to +81.2 ps (`scan_out` hold at SS), +53.3 ps on `pl_data` hold and +55.2 ps on `sr_valid` setup, and pessimistic up to -82.4 ps (`scan_out` setup); decoder 22 had 20 over, up to +68.0 ps | `scripts/model_vs_flat.sh`, decoder base (`runs/reports/model_vs_flat_base_6196721.txt`) | missed (Integration note, Timing model accuracy) |
| Port budgets (445/500 ps streams, 5 ns APB) | `sdc` and `constrained` pass; port registers within 50.0 ps of the mean clock arrival at SS (bar 55.6; 33.7 ps in decoder 22) | engine base, decoder base | met |
| Engine inputs at the 300 ps that its views promise | setup +1.3 ps at SS, hold +6.9 ps at FF, every corner and mode passes (before the setup round of 87912ef: -7.9 ps at SS, `scan_en` into the code table's SE pins) | `scripts/engine_inputs.sh`, engine base | met |
| Full scan, every chain shifts | engine 2 chains (2,361 and 2,360 flops), top 18 chains; SCAN PASS on the final netlists | `scripts/scan_shift_sim.sh`, engine base, decoder base | met |
| No unknown control output after reset | RESET_X PASS on the RTL and on the final netlists (542 cycles) | `scripts/reset_x_sim.sh`, decoder base | met |
| Flip commits within 7 cycles | 5 cycles, 5,221 flips | `scripts/commit_bound.sh` on the present RTL | met |
| Flat timing of the top with eight engines | setup +4.6 ps (slow), +274.4 ps (fast); hold +1.3 ps (slow), -6.85 ps (fast, 30 endpoints, `u_engine_6` `out_data` into `gen_column[3].gen_row[0].u_return_tap`), both modes; decoder base: hold +4.8 ps (fast) | `scripts/flat_timing.sh`, clean run of 2370159 | missed (section Open) |
| Block 2:1 | 584.28 x 292.14 um | decoder base | met |
| Die area at most 18,000 um2 (engine) and 173,500 um2 (top) | 17,916 um2 and 170,692 um2 (`goals` passes) | engine base, decoder base | met |
| Streams north, APB and clocks south, on M7 | pin order and sides checked on the final top | `scripts/check_layout_targets.py`, decoder base | met |
| Engine utilization 53%, aspect 1:1 to 1:1.6 | 58.5% final; 138.24 x 129.6 um (1:1.07) | engine base | met |
| Channels at most 12 um | 10.368 um | decoder base | met |
| Engines M1 to M6, top to M7, M8 and M9 power | engine drc passes on the sampled windows; top 3,614 M4.W.3 markers and no other judged rule, all on via pads over the kit macros' supply pins inside the engines | engine base, decoder base, `scripts/check_drc_macro_pins.py` | top open (`tool:` row) |
| SLVT at most 32% | 0% at both levels | engine base, decoder base | met |
| Static IR drop 1.5% per level, 3% per rail | engine 1.27% VDD, 1.28% VSS; top 0.66% VDD, 0.88% VSS; split drop 1.93% VDD, 2.16% VSS | engine base, decoder base, `scripts/check_block_targets.py` | met |
| 40 macros, no fakeram_256x128 | 8 engines x (4 + 1) | `scripts/check_block_targets.py`, engine base, decoder base | met |
| One codeword every 256 cycles (six iterations or fewer) | 256.00 cycles; late-stop test: 2,048 cycles for eight codewords behind one whose last flip is in iteration 6, row 255, and no `sr_ready` low cycle (`runs/reports/late_stop_e1dc024.txt`) | bench workload, cap,late_stop | met |
| 2,048 cycles an iteration over the lanes | 256 x 8 = 2,048 | bench workload | met |
| Mean of six iterations | 274.26 cycles a codeword | bench mean_six | known limitation of in-order return |
| Cells: 24,000 an engine, 15,000 at the top, 207,000 in all | engine 46,684 synthesized, 54,342 final; top 35,041 final; 469,777 in all (without taps, fill and decap) | engine base, decoder base | over the plan; `size` passes at both levels. The block is built at 8 lanes, since at 4 an iteration takes 512 cycles and a six-iteration codeword comes every 448 cycles instead of 256; the 4-lane count is an estimate and was not built (Specification, Floorplan) |
| Testbench, gate-level runs | engine 15 of 15 bench items and gatesim 24 of 24; top 16 of 16 bench items and gatesim 24 of 24 | engine base, decoder base | met |
| Coverage | lines and branches 100% at both levels (engine 283 lines, 114 branches; top 710 lines, 281 branches) | engine base, decoder base | met |
| Mutants | top 30 of 30, control 20 of 20; engine 28 of 30, control 19 of 20 (release bar 14) | engine base, decoder base | met at both levels |

## Open

- The top's drc on the via pads over the kit macros' M4 supply pins inside
  the engines, which the sign-off's deck leaves out only at the engine's own
  level: a `tool:` row in `signoff/pending`, with
  `scripts/check_drc_macro_pins.py` standing in. Tried again on decoder
  `base` (signoff 1.6d, the full run above): the same 3,614 M4.W.3 markers
  as on decoder 22, all on such pins (3,472 fakeram_256x64, 142
  fakeregfile_64x64), and no other judged rule. So the top is SIGNOFF OPEN,
  not SIGNOFF PASS.
- Flat timing of the top with all eight engines fails hold at FF on the
  clean run of 2370159: -6.85 ps worst, 30 endpoints, -93.3 ps in all,
  both modes; setup and the slow corner pass. The paths run from the
  engines' `out_data` registers into the top's return taps, and the top's
  hold repair and sign-off time them on the engine's views, whose clock
  to output at FF lies later than the flat path (the same optimism as the
  timing model check's `pl_data` hold). The decoder `base` layout at
  6196721 passed this check (+4.8 ps at FF). It is not mended: `make
  signoff` ends with exit 2 on it. `signoff/pending` takes only items of
  sign-off's own checks, so this miss stands here.
- The Integration note still gives the figures of release 1.1 (decoder 22
  on engine 11's views); it has not been redone for decoder `base`.
- The engine's own bench does not reach the speculative unload (its cases
  do not converge in rows 251 to 255); the block bench's late-stop test
  does (Verification, Engine testbench).
- The top's timing views give a maximum clock tree path below the minimum
  at FF (decoder `base`: 220.8 against 276.0 ps for `clk`; decoder 22:
  206.8 against 259.0 ps), which no register's arrival bears out
  (Integration note, Timing model accuracy). At SS the views give 260.8
  ps as the minimum for `clk`, where no register of the flat top arrives
  before 486.7 ps (`scripts/flat_timing.sh`). `scripts/model_vs_flat.sh`
  fails on decoder `base` with 103 port bits over its 45 ps tolerance
  (20 on decoder 22), the model optimistic up to +81.2 ps
  (`runs/reports/model_vs_flat_base_6196721.txt`). The cause of the
  growth since decoder 22 has not been traced.
- Each detailed route of an ECO works over the whole die, however few nets
  change: up to about an hour a pass at 12 threads at the top (the hold
  round at 6196721: 18 min 54 s for 32 nets); at the engine,
  the setup round's two nets took 65 min to pass 0 at 8 threads beside
  other jobs, with 406 violations after its first iteration. A pin without
  access point (DRT-1231) starts the route again; it did so twice at the
  engine and once in each of the top's first two passes of this run.
- The tree builder's post-step (`flow/scripts/cts_post.tcl`) moves
  registers to a nearer leaf without weighing that leaf's load, and steps
  a slow leaf up one size only; in the clean run of 1dd5dfc that left two
  leaves at 78.9 and 69.6 ps at TT, which only the routed clock round's
  split brought under the limit.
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
