# Maloja-SYNC

Maloja-SYNC is the carrier and symbol synchronizer of our DVB-S2 demodulator chip. It takes the
front end's matched-filtered samples at two complex samples per symbol, recovers symbol timing,
frame position, carrier frequency and carrier phase for CCM carriers in QPSK, 8PSK and 16APSK up
to 50 Mbaud, and hands the FEC decoder one corrected symbol at a time. It is one flat block in
IHP SG13G2 with eight SRAM macros, closed at a 150 MHz core clock at the slow corner (1.08 V,
125 C), with four asynchronous clock domains, full scan and clock gating.

![Routed layout](runs/layout.png)

The plan is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the units' algorithms in [doc/units](doc/units), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

The block is **signed off** as release 3.0, the 150 MHz speed grade: run 26 below, `make
signoff` in a fresh clone of commit `ce819fa` with an empty build folder, ended `SIGNOFF PASS`
with nothing pending, and the project's own checks passed on its routed netlist and hand-off
models. Release 3.0 is release 2.0's RTL (frozen at commit `814b976`) built by the whole flow at
the grade's constraints, CCLK at 6.667 ns and SCLK at 10.0 ns, on release 2.0's die, pins and
macro placement, so the chip takes it in place of release 2.0. Every layout, timing, power,
logic, deck and testbench check passed at the slow, typical and fast corners in both modes. The
figures below are those of run 25, the sign-off run on the working tree that renewed the record,
which run 26 matched. Timing figures are sign-off's, which reads the flow platform's Liberty
views; the port tables, the clock tree report and the timed simulation read the kit's newer
views, as the specification's speed grade section explains.

