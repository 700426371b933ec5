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

The block is **not signed off**. Since e1dc024 the engine reads the five
rows after the load and after each iteration as speculative unload reads
(Specification, Decision memory and convergence), so the layouts of release
1.1 (run engine 11 and run decoder 22, RTL of afcab35) are not of this RTL.

- **Engine of the present RTL** (run engine `base`, built by `make signoff`
  on a clean clone of 1dd5dfc): **SIGNOFF PASS**, 28 checks passed, its
  figures recorded in `runs/signoff.csv`
  (`runs/reports/ldpc_engine_base_1dd5dfc_record.txt`). Of the own checks,
  scan shift, the commit bound and the layout targets pass on it, but
  `scripts/engine_inputs.sh` fails: with the 300 ps input slew that the
  engine's views promise, `scan_en` into the code table's scan enables reads
  -7.9 ps of setup at SS in func mode
  (`runs/reports/own_checks_engine_base_1dd5dfc.txt`). `engine-eco-route`
  now has a setup round on the flow's constraints, which carry that slew
  (87912ef). On this engine it resized one buffer of the `scan_en` tree, and
  routed with no violation after one repair pass; `scripts/engine_inputs.sh`
  then passes (setup +1.3 ps at SS, hold +6.9 ps at FF;
  `runs/reports/ldpc_engine_base_87912ef_setup_round.txt`). Its sign-off
  with `--record` had not ended at this commit: 18 checks had passed, slack
  among them (setup +4.6 ps at SS, hold +6.9 ps at FF), and none had failed
  (`runs/reports/ldpc_engine_base_87912ef_signoff_partial.txt`).
