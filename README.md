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
detailed-routing violation, and `make signoff` rebuilds and checks both from
a clean checkout. The engine is SIGNOFF PASS (run engine 9, built
again from a clean start with the same figures; with its own bench as an
extra bench; at a release, where only the block bench counts, its control
mutants were 13 of 20; with the bench of 3dbb574 they are 15 of 20, over the bar of 14). The top (run decoder 9) now meets setup
and hold at every corner and mode (setup +50.1 ps, hold +0.4 ps), and flat
timing with all eight engines passes. Its sign-off run passed 25 checks;
open are the slew limit on 58 pins at SS (the input buffers of north stream
ports and routed nets in the spine), the clock slew limit at TT on 4 pins,
and the DRC markers on the kit macros' supply pins inside the engines,
which the sign-off's deck does not recognise there (a `tool:` row). The RTL is frozen at commit 97f5046 with one change since (afcab35, from the crossings
report).

These signed-off figures are of the flow of 2e2d8cb. The flow at this
commit differs: the engine is built for the 300 ps input slew that its views
promise and 30 fF at its outputs, the top has a port strip under the north
pins, clock slew is checked at TT on the stage reports, and `make views`
writes the hand-off views. Its runs (engine 10, decoders 12 and 13) are not
signed off: engine 10's sign-off misses hold at FF by 1.7 ps on eight
inputs after its ECO, and decoder 13, routed with no violation, misses
setup by 30.0 ps at SS on the flow's extraction and fails the new TT clock
check on 42 pins (see Open).

## Targets

The engine figures are from run engine 9 (`make engine-all`, then
`signoff run signoff/ldpc_engine.toml --record`: SIGNOFF PASS with 27 checks
passed, rebuilt on this machine with the same figures). The top's are from
run decoder 9 (variant `d9e`, on the views of engine 9, flow of 5d91ffa):
`signoff run signoff/ldpc_decoder.toml -D variant=d9e --record` gave SIGNOFF
FAIL with 25 checks passed, open clocks, electrical and drc, and slack failed
only because its pending row was still listed; with the row removed,
`signoff run ... --only slack,clocks,electrical` passes slack (setup
+50.1 ps, hold +0.4 ps). `runs/runs.rst` lists the runs and
`runs/reports/own_checks.txt` the own checks. `make signoff` then ran in
one piece on a clean clone of e62314a (4 h 53 min,
`runs/reports/make_signoff.txt`): it rebuilt the same netlists and DEF as
engine 9 and decoder 9 (`d9e`), the engine's sign-off gave SIGNOFF PASS,
the top's SIGNOFF OPEN with 26 checks passed and clocks, electrical and drc
open (each a pending row), and all own checks passed. The figures of this
table were committed in 2e2d8cb and confirmed by that run. The flow changes
committed since (f9e6662: slew margin, far registers, slew limit in the
views; runs decoder 10 and 11) have been taken only to global routing and
are not in these figures.

