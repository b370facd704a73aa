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
energy per clock edge from the state of its three enables, and it weighs each state by the
product of the enables' duties, as if they were independent. Our enables are not: the FIFO
macros' memory and write enables are one net, and from this change on a strip's read or write
enable is high only in an access. ``scripts/sram_power.py`` repeats the check's weighting to
find what it counted, counts each access from the duty of its enable, and corrects the check's
total by the difference. On release 1.1 it refuses, because the strips' read enable was high
outside an access there. By hand, with the strips' one read and one write a slot, the check
read release 1.1's strips 0.4 mW low and its FIFOs 2.8 mW low, so release 1.1 drew about
49.9 mW. On run 16's layout the macros draw 7.11 mW, where the check reads 2.13 mW (the input
FIFO 2.44 against 1.04, the output FIFO 1.76 against 0.45, the strips 2.91 against 0.63). The
block was therefore at about 37.8 mW, 0.5 mW over the goal, although the check's own figure met
it with 4.5 mW to spare. The idle edges that the change removes were worth about 0.2 mW, as
estimated.

A fourth measure
----------------

The largest group of flops left was the frame synchronizer's symbol delay line: 720 flops that
shifted at the end of every slot (2.13 mW), although one word enters and one leaves. It is now
a ring of 30 words with a pointer. Only the word at the pointer loads in a slot, and in phase 0
a tap register takes the word that was written 30 slots before, which the output register
takes at the end of the slot exactly as it took the end of the shift register. On a layout of
its own (run 19, commit ``5b2be4a``, power check only) the check read 31.29 mW, 1.51 mW less
(frame sync -1.85 mW: gated flops -1.37, gates -0.31, clock buffers -0.27, logic +0.09), and
36.27 mW with the SRAM clock edges counted, 1.03 mW under the goal. ``make signoff`` now runs
``scripts/sram_power.py`` on the sign-off run and fails when the corrected total exceeds the
goal. The locked bench passed all 12 runs and the frame sync unit test passed on the ring.

The other units moved by less than 0.15 mW each, through the new clock tree. Setup at the
slow corner was +0.554 ns in the flow's report of the routed layout, against +0.873 ns in
release 1.1, and hold +0.102 ns at the fast corner. The placed netlist is equivalent to the RTL
(``make equivalence``, 34 s), and
the locked bench, coverage and mutant checks passed on the RTL (``--only
lock,design,bench,coverage,mutants``, the same five survivors as in release 1.1).

Not taken
---------

The clock buffers are the largest class left (6.42 mW in run 20). The 300 ``sg13g2_buf_8`` of
the trees draw half of it, and about half of every buffer's power is its own internal power.
Smaller buffers would save part of that but need more levels and longer insertion, and the
kit's fanout limit of 8 already sets the leaf clusters. Every inferred gate drives at most eight
flops, so it is a leaf of the tree and is placed beside its flops. The lag gate stops the only
subtree that idles for long stretches. With 1.5 mW of margin on the corrected total, the trees
were left as the flow builds them. The other measures that the analysis weighed and left out
are listed there.
