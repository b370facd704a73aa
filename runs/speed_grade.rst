150 MHz speed grade: release 2.0 at the grade's clocks
======================================================

The grade runs CCLK at 6.667 ns and SCLK at 10.0 ns, with DCLK, PCLK and scan shift as before.
This record holds the analysis made before any change for the grade: release 2.0's routed
layout timed and measured at the grade's clocks (run 23), a trial of the flow from the RTL at the
grade's constraints (run 24), and the bench at the grade's clocks. The specification's speed
grade section draws the plan from it. Once the grade became the main line (release 3.0,
``release3.rst``), its targets had nothing left to copy, so ``make grade`` and
``scripts/speed_grade.py`` were retired; they still run at commit ``129115a``.

What was run
------------

Both runs are ``make grade`` in a fresh clone of commit ``129115a`` with an empty build folder.
The clone first rebuilt release 2.0's layout with ``make route``; its ``synth.v``, ``final.def``
and ``final.v`` came out byte for byte equal to run 21's. ``scripts/speed_grade.py`` then wrote
copies of the commit with the grade's clocks (CCLK 6.667 ns and SCLK 10.0 ns in the functional
constraints and the design description, the scan ports' budgets kept at release 2.0's
nanoseconds, the goals ``period_ns`` at most 6.667 and ``power_mw`` at most 41.4, and the power
workload with ``+sclk_ns=10.0``). Main's own constraints and configuration did not change.

- Run 23 (``grade-release``): in a copy holding release 2.0's routed layout, the sign-off
  command's timing and power checks (``--only timing,power``), every setup path under 1.5 ns at
  the slow corner grouped by class (``scripts/path_classes.tcl`` and ``.py``), the SRAM power
  count, and the hand-off views of the copy with the port tables at the new periods.
- Run 24 (``grade-trial``): in a copy with an empty build folder, the flow from the RTL through
  routing and the routed reports at the grade's constraints, judged the same way.
- ``grade-bench``: the bench's workload and clock-stop runs at CCLK 6.667, SCLK 10.0, DCLK 8.0
  and PCLK 20.0 ns, and the clock-stop gate check on the RTL and on release 2.0's routed
  netlist at the same clocks.

The same analyses were first run by hand in the working tree, on copies of commits ``f6529bf``
and ``c061174``, which hold the same RTL, flow and constraints; their figures equal the clone's.

The path classes read the Liberty views that sign-off reads, the flow platform's, and sign-off's
own slow-corner parasitics, and their worst slack equals sign-off's (+0.147 ns). The layout
stages time with the kit's Liberty views, a later revision, which read the same paths 0.2 to
0.4 ns slower: the interpolator's worst path is -0.125 ns with the kit's views and the same
parasitics, and +0.156 ns with the platform's.

Release 2.0 at the grade (run 23)
---------------------------------

Every timing check passed in both modes at every corner (``SIGNOFF PARTIAL``, nine checks run,
nine passed):

=====================  ===========  ===========  ===========
item                   slow         typical      fast
=====================  ===========  ===========  ===========
setup, func            +0.147 ns    +2.541 ns    +3.362 ns
hold, func             +0.268 ns    +0.227 ns    +0.119 ns
recovery, func         +0.947 ns    +3.106 ns    +4.281 ns
removal, func          +0.769 ns    +0.441 ns    +0.268 ns
hold, shift            +0.268 ns    +0.227 ns    +0.119 ns
removal, shift         +0.433 ns    +0.273 ns    +0.165 ns
=====================  ===========  ===========  ===========

Setup in shift mode has 25.3 ns or more. The clock checks passed with a clock slew of 65 ps and a
port skew of at most 0.209 ns (shift mode), the worst setup of the other clocks is on DCLK's
output FIFO read (+1.90 ns), SCLK's sample input (+3.78 ns) and PCLK's register bus
(+5.82 ns). The worst path and the ones after it are pilot buffer reads.