| Target | Measured | Run | State |
| --- | --- | --- | --- |
| Core clock 900 MHz at SS 0.63 V 100 C | engine setup +1.8 ps, hold +5.6 ps (all corners and modes); top setup +50.1 ps (SS), hold +0.4 ps (FF), all corners and modes | engine 9, decoder 9 | met |
| APB 100 MHz | met at every corner | decoder 9 | met |
| Scan shift 100 MHz | engine met; top scan_shift setup +710.7 ps, hold +0.4 ps | engine 9, decoder 9 | met |
| Uncertainty 35/8 ps, OCV 5%, macros 10% | `sdc` check passes at both levels | engine 9, decoder 6a | met |
| Clock-domain crossings | every crossing listed and synchronized at both levels | engine 9, decoder 7 | met |
| Port budgets (445/500 ps streams, 5 ns APB) | `sdc` and `constrained` pass | engine 9, decoder 6a | met in the SDC |
| Full scan, every chain shifts | engine 2 chains (2,308 and 2,307 flops), top 18 chains; SCAN PASS on the final netlists | `scripts/scan_shift_sim.sh`, engine 9, decoder 9 | met |
| No unknown control output after reset | RESET_X PASS on the RTL and on the final netlists | `scripts/reset_x_sim.sh`, decoder 9 | met |
| Flip commits within 7 cycles | 5 cycles, 5,221 flips | `scripts/commit_bound.sh` | met |
| Flat timing of the top with eight engines | setup +1.8 ps (inside the engines), hold +11.3 ps (slow) and +0.4 ps (fast), both modes; top registers 3 ps after the engines' mean arrival at slow (489.1 against 486.1 ps) | `scripts/flat_timing.sh`, engine 9, decoder 9 | met |
| Block 2:1 | 584.28 x 292.14 um | decoder 9 | met |
| Die area at most 18,000 um2 (engine) and 173,500 um2 (top) | 17,916 um2 and 170,692 um2 | engine 9, decoder 9 and 13 | met |
| Streams north, APB and clocks south, on M7 | pin order and sides checked on the final top | `scripts/check_layout_targets.py`, decoder 9 | met |
| Engine utilization 53%, aspect 1:1 to 1:1.6 | 52.8% placed, 56.5% final; 138.24 x 129.6 um (1:1.07) | engine 9 | met |
| Channels at most 12 um | 10.368 um | decoder 9 | met |
| Engines M1 to M6, top to M7, M8 and M9 power | engine DRC clean on the sampled windows; top 3,602 M4.W.3 markers, all on via pads over the kit macros' supply pins inside the engines | engine 9, decoder 9, `scripts/check_drc_macro_pins.py` | top open (`tool:` row) |
| SLVT at most 32% | 0% at both levels | engine 9, decoder 9 | met |
| Static IR drop 1.5% per level, 3% per rail | engine 1.27% VDD, 1.28% VSS; top 0.59% VDD, 1.03% VSS; split drop 1.86% VDD, 2.31% VSS | engine 9, decoder 9, `scripts/check_block_targets.py` | met |
| 40 macros, no fakeram_256x128 | 8 engines x (4 + 1) | `scripts/check_block_targets.py`, decoder 5 | met |
| One codeword every 256 cycles (six iterations or fewer) | 256.00 cycles | bench workload | met |
| 2,048 cycles an iteration over the lanes | 256 x 8 = 2,048 | bench workload | met |
| Mean of six iterations | 274.3 cycles a codeword | bench mean_six | known limitation of in-order return |
| Cells: 24,000 an engine, 15,000 at the top, 207,000 in all | engine 44,373 synthesized, 51,679 final; top 33,646 final; 447,078 in all (without taps, fill and decap) | engine 9, decoder 9 | over the plan; `size` passes at both levels. The block is built at 8 lanes, since at 4 an iteration takes 512 cycles and a six-iteration codeword comes every 448 cycles instead of 256; the 4-lane count is an estimate and was not built (Specification, Floorplan) |
| Testbench, gate-level runs | top 16 of 16 bench items, gatesim 24 of 24 at both levels | engine 9, decoder 9 | met |
| Coverage | lines and branches 100% at both levels | CI, decoder 9 | met |
| Mutants | top 30 of 30, control 20 of 20; engine 28 of 30, control 15 of 20 by the block bench (bar 14) and 18 of 20 with the engine's bench | `signoff run ... --only mutants -j 1` at 3dbb574 (set pick, read-before-write checks in the macro models) | met at both levels |

## Open

The open items are in `signoff/pending` (the top's rows from decoder 9, the engine's slack row from engine 10). In short:

