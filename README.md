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

The block is released as 3.1: release 3.0, the 150 MHz speed grade, with one functional fix
taken into its routed database by an ECO, the frame synchronizer's header check, which closes
design review V2 (a verify count of 0 could lock at a false SOF and pass frames of wrong symbols
to the decoder). Release 3.1 is **not signed off**: three of its targets are missed and
stand in [signoff/pending](signoff/pending) with their best figures and causes, at
QPSK -2.35 dB a false lock at a verify count of 0 and SOF detection below release 3.0's, and
the control mutant score below release 3.0's (see Open items). Every check that the sign-off
command makes passed: run 31, `make signoff` in a fresh clone of commit `b6f452e` with an empty
build folder, ended `SIGNOFF PASS` for both configurations, release 3.0's and release 3.1's, the
project's own checks passed on both routed netlists and their hand-off views, and the sign-off
command's release run on run 31's ECO build (run 32) ended `SIGNOFF PASS`, as did run 33, the
same with the pending rows in place. Release 3.0 stays signed off.

The main branch now holds release 3.1's function in the RTL: the patches of release 3.1's ECO
(frame synchronizer, its unit test's vectors, the bench, the case generator and the design
description) are applied to the project's own files, the seven cases of design review V2 are
committed with the generator that makes them, and `signoff/maloja_sync.toml` runs the bench with
them and plants release 3.0's frame synchronizer as three faults. This is the RTL freeze of the
compact derivative, which is planned for a die of at most 1,750,000 um2 at the 150 MHz grade;
its layout has not been built yet, so `make` builds the folded RTL on release 3.0's floorplan,
which the derivative's die limit fails. Releases 3.1 and 3.0 are rebuilt from their tags (see
below). The figures below are release 3.1's from run 29, the sign-off run
of `signoff/maloja_sync_eco2.toml` that recorded them, and the project's own checks on the same
build, with release 3.0's (run 25) beside them; runs 30 and 31 rebuilt the same layout and gave
the same figures, and the mutant row is run 31's. Timing figures are sign-off's, which reads the
flow platform's Liberty views; the port tables, the clock tree report and the timed simulation
read the kit's newer views, as the specification's speed grade section explains.

