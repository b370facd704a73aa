Power measures on the layout
============================

Run 16 took the three measures of the power analysis (``power_analysis.rst``) through the
whole flow: the commits up to ``1fcc155`` (RTL last changed at ``cd458f5``), synthesis to the
routed ECO stage in 4.5 minutes, and the sign-off power check alone on that layout
(``signoff run signoff/maloja_sync.toml --only power``). The flow scripts were still those of
release 1.1, without ``scan_en``'s delay cell. The check gave 32.79 mW on the workload, against
46.65 mW for release 1.1 and a goal of 37.3 mW:

.. code-block:: text

   PASS  power        6 of 6 items passed, 280 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=32.786

The same script as in the analysis split both runs, so each measure's saving is read from
the units and classes that it touches.

==================  ==========  ======  =======
class (mW)          release 1.1  run 16  change
==================  ==========  ======  =======
flops, every cycle       15.08    5.62    -9.46
flops, gated              6.50    7.48    +0.98
clock gates               1.80    1.97    +0.17
clock buffers             8.87    6.69    -2.18
combinational            10.29    8.88    -1.40
SRAMs                     4.11    2.13    -1.98
total                    46.65   32.79   -13.87
==================  ==========  ======  =======

=================================  ========  ========  ============================
measure                            expected  measured  where
=================================  ========  ========  ============================
lag gate of the estimator          -10.5     -9.45     flops -6.47, clock buffers
                                                       -1.80, logic -1.12
correlator window                  -2.0      -2.49     flops -1.98, clock buffers
                                                       -0.41, logic -0.33, gates
                                                       +0.22
idle pilot buffer strips           -0.2      -1.98     SRAMs, see below
=================================  ========  ========  ============================

The estimator's lag clock passed 444 edges in the bench's clock-stop run and 1.7% of the
workload's core cycles. Its flops clocked in every cycle fell from 720 to none, and the core
domain now has 678 such flops, against 1,722. The correlator's window is gated now, so its
flops moved from "every cycle" to "gated" at a third of the rate. The estimator's logic fell
by less than expected (1.12 of 2.67 mW), because its history multiplexers still follow the
slot phase in every cycle.

The SRAM figure fell by far more than the idle edges cost. The check takes the macro's
energy per edge from the state of its enables, and it weighs each state by the product of
the enables' duties, as if they were independent. Until release 1.1 the read enable was the
inverse of the write enable, and those products came out near the truth by chance (0.40 mW a
strip, against 0.38 mW from the accesses). With both enables now low outside an access, the
products put almost no weight on the access states. Counted from the activity instead, each
strip makes 6.4 million reads and as many writes a second, at 26.0 and 33.4 pJ, which is
2.29 mW for the six strips where the check reads 0.63 mW. The block's power is therefore
about 34.4 mW, 12.2 mW below release 1.1 and still 2.9 mW below the goal. The idle edges
that the change removes were worth about 0.2 mW, as estimated.

The other units moved by less than 0.15 mW each, through the new clock tree. Setup at the
slow corner was +0.554 ns in the flow's report of the routed layout, against +0.873 ns in
release 1.1, and hold +0.102 ns at the fast corner. The placed netlist is equivalent to the RTL
(``make equivalence``, 34 s), and
the locked bench, coverage and mutant checks passed on the RTL (``--only
lock,design,bench,coverage,mutants``, the same five survivors as in release 1.1).