Setup paths by class, every class under 0.5 ns, from ``build/grade150/classes/
release_signoff.rst`` (written by ``scripts/path_classes.py``; "under 0.3" counts endpoints,
levels are those of the class's worst path):

=================================  =================================  =========  =========  ======  ==========
from                               to                                 endpoints  under 0.3  levels  worst (ns)
=================================  =================================  =========  =========  ======  ==========
u_pilot_phase.u_buffer             u_pilot_phase.u_buffer             192        15         1       +0.147
u_timing_loop.u_interpolator_i     u_timing_loop.u_interpolator_i     18         5          28      +0.156
u_core_sequencer                   u_carrier_loop.u_derotator         77         8          35      +0.184
u_carrier_loop.u_derotator         u_pilot_phase.u_estimator          29         6          35      +0.191
u_carrier_loop.u_derotator         u_pilot_phase.u_field              24         2          34      +0.215
u_frequency_estimator              u_frequency_estimator.u_vectoring  26         4          31      +0.229
u_pilot_phase                      u_pilot_phase                      24         5          32      +0.234
u_core_sequencer                   u_frequency_estimator.g_lag[*]     143        6          34      +0.238
u_core_sequencer                   u_pilot_phase.u_scaler             13         10         34      +0.257
u_frequency_estimator.u_vectoring  u_frequency_estimator.u_vectoring  23         1          39      +0.262
u_pilot_phase.u_interpolator       u_pilot_phase.u_interpolator       13         1          43      +0.262
u_config_cclk                      u_timing_loop.u_filter             41         8          33      +0.267
u_core_sequencer                   u_carrier_loop.u_detector          14         2          33      +0.268
u_core_sequencer                   u_pilot_phase.gen_rotation[*]      67         2          35      +0.269
u_carrier_loop.u_derotator         u_frequency_estimator              7          1          24      +0.271
u_pilot_phase.u_interpolator       u_pilot_phase.u_scaler             15         2          29      +0.274
u_core_sequencer                   u_carrier_loop.u_filter            32         1          35      +0.286
u_core_sequencer                   u_pilot_phase                      79         1          33      +0.292
u_frequency_estimator              u_frequency_estimator.g_lag[*]     25         0          32      +0.306
u_timing_loop.u_interpolator_i     u_timing_loop.u_detector           7          0          28      +0.325
u_pilot_phase.u_estimator          u_pilot_phase.u_estimator          51         0          37      +0.328
u_timing_loop.u_nco                u_timing_loop.u_interpolator_q     19         0          32      +0.377
u_carrier_loop.u_filter            u_carrier_loop.u_filter            29         0          33      +0.388
u_input_fifo.u_sram                u_input_fifo                       32         0          1       +0.462
=================================  =================================  =========  =========  ======  ==========

The classes that the plan named, with the worst path of each (levels count every cell after
the launch, buffers and hold delay cells included; the last three come from sign-off's own
setup reports):

=======================================================  ==========  ======
class                                                    worst (ns)  levels
=======================================================  ==========  ======
pilot buffer reads                                       +0.147      1
timing loop interpolator (I), phase select to on-time    +0.156      28
fine frequency estimator, vectoring CORDIC iteration     +0.262      39
pilot phase estimator, CORDIC iteration                  +0.328      37
NCO to the interpolator, Q and I rails                   +0.377      32
                                                         +0.931      22
correlator                                               +0.978      24
output FIFO read on DCLK                                 +1.908      0
sample input on SCLK (``smp_q[5]`` to its capture flop)  +3.777      22
register bus on PCLK                                     +5.823      30
=======================================================  ==========  ======

What each near class is made of, read from its worst path:

- Pilot buffer reads: the macro clock at 2.009 ns, clock-to-output 5.422 ns, one
  ``sg13g2_buf_1`` of 0.369 ns to the capture flop, whose setup at that slow edge is 0.432 ns;
  the flop's clock arrives at 1.822 ns plus 0.125 ns of reconvergence credit, 0.06 ns before the
  macro's.
- Interpolator (I): from the registered on-time cycle flag, two repair buffers (0.37 ns), then
  26 cells (5.18 ns) of the sample window select, the four tap multiplies and their sum.
- Slot phase to the derotator's first stage: the slot phase flop, eight buffers and inverters
  of its fan-out tree (1.38 ns), then 27 cells of the operand select and the stage's add
  (4.03 ns). The other slot phase classes have 0.09 to 1.03 ns of such buffers.
- Derotator to the pilot phase estimator, to the field sums and to the frequency estimator's
  operand: hold repair cells on the derotator output's shared net (two of 0.51 ns together on
  the first two classes, one of 0.40 ns on the third), then 21 to 32 cells.
- The vectoring CORDIC iteration (39 cells, 5.36 ns) and the pilot interpolator's gain
  accumulator (43 cells, 5.38 ns) have no buffers at all. The first is the iteration count
  taken from the step counter (``cycle - 37``), the barrel shift by it and the 20-bit add or
  subtract; the second the 24-bit add of the gain step and the select of the load.

Every row of the port tables stayed within its budget at the new periods (``port_timing_table.py
--period cclk=6.667 --period sclk=10.0`` on the copy's hand-off models): the sample port's setup
leaves 3.775 ns to the chip at the slow corner (4.886 ns at 11.111 ns), and the rows on DCLK,
PCLK and the scan ports are release 2.0's (``scan_en`` hold +0.334 ns, ``scan_mode`` +0.646 ns).

Power on the workload at the grade's clocks, typical corner:

============================  ===========
figure                        run 23
============================  ===========
total by the check            34.055 mW
internal / switching          22.975 / 11.054 mW
clock / sequential            8.897 / 12.909 mW
combinational / macros        9.866 / 2.383 mW
macros, SRAM count            7.899 mW
total with the SRAM count     39.571 mW
============================  ===========

Both totals meet the grade's 41.4 mW. Release 2.0 at 7.407 ns drew 30.784 and 35.769 mW
(run 20); the 11.1% faster clock accounts for the difference within 0.5%.

Bench at the grade's clocks
---------------------------

The workload run passed with ``symbol_cycles`` 3.000 and the clock-stop run with
``restart_cycles`` 14. The clock-stop gate check passed on the RTL and on the routed netlist:
every gate's shortest high and low phases are half its period (3.333 ns on CCLK and the lag and
fine gates, 5.000 ns on SCLK, 4.000 ns on DCLK). Run by hand at the same clocks, the other nine
runs pass as well. The resets run derives SCLK and PCLK from CCLK (SCLK equal to CCLK, PCLK 2.7
CCLK periods); given 10.0 and 20.0 ns it outlasts its watchdog, and at its own clocks with CCLK
at 6.667 ns it passes.

