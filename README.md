# Maloja-SYNC

Maloja-SYNC is the carrier and symbol synchronizer of our DVB-S2 demodulator chip. It takes the
front end's matched-filtered samples at two complex samples per symbol, recovers symbol timing,
frame position, carrier frequency and carrier phase for CCM carriers in QPSK, 8PSK and 16APSK up
to 50 Mbaud, and hands the FEC decoder one corrected symbol at a time. It is one flat block in
IHP SG13G2 with eight SRAM macros, closed at a 150 MHz core clock at the slow corner (1.08 V,
125 C), with four asynchronous clock domains, full scan and clock gating.

The block is released as 4.7: release 4.0's compact derivative, with the same outline, pins,
memories, clocks and registers on a die of 1,657.44 x 1,054.62 um (1,747,970 um2), laid out
again from its RTL. At the reset register values every frame keeps the symbol error rate that the
noise gives with pilots from 0.5 dB Es/N0 in QPSK, 5 dB in 8PSK and 7 dB in 16APSK on the
operating range's two seed sets, which serves every DVB-S2 point with pilots from QPSK 1/2 up,
and without pilots from 2.5, 9.5 and 12 dB. With pilots, carrier offsets up to 5e-4 cycle a
symbol in QPSK frames are right from the first frame presented, and up to 4e-4 in 8PSK and
16APSK short frames, and larger ones are pulled in by the fine frequency estimates (3 estimates
at 1e-3 in QPSK and 8PSK short frames, 4 in 16APSK). Release 4.7
mends two causes of turned frames at served points: the header step at the edge of the pilot
phase estimator's unwrap range after a lock at a verify count of 0, and true SOFs below the lock
bound that were left to the decision-directed tracker at QPSK 1/2. The release notes give each
release's changes.

![Routed layout](runs/layout.png)

