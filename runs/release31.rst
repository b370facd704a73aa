Release 3.1: the header check as an ECO on release 3.0
=======================================================

Release 3.1 closes design review V2 with the frame synchronizer's header check (the false-lock
analysis gives the choice and its figures). It is built as a late fix to a signed-off block is
built: release 3.0's RTL, constraints and flow stay as they are, and ``make`` still rebuilds
release 3.0's routed database byte for byte. The RTL, model, unit test, bench and case changes
are the patches of ``eco/series``, which ``make eco2-source`` applies to a copy of the project in
``build/eco2/source``, and ``make eco2`` takes the change into a copy of release 3.0's routed
database in stages of its own.

Functional patch
----------------

The patched RTL is synthesized with release 3.0's script and constraints (34,987 cells against
34,147). ``scripts/functional_eco.py`` then compares every register's next state, reset and
clock-gate enable between the two synthesized netlists, on structure first and then by
simulation and SAT sweeping, with the leaves named by register, port and macro pin, since the
netlists' internal names differ::

   registers: 5536 in the patched netlist, 52 new, 29 with a new next state, 16 with a new
   enable (2 clock gates), 0 macro pins with new logic

The 29 are the frame synchronizer's decision registers, ``frame_count`` and ``frame_locked``.
The edit list puts the new cones' gates into release 3.0's routed database, reusing nets of the
routed netlist that are proved equal, with the registers keeping their names, and sweeps the
gates that then drive nothing. The 52 new flip-flops are scan flops. Each new clock gate takes
the clock and scan enable of a frame synchronizer gate, so the flops hang on the unit's own
gated branch, and drives them through an ``sg13g2_buf_8`` placed at the middle of its flops. Each
new flop takes the reset and scan enable of a neighbouring frame synchronizer flop and is
spliced into that flop's CCLK chain behind it, and the chain file of the scan shift check is
written with them::

   eco2: patch, 610 cells added (52 flops, 7 clock gates), 83 removed, 70 inputs rewired, 858 nets changed
   eco2: place, 610 cells placed 80.5 um from their first targets on average, 800 cells after repair, 1035 fill cells removed
   eco2: route, 1108 nets routed again, 0 router violations
   eco2: repair, 140 cells added, 0 resized, 0 removed, 307 nets routed again, 0 router violations

The new cells start at the mean position of the pins they connect, and the placers move them
while every release cell is locked. The routes' parasitics of both corners then drive setup and
hold repair in both modes, again with the release cells locked, and an incremental route and
fill close the layout. The flow's own figures after repair are +0.350 ns of setup at the slow
corner (release 3.0: +0.352 ns) and +0.105 ns of hold at the fast corner in both modes.

The first layout met every timing check but the clock slew: the new clock gates drove their
flops directly, and the typical corner read 403 ps at ``pair_re[7]`` against a limit of 150 ps.
With a buffer after each gate, placed with the gate at the middle of its flops, the worst clock
slew fell to 111 ps.

Size of the ECO
---------------

``make eco2`` writes ``build/eco2/eco_size.txt`` against release 3.0's routed DEF:

.. list-table::
   :header-rows: 1

   * - what
     - logic cells
     - fill and decoupling cells
   * - added
     - 940
     - 619
   * - removed
     - 83
     - 1,178
   * - resized
     - 0
     - 0
   * - moved
     - 0
     - 0

1,517 of 42,568 nets have new pins or wires, and 83 nets are gone. The sign-off command's frozen
check counts 905 cells added, 83 removed, none resized or moved, and 1,514 nets rerouted on the
first layout; the record run's figures are in the run table.

