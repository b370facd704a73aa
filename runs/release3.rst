Release 3.0: the 150 MHz grade built and signed off
===================================================

Release 3.0 is release 2.0's RTL built by the whole flow at the grade's clocks, CCLK at
6.667 ns and SCLK at 10.0 ns. Commit ``bf1cf89`` changed the functional constraints, the
design description (both periods, and ``+sclk_ns=10.0`` on every bench run that does not derive
SCLK from CCLK), and the sign-off configuration's goals (``period_ns`` at most 6.667 and
``power_mw`` at most 41.4). The scan ports' budgets stay at release 2.0's nanoseconds. The RTL,
floorplan, pins, macro placement, clock tree settings and every flow setting are release 2.0's.

Run 25: the build and the recorded sign-off run
-----------------------------------------------

The flow took 6 minutes from synthesis to the hand-off views in the working tree of commit
``3c621a0``. Its synthesized netlist, routed DEF, routed netlist, database and slow parasitics
came out byte for byte equal to those of the trial of the speed grade analysis (run 24), which
had run the same flow on the same RTL at the same constraints in a copy of the project. The
flow's own figures are therefore run 24's: setup +0.352 ns on CCLK at the slow corner with the
kit's Liberty views, hold +0.105 ns, one edge one track over its derated capacity after the
first global route (a vertical edge at 972 um, 727 um in the middle of the core, with the real
tracks free), and no violation after detailed routing.