The plan is in [doc/specification.rst](doc/specification.rst) (its floorplan and spare cell
sections derive the outline and the spare set), the ports and registers in
[doc/interface.rst](doc/interface.rst), the units' algorithms in [doc/units](doc/units), the
review findings in [doc/design_review.rst](doc/design_review.rst), the notes for chip
integration in [doc/integration.rst](doc/integration.rst) and each release's changes, figures
and views in [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

Release 4.7 is tagged `v4.7`. Its views are those of run 69, `make signoff` in a fresh clone of
commit `d7b9cb8` with an empty build folder, which ended `SIGNOFF OPEN` with the mutant check
open on its pending row, 30 checks passed and every own check passing (scan shift, four-state
reset, clock-stop gate phases, clock tree, port timing tables, SRAM power count). Run 70 is the
sign-off command's run with `--record` on the same build, which wrote release 4.7's figures.
The sign-off command's release run on that build (run 71, `--release`) ended `SIGNOFF FAIL`
on the mutant check alone, with 30 checks passed, the record among them, since that bar allows
nothing open. The commits after `d7b9cb8` change only the model test, its scripts, documents, the
pending list, the layout picture and the run record.

The layout is a new run from the RTL, with release 4.6's floorplan, pins and spares, a placement
target density of 0.70 (0.72 before) and a post-route setup repair to 0.1 ns. Release 4.7 is
**not signed off**. The mutant score is 25 of 30, below its bar of 85%: survivor 18 changes the
pilot frequency term only at a row of fine estimates one alias period below the last pilot
step, which no locked bench case gives. Coverage is below release 4.0's, QPSK's three lowest
DVB-S2 points stay unserved, 2 of 640 QPSK 1/2 runs lose lock after three true SOFs in a row
below the lock bound, and release 3.1's three missed targets carry over. All of them stand in
[signoff/pending](signoff/pending) with their figures and causes (see Open items). The table
gives each target with the specification's value and the result of run 69's build.

| target | specification | release 4.7 | run |
|---|---|---|---|
| die area | at most 1,750,000 um2 | 1,747,970 um2 (1,657.44 x 1,054.62 um); die, 147 pins and 8 macros equal to release 4.0's | run 69, sign-off goals |
| utilization, cells, spares and SRAMs over the core | 67.8% at the floorplan | 75.0% routed | run 69 build, `make routed-report` |
| spare cells | 1 to 2% of the logic cells, every region within reach | 759 logic and 253 tie cells in 23 groups, 13,730 um2; 1.6% of the 46,283 routed cells | run 69 build, routed report |
| core clock, setup at the slow corner | 6.667 ns; slack at least +0.3 ns | +0.497 ns | run 69, sign-off |
| setup of SCLK, DCLK, PCLK and of scan shift | met | met at every clock; flow's routed report SCLK +3.90, DCLK +1.83, PCLK +5.58 ns | run 69, sign-off; `make final-report` |
| hold, every mode and corner | at least 0 | +0.111 ns | run 69, sign-off |
| recovery (slow) and removal (fast) on every reset pin, both modes | at least 0 | recovery +1.480 ns; removal +0.305 ns (func), +0.189 ns (shift) | run 69, sign-off |
| hand-off port timing, every row | within its budget; `scan_en` hold at least 0.1 ns | every row passes; `scan_en` hold 0.361 ns left to the chip (fast); 3.957 ns of the sample port's setup left to the chip | run 69, port timing tables |
| clock insertion delay per domain, flops and SRAM pins | at most 2.7 ns | 2.04 ns slow (mean, DCLK), latest pin 2.058 ns | run 69, clock tree report |
| clock skew per domain, flops and SRAM pins | at most 0.6 ns | 0.285 ns slow (CCLK, whose SRAM pins arrive first at 1.724 ns), 0.125 ns fast | run 69, clock tree report |
| symbol rate | 3.0 CCLK cycles a symbol at most | 3.000 | run 69, bench `test=workload` |
| restart after a CCLK stop | 32 CCLK cycles at most | 14 | run 69, bench `test=clock_stop` |
| gated clock phases in the clock-stop run | at least 45% of the period | 50% at every gate on the RTL and the routed netlist without delays; `make timed-sim` not run on this layout | run 69, clock-stop gate check |
| power on the 50 Mbaud workload, typical corner | at most 41.4 mW, by the check and with the SRAMs counted | 34.91 mW by the check; 40.43 mW with the SRAMs counted | run 69, sign-off and SRAM power count |
| static IR drop per rail | at most 3% | 0.095% (worst rail) | run 69, sign-off |
| DRC and LVS | no violation | 0 markers, LVS clean | run 69, sign-off |
| routing | no overflow, no violation, signals on Metal1 to Metal5 | first global route two tracks over its adjusted capacity with real tracks left, which the stage accepts; 0 router violations; no signal above Metal5 | run 69 build and sign-off |
| equivalence | the final netlist against the synthesized netlist and the RTL | passes (the spares included) | run 69, sign-off; `make equivalence` in CI |
| V2's failing cases | fail on release 3.0's frame synchronizer, pass on 4.7 | all seven pass; the three faults that plant release 3.0's frame synchronizer are caught | run 69, sign-off bench and faults |
| decisions after a relock | at most 1 + compared / 1000 wrong (the bench's bound) | every run passes | run 69, sign-off bench |
| operating range at the reset register values | every frame at the error rate that the noise gives, at each modulation's DVB-S2 points with pilots (from -2.35, 5.5 and 8.97 dB) | met in 8PSK and 16APSK (from 5 and 7 dB, the lowest tried); missed in QPSK (served from 0.5 dB, and QPSK 1/2 lost lock in 2 of 640 drawn runs) | reference model, `scripts/operating_range.py` (16 runs of 24 frames a point, two seed sets), `scripts/half_rate_runs.py` |
| carrier acquisition with pilots | no slower than release 4.2's 5 fine estimates at 5e-4 cycle a symbol, and no stated figure slower | none up to 5e-4 either way in QPSK, 3 at 7e-4 and 1e-3; every figure of the interface's table as on release 4.6 | reference model, `scripts/carrier_acquisition.py` |
| coverage | not below release 4.0's (97.6% lines, 97.0% branches) | 96.40% lines, 96.09% branches, open in the pending list | run 69, sign-off |
| mutants | at least 85% (the bar); not below release 4.0's | 83.3% (25 of 30), open in the pending list; control 85% (17 of 20) | run 69, sign-off |
| scan | every chain shifts, chains within one domain | 5,806 flops in 8 chains, shift passes on the routed netlist; spares out of the chains | run 69, scan shift simulation |
| four-state reset | no control output unknown after reset | passes on the RTL and the routed netlist | run 69 |
| size | about 30,000 cells (bar 60,000) | 39,177 synthesized, 46,283 routed cells | run 69, sign-off and `make routed-report` |

Timing figures are sign-off's, which reads the flow platform's Liberty views; the port tables,
the clock tree report and the timed simulation read the kit's newer views, as the
specification's speed grade section explains. The sign-off power check weighs each SRAM's enable
states as if the enables were independent, which reads our macros low, so `make signoff` also
runs `scripts/sram_power.py`, which counts the macros' clock energy from the same activity and
holds the corrected total to the goal. Sign-off's figures are in [runs/signoff.csv](runs/signoff.csv),
and the run table and the records of the runs that decided something are in
[runs/](runs/README.rst), among them the room left in release 3.1's layout and the area
recovery of the derivative.

## Building and testing

The project needs the `signoff` command installed on the machine, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that [tools/](tools/)
names, with their versions and the step each runs. Open tools do the rest: Verilator for the
testbench, SymbiYosys with Yosys's slang front end for the unit tests' proofs, OpenROAD for
pictures and hand-off checks, KLayout for the GDS, and the IHP SG13G2 PDK under `$PDK_ROOT`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `.ci/run` (calls `make ci`) | the test command: lock, design, bench, coverage and mutant checks, the model's own test, the power equivalence, port and infrastructure unit tests, the flow through placement, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make bench` | the top-level testbench: every run of the design description, then the registers run on the `timing_gain` case, each with its verdict and figures |
| `make model-test`, `make cases` | the reference model's own test, and the test cases it generates |
| `make unit-tests` | every unit test in `tests/units`, each with a broken input that must fail; `power_equivalence` checks release 2.0's estimator, correlator, SRAM wrapper and delay line of the frame synchronizer against release 1.1 in simulation and in proofs, with design review V2's header check added to release 1.1's frame synchronizer |
| `make ci-flow` | synthesis, floorplan with the spare cells, pins, scan flops, power grid, placement and scan chains, with the flow's checks and the floorplan check (outline, utilization, halos, pin sides, macro orientations, chains, routing layers and spare groups, with its self-test) |
| `make route` | the layout to the routed database of its last stage, the post-route repair, `build/flow/final.def` and `final.v`; `make gds` adds the merged GDS and `make final-report` the routed timing of both modes |
| `make signoff` | the whole flow to the routed, filled GDS, the full sign-off run of `signoff/maloja_sync.toml` and the project's own checks on the routed netlist and views (scan shift, four-state reset, clock-stop gate phases, clock tree, port timing tables, SRAM power count). `SIGNOFF_JOBS` sets the sign-off command's jobs (8) |
| `make handoff` | the hand-off views of the routed layout, read back by their check: GDS, LEF, netlist, parasitics, constraints of both modes, and Liberty models of both modes at the slow, typical and fast corners |
| `make port-timing` | the port timing tables from the hand-off models, failing on any row outside its budget and on a `scan_en` hold below its margin |
| `make handoff-self-test` | the hand-off check on three broken copies of the views, each of which must fail |
| `make path-classes` | every setup path under 1.5 ns at the slow corner grouped by launching and capturing unit, read with the sign-off run's parasitics; `CLASSES_AGAINST` names earlier reports to compare |
| `make routed-report`, `make room-report`, `make room-picture` | the routed design's cells, spares, decoupling and utilization; the room that a layout leaves by region, with a fresh global route's congestion and the wire share of the worst paths; and its congestion map |
| `make compare-floorplan FLOORPLAN_REFERENCE=DEF` | the die, every pin and each macro's placement of the routed layout against another release's routed DEF |
| `make timed-sim` | the bench's clock-stop run on the routed netlist with the cells' and wires' delays at the slow and fast corners, each data input at its clock's mean arrival, judged like the clock-stop gate check, with the timing check violations by class (about 6 minutes, outside CI); `make timed-sim-self-test` judges it against a restart bound of 1, with one synchronizer violation moved to an ordinary register, and runs the slow corner with doubled delays, and all three must fail |
| `make sram-power` | the SRAMs' clock energy counted from the sign-off run's activity, and the power check's total corrected by it and held to the power goal |
`make` alone builds the GDS, routed reports and hand-off views. `make signoff` runs the
sign-off command without `--record`, so its record check compares the build with
`runs/signoff.csv`. The layout stages run on eight threads whatever the machine has, so a
rebuild repeats the same layout, and each stage runs again only when the content of its inputs
changes.

## Earlier releases

Each earlier release builds from its tag in a fresh clone with an empty build folder. The lock
check fails at every tag before 4.1, since the lock now holds the bench's restored bound after
a relock, its port check of the APB response in reset and the limits of a metal-only change on
release 4.0, so such a rebuild ends `SIGNOFF FAIL` on that check alone (run 28 showed it for
release 2.0). `signoff lock` in a checkout of the tag `v4.0` reports 3 of the 80 locked files
missing or changed (the bench, its port check and those limits), and in a checkout of `v3.1`
45 of the 116 then locked: the limits, the bench, the cases' README and V2's cases.

| release | tag, commit | views | to rebuild |
|---|---|---|---|
| 4.6, QPSK 1/2 and 8PSK 3/5 with pilots served again | `v4.6`, `ba7391c` | run 64 (commit `fb7bf6a`) | `make signoff`; its layout has the same die, pins and macros as 4.7's, placed at a target density of 0.72 |
| 4.5, carrier acquisition and lost SOFs | `v4.5`, `20bf15b` | run 60 (commit `d971fdd`) | `make signoff`; its layout has the same die, pins and macros as 4.6's |
| 4.4, QPSK with pilots at low Es/N0 | `v4.4`, `aad9b8e` | run 56 (commit `1763f16`) | `make signoff`; its layout has the same die, pins and macros as 4.5's |
| 4.3, the flush generation | `v4.3`, `3fdf63b` | run 51 (commit `68e5459`) | `make signoff`; its layout has the same die, pins and macros as 4.4's |
| 4.2, low Es/N0 at the reset values | `v4.2`, `57b6c36` | run 45 (commit `35f11ac`) | `make signoff`; its layout has the same die, pins and macros as 4.3's. At the tag the fault check fails, since the fault patch no longer applies to the frame synchronizer's comments there (run 48); at `35f11ac` it passes |
| 4.1, the port mends | `v4.1`, `3cdf461` | run 41 (commit `498fd92`) | `make signoff`; its layout has the same die, pins and macros as 4.2's |
| 4.0, the compact derivative | `v4.0`, `626ed52` | run 38 (commit `e0b0724`) | `make signoff`; its layout has the same die, pins and macros as 4.1's and 4.2's (`make compare-floorplan`) |
| 3.1, release 3.0 with the header check as an ECO | `v3.1`, `cf1643d` | run 31 (commit `b6f452e`) | `make signoff` builds release 3.0's layout, the ECO on it, and signs off both configurations (68 minutes in run 31); `make eco2` builds the ECO alone |
| 3.0, the 150 MHz speed grade | `v3.0`, `e39141c` | run 26 (commit `ce819fa`) | `make signoff`, or `make` and `signoff run signoff/maloja_sync.toml` |
| 2.0, the power release | `v2.0`, `2ceac21` | run 21 (commit `b105115`) | `make signoff` (50 minutes in run 28) |
| 1.1, release 1.0 with the `scan_en` ECO | `v1.1`, `63e0197` | run 13 | `make signoff` builds release 1.0's layout and the ECO into `build/eco1` (66 minutes in run 13) |
| 1.0 | `v1.0`, `4204f0a` | run 10 (commit `3b3d6c3`) | `make signoff`; at the tag `v1.1`, `make signoff-release-1.0` runs its configuration on the rebuilt layout |

## Open items

The misses stand in [signoff/pending](signoff/pending) with their figures. At the reset register
values every frame keeps the error rate that the noise gives, with pilots, from 0.5 dB in QPSK,
5 dB in 8PSK and 7 dB in 16APSK (the last two the lowest tried), so QPSK's DVB-S2 points 1/4 to
2/5 (-2.35 to -0.30 dB) are not served. Below about -1 dB the frame synchronizer seldom locks
within 24 frames. The interface's operating range section gives the tables (reference model,
`scripts/operating_range.py`, `scripts/normal_frame_points.py`, `scripts/half_rate_runs.py` and
`scripts/sof_bound.py`). In 640 runs of QPSK 1/2 short frames at 1.00 dB from reset, 2 lost lock
when three true SOFs in a row fell below the lock bound, since a held SOF that the pilot phase
estimator takes still counts as a miss at the reset miss limit of 3, and 2 did not lock within
24 frames. A verify count of 0 locks falsely now and then at QPSK's points up to 2/3 (1 of 41
normal-frame runs at 2.23 dB, 1 of 34 at 3.10 dB, 2 of 7 at 1.00 dB), so a verify count of at
least 1 is needed there. The design review leaves these findings open: after a loss of lock at low Es/N0 the
word can start near the edge of the pilot phase estimator's unwrap range (W13, Y5), data that
passes the lock bound in a lost SOF's place ends the pilot frequency term's freeze (Y3),
confirming in verify from the lock bound raises the false-lock rate at a verify count of 1 about
six times (Y7), wrong header-step corrections before the first fine estimate in QPSK normal
frames from 6.7e-4 to 9.9e-4 cycle a symbol and in 16APSK normal frames near 2e-3 (AA2, AA3), a
last pilot step taken from a bridged frame (AA7), the rate of a wrong move by the fine
estimates' votes at low Es/N0, which no run bounds (AB3), an edge move between two aliased steps
after a step since lock at offsets near 3.7e-3 in QPSK normal frames and 5.05e-3 in short frames
(AC3), and the frame criteria's numbering of frames after a relock (AC10).

