# Changelog

## Unreleased

- A clean `make signoff` of 2370159 ran to its end: engine SIGNOFF PASS,
  top SIGNOFF OPEN on the drc `tool:` row alone, own checks 12 of 13 and
  the views. Flat timing fails hold at FF (-6.85 ps, 30 engine-to-return-tap
  endpoints), so make ends with exit 2 (`runs/reports/clean_run_2370159.txt`).
- Comments and flow notes give each setting's reason without the runs that
  found it (2370159).
- The top's clock tree is built with `-apply_ndr none` (cd6efaf,
  `flow/ldpc_decoder/config.mk`). A clean `make signoff` of 44e4c85
  stopped in `top-route`: with the tree builder's default double-spacing
  rule on 248 of the top's clock nets, the repair after the first global
  route ended with GRT-0183 (heap underflow during 3D maze routing) on
  `clknet_0_u_apb_regs.gen_entry[3].shift_clk`
  (`runs/reports/ldpc_decoder_44e4c85_clean_run_grt.txt`). On the same
  placement, the tree without the rule took 39 s in the first global
  route (against 20 minutes), and `top-route` ended with no violation.
  The top's later stages ran to `top-abstract`, and sign-off probes of the
  result passed clocks, electrical and slack (setup +52.1 ps at SS, hold
  +3.3 ps at FF) and eleven layout checks; it has not had its full
  sign-off (`runs/reports/ldpc_decoder_cd6efaf_stages.txt`,
  `runs/reports/ldpc_decoder_cd6efaf_probe.txt`).
- `top-eco-hold` runs a setup round at SS before its hold round, on the
  same new extraction (6196721). It sizes the combinational cells of the
  worst path under 10 ps, each trial timed on the extraction itself
  (`ldpc_eco_setup_sizes`), then runs `repair_design` and `repair_timing`.
  The clock round's leaf split had moved the port budgets' reference
  register and left `pl_ready` into `u_collector` at -2.4 ps at SS, for
  which `repair_timing` found no move; one buffer sized up took it to
  +27.3 ps at sign-off.
- New layout of the present RTL at both levels: engine `base` (after the
  setup round of 87912ef) SIGNOFF PASS with its figures recorded; decoder
  `base` (stages at 4ab070c and 6196721) SIGNOFF OPEN, 28 checks passed,
  open on the drc `tool:` row alone; every own check passes
  (`runs/reports/ldpc_engine_base_87912ef_record.txt`,
  `runs/reports/ldpc_decoder_base_6196721_record.txt`,
  `runs/reports/own_checks_base_6196721.txt`). The pending row of the top's
  setup miss is gone.
- `engine-eco-route` runs a setup round at SS on the flow's constraints
  (300 ps at each data input) between its slew and clock rounds. The
  engine of the present RTL met sign-off (SIGNOFF PASS, 28 checks, figures
  recorded: `runs/reports/ldpc_engine_base_1dd5dfc_record.txt`) but missed
  `scripts/engine_inputs.sh` by 7.9 ps on `scan_en` at SS
  (`runs/reports/own_checks_engine_base_1dd5dfc.txt`).
- The routed ECO's clock round splits a leaf buffer whose slow register
  clock pins have no nearer sibling leaf (4ab070c,
  `ldpc_eco_clock_split`): a copy of the leaf on its parent net at the
  centroid of those pins (two copies above 20 registers) takes the
  registers nearer it. On the top of the clean run of 1dd5dfc after
  `top-eco`, sign-off's clocks check read 78.9 ps at TT against 60 on 48
  pins of two overloaded leaves (`runs/reports/ldpc_decoder_base_1dd5dfc_pre_eco_route.txt`).
- Engine (e1dc024): the five reads after the last load row and after row 255
  of each iteration below the cap also serve as unload reads, and are kept
  when convergence is seen in time. A codeword whose last flip falls in rows
  251 to 255 no longer holds its engine one to five cycles longer than one
  that runs the iteration in full. Every payload beat comes three cycles
  later (first beat 273 + 256 x N cycles after the first accepted beat in an
  idle block), and the collector's 18-entry buffers keep one entry of margin
  over the least, 17.