| target | specification | release 3.1 | release 3.0 | run |
|---|---|---|---|---|
| no false lock at any verify count, reset threshold, 1e6 search slots of data a point | none | none at every modulation's 20 dB point, 8PSK 5.5 dB and 16APSK 9 dB; QPSK -2.35 dB: none at verify count 1 or 2, 108 in 834,158 search slots at 0 | 1 to 73 at verify count 0 at five of the six points | false-lock analysis (reference model) |
| true SOFs found, per point | not measurably below release 3.0's | the same within the sample at every point but QPSK -2.35 dB (342 of 3,000 against 774) | | false-lock analysis (reference model) |
| V2's failing cases | fail on 3.0, pass on 3.1 | all seven pass on the RTL and on the routed netlist (gate simulation) | all seven fail at a false frame | run 29 bench and gate simulation; bench on release 3.0's RTL |
| power on the 50 Mbaud workload, typical corner | at most 41.4 mW, by the check and with the SRAMs counted | 34.44 mW by the check; 39.96 mW with the SRAMs counted | 34.26 / 39.78 mW | run 29, sign-off and SRAM power count |
| core clock, setup at the slow corner | 6.667 ns; slack at least +0.3 ns | +0.541 ns | +0.542 ns | run 29, sign-off |
| setup of SCLK, DCLK, PCLK and of scan shift | met | met at every clock by the slack check; shift +23.4 ns | SCLK +3.80, DCLK +1.85, PCLK +5.51, shift +25.0 ns | run 29, sign-off (release 3.0's per clock from its path class report) |
| hold, every mode and corner | at least 0 | +0.127 ns (fast corner, both modes) | +0.113 ns | run 29, sign-off |
| recovery (slow) and removal (fast) on every reset pin, both modes | at least 0 | recovery +1.217 ns; removal +0.276 ns (func), +0.212 ns (shift) | +1.476; +0.272, +0.216 ns | run 29, sign-off |
| hand-off port timing, every row | within its budget; `scan_en` hold at least 0.1 ns | every row passes; `scan_en` hold +0.276 ns (fast); 3.806 ns of the sample port's setup left to the chip | every row; +0.279 ns; 3.815 ns | run 29 build, port timing tables |
| ports, pins, outline, placement and clock tree of release 3.0 | kept, except the ECO's cells by name | frozen check passes: 940 cells added, 83 removed, 0 resized, 0 moved; 66 clock tree cells added (the check's 52 flops, 7 gates, 7 buffers) | | run 29, sign-off frozen check |
| clock insertion delay per domain | at most 2.7 ns | 2.25 ns slow (mean, PCLK) | 2.24 ns | run 29 build, clock tree report |
| clock skew per domain | at most 0.6 ns | 0.21 ns slow (CCLK), 0.13 ns fast | 0.19 / 0.11 ns | run 29 build, clock tree report |
| symbol rate | 3.0 CCLK cycles a symbol at most | 3.000 | 3.000 | run 29, bench `test=workload` |
| restart after a CCLK stop | 32 CCLK cycles at most | 14 | 14 | run 29, bench `test=clock_stop` |
| gated clock phases in the clock-stop run | at least 45% of the period | 50% at every gate on the patched RTL and the ECO's netlist; 46.9% (slow) and 48.9% (fast) with the routed delays, restart 13 and 14 | the same | run 29 build, clock-stop gate check and timed simulation |
| static IR drop per rail | at most 3% | 0.101% | 0.100% | run 29, sign-off |
| DRC and LVS | no violation | 0 markers, LVS clean | the same | run 29, sign-off |
| routing | no violation, signals on Metal1 to Metal5 | 0 router violations, no signal above Metal5 | the same | run 29, sign-off |
| equivalence | the ECO's netlist against the patched RTL's synthesized netlist | passes | | run 29, sign-off |
| coverage | not below release 3.0's | 97.6% lines, 97.0% branches | 97.5 / 96.9% | run 29, sign-off |
| mutants | not below release 3.0's, no survivor in the new logic | 90% (27 of 30), control 90% (18 of 20), missed; no survivor in the frame synchronizer | 86.7%, control 95% | run 31, sign-off (run 29: 26 of 30, before the landing sweep's new check) |
| scan | every chain shifts | 5,536 flops in 8 chains, shift passes | 5,484 flops | run 29 build, scan shift simulation |
| four-state reset | no control output unknown after reset | passes on the patched RTL and the ECO's netlist | passes | run 29 build |
| size | about 30,000 cells (bar 60,000) | 34,979 synthesized, 42,168 placed, 707,591 um2 of cells | 34,139 / 41,311 / 696,915 | run 29, sign-off |
| utilization | 56% at the floorplan | 60.8% routed | 57.9% placed, 60.2% routed | run 29 |
| outline and SRAM macros | release 3.0's die, core and eight macros (489,000 um2 at least) | die 1,740.00 x 1,168.02 um, eight macros of 489,464 um2, all in release 3.0's place | the same | run 29, sign-off frozen check |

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
| `make unit-tests` | every unit test in `tests/units`, each with a broken input that must fail; `power_equivalence` checks release 2.0's estimator, correlator, SRAM wrapper and delay line of the frame synchronizer against release 1.1 in simulation and in proofs, with design review V2's header check added to release 1.1's frame synchronizer |
| `make ci-flow` | synthesis, floorplan with the spare cells, pins, scan flops, power grid, placement and scan chains, with the flow's checks |
| `make route` | the layout to the routed database of its last stage, the post-route repair, `build/flow/final.def` and `final.v`; `make gds` adds the merged GDS and `make final-report` the routed timing of both modes |
| `make signoff` | the whole flow to the routed, filled GDS, the full sign-off run of `signoff/maloja_sync.toml` and the project's own checks on the routed netlist and views (scan shift, four-state reset, clock-stop gate phases, clock tree, port timing tables, SRAM power count). `SIGNOFF_JOBS` sets the sign-off command's jobs (8) |
| `make handoff` | the hand-off views of the routed layout, read back by their check: GDS, LEF, netlist, parasitics, constraints of both modes, and Liberty models of both modes at the slow, typical and fast corners |
| `make port-timing` | the port timing tables from the hand-off models, failing on any row outside its budget and on a `scan_en` hold below its margin |
| `make handoff-self-test` | the hand-off check on three broken copies of the views, each of which must fail |
| `make path-classes` | every setup path under 1.5 ns at the slow corner grouped by launching and capturing unit, read with the sign-off run's parasitics; `CLASSES_AGAINST` names earlier reports to compare |
| `make compare-floorplan FLOORPLAN_REFERENCE=DEF` | the die, every pin and each macro's placement of the routed layout against another release's routed DEF |
| `make timed-sim` | the bench's clock-stop run on the routed netlist with the cells' and wires' delays at the slow and fast corners, each data input at its clock's mean arrival, judged like the clock-stop gate check, with the timing check violations by class (about 6 minutes, outside CI); `make timed-sim-self-test` judges it against a restart bound of 1, with one synchronizer violation moved to an ordinary register, and runs the slow corner with doubled delays, and all three must fail |
| `make sram-power` | the SRAMs' clock energy counted from the sign-off run's activity, and the power check's total corrected by it and held to the power goal |

`make` alone builds the GDS, routed reports and hand-off views. `make signoff` runs the
sign-off command without `--record`, so its record check compares the build with
`runs/signoff.csv`. The layout stages run on eight threads whatever the machine has, so a
rebuild repeats the same layout, and each stage runs again only when the content of its inputs
changes.