The sign-off command's mutant check stood with a 'tool:' row in the pending list for release
4.2, since its proof that the output FIFO's lost reset of `read_binary_seen_q` changes no output
sat near its CPU bound and gave different verdicts on the same inputs, which decided between 25
and 26 of 30. Release 4.3's RTL changed the draw. Mutant 0 survived in runs 48, 49, 51 and 52
and in CI, and the score was 26 of 30 all the same, so the verdict no longer rests on that proof
and the row was taken off. Mutant 0 survived again in runs 55 and 56, as one of release 4.4's
five survivors, in run 60, as one of release 4.5's, in run 64, as one of release 4.6's, and in
run 69, as one of release 4.7's. The specification's verification section reasons from the RTL that the register
is rewritten at the first write clock edge before anything reads it, and no check proves it.

The design review's seventh review left two faults open. The frequency loop's pull-in from a
large offset takes many estimates (23 from 4e-3 cycle a symbol, 636,120 symbols of wrong frames
presented while STATUS reads lock, and 90 from 2e-2 on release 4.1's model, not run since), where
one or two sufficed before release 4.1 (M6). A read whose setup phase falls in the register file's reset returns 0 (M1).
M5, a flush held back by a side stopped again right after a restart, is mended in release 4.3,
and M8, the loop's slips at the reset gains, down to the points above. The ninth review's Q2 is
listed: no test reaches the flush start at the edge of a restart write, which the block
generation guards. A
dummy PLFRAME puts three frames of wrong symbols out and costs four to six frames (interface,
Frame synchronization).

[signoff/pending](signoff/pending) also holds release 3.1's three missed targets, which carry
over with the same function: at QPSK -2.35 dB a verify count of 0 still locks falsely (108
times in 834,158 search slots of the reference model), so a verify count of at least 1 is
needed there, and the header check takes 342 of 3,000 true SOFs where release 3.0's correlator
took 774; and the control mutant score is 18 of 20 (90%) against release 3.0's 95%. The only new
control survivor inverts the slot-phase condition of `pp_valid`, which no output can show
(reasoned from the RTL in the specification's verification section, not proved by the sign-off
command). The figures of the false-lock analysis hold at the nominal input level only. Design review finding G1 (the tracker for frames without pilots slips at
low Es/N0, so carriers below the points that the specification gives need pilots) remains open
in the design.

The V2 runs' false hits are marginal (metrics of 320 to 337). The three faults that plant
release 3.0's frame synchronizer make each run that carries V2's cases fail, but a run with two
or three of the cases still fails when only one of them does, so that guard is per run, not per
case. The bench's twelve runs took 29 s on the machine of runs 30 to 37 and about 42 s on the
machine of run 29, against the 40 s that the specification gives them.

The spare set covers a fix of about 25 gates and three flops in a group's region. No metal-only
fix has been tried on the routed database, so the procedure in the specification's spare cell
section is untested. The cells, spares and decoupling fill 84% of the free rows, where release
3.1 filled 71%, so a later fix that needs new cells has less room. The global route stage
accepts up to four tracks of overflow on its first route where the router reports real tracks
left on every such edge, as on release 4.3's layout (one Metal2 edge, one track over), and no
script checks the incremental route after hold repair. The detailed route stage fails on any
violation, and release 4.3's ended with none.

The netlist simulations run without cell delays, except the clock-stop run, which `make
timed-sim` runs on the routed netlist with the slow and fast corners' delays. It passes at both
corners once each data input comes at its clock's mean arrival, as the port budgets count
([timed simulation record](runs/timed_simulation.rst)). It leaves open the other bench runs,
the typical corner, the scan shift with delays, the constraints' derating and metastability.
The trees and gates take up to 0.188 ns off the fine gates' high phase at the slow corner (47.2%
of the period from a 50% source, run 49's build), so the integration notes ask for a CCLK source
that is high for 48% of its period, where releases up to 4.2 asked for 47.7%, to keep 45% at the
gates (design review S10); no run was made with such a source. The unit test of
the clock gates under random stops and the four-state reset simulation run at release 2.0's
periods; neither depends on the period, since both run without delays. The sign-off power check
reads the SRAMs low (see above). The release run's DRC leaves out the kit's extra rules, as the
command's note says it does for releases of over 10,000 cells, and no run checked density.
