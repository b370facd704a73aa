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

The block is **signed off** as release 2.0: run 21 below, `make signoff` in a fresh clone of
commit `b105115` with an empty build folder, ended `SIGNOFF PASS` with nothing pending, and the
project's own checks passed on its routed netlist and hand-off models. Release 2.0 is release
1.1's block at lower power, bit-exact at its ports and on the same die, pins and macro
placement, rebuilt from the RTL with the whole flow. Every layout, timing, power, logic, deck
and testbench check passed at the slow, typical and fast corners in both modes. The figures
below are those of run 20, the sign-off run on the working tree that renewed the record, which
run 21 matched. The RTL was frozen for release 2.0 at commit `814b976`, and
`doc/design_review.rst` gives the reasons for its changes (P1 to P11).

| target | specification | measured | run |
|---|---|---|---|
| power on the 45 Mbaud workload, typical corner | at most 37.3 mW (release 1.1 less 20%) | 30.78 mW by the sign-off check; 35.77 mW with the SRAMs' accesses counted in full (release 1.1: 46.65 and about 49.9 mW) | run 20, sign-off and SRAM power count |
| core clock, setup at the slow corner (1.08 V, 125 C) | 7.407 ns, slack at least 0 | +0.887 ns | run 20, sign-off |
| setup of SCLK, DCLK, PCLK and of scan shift | met | met, shift +23.2 ns | run 20, sign-off |
| hold, every mode and corner | at least 0 | +0.119 ns (fast corner) | run 20, sign-off |
| recovery (slow) and removal (fast) on every reset pin, both modes | at least 0 | met, at least 0.165 ns | run 20, sign-off |
| hand-off port timing, every row | within its budget; `scan_en` hold at least 0.1 ns | every row passes; `scan_en` hold +0.334 ns (fast) | run 20 build, port timing tables |
| pins, die and macros | release 1.1's, so that the chip takes 2.0 in place | every signal pin, the die and all eight macros equal to release 1.1's | floorplan check and DEF comparison |
| clock insertion delay per domain | at most 2.7 ns | 2.17 ns slow (latest flop, SCLK), 0.94 ns fast | run 20 build, clock tree report |
| clock skew per domain | at most 0.6 ns | 0.13 ns slow, 0.11 ns fast (CCLK) | run 20 build, clock tree report |
| symbol rate | 3.0 CCLK cycles a symbol at most | 3.000 (`FIGURE symbol_cycles`) | run 20, bench `test=workload` |
| restart after a CCLK stop | 32 CCLK cycles at most | 12 (`FIGURE restart_cycles`) | run 20, bench `test=clock_stop` and routed netlist |
| gated clock phases in the clock-stop run | at least 45% of the period | 50% at every gate, root, lag and fine, RTL and routed netlist | run 20 build, clock-stop gate check |
| static IR drop per rail | at most 3% | 0.063% (115 feed points a net, assumed chip grid) | run 20, sign-off |
| utilization at the floorplan | 56% | 58.3% at placement (frozen outline), 59.9% routed | run 20 |
| outline | about 1.5:1, fixed at RTL freeze | die 1,740.00 x 1,168.02 um, core 1,719.84 x 1,145.34 um | frozen at `e32c5de` |
| size | about 30,000 cells (bar 60,000) | 33,742 synthesized, 40,708 placed, 690,820 um2 of cells | run 20, sign-off |
| SRAM macros | 489,000 um2 at least | 489,464 um2, eight macros | run 20, sign-off |
| DRC and LVS | no violation | 0 markers, LVS clean, with 22,530 decoupling cells | run 20, sign-off |
| routing | no violation, signals on Metal1 to Metal5 | 0 router violations, no signal above Metal5 | run 20, sign-off |
| coverage | 90% of lines and branches | 97.5% lines, 96.7% branches | run 20, sign-off |
| mutants | 85% of all, 70% in control logic | 86.7% (26 of 30), control 95% (19 of 20) | run 20, sign-off |
| scan | full scan, eight chains within their domains | 5,484 flops in 8 chains, shift passes | run 20 build, scan shift simulation |

The sign-off power check weighs each SRAM's enable states as if the enables were independent,
which reads our macros low, so `make signoff` also runs `scripts/sram_power.py`, which counts
the macros' clock energy from the same activity and holds the corrected total to the goal.
Sign-off's figures are in [runs/signoff.csv](runs/signoff.csv), and the run table and the
records of the runs that decided something are in [runs/](runs/README.rst), among them the
power analysis of release 1.1, the measures and the release 2.0 builds. The estimator runs at
`LAGS` = 8, which brings the block nearest its planned size (review finding R9).

## 150 MHz speed grade

A faster grade of the same block is under way: CCLK at 150 MHz (6.667 ns) and SCLK at 100 MHz
(10.0 ns), so 50 Mbaud at three core cycles a symbol, on release 2.0's die, pins and macro
placement and with every release 2.0 target. Main is release 2.0 until the grade is built: so
far only the bench's clocks became run-time settings and the analysis is done, and no RTL,
constraint or layout of the block has changed for it. The specification's speed grade section
plans it, and [runs/speed_grade.rst](runs/speed_grade.rst) records the analysis (runs 23 and
24, `make grade` in a fresh clone of commit `129115a`):

| figure at the grade's clocks | target | release 2.0's layout (run 23) | trial at the grade's constraints (run 24) |
|---|---|---|---|
| setup at the slow corner | at least 0 | +0.147 ns, 18 classes under 0.3 ns | +0.542 ns, none under 0.3 ns |
| hold, both modes, fast corner | at least 0 | +0.119 ns | +0.113 ns |
| power on the 50 Mbaud workload, typical corner | at most 41.4 mW | 34.06 mW by the check, 39.57 mW with the SRAMs counted | 34.26 mW, 39.78 mW |
| symbol rate, restart, gated phases | 3.0 cycles, 32 cycles, 45% | 3.000, 14 cycles, 50% (bench and clock-stop gate check) | same RTL |

