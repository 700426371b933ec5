# Changelog

## Unreleased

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
- Run decoder 22 (decoder 18 through these stages, in runs decoder 19, 20
  and 22): SIGNOFF OPEN with 28 checks passed, open only on the drc
  `tool:` row; setup +22.0 ps at SS, hold +4.2 ps at FF, worst slew
  302.7 ps, TT clock slew 59.75 ps; own checks 11 of 11. Not released:
  `make views` and `signoff --release` have not been run on it, and
  `make signoff` has not been run from a clean checkout on this flow.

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