The patch itself needs 610 cells, before repair: 52 scan flops (``sg13g2_sdfrbpq_1``), 7 clock
gates (``sg13g2_slgcp_1``) and 7 ``sg13g2_buf_8``, and 544 gates, chiefly ``o21ai_1`` (70),
``inv_1`` (73), ``nor2_1`` (67), ``xnor2_1`` (58), ``a21oi_1`` (52), ``nand2_1`` (47),
``a22oi_1`` (45), ``xor2_1`` (18), ``nor3_1`` (17), ``nand2b_1`` (15) and ``a221oi_1`` (14).
Repair added 140 hold buffers, mostly ``buf_1``. A spare cell set for a metal-only change of
this size would need about 60 scan flops, 8 clock gates and 8 clock buffers, and about 600 two-
and three-input gates in these proportions.

V2's failing cases
------------------

The bench of the patched copy continues the overflow run and the SCLK and CCLK soft reset runs,
each after a chip reset, on the V2 cases made without the case generator's false-SOF screen.
Each break is placed at a sample of the case so that the search after it starts after a true SOF
and before the slot where the data reaches the threshold, as the model's metric trace gives it.
The runs were built and run on release 3.0's RTL and on release 3.1's RTL with the patched
bench, at the grade's clocks:

.. list-table::
   :header-rows: 1

   * - case (run, break at sample)
     - false slot (metric)
     - release 3.0
     - release 3.1
   * - overflow_56 (overflow, 16,550)
     - 8,964 (326)
     - lock at sample 17,947, FAIL at output symbol 13,064 (525 wrong)
     - verify at 17,947, search at 18,073, lock at 25,719
   * - overflow_11 (overflow, 44,000, repeated)
     - 24,684 (324)
     - lock at 49,391, FAIL at 37,820 (545 wrong)
     - verify at 49,391, search at 49,516, lock at 8,875 of the repeat
   * - overflow_14 (SCLK, 43,000, repeated)
     - 22,329 (328)
     - lock at 44,675, FAIL at 43,621 (527 wrong)
     - verify at 44,675, search at 44,807, lock at 450 of the repeat
   * - resets_17 (SCLK, 34,200, repeated)
     - 17,508 (337)
     - lock at 35,038, FAIL at 63,237 (539 wrong)
     - verify at 35,038, search at 35,167, lock at 450 of the repeat
   * - resets_20 (SCLK, 11,000)
     - 7,085 (320)
     - lock at 14,195, FAIL at 72,801 (542 wrong)
     - verify at 14,189, search at 14,319, lock at 17,296
   * - overflow_4 (CCLK, 350)
     - 661 (325)
     - lock at 1,343, FAIL at 28,542 (535 wrong)
     - verify at 1,343, search at 1,472, lock at 8,875
   * - resets_21 (CCLK, 21,000)
     - 12,641 (325)
     - lock at 25,301, FAIL at 63,671 (542 wrong)
     - verify at 25,301, search at 25,430, lock at 25,721