- **Top of the present RTL**: not signed off and not yet through sign-off.
  On the top after `top-eco`, sign-off's clocks check read 78.9 ps at TT
  against 60 on 48 register clock pins of two overloaded leaves, and
  electrical 4 pins over 320 ps at SS
  (`runs/reports/ldpc_decoder_base_1dd5dfc_pre_eco_route.txt`). After
  `top-eco-route` at 4ab070c, whose clock round split those leaves, clocks
  (54.5 ps at TT) and electrical (304.7 ps at SS) pass, and slack fails:
  setup -2.4 ps at SS on 4 endpoints from `pl_ready` into
  `u_collector.reserved`, hold -1.5 ps at FF on one scan path in
  `u_list_gen` (`runs/reports/ldpc_decoder_base_4ab070c_post_eco_route.txt`).
  `top-eco-hold` then added 6 hold buffers (0 route violations; FF hold
  +4.8 ps on the flow's figures), and `top-eco-flops` stopped on its own
  check at SS on the setup miss, as it is meant to.

The top's figures in the table are those of decoder 22 on engine 11's
views, which passed every check of sign-off but drc, a `tool:` row
(`signoff/pending`; `scripts/check_drc_macro_pins.py` stands in).

`make signoff` builds both levels from a clean checkout and signs them off
(section Use). Each stage leaves a stamp of its inputs' content
(`flow/scripts/run_stages.sh`), so that the command, run again on the same
checkout, goes on at the stage where it stopped. A clean run takes about 9
hours on this machine, longer than a working session; about three of them
are the detailed routes of the top's ECO stages.

## Targets

Rows that name engine `base` are from the clean run of 1dd5dfc, on the
present RTL (`signoff run signoff/ldpc_engine.toml -j 3 -D variant=base
--record`, SIGNOFF PASS, 28 checks passed;
`runs/reports/ldpc_engine_base_1dd5dfc_record.txt`), and its own checks in
`runs/reports/own_checks_engine_base_1dd5dfc.txt`.
Rows that name engine 11 or a decoder are of the RTL of afcab35, before the
speculative unload: engine 11 was SIGNOFF PASS (`--release` passed too), and
decoder 22, on engine 11's views, SIGNOFF OPEN with 28 checks passed and only
the drc `tool:` row open (`runs/reports/ldpc_decoder_d22_signoff.txt`,
`runs/reports/own_checks_d22.txt`). Rows that name the bench are of the
present RTL and benches. `runs/runs.rst` lists the runs and
`runs/signoff.csv` holds the recorded figures.

| Target | Measured | Run | State |
| --- | --- | --- | --- |
| Core clock 900 MHz at SS 0.63 V 100 C | engine setup +5.1 ps (SS, `score_s[149]`), hold +7.0 ps (FF) at every corner and mode; top setup +22.0 ps (SS), hold +4.2 ps (FF; TT +9.8 ps) | engine base, decoder 22 | met |
| APB 100 MHz | met at every corner | decoder 22 | met |
| Scan shift 100 MHz | engine met; top scan_shift setup +650.0 ps, hold +4.2 ps | engine 11, decoder 22 | met |
| Uncertainty 35/8 ps, OCV 5%, macros 10% | `sdc` check passes at both levels | engine base, decoder 22 | met |
| Clock-domain crossings | every crossing listed and synchronized at both levels; the top of the present RTL passes 9 of 9 on its global-route netlist (`runs/reports/ldpc_decoder_crossings_1dd5dfc.txt`) | engine base, decoder 22 | met |
| Timing model of the top against flat timing (tolerance 45 ps) | 20 ports over, all at SS and the model optimistic, up to +68.0 ps (`scan_in[2]` hold); 22 on decoder 18, 37 on decoder 9 | `scripts/model_vs_flat.sh`, decoder 22 (`runs/reports/model_vs_flat_d22.txt`) | missed (Integration note, Timing model accuracy) |
| Port budgets (445/500 ps streams, 5 ns APB) | `sdc` and `constrained` pass; port registers within 33.7 ps of the mean clock arrival at SS (bar 55.6; 34.2 ps in decoder 18) | engine 11, decoder 22 | met |
| Engine inputs at the 300 ps that its views promise | engine base: setup -7.9 ps at SS in func mode, `scan_en` to `u_table.g_entry[29].stored[38]` SE through a BUFx10 with 61 loads (engine 11: +7.3 ps); after the setup round of 87912ef (one buffer up one size): setup +1.3 ps at SS, hold +6.9 ps at FF, every corner and mode passes | `scripts/engine_inputs.sh`, engine base (`runs/reports/own_checks_engine_base_1dd5dfc.txt`, `runs/reports/ldpc_engine_base_87912ef_setup_round.txt`) | met after the setup round, whose engine is not yet signed off |
| Full scan, every chain shifts | engine 2 chains (2,361 and 2,360 flops), top 18 chains; SCAN PASS on the final netlists | `scripts/scan_shift_sim.sh`, engine base, decoder 22 | met |
| No unknown control output after reset | RESET_X PASS on the RTL and on the final netlists | `scripts/reset_x_sim.sh`, engine 11, decoder 22 | met |
| Flip commits within 7 cycles | 5 cycles, 5,221 flips | `scripts/commit_bound.sh` on the present RTL | met |
| Flat timing of the top with eight engines | setup +7.3 ps (inside the engines), hold +12.2 ps (slow) and +4.2 ps (fast), both modes; top registers 7.8 ps after the engines' mean arrival at slow (525.0 against 517.2 ps) | `scripts/flat_timing.sh`, engine 11, decoder 22 | met |
| Block 2:1 | 584.28 x 292.14 um | decoder 22 | met |
| Die area at most 18,000 um2 (engine) and 173,500 um2 (top) | 17,916 um2 and 170,692 um2 (`goals` passes) | engine base, decoder 22 | met |
| Streams north, APB and clocks south, on M7 | pin order and sides checked on the final top | `scripts/check_layout_targets.py`, decoder 22 | met |
| Engine utilization 53%, aspect 1:1 to 1:1.6 | 58.2% final (56.6% in engine 11); 138.24 x 129.6 um (1:1.07) | engine base | met |
| Channels at most 12 um | 10.368 um | decoder 22 | met |
| Engines M1 to M6, top to M7, M8 and M9 power | engine DRC clean on the sampled windows; top 3,614 M4.W.3 markers and no other judged rule, all on via pads over the kit macros' supply pins inside the engines | engine 11, decoder 22, `scripts/check_drc_macro_pins.py` | top open (`tool:` row) |
| SLVT at most 32% | 0% at both levels | engine 11, decoder 22 | met |
| Static IR drop 1.5% per level, 3% per rail | engine 1.27% VDD, 1.28% VSS (engine base); top 0.65% VDD, 0.87% VSS and split drop 1.92% VDD and 2.15% VSS (decoder 22 on engine 11) | engine base, decoder 22, `scripts/check_block_targets.py` | met |
| 40 macros, no fakeram_256x128 | 8 engines x (4 + 1) | `scripts/check_block_targets.py`, engine 11, decoder 22 | met |
| One codeword every 256 cycles (six iterations or fewer) | 256.00 cycles; late-stop test: 2,048 cycles for eight codewords behind one whose last flip is in iteration 6, row 255, and no `sr_ready` low cycle (`runs/reports/late_stop_e1dc024.txt`) | bench workload, cap,late_stop | met |
| 2,048 cycles an iteration over the lanes | 256 x 8 = 2,048 | bench workload | met |
| Mean of six iterations | 274.3 cycles a codeword | bench mean_six | known limitation of in-order return |
| Cells: 24,000 an engine, 15,000 at the top, 207,000 in all | engine 46,684 synthesized (engine base; 44,373 in engine 11), 51,859 final; top 35,585 final; 450,457 in all (without taps, fill and decap), the final counts of engine 11 and decoder 22 | engine base, engine 11, decoder 22 | over the plan; `size` passes at both levels. The block is built at 8 lanes, since at 4 an iteration takes 512 cycles and a six-iteration codeword comes every 448 cycles instead of 256; the 4-lane count is an estimate and was not built (Specification, Floorplan) |
| Testbench, gate-level runs | engine 15 of 15 bench items and gatesim 24 of 24 (engine base); top 16 of 16 bench items and gatesim 24 of 24 (decoder 22) | engine base, decoder 22 | met |
| Coverage | lines and branches 100% at both levels | bench of ef51068 (`signoff --only ...,coverage`) | met |
| Mutants | top 30 of 30, control 20 of 20 (benches of 7cf8d65); engine 28 of 30, control 19 of 20 with both benches and 15 of 20 by the block bench alone (benches of ef51068, release bar 14) | `signoff --only ...,mutants` on the present RTL | met at both levels |

## Open

- The engine with the setup round (87912ef): its sign-off with `--record`
  had not ended at this commit (18 checks passed, none failed);
  `runs/signoff.csv` holds the figures of the engine before the round,
  which differs from it by one resized buffer.
- The top of the present RTL. `make signoff` on the clean clone of 1dd5dfc
  routed it with no violation and ended `top-eco` (18 cells to RVT); the
  stages after it ran one by one in that clone at 4ab070c. Open there:
  - setup at SS, -2.4 ps on 4 endpoints from `pl_ready` into
    `u_collector.reserved` after `top-eco-route` (+6.6 ps before it). The
    split moved 53 registers to new leaves, and with them the port budgets'
    reference register. No stage after `top-eco` repairs setup, and a
    setup round of `flow/scripts/eco_route.tcl` (10 ps margin) tried on a
    copy changed nothing (RSZ-0062): 125 ps of the path is the stage from
    the strip's input buffer over a 36 fF wire into the spine. Its fix is
    not yet found (row `ldpc_decoder:slack:setup/func/SS` in
    `signoff/pending`);
  - `top-eco-flops` stops on that miss (FLW-0989), so `top-report` and
    `top-abstract` have not run; the top was built on the engine's views
    before its setup round;
  - the top's sign-off, its own checks and the views;
  - `make signoff` from a clean checkout of this commit, whose key differs
    from the clean run's.
- The engine's own bench does not reach the speculative unload (its cases
  do not converge in rows 251 to 255); the block bench's late-stop test
  does (Verification, Engine testbench).
- The top's drc on the via pads over the kit macros' M4 supply pins inside
  the engines, which the sign-off's deck leaves out only at the engine's own
  level: a `tool:` row in `signoff/pending`, with
  `scripts/check_drc_macro_pins.py` standing in (it passed on decoder 22 and
  engine 11, 3,614 M4.W.3 markers, all on such pins, and no other judged
  rule). The row was last tried with signoff 1.6d on decoder 22; it was not
  tried again at this commit, since the top of this RTL has not reached
  sign-off.
- The top's timing views (decoder 22) give a maximum clock tree path below
  the minimum at TT and FF (at FF 206.8 against 259.0 ps for `clk`), which
  no register's arrival bears out, and `scripts/model_vs_flat.sh` finds 20
  ports where the model is optimistic at SS by more than 45 ps, up to 68.0
  ps (Integration note, Timing model accuracy).
- Each detailed route of an ECO works over the whole die, however few nets
  change: about an hour a pass at 12 threads at the top; at the engine,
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
