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

The block is **signed off** as release 1.1: run 13 below, `make signoff` in a fresh clone of
commit `8d4bd8a` with an empty build folder, ended `SIGNOFF PASS` with nothing pending, and the
project's own checks passed on its routed netlist and hand-off models. Release 1.1 is release
1.0's routed layout with one ECO, a delay cell at the root of `scan_en`'s buffer tree, so that
every row of the hand-off port timing tables passes. Run 13 rebuilt release 1.0's synthesized
netlist, routed DEF and netlist byte for byte equal to run 10's, then ran the ECO on a copy and
signed off its layout with `signoff/maloja_sync_eco1.toml`, whose frozen check holds the ports,
pins, outline, logic, clock tree and placement of the 1.0 layout. Every layout, timing, power,
logic, deck and testbench check passed at the slow, typical and fast corners in both modes. The
RTL was frozen at commit `e32c5de`; later RTL changes come with a reason from a review or a
failing test, as `doc/design_review.rst` records.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner (1.08 V, 125 C) | 7.407 ns, slack at least 0 | +1.007 ns | run 13, sign-off |
| setup of SCLK, DCLK, PCLK and of scan shift | met | met, shift +22.9 ns | run 13, sign-off |
| hold, every mode and corner | at least 0 | +0.111 ns (fast corner) | run 13, sign-off |
| recovery (slow) and removal (fast) on every reset pin, both modes | at least 0 | met, at least 0.214 ns | run 13, sign-off |
| hand-off port timing, every row | within its budget; `scan_en` hold at least 0.1 ns | every row passes; `scan_en` hold +0.230 ns (fast), was -0.112 ns in 1.0 | run 13, port timing tables |
| ECO on the frozen 1.0 layout | ports, pins, outline, logic, clock tree and placement kept | 1 cell added, 0 moved, removed or resized, 2 nets rerouted | run 13, sign-off frozen check |
| clock insertion delay per domain | at most 2.7 ns | 2.06 ns slow (latest flop, DCLK), 0.90 ns fast | run 13, clock tree report |
| clock skew per domain | at most 0.6 ns | 0.16 ns slow, 0.11 ns fast (CCLK) | run 13, clock tree report |
| symbol rate | 3.0 CCLK cycles a symbol at most | 3.000 (`FIGURE symbol_cycles`) | run 13, bench `test=workload` |
| restart after a CCLK stop | 32 CCLK cycles at most | 12 (`FIGURE restart_cycles`) | run 13, bench `test=clock_stop` and routed netlist |
| gated clock phases in the clock-stop run | at least 45% of the period | 50% in every domain, RTL and routed netlist | run 13, clock-stop gate check |
| static IR drop per rail | at most 3% | 0.070% (115 feed points a net, assumed chip grid) | run 13, sign-off |
| utilization at the floorplan | 56% | 56.5% (frozen outline), 59.9% routed | run 13 |
| outline | about 1.5:1, fixed at RTL freeze | die 1,740.00 x 1,168.02 um, core 1,719.84 x 1,145.34 um | frozen at `e32c5de` |
| size | about 30,000 cells (bar 60,000) | 33,618 synthesized, 40,879 placed, 691,100 um2 of cells | run 13, sign-off |
| SRAM macros | 489,000 um2 at least | 489,464 um2, eight macros | run 13, sign-off |
| DRC and LVS | no violation | 0 markers, LVS clean, with 22,411 decoupling cells | run 13, sign-off |
| routing | no violation, signals on Metal1 to Metal5 | 0 router violations, no signal above Metal5 | run 13, sign-off |
| coverage | 90% of lines and branches | 97.5% lines, 96.9% branches | run 13, sign-off |
| mutants | 85% of all, 70% in control logic | 86.7% (26 of 30), control 95% (19 of 20) | run 13, sign-off |
| scan | full scan, eight chains within their domains | 5,479 flops in 8 chains, shift passes | run 13, scan shift simulation |
| power on the 45 Mbaud workload | (no limit) | 46.7 mW at the typical corner | run 13, sign-off |

Sign-off's figures are in [runs/signoff.csv](runs/signoff.csv), and the run table and the
records of the runs that decided something are in [runs/](runs/README.rst), among them the
ECO's record and the worst paths of release 1.0's layout, which the ECO left as they were. The estimator runs at `LAGS` = 8, which brings the block
nearest its planned size (review finding R9).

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
| `make signoff` | the whole flow to the routed, filled GDS, the full sign-off run of `signoff/maloja_sync.toml` and the project's own checks on the routed netlist and views (scan shift, four-state reset, clock-stop gate phases, clock tree, port timing tables) |
| `make handoff` | the hand-off views of the routed layout, read back by their check: GDS, LEF, netlist, parasitics, constraints of both modes, and Liberty models of both modes at the slow, typical and fast corners |
| `make port-timing` | the port timing tables from the hand-off models, failing on any row outside its budget and on a `scan_en` hold below its margin |
| `make handoff-self-test` | the hand-off check on three broken copies of the views, each of which must fail |

`make` alone builds the GDS, the routed reports and the hand-off views. `make signoff` runs the
sign-off command without `--record`, so its record check compares the build with
`runs/signoff.csv`. The layout stages run on eight threads whatever the machine has, so a
rebuild repeats the same layout, and each stage runs again only when the content of its inputs
changes.

## Release 1.1

Release 1.1 is commit `63e0197`, tagged `v1.1`, with the views of run 13 (built from
commit `8d4bd8a`; the later commits add documents, run records and a CI step, and change
nothing that the build makes). It changes one cell
and two nets of release 1.0: a delay cell between the `scan_en` pin and its buffer tree, which
gives `scan_en` 0.230 ns of hold at the fast corner where 1.0 missed by 0.112 ns. The RTL,
constraints and behaviour are those of 1.0. The sign-off command's release run on run 13's build
(run 14, `--release`) ended `SIGNOFF PASS`. [doc/release_notes.rst](doc/release_notes.rst)
lists the changes, the checksums of the views and the known limitations. The chip's top-level
owner finds the reset and clock-stop timing in
[doc/reset_and_clock_stop.rst](doc/reset_and_clock_stop.rst).

## Release 1.0

Release 1.0 is commit `4204f0a`, tagged `v1.0`, with the views of run 10 (built from commit `3b3d6c3`; the
release commit adds only documents and run records). The sign-off command's release run on
that build (run 11, `--release`) ended `SIGNOFF PASS`. [doc/release_notes.rst](doc/release_notes.rst) lists what the release
contains, the checksums of the views and the known limitations. Its layout still builds: run
13 rebuilt its synthesized netlist, routed DEF and routed netlist byte for byte equal to run
10's, and `make signoff-release-1.0` in the same clone (run 15) ran release 1.0's configuration
on them to `SIGNOFF PASS`, with the record equal to run 10's.

## Open items

[signoff/pending](signoff/pending) is empty. Design review findings G1 (the tracker for frames
without pilots slips at low Es/N0, so carriers below the points that the specification gives
need pilots) and V2 (a verify count of 0 can lock at a false SOF in 16APSK; the overflow case
has such hits at 4 of 64 seeds, and a bench run fails on one of them) remain open in the
design. Five mutants survive the testbench, four of the 30 and one of the 20 in control logic,
each unable to change an output for the reason that the specification gives; the pilot phase
unit test catches the control one. The netlist simulations run without cell delays.