Each failure on release 3.0 is a false frame ("frame at output symbol ... matches no transmitted
frame"), not a model mismatch or the watchdog, and the first parts of the three runs and the
other nine runs pass there. "Repeated" marks a case whose false slot lies too near its end for a
bridged frame to come out, so the front end offers its first 30,000 samples again after the last
one, without a reset. From release 3.0::

   case overflow_56: ...
   break at sample 16550, output symbol 12818
   sync state 0 at sample 17609
   sync state 2 at sample 17947
   ERROR overflow at 1222.535 us: frame at output symbol 13064 matches no transmitted frame (525 wrong)

and from release 3.1::

   sync state 1 at sample 17947
   sync state 0 at sample 18073
   sync state 1 at sample 25593
   sync state 2 at sample 25719
   frame at output symbol 13064: transmitted symbol 16848, 4212 symbols, 1 decisions wrong

The run that V2 recorded, ``overflow`` on the overflow case of seed 56 at bench seed 45, passes
on release 3.0 at the grade's clocks, since its search then falls elsewhere, and fails only at
release 2.0's clocks. The placed break above replaces it. Sign-off's design check allows twelve
runs, so the V2 cases ride on three existing runs (``+then``) rather than runs of their own, and
the twelve runs took about 42 s on the machine of run 29 against 27 s on the main line, and take
29 s on the machine of runs 30 to 32.

Sign-off
--------

Run 29 is ``signoff run signoff/maloja_sync_eco2.toml --record`` on the ECO's build in the
working tree of commit ``522e4b8`` (the ECO's inputs are those of the release commit), on 14
jobs: ``SIGNOFF PASS``, 30 checks, in 43 minutes::

   PASS  bench        18 of 18 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  slack        42 of 42 items passed, 310 s
   PASS  frozen       7 of 7 items passed, 360 s
           note: placement: frozen.except allows 83 changes
           note: clock_tree: frozen.except allows 66 changes
   PASS  gatesim      24 of 24 items passed, 1047 s
   PASS  mutants      2 of 2 items passed, 1379 s
   PASS  drc          3 of 3 items passed, 2556 s
   SIGNOFF PASS maloja_sync_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

An earlier start of the same run was stopped after its bench failed on missing case files:
a ``make`` of the ECO's own checks, started beside it, made the patched copy afresh after a
change to a make include and so removed the copy's generated cases in the middle of the run.
Since then the copy is made afresh only when a file that it is used for changes, and its cases
are kept beside it and copied in with its design description.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 25)
     - release 3.1 (run 29)
   * - setup slack, CCLK, slow corner
     - +0.542 ns
     - +0.541 ns
   * - hold slack, fast corner, both modes
     - +0.113 ns
     - +0.127 ns
   * - recovery, slow corner
     - +1.476 ns
     - +1.217 ns
   * - removal, fast corner, func / shift
     - +0.272 / +0.216 ns
     - +0.276 / +0.212 ns
   * - setup slack, shift, slow corner
     - +25.0 ns
     - +23.4 ns
   * - power, sign-off check / SRAMs counted
     - 34.26 / 39.78 mW
     - 34.44 / 39.96 mW
   * - synthesized / placed cells
     - 34,139 / 41,311
     - 34,979 / 42,168
   * - cell area
     - 696,915 um2
     - 707,591 um2
   * - utilization, routed
     - 60.2%
     - 60.8%
   * - clock skew, CCLK, slow (clock tree report)
     - 0.187 ns
     - 0.212 ns
   * - worst clock slew, typical corner
     - not recorded
     - 111 ps (limit 150)
   * - static drop, worst rail
     - 0.100%
     - 0.101%
   * - coverage, lines / branches
     - 97.5 / 96.9%
     - 97.6 / 97.0%
   * - mutants, all / control
     - 86.7 / 95%
     - 86.7 / 90%
   * - scan flops in 8 chains
     - 5,484
     - 5,536
   * - ``scan_en`` hold left, fast / sample port setup left, slow
     - 0.279 / 3.815 ns
     - 0.276 / 3.806 ns

The project's own checks on the ECO's build (``make eco2-own-checks`` and ``make
eco2-timed-sim``) all passed: scan shift through 8 chains with 5,536 flops, the four-state reset
on the patched RTL and the ECO's netlist, the clock-stop gate phases at 50% on both (restart 14
cycles), the clock tree report (skew at most 0.212 ns, insertion at most 2.247 ns mean), every
port table row, the SRAM count (39.96 mW against 41.4 mW) and the frame synchronizer unit test
(199,670 slots equal to the model). The timed simulation on the ECO's netlist passed at both
corners: restart 13 and 14 cycles, shortest gated phase 46.9% (slow) and 48.9% (fast), and every
timing check violation at a synchronizer's first stage or just after the reset's assertion (471
and 251), as for release 3.0.

The mutant draw changed with the RTL. In run 29 the whole draw caught 26 of 30, as for release
3.0, and the control draw 18 of 20 (90%) against release 3.0's 19 (95%), which misses the target
of not falling below release 3.0. No survivor is in the new logic, and two were new:

- Whole draw, number 17: the CCLK configuration transfer's landing enable held at 1, so a set
  lands at any cycle rather than at the end of a slot. In the resets run's landing sweep the set
  that makes lock impossible (threshold 65,535, verify count 0) can then land between the slot's
  SOF decision, in phase 1, and the edge that stores the header check's bound, at the slot's
  end, so an SOF found on the old threshold is checked on the new one. The check fails and the
  state goes back to search 64 slots later. Run 29's sweep kept the highest state over 100 slots,
  saw verify, as after a landing past the SOF slot, and passed. Commit ``b6f452e`` makes the sweep
  fail when the state returns to search within those slots. With the patched bench the resets
  run passes on the patched RTL, and fails on a copy of it with ``config_land_enable`` tied to 1,
  which is the same change::

     ERROR resets at 952.618 us: search again within the header check with the stop at offset 458: the SOF was found on the old threshold and checked on the new one
     ERROR resets at 967.919 us: search again within the header check with the stop at offset 459: the SOF was found on the old threshold and checked on the new one
     landing sweep: 14 searches, the set lands before the SOF slot up to stop offset 457, after it from 458

  In run 31 the mutant check catches it: 27 of 30.
- Control draw, number 113: ``pilot_phase.sv`` line 215's slot-phase condition inverted in the
  logic of ``pp_valid``, so the flag loads at the edges that end phases 0 and 1 and holds through
  phase 2. The last rotator's flags change only at the edge that ends phase 2, so each load takes
  the flag of the same symbol as release 3.0's load at that edge, and the symbol writer, the
  flag's only reader, reads it only in the cycle after the slot's end, when both hold that value.
  No output can change (reasoned from the RTL, see the specification's verification section; the
  sign-off command did not prove it), so the control score stays at 18 of 20.

The control survivor of release 3.0, the pilot phase divider's quotient update held at 1,
survives again for the reason that the specification gives.

Release builds
--------------

The machine of run 29 was replaced before the release builds, so they began with nothing built.
Run 30 is ``make signoff`` in a fresh clone of commit ``17b7659`` with an empty build folder and
``SIGNOFF_JOBS=14``. It rebuilt release 3.0's layout byte for byte as run 26 (synthesized netlist,
routed DEF and netlist, and every hand-off view but the GDS, whose header holds the time of its
merge), signed it off, ran the own checks on it, built the ECO on it and signed that off, with
the own checks on the ECO's netlist and views. Both configurations ended ``SIGNOFF PASS``, with
the record check of each equal to ``runs/signoff.csv``, and every own check passed::

   SIGNOFF PASS maloja_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maloja_sync_eco2: 31 passed; not applicable: rebuilt, levels, faults

A first start of run 30, on the machine before, was cut off by a machine stop during release
3.0's sign-off run and is not counted.

Run 31 is the same in a fresh clone of commit ``b6f452e``, which adds the landing sweep's new
check to the copy's bench and changes nothing that the layout is made from. The synthesized
netlists, routed DEFs, netlists and parasitics of both releases came out byte for byte run 30's,
and so did every hand-off view but the GDS, whose geometry compared equal (KLayout's layout
comparison, which reports a difference between release 3.0's GDS and the ECO's). It took 68
minutes on 15 cores. From its log::

   figures: bench_symbol_cycles=3 bench_restart_cycles=14 synth_cells=34979 die_area_um2=2.0324e+06 core_area_um2=1.9698e+06 cell_area_um2=7.0759e+05 wire_length_um=1.9598e+06 power_mw=34.444 period_ns=6.667 setup_slack_ns=0.54138 hold_slack_ns=0.1271 timed_endpoints=35013 exceptions=10 excepted_endpoints=458 max_delays_ns=5
   SIGNOFF PASS maloja_sync_eco2: 31 passed; not applicable: rebuilt, levels, faults
   scan shift: PASS, 8 chains, 5536 flops
   clock-stop gates: PASS
   CCLK   slow      4974        2.115        2.218        2.006     0.212  pass
   port timing: every row within its budget
   block: check 34.444 mW, corrected 39.960 mW, goal 41.4 mW
   sram power: PASS
   PASS: 199670 slots equal to the model, 12 valid frames