``signoff run signoff/maloja_sync.toml -j 8 --record`` on that build took 55 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1038 s
   PASS  power        6 of 6 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  mutants      2 of 2 items passed, 2466 s
   PASS  drc          3 of 3 items passed, 3284 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS maloja_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` took its figures (commit ``ce819fa``). The project's own checks passed on
the routed netlist and views of the same build: scan shift through all eight chains (5,484
flops), the four-state reset, the clock-stop gate check on the RTL and the routed netlist at
the grade's clocks (every gated phase 50%, ``restart_cycles`` 14), the clock tree report, the
port timing tables at the new periods and the SRAM power count (39.776 mW against 41.4 mW).
``make bench`` passed all twelve runs at the grade's clocks, with ``symbol_cycles`` 3.000. The
hand-off self-test failed on each broken copy as it must.

======================================  ===================  ===================
figure, sign-off at the slow corner     release 2.0 (run 20)  release 3.0 (run 25)
======================================  ===================  ===================
CCLK period                             7.407 ns             6.667 ns
setup, CCLK                             +0.887 ns            +0.542 ns
setup, SCLK (sample input)              +4.889 ns            +3.804 ns
setup, DCLK (``sym_ready`` input)       +1.901 ns            +1.852 ns
setup, PCLK (register bus)              +5.823 ns            +5.512 ns
recovery                                +1.687 ns            +1.476 ns
hold, fast corner, both modes           +0.119 ns            +0.113 ns
removal, fast corner, func / shift      +0.268 / +0.165 ns   +0.272 / +0.216 ns
======================================  ===================  ===================

The setup figures of SCLK, DCLK and PCLK are the worst path of each clock in the path class
report (``make path-classes`` with a bound of 10 ns), which reads sign-off's parasitics and the
flow platform's Liberty views as sign-off does. Release 2.0's come from the same report on its
layout (the speed grade analysis's copy of run 21's build) at its own constraints, where CCLK
reads +0.887 ns as sign-off did.

The routed DEF has the same die, the same 147 pins with their shapes and the same eight macro
placements as release 2.0's (``make compare-floorplan`` against the routed DEF of the analysis's
copy of release 2.0, sha256 ``367e3a61...``), and the floorplan check passed in CI.

Path classes against runs 23 and 24
-----------------------------------

Every class of release 3.0 equals run 24's to the picosecond, since the layouts are the same.
Against release 2.0's layout at the grade's clocks (run 23), each of the 18 classes that had
less than 0.3 ns gained 0.43 to 1.09 ns:

=====================================================  ======  ==========  ==========  ========
class, from launch to capture                          levels  run 23      run 25      gain
=====================================================  ======  ==========  ==========  ========
pilot buffer SRAM read to its capture register         1       +0.147 ns   +0.593 ns   +0.447
timing loop interpolator (I) phase select to its sum   28      +0.156 ns   +0.920 ns   +0.764
slot phase to the carrier derotator                    35      +0.184 ns   +0.813 ns   +0.629
carrier derotator to the pilot phase estimator         35      +0.191 ns   +0.711 ns   +0.520
carrier derotator to the pilot field sums              34      +0.215 ns   +0.766 ns   +0.551
frequency estimator operand to its vectoring CORDIC    31      +0.229 ns   +1.318 ns   +1.089
pilot phase tracker check to its phase                 32      +0.234 ns   +0.749 ns   +0.515
slot phase to the estimator's lag rings                34      +0.238 ns   +0.795 ns   +0.557
slot phase to the pilot phase scaler                   34      +0.257 ns   +0.801 ns   +0.544
fine frequency vectoring CORDIC iteration              39      +0.262 ns   +0.814 ns   +0.553
pilot phase interpolator's gain accumulator            43      +0.262 ns   +0.759 ns   +0.497
timing gain to the timing loop filter                  33      +0.267 ns   +0.828 ns   +0.561
slot phase to the carrier phase detector               33      +0.268 ns   +0.852 ns   +0.584
slot phase to the pilot phase rotators                 35      +0.269 ns   +0.707 ns   +0.438
carrier derotator to the frequency estimator operand   24      +0.271 ns   +0.695 ns   +0.425
pilot phase interpolator to the scaler                 29      +0.274 ns   +0.838 ns   +0.565
slot phase to the carrier loop filter                  35      +0.286 ns   +0.754 ns   +0.468
slot phase to the pilot phase products                 33      +0.292 ns   +0.748 ns   +0.456
=====================================================  ======  ==========  ==========  ========

The levels are run 23's. No class of release 3.0 is under 0.54 ns. The nearest are:

- The SRAM reads, the input FIFO's (+0.540 ns) and the pilot buffer's (+0.593 ns). The macro's
  clock-to-output is 5.4 ns at the slow corner, so a read leaves about 0.6 ns for one buffer and
  the capture register's setup. The repair sized that buffer for the shorter period, and little
  else can move on these paths short of an earlier macro clock, one of the reserve measures.
- Core logic of 22 to 35 levels from +0.695 ns to +0.85 ns: the carrier derotator into the
  frequency estimator's operand, the pilot phase rotators, estimator and field sums, and seven
  classes that start at the slot phase register, whose fan-out tree still adds buffers to
  them. Synthesis mapped and the repair sized these for 6.667 ns, which gave the gains above.

The worst setup path of the build is the input FIFO's read (``u_input_fifo.u_sram.u_macro/B_DOUT[31]``
to ``u_input_fifo.read_data[31]``), +0.542 ns in sign-off and +0.540 ns in the class report.

Run 26 and run 27
-----------------

Run 26 was ``make signoff`` in a fresh clone of commit ``ce819fa`` with an empty build folder.
It took 59 minutes. Its synthesized netlist, routed DEF, database, routed netlist and the three
corners' parasitics came out byte for byte equal to run 25's build (``final.def``
``a5a1502e...``, ``final.v`` ``d837c317...``), and so did every hand-off view but the GDS,
whose geometry compared equal (KLayout's layout comparison, which reports a difference
against release 2.0's GDS). The sign-off run ended with the record equal to run 25's, and the
project's own checks passed, with the same figures as on run 25's build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3254 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maloja_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan shift: PASS, 8 chains, 5484 flops
   clock-stop gates: PASS
   port timing: every row within its budget
   block: check 34.260 mW, corrected 39.776 mW, goal 41.4 mW
   sram power: PASS

Run 27 was ``signoff run signoff/maloja_sync.toml --release`` on run 26's build.
It took 31 minutes and ended ``SIGNOFF PASS`` with the release bars, nothing open and the record
equal to run 25's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1483 s
   PASS  mutants      2 of 2 items passed, 1755 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maloja_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 28: release 2.0 rebuilt
---------------------------

Run 28 was ``make signoff`` in a fresh clone of the tag ``v2.0`` (commit ``2ceac21``) with an
empty build folder, to show that release 2.0 still builds from its commit with its own
configuration. It took 50 minutes. The routed DEF (``367e3a61...``) and netlist
(``8c17d981...``) came out byte for byte run 21's, and the project's own checks passed. The
sign-off run failed on one check:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 1 s
           fail files: 1 of 74 locked files are missing or changed: tb/maloja_sync_tb.sv
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL maloja_sync (not signed off): 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults

The locked testbench is now release 3.0's, which takes each clock's period as a run-time
setting, and the lock check compares a project with the lock of today. Every other check
passed, with the record equal to run 20's, so release 2.0's build and figures stand as
released.

What was not run
----------------

The timed simulation (``timed_simulation.rst``) covers the clock-stop run only. The clock
gates' unit test under random stops and the four-state reset simulation run at release 2.0's
periods, which neither depends on, since both run without delays. The flow's own timing at the
kit's Liberty views is 0.19 ns worse than sign-off's on CCLK and was not judged against any
limit.