- The flow reads each SDC after the parasitics (90794ab), so that the port
  budgets' reference register follows the annotated clock arrivals in the
  threshold ECO, the stage reports, the views and the tree and global-route
  hooks.
- The top's crossings configuration lists T and the cap as qualified data
  into the loader's registers (ba73c4a).
- `make signoff` on a clean clone of 1dd5dfc: the engine of the present RTL
  passes 27 checks of sign-off (setup +5.1 ps at SS, hold +7.0 ps at FF) and
  fails the record check alone, on figures recorded for engine 11; the top
  was routed with no violation and ended its threshold ECO
  (`runs/reports/ldpc_engine_base_1dd5dfc_signoff.txt`). The stage key
  leaves out the design lists' benches (1dd5dfc).
- Specification and Interface: beats taken ahead of a busy engine, the
  CORE_STATUS reset value (0x2), when a write takes effect, `pl_valid` until
  its beat is taken, the dropped tail after beat 256, when the result
  counters count, the loader's start condition and the one merged bus tap
  register set.
- `make signoff` goes on where it was stopped (a46ce5e): `engine-all` and
  `top-all` run their stages through `flow/scripts/run_stages.sh`, which
  stamps each stage with a key of the committed inputs' content and of the
  stamp before it, and starts an ECO stage again from the database that it
  found. A clean run takes about 8 hours, longer than a working session.
- `make signoff` on a clean clone of a46ce5e failed in `top-eco-route`: the
  clock round's detailed route left 15 violations after four passes in one
  session (`runs/reports/make_signoff_a46ce5e.txt`). The engine came out
  identical to engine 11.
- Each repair pass of a routed ECO round runs in an OpenROAD session of its
  own (3f92f36, `flow/scripts/eco_route_repair.tcl`, the Makefile's
  `eco_repairs`): on the database where that clean run stopped, one pass
  routed the 15 violations to none in 74 minutes
  (`runs/reports/eco_repair_session_a46ce5e.txt`).
- `make signoff` on a clean clone of 3f92f36: the engine came out identical
  to engine 11 again and the top reached `top-eco-route`; the run has not
  ended. The later stages, tried from the repaired database, each ended
  (`runs/reports/late_stages_trial_3f92f36.txt`).
- The top's drc row, tried again on decoder 22 with signoff 1.6d, read the
  same 3,614 markers, all on kit macro supply pins
  (`runs/reports/ldpc_decoder_d22_drc_retry.txt`).

## 1.1

The second hand-off, at commit bcf50da.
It hands over run decoder 22 on the views of run engine 11. The block is
not signed off: the engine is, and the top is open on the drc `tool:` row
alone.

Changes since 1.0:

- The routed ECO (`make top-eco-route`, `make engine-eco-route`, ff8c528) is
  part of `top-all` and `engine-all`: a slew round at SS and a clock round
  at TT on sign-off's extraction, one detailed route for both. On engine 11
  it changes nothing.
- `make top-eco-hold` (d14f348), in `top-all` after `top-eco-route`: a hold
  round at FF on a new extraction of the routed top, with one detailed
  route. The ECO sessions read the SDC after the parasitics, so that the
  port budgets follow the extracted clock arrivals.
- `make top-eco-flops` (4d375d6) also moves data-path cells to a slower
  threshold where a capture register's RVT twin is not enough, and the ECO
  scripts pass their margins in ps (a unit error had made them 0 ps; the
  engine's ECO gives engine 11's netlist either way, run engine 12).
- The Integration note gives decoder 22's figures.

Views: those of run engine 11 and run decoder 22, written by `make views`
(copy of the manifest in `runs/reports/views_manifest_d22.txt`). The
engine's views are those of release 1.0.

Closed at this release, each with its run:

- `ldpc_engine`: SIGNOFF PASS and `--release` PASS (run engine 11, as at
  1.0).
