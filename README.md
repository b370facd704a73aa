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

The block is **not signed off**. The last whole sign-off runs (run 6, layout of commit `3484df0`,
`make signoff`, and run 7, the same in a fresh clone with an empty build folder, which gave the
same figures) ended `SIGNOFF OPEN`: every layout, timing, power,
logic and deck check passed at the slow, typical and fast corners in both modes, and the one
open item is the testbench's mutant score, 25 of 30 mutants caught where 26 are needed. The
project's own checks passed on the routed netlist of the same run. The RTL was frozen at
commit `e32c5de`; later RTL changes come with a reason from a review or a failing test, as
`doc/design_review.rst` records.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner (1.08 V, 125 C) | 7.407 ns, slack at least 0 | +0.991 ns | run 6, sign-off |
| setup of SCLK, DCLK, PCLK and of scan shift | met | met, shift +23.1 ns | run 6, sign-off |
| hold, every mode and corner | at least 0 | +0.052 ns (fast corner) | run 6, sign-off |
| recovery (slow) and removal (fast) on every reset pin, both modes | at least 0 | met | run 6, sign-off |
| clock insertion delay per domain | at most 2.7 ns | 1.97 ns slow, 0.85 ns fast (latest flop, PCLK) | run 6, clock tree report |
| clock skew per domain | at most 0.6 ns | 0.14 ns slow, 0.10 ns fast (CCLK) | run 6, clock tree report |
| symbol rate | 3.0 CCLK cycles a symbol at most | 3.000 (`FIGURE symbol_cycles`) | run 6, bench `test=workload` |
| restart after a CCLK stop | 32 CCLK cycles at most | 12 (`FIGURE restart_cycles`) | run 6, bench `test=clock_stop` and routed netlist |
| gated clock phases in the clock-stop run | at least 45% of the period | 50% in every domain, RTL and routed netlist | run 6, clock-stop gate check |
| static IR drop per rail | at most 3% | 0.075% (115 feed points a net, assumed chip grid) | run 6, sign-off |
| utilization at the floorplan | 56% | 56.5% (frozen outline), 59.4% routed | run 6 |
| outline | about 1.5:1, fixed at RTL freeze | die 1,740.00 x 1,168.02 um, core 1,719.84 x 1,145.34 um | frozen at `e32c5de` |
| size | about 30,000 cells (bar 60,000) | 33,641 synthesized, 39,816 placed, 681,300 um2 of cells | run 6, sign-off |
| SRAM macros | 489,000 um2 at least | 489,464 um2, eight macros | run 6, sign-off |
| DRC and LVS | no violation | 0 markers, LVS clean | run 6, sign-off |
| routing | no violation, signals on Metal1 to Metal5 | 0 router violations, no signal above Metal5 | run 6, sign-off |
| coverage | 90% of lines and branches | 96.2% lines, 95.4% branches | run 6, sign-off |
| mutants | 85% of all, 70% in control logic | 83.3% (25 of 30), control 95% | run 6, sign-off, **open** |
| scan | full scan, eight chains within their domains | 5,477 flops in 8 chains, shift passes | run 6, scan shift simulation |
| power on the 45 Mbaud workload | (no limit) | 46.4 mW at the typical corner | run 6, sign-off |

Sign-off's figures are in [runs/signoff.csv](runs/signoff.csv), and the run table and the
records of the runs that decided something are in [runs/](runs/README.rst). The estimator runs
at `LAGS` = 8, which brings the block nearest its planned size (review finding R9).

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
| `make signoff` | the whole flow to a routed, filled GDS, the full sign-off run and the project's own checks (scan shift, four-state reset, clock-stop gate phases, clock tree) |
| `make handoff` | the hand-off views: GDS, LEF, a Liberty model per corner, constraints of both modes, netlist and parasitics |

Open items stand in [signoff/pending](signoff/pending) with their figures: the mutant score,
and the pilot phase unit test's check across a missed SOF, which misses its limit at its
default seed (design review G3). Design review findings G1 and G3 (the tracker for frames
without pilots at low Es/N0, and the phase extrapolated across a bridged SOF) remain open.