| target | specification | measured | run |
|---|---|---|---|
| power on the 50 Mbaud workload, typical corner | at most 41.4 mW (release 2.0's 37.3 mW scaled to 50 Mbaud), by the check and with the SRAMs counted | 34.26 mW by the sign-off check; 39.78 mW with the SRAMs' accesses counted in full | run 25, sign-off and SRAM power count |
| core clock, setup at the slow corner (1.08 V, 125 C) | 6.667 ns, slack at least 0 | +0.542 ns | run 25, sign-off |
| setup of SCLK, DCLK, PCLK and of scan shift | met | SCLK +3.80 ns, DCLK +1.85 ns, PCLK +5.51 ns, shift +25.0 ns | run 25, sign-off; per clock from the path class report on its parasitics |
| hold, every mode and corner | at least 0 | +0.113 ns (fast corner, both modes) | run 25, sign-off |
| recovery (slow) and removal (fast) on every reset pin, both modes | at least 0 | recovery +1.476 ns; removal +0.272 ns (func), +0.216 ns (shift) | run 25, sign-off |
| hand-off port timing, every row at the new periods | within its budget; `scan_en` hold at least 0.1 ns | every row passes; `scan_en` hold +0.279 ns (fast); 3.815 ns of the sample port's setup left to the chip | run 25 build, port timing tables |
| pins, die and macros | release 2.0's, so that the chip takes 3.0 in place | every pin, the die and all eight macros equal to release 2.0's | floorplan check and floorplan comparison with release 2.0's routed DEF |
| clock insertion delay per domain | at most 2.7 ns | 2.24 ns slow (mean, PCLK; latest flop 2.27 ns), 0.98 ns fast | run 25 build, clock tree report |
| clock skew per domain | at most 0.6 ns | 0.19 ns slow, 0.11 ns fast (CCLK) | run 25 build, clock tree report |
| symbol rate | 3.0 CCLK cycles a symbol at most | 3.000 (`FIGURE symbol_cycles`) | run 25, bench `test=workload` |
| restart after a CCLK stop | 32 CCLK cycles at most | 14 (`FIGURE restart_cycles`) | run 25, bench `test=clock_stop` and routed netlist |
| gated clock phases in the clock-stop run | at least 45% of the period | 50% at every gate, root, lag and fine, RTL and routed netlist without delays; 46.9% (slow) and 48.9% (fast) with the routed delays | run 25 build, clock-stop gate check and timed simulation |
| static IR drop per rail | at most 3% | 0.100% (115 feed points a net, assumed chip grid) | run 25, sign-off |
| utilization at the floorplan | 56% | 57.9% at placement (frozen outline), 60.2% routed | run 25 |
| outline | about 1.5:1, fixed at RTL freeze | die 1,740.00 x 1,168.02 um, core 1,719.84 x 1,145.34 um | frozen at `e32c5de` |
| size | about 30,000 cells (bar 60,000) | 34,139 synthesized, 41,311 placed, 696,915 um2 of cells | run 25, sign-off |
| SRAM macros | 489,000 um2 at least | 489,464 um2, eight macros | run 25, sign-off |
| DRC and LVS | no violation | 0 markers, LVS clean | run 25, sign-off |
| routing | no violation, signals on Metal1 to Metal5 | 0 router violations, no signal above Metal5 | run 25, sign-off |
| coverage | 90% of lines and branches | 97.5% lines, 96.9% branches | run 25, sign-off |
| mutants | 85% of all, 70% in control logic | 86.7% (26 of 30), control 95% (19 of 20) | run 25, sign-off |
| scan | full scan, eight chains within their domains | 5,484 flops in 8 chains, shift passes | run 25 build, scan shift simulation |

The sign-off power check weighs each SRAM's enable states as if the enables were independent,
which reads our macros low, so `make signoff` also runs `scripts/sram_power.py`, which counts
the macros' clock energy from the same activity and holds the corrected total to the goal.
Sign-off's figures are in [runs/signoff.csv](runs/signoff.csv), and the run table and the
records of the runs that decided something are in [runs/](runs/README.rst), among them the
speed grade's analysis and the release 3.0 build. The estimator runs at `LAGS` = 8, which
brings the block nearest its planned size (review finding R9).

## 150 MHz speed grade

The grade was planned from an analysis of release 2.0 at the grade's clocks
([runs/speed_grade.rst](runs/speed_grade.rst), runs 23 and 24, made at commit `129115a` by
analysis targets that have since been retired): release 2.0's routed layout passed every timing
check at the grade with +0.147 ns of setup and 18 path classes under 0.3 ns, and a trial of the
flow at the grade's constraints gave +0.542 ns with every class at 0.54 ns or more. Release 3.0
is that build: its netlist, routed DEF and parasitics came out byte for byte equal to the
trial's, so none of the measures kept in reserve was needed and the RTL did not change. `make
path-classes` groups the setup paths by unit. The nearest classes are the input FIFO's and the
pilot buffer's SRAM reads (+0.540 and +0.593 ns), where the macro's 5.4 ns clock-to-output
leaves one buffer and the register's setup, and then the core's classes of 22 to 35 levels from
+0.695 ns. [runs/release3.rst](runs/release3.rst) compares them with runs 23 and 24.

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
| `make path-classes` | every setup path under 1.5 ns at the slow corner grouped by launching and capturing unit, read with the sign-off run's parasitics; `CLASSES_AGAINST` names earlier reports to compare |
| `make compare-floorplan FLOORPLAN_REFERENCE=DEF` | the die, every pin and each macro's placement of the routed layout against another release's routed DEF |
| `make timed-sim` | the bench's clock-stop run on the routed netlist with the cells' and wires' delays at the slow and fast corners, each data input at its clock's mean arrival, judged like the clock-stop gate check, with the timing check violations by class (about 6 minutes, outside CI); `make timed-sim-self-test` judges it against a restart bound of 1, with one synchronizer violation moved to an ordinary register, and runs the slow corner with doubled delays, and all three must fail |
| `make sram-power` | the SRAMs' clock energy counted from the sign-off run's activity, and the power check's total corrected by it and held to the power goal |

`make` alone builds the GDS, the routed reports and the hand-off views. `make signoff` runs the
sign-off command without `--record`, so its record check compares the build with
`runs/signoff.csv`. The layout stages run on eight threads whatever the machine has, so a
rebuild repeats the same layout, and each stage runs again only when the content of its inputs
changes.

## Release 3.0

Release 3.0, the 150 MHz speed grade, is commit `e39141c`, tagged `v3.0`, with the views
of run 26 (built from commit `ce819fa`; the later commits add the timed simulation, the
floorplan comparison, documents and run records, and change nothing that the build makes). The sign-off command's release run on run 26's build
(run 27, `--release`) ended `SIGNOFF PASS`. [doc/release_notes.rst](doc/release_notes.rst)
lists the changes against release 2.0 with a table of figures, the checksums of the views and
the known limitations. The chip's top-level owner finds the reset and clock-stop timing in
[doc/reset_and_clock_stop.rst](doc/reset_and_clock_stop.rst) and the power by class in the
integration notes.

## Release 2.0

Release 2.0 is commit `2ceac21`, tagged `v2.0`, with the views of run 21 (built from commit
`b105115`). The sign-off command's release run on run 21's build (run 22, `--release`) ended
`SIGNOFF PASS`. Its configuration, at CCLK 7.407 ns and SCLK 11.111 ns with a power goal of
37.3 mW, is not on the main line any more. To rebuild it, check out the tag (or the commit) in
a fresh clone with an empty build folder and run `make signoff`, which builds release 2.0's
layout from the RTL and signs it off with its own configuration. Run 28 did so at the tag in 50
minutes: the routed DEF and netlist came out byte for byte run 21's, and every check but one
passed with the record equal to run 20's. The lock check fails there, since the locked
testbench is now release 3.0's, whose clock periods are run-time settings, so such a rebuild
ends `SIGNOFF FAIL` on that check alone.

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

[signoff/pending](signoff/pending) is empty. Design review findings G1 (the tracker for frames
without pilots slips at low Es/N0, so carriers below the points that the specification gives
need pilots) and V2 (a verify count of 0 can lock at a false SOF in 16APSK; the overflow case
has such hits at 4 of 64 seeds, and a bench run fails on one of them) remain open in the design.
Five mutants survive the testbench, four of the 30 and one of the 20 in control logic, each
unable to change an output for the reason that the specification gives; the pilot phase unit
test catches the control one. The sign-off power check reads the SRAMs low (see above).

The netlist simulations run without cell delays, except the clock-stop run, which `make
timed-sim` runs on the routed netlist with the slow and fast corners' delays. It passes at both
corners once each data input comes at its clock's mean arrival, as the port budgets count
([timed simulation record](runs/timed_simulation.rst)); driven at the clock pins' edges, as the
bench drives the RTL, it fails at both. It leaves open the other bench runs, the typical corner,
the scan shift with delays, the constraints' derating and metastability. With the delays, the
trees and gates take up to 0.21 ns off the fine gates' high phase at the slow corner (46.9% of
the period from a 50% source), so a source at the 45% duty cycle that the integration notes
allow would give about 42% there. No run was made with such a source.

The unit test of the clock gates under random stops (`tb/clock_stop/gate_stop_tb.sv`) and the
four-state reset simulation still run at release 2.0's periods. Neither depends on the period,
since both run without delays.