- `ldpc_decoder` (run decoder 22, decoder 18 through the three stages above
  in runs decoder 19, 20 and 22): SIGNOFF OPEN with 28 checks passed, open
  only on the drc `tool:` row; setup +22.0 ps at SS, hold +4.2 ps at FF,
  worst slew 302.7 ps at SS (320 ps limit), TT clock slew 59.75 ps (60 ps
  limit), port skew 33.7 ps, IR 0.65% VDD and 0.87% VSS, 299.5 mW, mutants
  30 of 30 (`runs/reports/ldpc_decoder_d22_signoff.txt`).
- The own checks of `scripts/signoff_all.sh` on engine 11 and decoder 22,
  11 of 11 (`runs/reports/own_checks_d22.txt`).

Open at this release:

- drc: 3,614 M4.W.3 markers on the kit macros' supply pins inside the
  engines, which the sign-off's deck does not recognise at the top
  (`tool:`); `scripts/check_drc_macro_pins.py` stands in and passes.
- `signoff --release` on decoder 22: SIGNOFF FAIL, 29 checks passed, record
  22 of 22, failed drc alone, the `tool:` row, which a release may not
  leave open (`runs/reports/ldpc_decoder_d22_release.txt`).
- The timing model against flat timing: 20 misses at SS, the model
  optimistic by up to 68.0 ps (`runs/reports/model_vs_flat_d22.txt`); the
  views' maximum clock tree path is below the minimum at TT and FF.
- `make signoff` from a clean checkout has not been completed on this flow:
  decoder 22 was built stage by stage on copies of earlier runs.

## 1.0

The first hand-off of the block to the controller's integration, at commit
b94c884 (results built by the flow of b95a119). The block is not
signed off: the engine is, the top is open on three items.

Contents:

- RTL of `ldpc_decoder` and `ldpc_engine`, frozen at 97f5046 with one change
  since (afcab35, from the crossings report); the reference model, the
  generated test cases, the block and engine benches, the four-state reset
  check and the mutation sets (Verification plan).
- Constraints of both levels in two modes, func and scan_shift
  (`flow/sdc`), with the port budgets at the mean clock arrival.
- The implementation flow of both levels on OpenROAD-flow-scripts with the
  ASAP7 platform (`flow/`): floorplans, power grids, clock trees, the port
  strip, threshold and register ECO stages, and the views (`make views`).
- Hand-off views of run engine 11 and run decoder 18 (GDS, LEF, Liberty at
  SS, TT and FF, netlists with scan chains, SPEF from sign-off's
  extraction, SDC of each mode), listed with their checksums in the
  manifest that `make views` writes (copy in
  `runs/reports/views_manifest_d18.txt`).
- The Integration note (`doc/handoff.rst`) and the rebank note
  (`doc/rebank.rst`).

Closed at this release, each with its run:

- `ldpc_engine`: SIGNOFF PASS and `--release` PASS (run engine 11: setup
  +7.3 ps at SS, hold +6.5 ps at FF, 36.16 mW, IR 1.26% VDD and 1.28% VSS).
- `ldpc_decoder` (run decoder 18): setup +20.1 ps and hold +0.03 ps at
  sign-off in both modes at every corner; grid, ir (0.65% VDD, 0.87% VSS),
  power (299.5 mW), port skew, bench, gate-level, equivalence, LVS,
  mutants (30 of 30) and the die-area goals pass.
- The own checks of `scripts/signoff_all.sh` on engine 11 and decoder 18
  (`runs/reports/own_checks_d18.txt`).

Open at this release (rows in `signoff/pending`, figures of run decoder 18):

- electrical: output844/A at 328.5 ps (SS) and 320.2 ps (TT) against
  320 ps.
- clocks: 9 register clock pins at 65.1 ps against 60 ps at TT.
- drc: 3,614 M4.W.3 markers on the kit macros' supply pins inside the
  engines, which the sign-off's deck does not recognise at the top
  (`tool:`); `scripts/check_drc_macro_pins.py` stands in.
- The routed ECO stage has not been run; the top's timing views carry a
  maximum clock tree path below the minimum at TT and FF (Integration note).
