Sign-off after balancing the trees
==================================

Run 3 (layout from commit 16a1515, sign-off at a39dda0) rebuilt the layout with the fixes
of run 2: buffer chains at the sample, decoder and register bus clock ports, hold repair
in shift mode, and buffers on the scan ports. The configuration had meanwhile listed the
crossings, the constant bus outputs and the unread write-data bits. The whole sign-off run
took 29 minutes and ended open, with only the mutant score left:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       19 of 19 items passed
   PASS  drc          3 of 3 items passed        (862 KLayout rules, 0 markers)
   PASS  lvs          11 of 11 items passed
   OPEN  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
   SIGNOFF OPEN maloja_sync (not signed off): 28 passed; open: mutants

Sign-off's own figures of the routed block:

==============================  ================  ================  ================
figure                          slow              typical           fast
==============================  ================  ================  ================
setup slack, func / shift (ns)  +0.961 / +23.77   +2.713 / +25.72   +3.227 / +26.84
hold slack, func / shift (ns)   +0.213 / +0.213   +0.134 / +0.134   +0.059 / +0.059
==============================  ================  ================  ================

Clock latency is 2.12 ns at most, skew 0.24 ns by sign-off's measure (launch and capture
pairs with derates) and port skew 0.18 ns. The standard cells take 692,631 um2, 58.9 % of
the core with the SRAMs, the wires 1.81 m, the router left no violation and the static
drop on the supplies is 0.08 %. The drop is small because sign-off feeds the grid at every
TopMetal1 strap; the chip's real supply points are not known to this block.

The flow's own routed report reads setup about 0.3 ns worse than sign-off on the same
paths (+0.668 ns against +0.961 ns on CCLK at the slow corner), and hold within 0.03 ns.
The project's own checks passed on the routed netlist: the scan shift through all eight
chains (5,309 flops), the four-state reset simulation, the clock-stop gate phases, and the
clock tree report (insertion at most 2.15 ns and skew at most 0.09 ns per domain at the
slow corner, 0.93 ns and 0.07 ns at the fast one).