- 58 pins were over the 320 ps slew limit at SS in decoder 9. Eight are input
  buffers of north stream ports (worst 393 ps), whose wires ran one engine
  height down the engines' margins on M3; the rest are routed nets in the
  spine. The port strip now puts every stream port's buffer under its pin
  (decoder 13: 142 port buffers and 46 wire buffers in the strip, no
  register), and the repair targets 70% of the limit. The port wires are
  now short (sr_last 152 ohm and 0.18 fF, against 5.3 kohm and 35.5 fF in
  decoder 9), but the long wire now follows the port buffer, which stayed a
  BUFx2: on the flow's extraction of decoder 13, 15 pins are over the limit
  (worst u_framer.port_data[46] at 388.5 ps behind 4.6 kohm and 30.1 fF),
  and setup misses by 30.0 ps from sr_valid. Sizing the port buffers and
  routing their wires higher was not tried.
- The engine's views now carry a slew limit of 300 ps at every input, and
  the engine's flow times its inputs with that slew for setup and a BUFx4
  for hold (`flow/sdc/ldpc_engine_flow.sdc`). Sign-off requires a driving
  cell, so it times the BUFx4, and `scripts/engine_inputs.sh` times the
  300 ps. Engine 10 was built before the hold side was corrected and missed
  hold at FF by 4.0 ps at sign-off on eight inputs (-4.5 ps in
  `engine_inputs.sh`); its threshold-swap ECO left -1.7 ps, and the engine
  needs a rebuild from its tree on the corrected constraints.
- Clock slew at TT was 88.1 ps on 4 register clock pins in decoder 9. The
  tree step now moves far registers to a nearer leaf, and
  `flow/scripts/clock_slew_typical.tcl` fails a stage report over 60 ps at
  TT (it fails on decoder 9; engine 10 reads 28.6 ps). On routed decoder 13
  it fails with 42 pins over 60 ps (worst 109.9 ps at the dispatcher's bus
  registers), so the far-register step is not enough.
- The top's 3,602 M4.W.3 markers lie on via pads over the kit macros' M4
  supply pins inside the engines, which the sign-off's deck leaves out only
  at the engine's own level. This is a `tool:` row, and
  `scripts/check_drc_macro_pins.py` stands in for it.
- The routed ECO (`make top-eco-route`, `make engine-eco-route`) now routes
  every signal net again from the global route when it changes a cell,
  since routing over the old wires stopped with DRT-1231. It has not been
  run, and it is not part of `engine-all` or `top-all`.
- The top's timing model is optimistic against flat timing:
  `scripts/model_vs_flat.sh` on decoder 9 gives 37 misses over 45 ps, up to
  70.4 ps on scan ports at SS (Integration note).
- The top's tree builder meets the engines' insertion delay with chains of
  delay buffers ahead of the register tree, so the top's registers are
  clocked late and the clock gates early, which makes the input budgets into
  clock gates tight.
- `make signoff` at this commit runs the new flow, which has not been run in
  one piece. Built as decoder 13 was, it would stop at the top's final
  report, where the TT clock check fails, before the top's views and the
  sign-off.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, OpenSTA (`sta`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, regenerated cases, four-state reset check, `signoff --only lock,design,bench,mutants,coverage` at both levels, the engine through global placement with its checks, `signoff --early` at both levels, the floorplan settings check |
| `make signoff` | both levels from a clean start to GDS with their threshold ECO stages, and pictures, then `scripts/signoff_all.sh`: the sign-off of both levels and the own checks (scan shift, four-state on netlists, flat timing, commit bound, block targets, layout targets, engine feed points, engine inputs at 300 ps), then `make views` |
| `make views` | the hand-off views of both levels in `build/views` from the final databases and sign-off's extraction, with `MANIFEST` (`flow/views.mk`, `scripts/views_manifest.py`) |
| `make engine-synth engine-floorplan engine-place engine-cts engine-route engine-final engine-eco engine-abstract` | the engine stage by stage, with its views |
| `make top-synth top-place top-cts top-route top-final top-eco top-abstract` | the top on the engine's views |
| `make views` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels in `build/views/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every result and is not committed. The documents are in
`doc/`: the specification, the interface, the model, the verification plan and
the design review. The flow is described in `flow/README.rst`.
