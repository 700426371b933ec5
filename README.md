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

The block is **not signed off**. Both levels are routed to GDS with no
detailed-routing violation. The engine is SIGNOFF PASS (run engine 9, with
its own bench as an extra bench; at a release, where only the block bench
counts, its control mutants are 13 of 20 and stay open). The top meets setup
but misses hold by up to 13 ps on scan shift paths, leaves the `test_mode`
net unbuffered, misses the clock slew limit at TT on 10 pins, and has M4
width markers over the engines' north pin rows in the one run that went
through the deck, and its VSS drop is 4.91%. Flat timing fails on the same shift paths. The RTL is
frozen at commit 97f5046 with one change since (afcab35, from the crossings
report).

## Targets

The engine figures are from run engine 9 (`make engine-all`, then
`signoff run signoff/ldpc_engine.toml --record`: SIGNOFF PASS with 27 checks
passed). The top's are from run decoder 7 (variant `d7`, on the views of
engine 9): `signoff run signoff/ldpc_decoder.toml -D variant=d7` without drc,
corners, parasitics and record gave SIGNOFF FAIL with 20 checks passed,
failed clocks, open slack and electrical; power, ir and levels could not read
the engine's report there and were run again on their own
(`build/signoff_top_d7_ir`). Drc is from run decoder 6a. `runs/runs.rst`
lists the runs and `runs/reports/own_checks.txt` the own checks. `make
signoff` has not yet been run in one piece: the engine was built with its
targets from a clean start at commit 7e0f71a, and the top with the same
targets in build variants, decoder 7 with the flow of 021c81c. The sign-off
configuration and `signoff/pending` are those of 5fb71a6 or later, and the
table stands for the commit that adds this sentence.

| Target | Measured | Run | State |
| --- | --- | --- | --- |
| Core clock 900 MHz at SS 0.63 V 100 C | engine setup +1.8 ps, hold +5.6 ps (all corners and modes); top setup +30.9 ps, hold -13.0 ps (SS), -6.1 ps (TT), -7.2 ps (FF) on scan shift paths | engine 9, decoder 7 | engine met, top missed |
| APB 100 MHz | every missed top path is on `clk` | decoder 7 | met |
| Scan shift 100 MHz | engine met; top shift paths miss hold as above | engine 9, decoder 7 | top missed |
| Uncertainty 35/8 ps, OCV 5%, macros 10% | `sdc` check passes at both levels | engine 9, decoder 6a | met |
| Clock-domain crossings | every crossing listed and synchronized at both levels | engine 9, decoder 7 | met |
| Port budgets (445/500 ps streams, 5 ns APB) | `sdc` and `constrained` pass | engine 9, decoder 6a | met in the SDC |
| Full scan, every chain shifts | engine 2 chains (2,308 and 2,307 flops), top 18 chains; SCAN PASS on the final netlists | `scripts/scan_shift_sim.sh`, engine 9, decoder 7 | met |
| No unknown control output after reset | RESET_X PASS on the RTL and on the final netlists | `scripts/reset_x_sim.sh`, decoder 7 | met |
| Flip commits within 7 cycles | 5 cycles, 5,221 flips | `scripts/commit_bound.sh` | met |
| Flat timing of the top with eight engines | setup +1.8 ps; hold -13.0 ps (slow) and -7.2 ps (fast) on the top's shift paths, none across the engine boundary; top registers within 2 ps of the engines' mean arrival | `scripts/flat_timing.sh`, engine 9, decoder 7 | missed |
| Block 2:1 | 584.28 x 292.14 um | decoder 7 | met |
| Streams north, APB and clocks south, on M7 | pin order and sides checked on the final top | `scripts/check_layout_targets.py`, decoder 7 | met |
| Engine utilization 53%, aspect 1:1 to 1:1.6 | 52.8% placed, 56.5% final; 138.24 x 129.6 um (1:1.07) | engine 9 | met |
| Channels at most 12 um | 10.368 um | decoder 7 | met |
| Engines M1 to M6, top to M7, M8 and M9 power | engine DRC clean on the sampled windows; top 3,602 M4.W.3 markers | engine 9, decoder 6a | top missed |
| SLVT at most 32% | 0% at both levels | engine 9, decoder 7 | met |
| Static IR drop 1.5% per level, 3% per rail | engine passes; top VDD passes, VSS 4.91% at an output buffer in the spine; split drop 1.86% VDD, 6.19% VSS | engine 9, decoder 7, `scripts/check_block_targets.py` | VSS missed |
| 40 macros, no fakeram_256x128 | 8 engines x (4 + 1) | `scripts/check_block_targets.py`, decoder 5 | met |
| One codeword every 256 cycles (six iterations or fewer) | 256.00 cycles | bench workload | met |
| 2,048 cycles an iteration over the lanes | 256 x 8 = 2,048 | bench workload | met |
| Mean of six iterations | 274.3 cycles a codeword | bench mean_six | known limitation of in-order return |
| Cells: 24,000 an engine, 15,000 at the top, 207,000 in all | engine 44,373 synthesized, 51,679 final; top 39,679 final; 453,111 in all (without taps, fill and decap) | engine 9, decoder 7 | over the plan; `size` passes at both levels |
| Testbench, gate-level runs | top 16 of 16 bench items, engine gatesim 24 of 24 | engine 9, decoder 7 | met |
| Coverage | lines and branches 100% at both levels | CI, decoder 7 | met |
| Mutants | top 28 of 30, control 18 of 20; engine 28 of 30, control 13 of 20 by the block bench and 16 of 20 with the engine's bench | engine 9 | engine passes; control open at a release |

