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
mutants are 13 of 20 and stay open). The top (run decoder 9) now meets setup
and hold at every corner and mode (setup +50.1 ps, hold +0.4 ps), and flat
timing with all eight engines passes. Its sign-off run passed 25 checks;
open are the slew limit on 58 pins at SS (the input buffers of north stream
ports and routed nets in the spine), the clock slew limit at TT on 4 pins,
and the DRC markers on the kit macros' supply pins inside the engines,
which the sign-off's deck does not recognise there (a `tool:` row). The RTL is frozen at commit 97f5046 with one change since (afcab35, from the crossings
report).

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
| Cells: 24,000 an engine, 15,000 at the top, 207,000 in all | engine 44,373 synthesized, 51,679 final; top 33,646 final; 447,078 in all (without taps, fill and decap) | engine 9, decoder 9 | over the plan; `size` passes at both levels |
| Testbench, gate-level runs | top 16 of 16 bench items, gatesim 24 of 24 at both levels | engine 9, decoder 9 | met |
| Coverage | lines and branches 100% at both levels | CI, decoder 9 | met |
| Mutants | top 28 of 30, control 18 of 20 (decoder 9); engine 28 of 30, control 13 of 20 by the block bench and 16 of 20 with the engine's bench | engine 9 | engine passes; control open at a release |

## Open

The open items with their figures are in `signoff/pending`. In short:

- 58 pins are over the 320 ps slew limit at SS (decoder 9). Eight are input
  buffers of north stream ports, whose wires the router takes down the
  engines' side margins and the channels on M3 (worst 393 ps); the rest are
  routed nets in the spine. M7 at three times its width on the port nets
  broke the RECTONLY rule at the kit's 32 nm via pads, and with M1 to M6
  obstructed beside the engines global routing overflowed, since the router
  gives M7 no capacity over the engines (decoder 10); both were taken out.
  The flow now repairs slew to 70% of the limit (worst cell pin on
  global-route estimates 252 ps in decoder 10, 322 ps in decoder 9); this
  has not yet been routed.
- The engine's views had no slew limit, so nothing at the top looked at the
  slew into an engine: on sign-off's SS extraction of decoder 9, 643 engine
  input pins read over 320 ps (worst 869 ps), and inside the engine they
  drive cells whose limit is 320 ps. The views now carry
  `default_max_transition` 320 ps, which the top's repair and sign-off read
  (decoder 11: worst engine input pin 254.8 ps on global-route estimates,
  not yet routed). The engine's own sign-off still assumes a BUFx4 at each
  input.
- Clock slew at TT is 88.1 ps on 4 register clock pins of the list
  generator against 60 ps (decoder 9). The tree builder clustered a leaf of
  a gated tree over 130 um of the spine, and the flow checks clock slew at
  SS and FF only. The tree step now moves a register more than 40 um from
  its leaf buffer to a nearer leaf of its tree (decoder 10: at most 49.3 ps
  at TT on placement estimates, not yet routed).
- The top's 3,602 M4.W.3 markers lie on via pads over the kit macros' M4
  supply pins inside the engines, which the sign-off's deck leaves out only
  at the engine's own level. This is a `tool:` row, and
  `scripts/check_drc_macro_pins.py` stands in for it.
- The routed ECO that adds cells (`make top-eco-route`) does not yet route
  clean: on a copy of the engine it stopped with DRT-1231. It is not part of
  `top-all`.
- The engine's control draw of the mutants is 13 of 20 at a release; the
  four survivors of both benches are explained in the verification document.
- The top's tree builder meets the engines' insertion delay with chains of
  delay buffers ahead of the register tree, so the top's registers are
  clocked late and the clock gates early, which makes the input budgets into
  clock gates tight.
- The flow of f9e6662 and later (decoders 10 and 11) has not been routed in
  detail or signed off; `make signoff` at this commit runs it.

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
