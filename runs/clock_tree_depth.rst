Clock tree depth
================

The first clock tree stage (commit 197065b) built the four trees with a leaf cluster size
of 8, a skew bound of 0.3 ns and a buffer distance of 160 um for the root. Timing repair
after it was met, but the core clock tree came out far deeper than its fanout needs:

.. code-block:: text

   [INFO CTS-0010]  Clock net "cclk" has 4753 sinks.
   [INFO CTS-0102]  Path depth 24 - 27
   [INFO CTS-0901]  Latency 3345.5 - 3439.2 ps, skew 93.8 ps

   domain corner   flops    mean (ns)     max (ns)     min (ns) skew (ns)  result
   CCLK   slow      4745        3.170        3.353        3.094     0.259  FAIL

Four levels of eight cover 4,753 sinks, and the core gate with the root gate adds two
more. The rest were repeaters: the buffer distance is the longest wire between two cells
of the tree, so every branch from the core gate to the far edges of the 1.7 mm core got a
buffer every 160 um. The insertion delay went over the 2.7 ns budget.

We took the distance out and left the spacing to the builder. In the same step we tried
moving the core gate to the middle of its loads; run on its own, that moved the core tree
by under 0.1 ns (later on one netlist, earlier on another), so the gate stays where
placement puts it. The root gates stay fixed at their clock pins.

==============================  =============  =============
figure (slow corner, placed)    distance 160   no distance
==============================  =============  =============
core tree depth (levels)        24 to 27       9 to 13
core tree insertion max (ns)    3.35           1.68
core tree skew (ns)             0.26           0.16
worst setup slack (ns)          +0.64          +0.65
==============================  =============  =============

The other three trees were 4 to 6 levels deep without the distance. Routing was not
reached in this run, and the fast corner was only reported, not judged.
