# Maloja-SYNC

Maloja-SYNC is the carrier and symbol synchronizer of our DVB-S2 demodulator chip. It takes the
front end's matched-filtered samples at two complex samples per symbol, recovers symbol timing,
frame position, carrier frequency and carrier phase for CCM carriers in QPSK, 8PSK and 16APSK up
to 45 Mbaud, and hands the FEC decoder one corrected symbol at a time. It is one flat block in
IHP SG13G2 with eight SRAM macros, closed at a 135 MHz core clock at the slow corner (1.08 V,
125 C), with four asynchronous clock domains, full scan and clock gating.

![Routed layout](runs/layout.png)

The plan is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the units' algorithms in [doc/units](doc/units), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

The block is **signed off**: run 10 below ended `SIGNOFF PASS` with nothing pending.
Run 10 was `make signoff` in a fresh clone of commit `3b3d6c3` with an empty build folder,
and its synthesized netlist and routed DEF equal, byte for byte, those built in the working
tree from the same commit.
Every layout, timing, power, logic, deck and testbench check passed at the slow, typical and
fast corners in both modes. The project's own checks passed on the routed netlist of the same
run. The RTL was frozen at commit `e32c5de`; later RTL changes come with a reason from a review
or a failing test, as `doc/design_review.rst` records.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner (1.08 V, 125 C) | 7.407 ns, slack at least 0 | +1.007 ns | run 10, sign-off |
| setup of SCLK, DCLK, PCLK and of scan shift | met | met, shift +22.9 ns | run 10, sign-off |
| hold, every mode and corner | at least 0 | +0.111 ns (fast corner) | run 10, sign-off |
| recovery (slow) and removal (fast) on every reset pin, both modes | at least 0 | met | run 10, sign-off |
| clock insertion delay per domain | at most 2.7 ns | 2.06 ns slow (latest flop, DCLK), 0.90 ns fast | run 10, clock tree report |
| clock skew per domain | at most 0.6 ns | 0.16 ns slow, 0.11 ns fast (CCLK) | run 10, clock tree report |
| symbol rate | 3.0 CCLK cycles a symbol at most | 3.000 (`FIGURE symbol_cycles`) | run 10, bench `test=workload` |
| restart after a CCLK stop | 32 CCLK cycles at most | 12 (`FIGURE restart_cycles`) | run 10, bench `test=clock_stop` and routed netlist |
| gated clock phases in the clock-stop run | at least 45% of the period | 50% in every domain, RTL and routed netlist | run 10, clock-stop gate check |
| static IR drop per rail | at most 3% | 0.070% (115 feed points a net, assumed chip grid) | run 10, sign-off |
| utilization at the floorplan | 56% | 56.5% (frozen outline), 59.9% routed | run 10 |
| outline | about 1.5:1, fixed at RTL freeze | die 1,740.00 x 1,168.02 um, core 1,719.84 x 1,145.34 um | frozen at `e32c5de` |
| size | about 30,000 cells (bar 60,000) | 33,618 synthesized, 40,878 placed, 691,083 um2 of cells | run 10, sign-off |
| SRAM macros | 489,000 um2 at least | 489,464 um2, eight macros | run 10, sign-off |
| DRC and LVS | no violation | 0 markers, LVS clean, with 22,411 decoupling cells | run 10, sign-off |
| routing | no violation, signals on Metal1 to Metal5 | 0 router violations, no signal above Metal5 | run 10, sign-off |
| coverage | 90% of lines and branches | 97.5% lines, 96.9% branches | run 10, sign-off |
| mutants | 85% of all, 70% in control logic | 86.7% (26 of 30), control 95% (19 of 20) | run 10, sign-off |
| scan | full scan, eight chains within their domains | 5,479 flops in 8 chains, shift passes | run 10, scan shift simulation |
| power on the 45 Mbaud workload | (no limit) | 46.7 mW at the typical corner | run 10, sign-off |

Sign-off's figures are in [runs/signoff.csv](runs/signoff.csv), and the run table and the
records of the runs that decided something are in [runs/](runs/README.rst), among them the
worst paths of the final layout. The estimator runs at `LAGS` = 8, which brings the block
nearest its planned size (review finding R9).

## Building and testing

The project needs the `signoff` command installed on the machine, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that [tools/](tools/)
names, with their versions and the step each runs. Open tools do the rest: Verilator for the
testbench, OpenROAD for pictures and hand-off checks, KLayout for the GDS, and the IHP SG13G2
PDK under `$PDK_ROOT`. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `.ci/run` (calls `make ci`) | the test command: lock, design, bench, coverage and mutant checks, the model's own test, the flow through placement, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make bench` | the top-level testbench, every run with its verdict and figures |
| `make model-test`, `make cases` | the reference model's own test, and the test cases it generates |
| `make ci-flow` | synthesis, floorplan, pins, scan flops, power grid, placement and scan chains, with the flow's checks |
| `make route` | the layout to the ECO stage's routed database, `build/flow/final.def` and `final.v`; `make gds` adds the merged GDS and `make final-report` the routed timing of both modes |
| `make signoff` | the whole flow to a routed, filled GDS, the full sign-off run and the project's own checks (scan shift, four-state reset, clock-stop gate phases, clock tree) |
| `make handoff` | the hand-off views, read back by their check: GDS, LEF, netlist, parasitics, constraints of both modes, and Liberty models of both modes at the slow, typical and fast corners |
| `make handoff-self-test` | the hand-off check on three broken copies of the views, each of which must fail |

`make` alone builds the GDS, the routed reports and the hand-off views. The layout stages run
on eight threads whatever the machine has, so a rebuild repeats the same layout, and each stage
runs again only when the content of its inputs changes.

## Release 1.0

Release 1.0 is commit `4204f0a`, tagged `v1.0`, with the views of run 10 (built from commit `3b3d6c3`; the
release commit adds only documents and run records). The sign-off command's release run on
that build (run 11, `--release`) ended `SIGNOFF PASS`. [doc/release_notes.rst](doc/release_notes.rst) lists what the release
contains, the checksums of the views and the known limitations. The chip's top-level owner
finds the reset and clock-stop timing in [doc/reset_and_clock_stop.rst](doc/reset_and_clock_stop.rst).

## Open items

[signoff/pending](signoff/pending) is empty. Design review findings G1 (the tracker for frames
without pilots slips at low Es/N0, so carriers below the points that the specification gives
need pilots) and V2 (a verify count of 0 can lock at a false SOF in 16APSK) remain open. Four
mutants of the 30 survive the testbench, each unobservable at the ports for the reason that the
release notes give. The hand-off port tables find `scan_en`'s hold at the fast corner 0.112 ns
short when the chip's launch is counted from the block's earliest register, a change of
`scan_en` that sign-off does not time, so `scripts/port_timing_table.py` fails on that row (see
the integration notes, section Port timing).