Its mutant check caught 27 of the 30 mutants and 18 of the 20 in control logic. Run 32 is
``signoff run signoff/maloja_sync_eco2.toml -j 14 --release`` on run 31's ECO build. It took 17 minutes and ended ``SIGNOFF PASS`` with the release bars, nothing open and the
record equal to run 29's::

   PASS  frozen       7 of 7 items passed, 205 s
           note: placement: frozen.except allows 83 changes
           note: clock_tree: frozen.except allows 66 changes
   PASS  gatesim      24 of 24 items passed, 731 s
   PASS  drc          3 of 3 items passed, 802 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 924 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maloja_sync_eco2: 31 passed; not applicable: rebuilt, levels, faults

The release run's deck check left out the kit's extra rules, as its note says; run 31's deck
check gave no such note (1,692 s, 0 markers). The sign-off command checked density in no run of
either release, as its note says.

Three of release 3.1's own targets are missed: at QPSK -2.35 dB a verify count of 0 still locks
falsely and the header check takes fewer true SOFs than release 3.0's correlator (the false-lock
analysis record), and the control mutant score is below release 3.0's (above). They stand in
``signoff/pending`` with their best figures and causes, as rows of the project's own, which the
sign-off command does not judge, and release 3.1 is not signed off for them. Run 33 is the release run again on run 31's ECO build, from the commit that adds those rows:
it took 18 minutes and ended ``SIGNOFF PASS maloja_sync_eco2: 31 passed; not applicable:
rebuilt, levels, faults``, the same as run 32.

``make eco2-timed-sim`` on run 31's ECO build, beside run 32, passed at both corners, with the
same figures as on run 29's build::

   slow: PASS (build/timed_sim_eco2/slow/run.log)
     bench: BENCH PASS, restart_cycles 13
     shortest gated phase 46.9% of the period (FINE), GATE PHASES PASS
     timing checks: 471 violations, 448 crossing, 23 reset assertion, 0 other
   fast: PASS (build/timed_sim_eco2/fast/run.log)
     bench: BENCH PASS, restart_cycles 14
     shortest gated phase 48.9% of the period (FINE), GATE PHASES PASS
     timing checks: 251 violations, 160 crossing, 91 reset assertion, 0 other

Weaknesses and what was not checked
-----------------------------------

- The false hits are marginal (metrics of 320 to 337 against 320), so whether a placed search
  locks there on release 3.0 depends on timing: run alone over bench seeds 1 to 12, five
  placements catch the fault at every seed, resets_17 at 11 and overflow_56 at 9. Release 3.1
  passed all 84 runs.
- The placements are tuned to today's bench and cases. At release 3.1's tag no check failed if a
  placed search stopped meeting its false slot. Since then the ECO configuration has three
  faults that plant release 3.0's frame synchronizer into the copy
  (``tests/faults/release30_frame_sync.patch``) and expect the overflow, SCLK soft reset and
  CCLK soft reset runs to fail; run alone (``--only faults``) the check caught all three, with
  every one of the seven cases at a false frame, and in run 34, ``make signoff-eco2`` on commit ``bb4863e``, the whole ECO
  configuration ended ``SIGNOFF PASS maloja_sync_eco2: 32 passed; not applicable: rebuilt,
  levels`` with ``PASS faults 3 of 3 items passed``, and every own check passed. A
  run with two or three of the cases fails when any of them does, so the guard is per run.
- resets_20's first frame after relock on release 3.1 has 9 wrong decisions of 4,212, close to
  the bench's allowance; without its second break it fails at about half the bench seeds. This
  comes from the loops settling after a relock, not from the fix.
- With a verify count of 0 the carrier loop takes a step from the SOF of every frame whose check
  then fails (design review H3). No run measures it.