## Open

The open items with their figures are in `signoff/pending`. In short:

- The top misses hold by up to 13 ps on scan shift paths in the collector.
  The flow repairs shift paths to 2 ps, and routing took up to 15 ps from
  them; the next run repairs them to the functional 10 ps.
- The stream ports are timed against the register nearest the mean clock
  arrival, and the register chosen after the tree drifted from the routed
  mean by 21 ps (decoder 6a) and moved the `pl_ready` path by up to 95 ps
  (decoder 6). Reading the SDC again after global routing (decoder 7) met
  setup in sign-off, but the flow's own report still read -13.9 ps before the
  ECO; a setup margin on the stream ports is the next change.
- `test_mode` is held by case analysis in the flow's SDC, so its net is not
  buffered (725 ps slew at SS).
- Clock slew at TT is 71.4 ps on 10 register clock pins of the list
  generator against 60 ps; the flow repairs clock slew at SS and FF only.
- The top's DRC (decoder 6a) shows 3,602 M4.W.3 markers on top-level shapes
  over the engines' north pin rows; not analysed.
- The top's VSS drop is 4.91% at an output buffer in the spine; VDD passes.
  The levels check passes on engine 9 and decoder 7. Flat timing fails only
  on the shift paths above.
- The engine's control draw of the mutants is 13 of 20 at a release; the
  four survivors of both benches are explained in the verification document.
- The top's tree builder meets the engines' insertion delay with chains of
  delay buffers ahead of the register tree, so the top's registers are
  clocked late and the clock gates early, which makes the input budgets into
  clock gates tight.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, OpenSTA (`sta`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, regenerated cases, four-state reset check, `signoff --only lock,design,bench,mutants,coverage` at both levels, the engine through global placement with its checks, `signoff --early` at both levels, the floorplan settings check |
| `make signoff` | both levels from a clean start to GDS with their ECO stages, the hand-off views and pictures, then `scripts/signoff_all.sh`: the sign-off of both levels and the own checks (scan shift, four-state on netlists, flat timing, commit bound, block targets, layout targets, engine feed points) |
| `make engine-synth engine-floorplan engine-place engine-cts engine-route engine-final engine-eco engine-abstract` | the engine stage by stage, with its views |
| `make top-synth top-place top-cts top-route top-final top-eco top-abstract` | the top on the engine's views |
| `make views` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/views/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. The documents are in
`doc/`: the specification, the interface, the model, the verification plan and
the design review. The flow is described in `flow/README.rst`.