All twelve runs at the default periods printed the same lines after the bench change (commit
``c061174``) as before it, apart from the simulator's own lines (the ``$finish`` line number
and the run times). Each run was simulated from a build of the bench before and after:

================================================  ==========================  ==========================  ==========================
run                                               before, default periods     after, default periods      after, grade's clocks
================================================  ==========================  ==========================  ==========================
``workload``                                      PASS, symbol_cycles 3.000   PASS, symbol_cycles 3.000   PASS, symbol_cycles 3.000
``clock_stop``                                    PASS, restart_cycles 12     PASS, restart_cycles 12     PASS, restart_cycles 14
``resets``                                        PASS                        PASS                        FAIL (watchdog), see above
the other nine                                    PASS                        PASS                        PASS
================================================  ==========================  ==========================  ==========================

Trial at the grade's constraints (run 24)
-----------------------------------------

The flow ran unchanged on the RTL of release 2.0 with the grade's constraints. The flow's own
routed report gives CCLK +0.352 ns with the kit's views. Sign-off's timing checks all passed:
setup +0.542 ns (an input FIFO read), hold +0.113 ns at the fast corner in both modes, recovery
+1.476 ns and removal +0.272 ns (functional mode; +0.216 ns in shift mode). No class has less
than 0.54 ns. It has 34,147 synthesized cells (33,750 in release 2.0) and 41,311 placed ones
besides the macros (40,708), and draws 34.259 mW by the check and 39.775 mW with the SRAM count.

Each near class of run 23 against the trial, from ``build/grade150/classes/against_trial.rst``
(written by ``scripts/path_classes.py --against``):

=================================  =================================  ======  ==========  ============  =========
from                               to                                 levels  worst (ns)  against (ns)  gain (ns)
=================================  =================================  ======  ==========  ============  =========
u_pilot_phase.u_buffer             u_pilot_phase.u_buffer             1       +0.147      +0.593        +0.447
u_timing_loop.u_interpolator_i     u_timing_loop.u_interpolator_i     28      +0.156      +0.920        +0.764
u_core_sequencer                   u_carrier_loop.u_derotator         35      +0.184      +0.813        +0.629
u_carrier_loop.u_derotator         u_pilot_phase.u_estimator          35      +0.191      +0.711        +0.520
u_carrier_loop.u_derotator         u_pilot_phase.u_field              34      +0.215      +0.766        +0.551
u_frequency_estimator              u_frequency_estimator.u_vectoring  31      +0.229      +1.318        +1.089
u_pilot_phase                      u_pilot_phase                      32      +0.234      +0.749        +0.515
u_core_sequencer                   u_frequency_estimator.g_lag[*]     34      +0.238      +0.795        +0.557
u_core_sequencer                   u_pilot_phase.u_scaler             34      +0.257      +0.801        +0.544
u_frequency_estimator.u_vectoring  u_frequency_estimator.u_vectoring  39      +0.262      +0.814        +0.553
u_pilot_phase.u_interpolator       u_pilot_phase.u_interpolator       43      +0.262      +0.759        +0.497
u_config_cclk                      u_timing_loop.u_filter             33      +0.267      +0.828        +0.561
u_core_sequencer                   u_carrier_loop.u_detector          33      +0.268      +0.852        +0.584
u_core_sequencer                   u_pilot_phase.gen_rotation[*]      35      +0.269      +0.707        +0.438
u_carrier_loop.u_derotator         u_frequency_estimator              24      +0.271      +0.695        +0.425
u_pilot_phase.u_interpolator       u_pilot_phase.u_scaler             29      +0.274      +0.838        +0.565
u_core_sequencer                   u_carrier_loop.u_filter            35      +0.286      +0.754        +0.468
u_core_sequencer                   u_pilot_phase                      33      +0.292      +0.748        +0.456
=================================  =================================  ======  ==========  ============  =========

At the pilot buffer reads the trial's repair put an ``sg13g2_buf_8`` at the macro's output
(0.127 ns in place of 0.369 ns), and the sharper edge lowered the capture flop's setup to
0.314 ns. The trial was judged by timing and power only: its DRC, LVS and the other checks were
not run, and its layout is not kept.

Planned measures
----------------

The first measure is to build the grade at its constraints, as the trial did. The reserve
measures at each cause, with their expected gains, and the reason why none of them is an
architecture change, are in the specification's speed grade section.
