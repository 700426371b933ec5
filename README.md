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

![ldpc_decoder placed](runs/pictures/ldpc_decoder_small.png)

The block is **not signed off**. Both levels are placed; clock tree, routing,
GDS and the full sign-off run are open.

## Targets

Figures are from the runs in `runs/runs.rst` (placement, ideal clocks, so
timing is an estimate) and from the sign-off command's bench check. The engine
figures are from run engine 5 (RTL of c4623e4, outline of the commit that
records it); the top's from run decoder 3 (the top RTL of 51050d2 on the
abstract of engine 5); the bench and mutant figures from `signoff run --only bench,mutants`
on c4623e4 with the bench of e06c7ad.

| Target | Measured | Run | State |
| --- | --- | --- | --- |
| Core clock 900 MHz at SS 0.63 V 100 C | engine WNS +6.9 ps, TNS 0; top WNS +83.6 ps, TNS 0 | engine 5, decoder 3 | placed only |
| APB 100 MHz | top apb_clk WNS +4,084.9 ps | decoder 3 | placed only |
| Scan shift 100 MHz | engine setup +4,806 ps, hold -14.3 ps before the tree | engine 3, by hand | not in a scripted run |
| Uncertainty 35/8 ps, OCV 5%, macros 10% | in every SDC; `signoff --early` passes sdc, constrained and exceptions at both levels | CI, engine 5, decoder 3 | met in the SDC |
| Port budgets (445/500 ps streams, 5 ns APB) | in the SDCs with `at_mean_arrival` | CI (`--early`) | met in the SDC |
| Full scan, clock gating | engine 4,615 of 4,615 flops scanned, 2 chains; top 5,796 of 5,800 (4 synchronizer stages exempt), chains 16 and 17, chains 0 to 15 through the engines; 32 and 111 ICGx1 | engine 5, decoder 3 | chains stitched, shift not simulated |
| Block 2:1 | 584.28 x 292.14 um | decoder 3 | met |
| Streams north, APB and clocks south, on M7 | 142 north in the specification's order, 123 south | decoder 3 | met |
| Engine utilization 53%, aspect 1:1 to 1:1.6 | 52.7%, 138.24 x 129.6 um (1:1.07) | engine 5 | met |
| Channels at most 12 um | 10.368 um | decoder 3 | met |
| Engines M1 to M6, top to M7, M8 and M9 power | set in the flow | CI settings check | not routed |
| SLVT at most 32% | 0% at both levels | engine 5, decoder 3 | met |
| Static IR drop 3% per rail | not run | | open |
| Flip commits within 7 cycles | edge 5 by the pipeline | | own check not written |
| No fakeram_256x128 | removed from the run-time platform copy | `make platform` | own check not written |
| One codeword every 256 cycles (six iterations or fewer) | 256.00 cycles | bench workload | met |
| 2,048 cycles an iteration over the lanes | 256 x 8 = 2,048 | bench workload | met |
| Mean of six iterations | 274.3 cycles a codeword | bench mean_six | known limitation of in-order return |
| Cells: 24,000 an engine, 15,000 at the top | engine 44,373 synthesized, 45,414 placed; top 31,824 placed | engine 5, decoder 3 | over the estimate, within the locked limits |
| Testbench (twelve runs) | 12 of 12 pass at both levels | `signoff --only bench` | met |
| Mutants | top level 28 of 30 and control 17 of 20; engine level 28 of 30 and control 13 of 20 (65%) | `signoff --only mutants` | engine control draw open, in `signoff/pending` |

## Open

- Clock tree, routing, antennas, fill, GDS and the hand-off views.
- `signoff run` in full at both levels; coverage; equivalence; the IR drop.
- The project's own checks of scan shift through every chain, flat timing,
  the commit bound, the macro counts and the absence of `fakeram_256x128`.
- The engine-level control draw of the mutants (`signoff/pending`).
- A structural check that every synchronous reset comes from the second plain
  register after its synchronizer (`signoff/pending`, key `reset_tree`).
- CI took 20 min 48 s in a clean clone (10 passed, 0 failed), just over the
  20-minute aim; the two mutant checks take most of it.
- The engine is nearly twice the planned 24,000 cells. A 4-lane engine was not
  built; the reason for keeping 8 lanes is in `runs/ldpc_engine_synth.rst`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog and
Python 3 with NumPy.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, regenerated cases, four-state reset check, `signoff --only lock,design,bench,mutants` at both levels, the engine through global placement with its checks, `signoff --early` at both levels, the floorplan settings check |
| `make platform` | run-time copy of ASAP7 without `fakeram_256x128` |
| `make engine-synth engine-floorplan engine-place engine-abstract` | the engine through placement and its views |
| `make top-synth top-place` | the top on the engine's abstract |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. The documents are in
`doc/`: the specification, the interface, the model, the verification plan and
the design review.