## Building and testing

The project needs the `signoff` command installed on the machine, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that [tools/](tools/)
names, with their versions and the step each runs. Open tools do the rest: Verilator for the
testbench, SymbiYosys with Yosys's slang front end for the unit tests' proofs, OpenROAD for
pictures and hand-off checks, KLayout for the GDS, and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `.ci/run` (calls `make ci`) | the test command: lock, design, bench, coverage and mutant checks, the model's own test, the power equivalence unit test, the flow through placement, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make bench` | the top-level testbench, every run with its verdict and figures |
| `make model-test`, `make cases` | the reference model's own test, and the test cases it generates |
| `make unit-tests` | every unit test in `tests/units`, each with a broken input that must fail; `power_equivalence` checks release 2.0's estimator, correlator, SRAM wrapper and delay line of the frame synchronizer against release 1.1 in simulation and in proofs |
| `make ci-flow` | synthesis, floorplan, pins, scan flops, power grid, placement and scan chains, with the flow's checks |
| `make route` | the layout to the routed database of its last stage, the post-route repair, `build/flow/final.def` and `final.v`; `make gds` adds the merged GDS and `make final-report` the routed timing of both modes |
| `make signoff` | the whole flow to the routed, filled GDS, the full sign-off run of `signoff/maloja_sync.toml` and the project's own checks on the routed netlist and views (scan shift, four-state reset, clock-stop gate phases, clock tree, port timing tables, SRAM power count) |
| `make handoff` | the hand-off views of the routed layout, read back by their check: GDS, LEF, netlist, parasitics, constraints of both modes, and Liberty models of both modes at the slow, typical and fast corners |
| `make port-timing` | the port timing tables from the hand-off models, failing on any row outside its budget and on a `scan_en` hold below its margin |
| `make handoff-self-test` | the hand-off check on three broken copies of the views, each of which must fail |
| `make grade` | the 150 MHz grade's analysis in copies of the project with the grade's clocks: release 2.0's routed layout by the sign-off command's timing and power checks, its setup paths by class, the SRAM power count and the port tables (`grade-release`); the flow from the RTL at the grade's constraints, judged the same way (`grade-trial`); the bench's workload and clock-stop runs and the clock-stop gate check at the grade's clocks (`grade-bench`) |
| `make timed-sim` | the bench's clock-stop run on the routed netlist with the cells' and wires' delays at the slow and fast corners, each data input at its clock's mean arrival, judged like the clock-stop gate check, with the timing check violations by class (about 6 minutes, outside CI); `make timed-sim-self-test` judges it against a restart bound of 1 and runs the slow corner with doubled delays, and both must fail |
| `make sram-power` | the SRAMs' clock energy counted from the sign-off run's activity, and the power check's total corrected by it and held to the power goal |

`make` alone builds the GDS, the routed reports and the hand-off views. `make signoff` runs the
sign-off command without `--record`, so its record check compares the build with
`runs/signoff.csv`. The layout stages run on eight threads whatever the machine has, so a
rebuild repeats the same layout, and each stage runs again only when the content of its inputs
changes.

## Release 2.0

Release 2.0 is commit `2ceac21`, tagged `v2.0`, with the views of run 21 (built from commit
`b105115`; the later commits add documents and run records and change nothing that the build
makes). The sign-off command's release run on run 21's build (run 22, `--release`) ended
`SIGNOFF PASS`. [doc/release_notes.rst](doc/release_notes.rst) lists the changes against
release 1.1 with a table of figures, the checksums of the views and the known limitations. The
chip's top-level owner finds the reset and clock-stop timing in
[doc/reset_and_clock_stop.rst](doc/reset_and_clock_stop.rst) and the power by class in the
integration notes.

## Release 1.1

Release 1.1 is commit `63e0197`, tagged `v1.1`, with the views of run 13: release 1.0's routed
layout with one ECO, a delay cell between the `scan_en` pin and its buffer tree. Its ECO script
and configuration are not on the main line any more. To rebuild it, check out the tag (or the
commit) in a fresh clone with an empty build folder and run `make signoff`, which builds release
1.0's layout, runs the ECO into `build/eco1` and signs it off with
`signoff/maloja_sync_eco1.toml` (run 13 took 66 minutes).

## Release 1.0

Release 1.0 is commit `4204f0a`, tagged `v1.0`, with the views of run 10 (built from commit
`3b3d6c3`). The sign-off command's release run on that build (run 11, `--release`) ended
`SIGNOFF PASS`. At the tag `v1.1`, `make signoff-release-1.0` runs release 1.0's
configuration on the same rebuilt layout (run 15).

## Open items

Main is release 2.0. The 150 MHz speed grade is under way (see above): its analysis is done,
and the block itself has not changed for it yet.

[signoff/pending](signoff/pending) is empty. Design review findings G1 (the tracker for frames
without pilots slips at low Es/N0, so carriers below the points that the specification gives
need pilots) and V2 (a verify count of 0 can lock at a false SOF in 16APSK; the overflow case
has such hits at 4 of 64 seeds, and a bench run fails on one of them) remain open in the design.
Five mutants survive the testbench, four of the 30 and one of the 20 in control logic, each
unable to change an output for the reason that the specification gives; the pilot phase unit
test catches the control one. The netlist simulations run without cell delays, except the
clock-stop run, which passes at both corners with the routed delays of the grade's trial layout
once the inputs come at their clock's mean arrival ([timed simulation
record](runs/timed_simulation.rst)). The sign-off power check reads the SRAMs low (see above).
