Reset and clock stop at the chip level
======================================

Maloja-SYNC has one chip reset, ``rst_n``, and four asynchronous clocks. PCLK runs the
registers and every stop, soft reset and status crossing, so it must run whenever the block is
used. The figures are those of release 3.1 (run 29), release 3.0's layout with the frame
synchronizer's header check taken in by an ECO, at the 150 MHz grade's clocks, CCLK at 6.667 ns
and SCLK at 10.0 ns, and the integration notes add detail. Nothing here changed from release
3.0 beyond a few picoseconds of slack.

Resets
------

``rst_n`` is active low, asserted asynchronously, free of glitches and held low for at least
20 ns, with no timing relation to any clock in functional use. Each domain releases it through
a two-stage synchronizer on its own ungated clock, and no port accepts a transfer until its
domain is out of reset.

SOFT_RESET bits 0 to 2 hold one domain in reset while they are 1. The bit acts two to three
cycles of the domain's ungated clock after the APB write, so that clock pin must toggle. A soft
reset keeps the configuration and flushes the domain's FIFOs, and output resumes at the next
``sym_sof``. A flush stays pending while either side of the FIFO is stopped.

.. list-table::
   :header-rows: 1

   * - domain
     - release, 2 to 3 cycles
     - soft reset
     - flushes
     - flush pending
   * - SCLK
     - 20.0 to 30.0 ns
     - SOFT_RESET[0]
     - input FIFO
     - ``CLOCK_STATUS[9]``
   * - CCLK
     - 13.3 to 20.0 ns
     - SOFT_RESET[1]
     - input and output FIFO
     - ``CLOCK_STATUS[10:9]``
   * - DCLK
     - 16.0 to 24.0 ns
     - SOFT_RESET[2]
     - output FIFO
     - ``CLOCK_STATUS[10]``
   * - PCLK
     - 40 to 60 ns, first APB access in the next cycle
     - none
     -
     -

Every reset tree meets recovery (slow corner) and removal (fast corner) in both modes, with
at least 0.212 ns to spare (0.216 ns in release 3.0). In shift mode the synchronizers are
bypassed, and ``rst_n`` is a test input at most 10 ns after the tester clock's edge (recovery
3.309 ns at the slow corner, removal 0.603 ns at the fast one, as the hand-off models give
them).

Clock stop and restart
----------------------

CLOCK_STOP bits 0 to 2 stop SCLK, CCLK and DCLK at a latch-based root gate at each clock pin.
A stop keeps every register, and the stream goes on after the restart without reacquisition.
The chip stops a source only once the block's gate has closed, and never with a short pulse.
The gates keep the source's duty cycle, which must be at least 45%.

.. list-table::
   :header-rows: 1

   * - step
     - latency, cycles
   * - SCLK only: ``smp_valid`` stays 0 until the restart
     -
   * - write 1 to the CLOCK_STOP bit, and the gate closes
     - 2 to 3
   * - DCLK: an offered symbol waits for ``sym_ready``
     - unbounded while ``sym_ready`` is 0
   * - ``CLOCK_STATUS[2:0]`` shows it closed, the source may stop
     - 2 to 3 of PCLK
   * - start the source, write 0, and the gate opens
     - 2 to 3, from the first edge
   * - CCLK: first new symbol at ``sym_*``
     - at most 32 from the write, while locked

In 200 stops and restarts under traffic, on the RTL and the routed netlist, the worst restart
took 14 cycles, and no gated phase at a root gate or at any gate below one was shorter than
the source's. With the routed layout's delays the same run restarts within 13 cycles at the
slow corner and 14 at the fast one, and the trees and gates take up to 0.21 ns off a fine
gate's high phase at the slow corner (46.9% of the period from a 50% source), so a source
close to 45% leaves less at the fine gates.