## Release 3.1

Release 3.1 is tagged `v3.1`, with the views of run 31 (built from commit `b6f452e`; the tagged
commit adds documents, run records and the pending rows of the missed targets only). Its ECO
stages and configuration are not on the main line any more. To rebuild it, check out the tag in
a fresh clone with an empty build folder and run `make signoff`, which builds release 3.0's
layout, the ECO on it, and signs off both configurations (run 31 did so in 68 minutes). The lock
check fails there now, since the lock holds the derivative's limits and release 3.1's bench, so
such a rebuild ends `SIGNOFF FAIL` on that check alone. [doc/release_notes.rst](doc/release_notes.rst)
gives the functional change as software sees it, the ECO's size, a table of figures against
release 3.0, the views' checksums and the known limitations; [runs/release31.rst](runs/release31.rst)
records the ECO, V2's failing cases on both releases and the sign-off runs, and
[runs/false_lock_analysis.rst](runs/false_lock_analysis.rst) the analysis that chose the fix.

## Release 3.0

Release 3.0, the 150 MHz speed grade, is commit `e39141c`, tagged `v3.0`, with the views
of run 26 (built from commit `ce819fa`; the later commits add the timed simulation, the
floorplan comparison, documents and run records, and change nothing that the build makes). The sign-off command's release run on run 26's build
(run 27, `--release`) ended `SIGNOFF PASS`. [doc/release_notes.rst](doc/release_notes.rst)
lists the changes against release 2.0 with a table of figures, the checksums of the views and
the known limitations. The chip's top-level owner finds the reset and clock-stop timing in
[doc/reset_and_clock_stop.rst](doc/reset_and_clock_stop.rst) and the power by class in the
integration notes. To rebuild release 3.0, check out the tag in a fresh clone with an empty
build folder and run `make signoff`, or `make` and `signoff run signoff/maloja_sync.toml` for
release 3.0 alone; its lock check now fails, as for release 3.1.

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

[signoff/pending](signoff/pending) holds release 3.1's three missed targets, rows that the
sign-off command does not judge: the false lock and the SOF detection at QPSK -2.35 dB, and the
control mutant score, each with its best figure and cause, as below. Design review finding G1 (the tracker for frames
without pilots slips at low Es/N0, so carriers below the points that the specification gives
need pilots) remains open in the design. V2 is closed by release 3.1 within the limits that the
interface specification states: at QPSK -2.35 dB a verify count of 0 still locks falsely (108
times in 834,158 search slots of the reference model, against 173 in 16,798 for release 3.0), so
a verify count of at least 1 is needed there, and at that point the header check takes 342 of
3,000 true SOFs where release 3.0's correlator took 774, which is measurably below release
3.0. The figures hold at the nominal input level only. With a verify count of 0 the carrier loop
takes a step from every rejected SOF (design review H3), which no run measures.

Release 3.1's mutant draw differs from release 3.0's, since the RTL changed. In run 31 its whole
draw catches 27 of 30 (90%, against 86.7% for release 3.0), but its control draw catches 18 of 20
(90%, against 95%), which misses the target of not falling below release 3.0. No survivor is in
the new logic. The control survivor that release 3.0's draw lacks inverts the pilot phase output
register's slot-phase condition in the logic of `pp_valid`, so the flag loads in slot phases 0
and 1 rather than 2; its only reader, the symbol writer, reads it in the cycle after a slot's
end, when it holds the same symbol's flag either way, so no output can show it (reasoned from the
RTL in the specification's verification section; the sign-off command did not prove it). Run
29's draw also kept the configuration transfer's landing enable held at 1, which the resets
run's landing sweep now catches. The other survivors are release 3.0's, each unable to change an
output for the reason that the specification gives. The sign-off power check reads the SRAMs low
(see above).

At release 3.1's tag, no script holds the ECO's incremental global route's overflow to zero (the
route stage's router log reports that its last pass stored no congestion marker). CI took 22
minutes on the machine of run 29, busy, and 8 minutes on the machine of runs 30 to 33.

The V2 runs' false hits are marginal (metrics of 320 to 337). The sign-off configuration has
three faults that plant release 3.0's frame synchronizer (`tests/faults/release30_frame_sync.patch`),
and each run that carries V2's cases must then fail, so a placed search that stops meeting its
false slot fails the sign-off's fault check (run 34 did so on release 3.1's ECO configuration); a
run with two or three of the cases still fails when only one of them does, so that guard is per
run, not per case. The release 3.1 record lists the other weaknesses of those runs. The bench's twelve runs took about 42 s on a quiet machine in
release 3.1's patched copy, over the 40 s that the specification gives for them; on the machine of runs
30 to 32 they take 29 s (`make bench` in the copy), so the figure depends on the machine.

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
