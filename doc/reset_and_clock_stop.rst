Reset and clock stop at the chip level
======================================

Maloja-SYNC has one chip reset, ``rst_n``, and four asynchronous clocks. PCLK runs the registers
and every stop, soft reset and status crossing, so it must run whenever the block is used. The
figures are those of release 4.5, at the 150 MHz grade's clocks, CCLK at 6.667 ns and SCLK at
10.0 ns. They come from its routed build of run 60, ``make signoff`` in a fresh clone of commit
d971fdd, whose sign-off run, hand-off models and own checks were made from that layout, and from
the timed simulation of the same build. The integration notes add detail, and the figures of
release 4.4 and earlier are in the release notes, sections Release 4.4 to Release 4.0. Releases
4.1 to 4.5 keep release 4.0's stop and restart sequence and its latencies. Since release 4.1 the
APB port waits out the reset (``apb_pready`` follows the PCLK domain's reset) and a flush goes
on while one side is stopped, as described below. Release 4.3 adds a generation bit to every
flush, so that a side which stops again before it has seen a flush end no longer holds up the
next one. Releases 4.4 and 4.5 leave all of this as it was, since their RTL changes lie in the
core's loops, the pilot phase estimator and the frame synchronizer. The slacks and the phase
that the gates take off moved with each new layout. Since release 4.3 we ask for a CCLK source
that is high for 48% of its period, where earlier releases asked for 47.7%, and on release
4.5's layout a DCLK source low for 45.4% of its period falls 0.001 ns short at its root gate, so
SCLK and DCLK are now asked to be low for 45.5% (see the last paragraph).

Resets
------

``rst_n`` is active low, asserted asynchronously, free of glitches and held low for at least
20 ns, with no timing relation to any clock in functional use. Each domain releases it through
a two-stage synchronizer on its own ungated clock, and no port accepts a transfer until its
domain is out of reset.

SOFT_RESET bits 0 to 2 hold one domain in reset while they are 1. The bit acts two to three
cycles of the domain's ungated clock after the APB write, so that clock pin must toggle. A soft
reset keeps the configuration and flushes the domain's FIFOs, and output resumes at the next
``sym_sof``. When one side of a FIFO is stopped, the other side clears at once and the flush
stays pending until the stopped side has restarted and cleared. This holds also when the side
stopped again right after the restart that ended the last flush, before it saw that flush end.
With DCLK stopped the core therefore runs on and discards its symbols, and the input FIFO does
not overflow.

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
     - 40 to 60 ns; an earlier access waits with ``apb_pready`` at 0
     - none
     -
     -

Every reset tree meets recovery (slow corner) and removal (fast corner) in both modes, with at
least 0.213 ns to spare in run 60 (0.212 ns in release 4.4, 0.205 ns in release 4.3, 0.180 ns in
release 4.2, 0.220 ns in release 4.1, 0.245 ns in release 4.0). In shift mode the synchronizers
are bypassed, and ``rst_n`` is a test input at most 10 ns after the tester clock's edge
(recovery 3.636 ns at the slow corner, removal 0.571 ns at the fast one, as the hand-off models
of run 60's build give them).

Clock stop and restart
----------------------

CLOCK_STOP bits 0 to 2 stop SCLK, CCLK and DCLK at a latch-based root gate at each clock pin.
A stop keeps every register, and the stream goes on after the restart without reacquisition.
During a CCLK stop the input FIFO alone takes the arriving samples, so the symbols of the stop
and any backlog must fit in its 256 (about 5 us at 50 Mbaud), or the block overflows.
The chip stops a source only once the block's gate has closed, and never with a short pulse.
The gates remove whole pulses, but the trees and gates below them take a little off one phase
(see the last paragraph). To keep 45% of the period in each phase at every gate, CCLK must be
high for at least 48% of its period and low for at least 45%, and SCLK and DCLK must be low
for at least 45.5% and high for at least 45%.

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
took 14 cycles, and no gated phase at a root gate or at any gate below one was shorter than the
source's. With the routed layout's delays the same run restarts within 13 cycles at the slow
corner and 14 at the fast one. From 50% sources the fine gates keep a high phase of 3.192 ns of
CCLK's 6.667 ns period at the slow corner, 47.9% of the period (49.2% at the fast corner), so
they lose 0.142 ns. A CCLK source needs 0.45 x 6.667 + 0.142 = 3.142 ns of high phase, 47.12% of
the period, to leave 45% there. Release 4.0's 47.7%, which we asked for up to release 4.2, would
leave 45.58% on this layout, and the 48% that we ask for leaves 45.88%, 0.059 ns to spare.
SCLK's and DCLK's root gates lose 0.030 and 0.033 ns of the low phase. A source low for 45.4%
would leave DCLK's gate low for 3.599 ns, 44.99% of its period and 0.001 ns short of 45%, and the
45.5% that we now ask for leaves 45.09% there and 45.20% at SCLK's gate. No run was made with a
source other than 50%, and a CCLK source at 45% would leave about 43% at the fine gates.
