Inferred clock gates
====================

Run 4 (commit e6eab88) took the same layout stages through a netlist in which synthesis
now infers clock gates for every enable of four bits or more, at most eight flops a gate.
The routed block holds 435 gates (sg13g2_slgcp_1): the three root gates, the core gate
and 431 inferred ones, most of them below the core gate. Nothing in the clock tree stage
changed. The builder balanced the gated branches against the free ones, and the buffer
chains again brought the three shallow trees to the core tree's mean arrival:

.. code-block:: text

   [INFO CTS-0010]  Clock net "cclk" has 4880 sinks.
   [INFO CTS-0102]  Path depth 10 - 13
   [INFO CTS-0901]  Latency 1826.6 - 2065.4 ps, skew 238.8 ps
   clock chain: SCLK 8 buffers, mean arrival 1.288 ns before, 2.087 ns after, core tree 2.127 ns
   clock chain: DCLK 7 buffers, mean arrival 1.442 ns before, 2.149 ns after, core tree 2.127 ns
   clock chain: PCLK 12 buffers, mean arrival 0.894 ns before, 2.118 ns after, core tree 2.127 ns

The routed trees, measured by the project's clock tree report on extracted wires:

======  =========  ==========  =========  ==========
domain  slow max   slow skew   fast max   fast skew
======  =========  ==========  =========  ==========
CCLK    1.968 ns   0.137 ns    0.906 ns   0.113 ns
SCLK    1.996 ns   0.037 ns    0.865 ns   0.014 ns
DCLK    2.055 ns   0.068 ns    0.890 ns   0.037 ns
PCLK    2.050 ns   0.097 ns    0.915 ns   0.023 ns
======  =========  ==========  =========  ==========

The SRAM clock pins hang on the leaves of their domain's tree, 0.1 to 0.2 ns before the
mean of its registers at the slow corner, and each reset synchronizer's output stage is
clocked within 0.04 ns of that mean.

The whole sign-off run took 26 minutes and ended open on the mutant score alone
(25 of 30 caught, 85 % needed), which the testbench owns. Setup slack is +0.990 ns in the
functional mode at the slow corner, and hold slack +0.041 ns at the fast corner in both
modes, with 0 DRC markers, LVS clean and 0.06 % static drop. The flow's own report read
+0.613 ns and +0.025 ns on the same layout. The project's own checks passed on the routed
netlist: the scan shift through all eight chains (5,434 flops), the four-state reset
simulation and the clock-stop run with its gate monitors (restart in 12 cycles).
