Integration notes
=================

Maloja-SYNC goes into the chip as one hard block, ``maloja_sync``. This is release 4.7, release 4.6
with a carrier loop filter that takes a header step at the edge of the pilot phase estimator's
unwrap range as the residual, a frame synchronizer that holds every bridged SOF in frames with
pilots, and a pilot phase estimator that takes a held SOF at half the last field's amplitude
within a quarter turn of the last step, or within 45 degrees below two thirds of that amplitude
(the release notes, section Release 4.7). Its ports, registers and reset values are those of
release 4.6, and the layout was built again from the RTL with a placement target density of 0.70
and a post-route setup repair to 0.1 ns, so only the timing models change. Release 4.6 held
faint SOFs and armed the pilot frequency term by agreeing steps, and release 4.5 marked a frame
locked only from the end of its passed header check, never took a bridged header as known, added
a pilot phase estimator output for the phase step into a header (``pp_step_header``) and armed
the pilot frequency term by a step into a header. Release 4.7's RTL changed only in the frame
synchronizer, the pilot phase estimator and the carrier loop filter. The block was synthesized, placed and routed again
from the RTL by the whole flow on release 4.2's die of 1,657.44 by 1,054.62 um (1,747,970 um2),
with its pins and spare cells. Release 4.4 lowered the symbol timing loop's gains, added the pilot
frequency term to the carrier loop and had verify confirm an SOF from the lock state's bound.
Release 4.3 added a generation bit to the FIFO flush controllers, so that a side which stops again
before it has seen a flush end never lends its old acknowledges to the next flush (the interface
specification, section Flushes). Release 4.2 changed the carrier loop's proportional path and the
lock state's SOF test for low Es/N0, and release 4.1 mended release 4.0's port defects and its
pilot phase interpolation. Release 4.0, the compact derivative, brought release 3.1's function,
ports, memories and clocks at the 150 MHz grade onto this outline, which was derived from the
frozen netlist, with a new macro arrangement and a spare cell set. The sample pins are on the west
edge, the symbol pins on the east edge, and the register bus, clocks, reset and scan pins on the
south edge. What happens at the ports and registers is specified in the interface specification.
What the chip must give the reset and how it stops and restarts the clocks are summarized, with
their figures, in the note "Reset and clock stop at the chip level".

The die and every pin position of run 60's routed DEF are those of release 4.0, so release 4.5
takes release 4.4's place in the chip, with new timing models. Each pin keeps its edge, its
order and its spacing from release 3.1, but the groups have moved with the macros, so none of
releases 4.0 to 4.5 is a drop-in replacement for release 3.1 or an earlier one. The chip takes
the outline and pin positions from the LEF. The spans below are read from the routed DEF, and
the exact positions, which every pin of run 60's DEF matches, are in ``flow/pin_positions.tcl``.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span
   * - west
     - ``sclk``, ``smp_*``
     - Metal3
     - y = 242.3 to 310.4 um
   * - east
     - ``dclk``, ``sym_*``
     - Metal3
     - y = 286.9 to 310.4 um
   * - south
     - ``cclk``, ``pclk``, ``rst_n``, ``apb_*``, ``scan_*``
     - Metal2
     - x = 40.8 to 61.0 um and 238.1 to 337.0 um

The registers and their reset values are those of release 4.2, which kept release 4.1's and
which releases 4.3 to 4.5 keep.
Since release 4.2 CARRIER_GAIN's proportional shift gives a gain of 2 to the minus (shift + 4),
so a value written for release 4.1 makes the proportional path a sixteenth as strong. Only its
reset value is supported, and software that leaves it there needs no change. SOF_THRESHOLD's
reset value is for the nominal sample radius and scales with the square of the radius. The
interface specification gives both registers and the operating range at the reset values
(sections Registers, Samples and Operating range).

Unless a section names another build, the figures below are those of release 4.5's routed build
of run 60, ``make signoff`` in a fresh clone of commit d971fdd: its sign-off run
(``build/signoff/full``), its hand-off views, port timing tables and SRAM power count, and the
project's own checks on the routed netlist (scan shift, reset, clock-stop gate phases and the
clock tree report with the extracted parasitics). The timed simulation ran on the same build.
Release 4.4's and earlier figures are in the release notes, sections Release 4.4 to Release 4.0.
Sign-off reads the flow platform's Liberty views and extracts its own parasitics, while the
flow's reports, the hand-off models, the clock tree report and the timed simulation read the
kit's newer views (see the specification, section 150 MHz speed grade). Sign-off's worst setup
slack of run 60 is +0.565 ns at the slow corner, where the flow's own routed report of the same
build gives +0.237 ns, and its worst hold slack is +0.115 ns at the fast corner against the
flow's +0.102 ns in the functional mode (+0.101 ns in shift mode). Release 4.7's build of run
69 (``make signoff`` in a fresh clone of commit d7b9cb8) gives the reset slack table, the port
timing tables and the last row of the ir table below, with sign-off's worst setup slack at
+0.497 ns (the flow's +0.285 ns) and hold at +0.111 ns. Its clock tree report gives 0.285 ns of
CCLK skew at the slow corner and a latest clock pin at 2.058 ns (DCLK). The other figures were
not measured again on release 4.6's or 4.7's layout.

Clocks
------

The four functional clocks are asynchronous to each other, and the block needs no phase relation
between them. Each clock's jitter and the chip's distribution uncertainty must fit in the block's
uncertainty budget below. The clock gates are latch-based cells that remove whole pulses and never
shorten one, so logically a gated clock keeps the source's duty cycle. The trees and gates rise and
fall at different speeds, though, and at the slow corner they take up to 0.142 ns off the high
phase of CCLK's fine gates (see `Reset and clock stop`_). To keep 45% of the period in each phase
at every gate, CCLK's high phase must be at least 48% of its period (3.20 ns) and its low phase at
least 45%. Up to release 4.2 we asked for 47.7%, which release 4.3's layout no longer covers. SCLK
and DCLK lose a little of their low phase instead, so their low phase must be at least 45.5% and
their high phase at least 45%. Up to release 4.4 we asked for 45.4%, which DCLK's root gate on
release 4.5's layout misses by 0.001 ns (see `Reset and clock stop`_). The clock insertion delay
inside the block is part of the arcs of the timing models.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - period
     - uncertainty, setup / hold
     - may be stopped
   * - ``cclk``
     - CCLK
     - 6.667 ns (150 MHz)
     - 0.2222 / 0.05 ns
     - through CLOCK_STOP, then at the source
   * - ``sclk``
     - SCLK
     - 10.0 ns (100 MHz)
     - 0.3333 / 0.05 ns
     - through CLOCK_STOP while ``smp_valid`` is held at 0, then at the source
   * - ``dclk``
     - DCLK
     - 8.0 ns
     - 0.24 / 0.05 ns
     - through CLOCK_STOP, then at the source
   * - ``pclk``
     - PCLK
     - 20.0 ns
     - 0.6 / 0.05 ns
     - never

PCLK runs the register file and every stop, soft reset and status crossing, so it must run
whenever the block is used. A source may stop only after the block's own gate has closed, as
the note on reset and clock stop describes.

In shift mode one tester clock of 40 ns drives all four clock pins. Every scan chain stays
within one domain, so the four pins need not be balanced against each other.

The clock tree report (``make clock-tree-report``) measures each domain's tree on the routed
database of run 60's build, at its flops and at the SRAM clock
pins that it reaches (a dual-port SRAM's pin counts under the clock that drives it), with the 69
spare flops left out. Insertion is the mean arrival at those pins, and skew is the spread from
the earliest to the latest. The table gives ``build/verify/clock_tree_slow.txt`` and
``clock_tree_fast.txt`` of run 60, which ``make signoff`` made. These figures are read with the
extracted parasitics of ``build/flow/final.spef``, as release 4.4's of run 56 were.

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - SRAM clock pins
     - insertion, slow
     - skew, slow
     - insertion, fast
     - skew, fast
   * - CCLK
     - 5,123
     - 8
     - 1.981 ns
     - 0.300 ns
     - 0.895 ns
     - 0.138 ns
   * - SCLK
     - 130
     - 1
     - 2.068 ns
     - 0.195 ns
     - 0.898 ns
     - 0.086 ns
   * - DCLK
     - 126
     - 1
     - 2.022 ns
     - 0.212 ns
     - 0.876 ns
     - 0.089 ns
   * - PCLK
     - 322
     - 0
     - 2.039 ns
     - 0.048 ns
     - 0.885 ns
     - 0.023 ns

The latest pin of any domain sees its clock 2.097 ns after the block's pin at the slow corner
(SCLK). The SRAM clock pins are the earliest of their domains and set the skew. CCLK reaches its
eight between 1.769 and 1.847 ns at the slow corner, against 2.069 ns for its latest flop, and SCLK
and DCLK reach their FIFO's pin at 1.903 and 1.837 ns. Every domain is within the specification's
2.7 ns of insertion and 0.6 ns of skew. The frequency estimator's lags sit behind a gate of their
own below the core gate, and the tree builder balances that branch with the others. The core tree
has 10 to 14 levels (release 4.4: 12 to 15, release 4.3: 9 to 13, release 4.2: 10 to 13, release
4.1: 10 to 14, release 4.0: 12 to 15, release 3.1: 10 to 13), and the header check's flip-flops are
part of it from synthesis on rather than hung on by an ECO. The clock tree stage then puts a chain
of buffers after each of the other three clock pins to bring its mean arrival to the core tree's:

.. list-table::
   :header-rows: 1

   * - clock
     - chain buffers
     - mean arrival without the chain
     - mean arrival with the chain
   * - SCLK
     - 9
     - 1.250 ns
     - 2.190 ns
   * - DCLK
     - 9
     - 1.205 ns
     - 2.140 ns
   * - PCLK
     - 14
     - 0.686 ns
     - 2.148 ns

These are the clock tree stage's own figures of run 60's build (``build/flow/07_cts.log``), with
the wires estimated from the placement, against 2.178 ns for the core tree. Sign-off finds every
port register within 0.041 ns of its domain's mean arrival in the functional mode (run 60, a
CCLK port register at the slow corner, against 0.051 ns in release 4.4).

Reset and clock stop
--------------------

``rst_n`` is the one chip reset. It is active low, asserted asynchronously, free of glitches and
at least 20 ns long, and in functional use it needs no timing relation to any clock. The kit's
reset flops need 0.18 to 0.85 ns of pulse at the slow corner, and the 20 ns let the reset
trees settle. Each domain releases it through a two-stage synchronizer on its own clock, on the
second rising edge after ``rst_n`` rises (the third when the release falls in the first edge's
recovery window), and SOFT_RESET holds the SCLK, CCLK or DCLK domain in reset on its own.
``apb_pready`` is the PCLK domain's released reset, so it falls as soon as ``rst_n`` is
asserted, at any point of a ``pclk`` cycle. The APB master must therefore be reset by the same
``rst_n``, or make no access while it may be asserted. A read whose setup phase falls before the
register file leaves reset completes afterwards with ``apb_prdata`` at 0, so such a read must be
repeated.
CLOCK_STOP stops those three domains at their root gates, and a CCLK restart shows its first
symbol within 32 CCLK cycles. The note "Reset and clock stop at the chip level" is the page
that the chip's top-level owner needs: the release latencies, what each soft reset flushes, the
stop and restart sequence with the CLOCK_STATUS bits to poll, and the restart latency. This
section adds the detail behind it.

An SCLK or CCLK soft reset sends the frame synchronizer back to search, and output resumes at a
``sym_sof`` after relock. A DCLK soft reset drops ``sym_valid`` and resumes at the next frame
start. The flush of a FIFO stays pending, with its CLOCK_STATUS bit at 1 (bit 9 for the input
FIFO, bit 10 for the output FIFO), while either side of the FIFO is stopped, and that side
clears its pointer before its first transfer after the restart. Since release 4.3 an overflow or
soft reset that comes while a flush is still closing starts a new flush once every running side
has seen the last one end, and a side that stopped before it saw that end does not hold it back
(interface specification, section Flushes). A DCLK stop waits until an offered symbol has been
taken, with ``CLOCK_STATUS[8]`` at 1 meanwhile, and a restart written meanwhile withdraws the
stop. Requests to a stopped domain wait in its synchronizers and show in CONFIG_BUSY and
``CLOCK_STATUS``.

The 32-cycle restart bound holds while the frame synchronizer is locked, no discard is pending,
the next symbol is one that the port presents, DCLK runs, ``sym_ready`` is 1 and samples are
waiting. It counts from the ``pclk`` edge that completes the write of 0 to ``CLOCK_STOP[1]``.

The recovery and removal slack of each reset tree, from the sign-off timer's per-endpoint
slacks of run 69 (release 4.7), is below.

.. reset slack table

.. Generated by scripts/reset_slack.py from build/signoff/full.
   Run the sign-off timing and the script again instead of editing this table.

.. list-table::
   :header-rows: 1

   * - reset path
     - reset pins
     - func recovery, slow (ns)
     - func removal, fast (ns)
     - shift recovery, slow (ns)
     - shift removal, fast (ns)
   * - CCLK synchronizer to the CCLK tree
     - 5,226
     - 1.480
     - 0.376
     - 23.974
     - 0.436
   * - SCLK synchronizer to the SCLK tree
     - 128
     - 5.927
     - 0.305
     - 25.367
     - 0.279
   * - DCLK synchronizer to the DCLK tree
     - 124
     - 3.848
     - 0.508
     - 23.713
     - 0.821
   * - PCLK synchronizer to the PCLK tree
     - 320
     - 16.667
     - 0.407
     - 25.581
     - 0.455
   * - ``rst_n`` into the four synchronizers
     - 8
     - 3.357
     - not timed
     - 27.074
     - 0.189

.. end of reset slack table

The clock-stop run of the bench (200 stops and restarts under traffic) gives the restart
latency, and ``make clock-stop-gates`` repeats it on the RTL and on the routed netlist with a
monitor on every clock gate that fails on any gated phase shorter than 45% of its period. A gate
below a root gate is judged against the shortest period at its own input, and the run fails if
the lag gate or the fine gates never pulse. That netlist runs without cell delays, so its phases
show the gates' logic only. ``make reset-sim`` runs the four-state reset simulation on the same
netlist. Both were run on the RTL and on the routed netlist of run 60's build:

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - routed netlist
   * - first symbol after a CCLK restart write, worst case
     - 14 cycles
     - 14 cycles
   * - shortest gated phase, SCLK / CCLK / DCLK root gates (ns)
     - 5.000 / 3.333 / 4.000
     - 5.000 / 3.333 / 4.000
   * - shortest gated phase, lag gate / fine gates (ns)
     - 3.333 / 3.333
     - 3.333 / 3.333
   * - unknown values after reset, four-state simulation
     - none
     - none

Releases 3.1 and 4.0 to 4.4 gave the same figures.

``make timed-sim`` runs the same clock-stop run on the routed netlist with the slow and the fast
corner's delays, from 50% sources. It restarts within 13 cycles at the slow corner and 14 at the
fast one, and the shortest gated phase is 47.9% of the period at the slow corner and 49.2% at
the fast one, both at the fine gates (release 4.4: 47.0% and 49.0%). The shortest phases at the
slow corner, where every gate fares worst, are these:

.. list-table::
   :header-rows: 1

   * - gates
     - half period (ns)
     - shortest high (ns)
     - shortest low (ns)
   * - SCLK root gate
     - 5.000
     - 5.030
     - 4.970
   * - CCLK root gate
     - 3.333
     - 3.330
     - 3.336
   * - DCLK root gate
     - 4.000
     - 4.033
     - 3.967
   * - lag gate
     - 3.333
     - 3.241
     - 3.425
   * - fine gates
     - 3.333
     - 3.192
     - 3.376

The fine gates lose 6.667 / 2 - 3.192 = 0.142 ns of high phase, so a CCLK source needs 0.45 x 6.667
+ 0.142 = 3.142 ns high (47.12% of the period) to leave 45% there. Up to release 4.2 we asked for
47.7%, which release 4.0's loss of 0.176 ns needed, and since release 4.3 we ask for 48%, which on
this layout leaves 45.88% at the fine gates, 0.059 ns to spare. A source at 45% would leave about
43%. SCLK and DCLK lose 0.030 and 0.033 ns of their low phase. A source low for 45.4% of its period
would leave DCLK's root gate low for 3.599 ns, 44.99% of its period and 0.001 ns short of 45%, so
we now ask for 45.5%, which leaves 45.09% at DCLK's gate (0.007 ns to spare) and 45.20% at SCLK's
(0.020 ns). We take the loss as a fixed
time that does not depend on the source's duty cycle, and no run was made with a source other than
50%. The cells' minimum pulse widths, which sign-off checks, still leave 2.8 ns at the slow corner
(run 60).

The reset slack table is rewritten from a sign-off run's output folder (or from ``signoff run
signoff/maloja_sync.toml --only slack --out DIR``) by ``python3 scripts/reset_slack.py DIR
--update doc/integration.rst``, and this one was written from ``build/signoff/full``, run 69.
The other figures come from ``make clock-stop-gates CLOCK_STOP_NETLIST=build/flow/final.v``,
``make reset-sim RESET_NETLIST=build/flow/final.v``, ``make timed-sim`` and the port timing
tables below. ``make signoff`` runs all but the timed simulation on the routed netlist and
views. For release 4.5 the first two ran within run 60's ``make signoff`` on the routed
netlist of its build, and the timed simulation's figures are those of ``make timed-sim`` on run
60's build (``build/timed_sim``).

Scan
----

The block has eight scan chains, each within one clock domain, shifted at 40 ns.

.. list-table::
   :header-rows: 1

   * - port
     - functional use
     - shift mode
   * - ``scan_mode``
     - tie to 0
     - 1, opens the root clock gates and bypasses every reset synchronizer
   * - ``scan_en``
     - tie to 0
     - 1 to shift, opens every other clock gate
   * - ``scan_in[7:0]``
     - ignored
     - chain inputs, 10 ns input budget against SHIFT_CLK
   * - ``scan_out[7:0]``
     - held at 0
     - chain outputs, 10 ns output budget against SHIFT_CLK
   * - ``rst_n``
     - chip reset
     - bypasses the synchronizers, 10 ns input budget against SHIFT_CLK

Port timing
-----------

The tables below are read from the hand-off timing models of run 69's build (release 4.7), at a 0.1 ns edge on
the data and clock pins and the 20 fF load of the constraints. Setup, hold and clock-to-output
count from the block's clock pin and include its clock insertion, which the third table gives.
The last column is what the chip has left of each budget when its own clock tree is balanced to
the block's registers. For an input that is the period less the setup uncertainty, the budget,
the model's setup and the latest insertion, and for an output the same with the clock-to-output
less the earliest insertion. Hold is read against the minimum budget of 0 ns and the hold
uncertainty, with the insertion taken the other way. Scan ports are tied in functional use, and
``apb_pslverr`` is constant, so neither has a functional arc. ``apb_pready`` is driven by the
PCLK domain's reset synchronizer, so it has a clock-to-output arc from ``pclk`` and shares the
rows of ``apb_prdata``. The shift-mode models leave ``scan_en`` and ``scan_mode`` free (see
`Hand-off views`_), so the arcs of the other ports there are the worse of the shift and the
capture cycle at the tester clock. ``scan_mode`` changes only between tests, so its hold matters
only at that change. The sample port leaves the chip 3.957 ns of its setup budget at the slow
corner (3.914 ns in release 4.5).

Sign-off holds ``scan_en`` constant in both modes, so only the shift-mode models time its
change. In release 1.0 the fast model asked for 0.743 ns of hold on ``scan_en``, and the row
missed by 0.112 ns, because the port net drove two scan flops and two small buffers a few
microns from the pin. Release 1.1 put one delay cell between the pin and every branch by an
ECO, and from release 2.0 the clock tree stage of the flow inserts it (see the specification,
section Changes after release). In release 4.7 the fast model asks for 0.430 ns, and the row
has 0.361 ns to spare against the 0.1 ns that the specification asks for (0.232 ns in release
4.5). ``scan_mode`` has the same cause and gets the same cell, since its row missed by 0.018 ns
on the first layout of release 2.0. That cell's 15 loads would be over the kit's fanout limit of
8, and neither mode times the net, so the clock tree stage drives them through two buffered
clusters of 8 and 7 loads and fails on any test port net behind a delay cell with more than 8
(design review, finding S5). The fast model now asks for 0.306 ns of hold on ``scan_mode``,
and the row has 0.445 ns to spare (0.443 ns in release 4.5). Every row of the
tables passes, and ``make port-timing`` fails on any row that misses its budget.

.. port timing tables

.. Generated by scripts/port_timing_table.py from the timing models in build/handoff.
   Make the hand-off views and run the script again instead of editing these tables.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock pin
     - arc
     - slow (ns)
     - typ (ns)
     - fast (ns)
     - budget (ns)
     - left to the chip (ns)
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - ``sclk``
     - setup
     - -0.771
     - -0.484
     - -0.342
     - input 4.4 of 10
     - 3.957 (slow)
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - ``sclk``
     - hold
     - 1.354
     - 0.840
     - 0.574
     - input min 0
     - 0.177 (fast)
   * - ``sym_ready``
     - ``dclk``
     - setup
     - -0.137
     - -0.102
     - -0.101
     - input 3.6 of 8
     - 2.185 (slow)
   * - ``sym_ready``
     - ``dclk``
     - hold
     - 1.294
     - 0.817
     - 0.559
     - input min 0
     - 0.204 (fast)
   * - ``sym_i``, ``sym_pilot``, ``sym_q``, ``sym_sof``, ``sym_valid``
     - ``dclk``
     - clock to output
     - 3.220
     - 2.026
     - 1.357
     - output 3.6 of 8
     - 2.847 (slow)
   * - ``sym_i``, ``sym_pilot``, ``sym_q``, ``sym_sof``, ``sym_valid``
     - ``dclk``
     - clock to output, min
     - 2.822
     - 1.771
     - 1.188
     - output min 0
     - 0.228 (fast)
   * - ``apb_paddr``, ``apb_penable``, ``apb_psel``, ``apb_pwdata``, ``apb_pwrite``
     - ``pclk``
     - setup
     - 1.743
     - 1.009
     - 0.585
     - input 10 of 20
     - 5.610 (slow)
   * - ``apb_paddr``, ``apb_penable``, ``apb_psel``, ``apb_pwdata``, ``apb_pwrite``
     - ``pclk``
     - hold
     - 1.227
     - 0.768
     - 0.554
     - input min 0
     - 0.237 (fast)
   * - ``apb_prdata``, ``apb_pready``
     - ``pclk``
     - clock to output
     - 4.409
     - 2.746
     - 1.807
     - output 10 of 20
     - 6.961 (slow)
   * - ``apb_prdata``, ``apb_pready``
     - ``pclk``
     - clock to output, min
     - 2.993
     - 1.883
     - 1.274
     - output min 0
     - 0.336 (fast)

.. list-table:: Shift mode
   :header-rows: 1

   * - ports
     - clock pin
     - arc
     - slow (ns)
     - typ (ns)
     - fast (ns)
     - budget (ns)
     - left to the chip (ns)
   * - ``scan_in``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - -0.409
     - -0.321
     - -0.272
     - input 10 of 40
     - 27.128 (slow)
   * - ``scan_in``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.169
     - 0.751
     - 0.546
     - input min 0
     - 0.156 (fast)
   * - ``scan_en``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 4.900
     - 3.090
     - 1.969
     - input 10 of 40
     - 21.819 (slow)
   * - ``scan_en``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.011
     - 0.631
     - 0.430
     - input min 0
     - 0.361 (fast)
   * - ``scan_mode``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 4.532
     - 2.692
     - 1.622
     - input 10 of 40
     - 22.156 (slow)
   * - ``scan_mode``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 0.590
     - 0.403
     - 0.306
     - input min 0
     - 0.445 (fast)
   * - ``rst_n``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 3.197
     - 1.929
     - 1.201
     - input 10 of 40
     - 23.520 (slow)
   * - ``rst_n``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.275
     - 0.811
     - 0.556
     - input min 0
     - 0.152 (fast)
   * - ``scan_out``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - clock to output
     - 3.958
     - 2.424
     - 1.566
     - output 10 of 40
     - 26.748 (slow)
   * - ``scan_out``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - clock to output, min
     - 2.639
     - 1.667
     - 1.119
     - output min 0
     - 0.180 (fast)

.. list-table:: Clock insertion, earliest to latest register
   :header-rows: 1

   * - clock pin
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``cclk``
     - 1.735 to 2.081
     - 1.109 to 1.325
     - 0.751 to 0.890
   * - ``sclk``
     - 1.893 to 2.081
     - 1.188 to 1.316
     - 0.801 to 0.899
   * - ``dclk``
     - 1.907 to 2.112
     - 1.202 to 1.340
     - 0.813 to 0.910
   * - ``pclk``
     - 1.969 to 2.048
     - 1.240 to 1.300
     - 0.841 to 0.889

.. end of port timing tables

After ``make handoff`` the tables are rewritten by
``python3 scripts/port_timing_table.py --handoff build/handoff --update doc/integration.rst``,
which fails if a margin is negative. ``make port-timing`` writes the same tables into
``build/handoff/port_timing.rst``.

Supply and IR drop
------------------

VDD and VSS are the block's TopMetal1 straps, 4 um wide at a pitch of 75 um (22 of VDD and 21
of VSS), running the height of the core. The chip's grid joins them from TopMetal2 with vias
only, and TopMetal2 is free over the whole block. Metal1 to Metal5 are blocked over the block,
so no chip wiring crosses it below TopMetal2.

The specification allows 3% of the supply as static drop on each rail. Counted from the chip's
pads to the block's cells, the drops of the chip's grid and of the block's grid add, so the two
share it. The block takes 0.2% (2.4 mV at the typical 1.20 V), which leaves 2.8% (33.6 mV) to
the chip's grid from its pads to the block's TopMetal1 straps. Up to release 4.1 that was about
twice the block's worst figure below (release 4.0's layout at the 500 um estimate, 0.099%), to
leave room for a busier workload.

Release 4.2's layout came close to the share, with 0.179% on VSS in the ir check of run 44 at the
250 um pitch, and the layouts of releases 4.3 and 4.4 left more room, with 0.120% on VSS in run 49
and 0.119% on VDD in run 55. Release 4.5's layout, placed and routed again on the same outline,
leaves more still. The ir check of run 60, at the 250 um pitch, finds 0.096% on VSS (1.15 mV),
0.104% under the share. The drop follows the power check's figure, which reads the SRAMs low (see
Power below). Scaled to the corrected 40.07 mW, the worst figure would be about 0.11% (scaled, not
measured). The 500 um configuration was not run on the layouts of releases 4.2 to 4.5. On the
earlier layouts in the table it gave 23% to 37% more drop than the 250 um analysis of the same
layout, which with the corrected power would put release 4.5 at about 0.14% to 0.15%, inside the
share (estimate, not measured). The design review (finding S6) expected the smaller die to come
close to the share. Releases 4.0 and 4.1 stayed well below it, release 4.2 came close at the 250 um
pitch already, releases 4.3 and 4.4 lie between them, and release 4.5 lies a little below them. The
worst drop thus moved by a third between two layouts of the same outline. Until the 500 um estimate
is run on release 4.5's layout, the 0.2% share is shown only for chip TopMetal2 straps that cross
the block at a pitch of 250 um or less, and only by the power check's figure.

The chip's grid is not known yet, so the analysis feeds each net where assumed chip TopMetal2
straps cross the block's TopMetal1 straps. The sign-off configuration assumes a 250 um pitch (88
VDD and 84 VSS points, in four rows). A second configuration,
``signoff/maloja_sync_feed500.toml``, repeats the analysis at a 500 um pitch (44 VDD and 42 VSS
points, in two rows at y = 260.7 and 760.7 um), which we take as an estimate of a sparser chip
grid. Every run uses the sustained workload at the typical corner. Release 4.0's two rows below
are the ir check of run 37 and the 500 um configuration on the same build, which read the same
power table. The last five rows are the ir checks of run 40 (release 4.1), run 44 (release 4.2),
run 49 (release 4.3), run 55 (release 4.4), run 60 (release 4.5) and run 69 (release 4.7). The
500 um configuration was run on none of these layouts, so its latest estimate is release 4.0's.

.. list-table::
   :header-rows: 1

   * - chip TopMetal2 pitch
     - build
     - power
     - VDD drop
     - VSS drop
   * - 250 um
     - run 6, commit 3484df0
     - 46.4 mW
     - 0.064% (0.76 mV)
     - 0.075% (0.90 mV)
   * - 250 um
     - run 9, commit a1e7c39
     - 46.4 mW
     - 0.071% (0.86 mV)
     - 0.066% (0.79 mV)
   * - 500 um, estimate
     - run 9, commit a1e7c39
     - 46.4 mW
     - 0.096% (1.15 mV)
     - 0.081% (0.97 mV)
   * - 250 um
     - run 10, commit 3b3d6c3
     - 46.7 mW
     - 0.067% (0.81 mV)
     - 0.070% (0.84 mV)
   * - 500 um, estimate
     - layout of run 10
     - 46.7 mW
     - 0.088% (1.06 mV)
     - 0.086% (1.03 mV)
   * - 250 um
     - run 13, release 1.1
     - 46.7 mW
     - 0.067% (0.81 mV)
     - 0.070% (0.84 mV)
   * - 250 um
     - run 20, release 2.0
     - 30.8 mW
     - 0.063% (0.75 mV)
     - 0.062% (0.75 mV)
   * - 500 um, estimate
     - layout of run 20
     - 30.8 mW
     - 0.083% (1.00 mV)
     - 0.082% (0.98 mV)
   * - 250 um
     - run 25, release 3.0
     - 34.3 mW
     - 0.100% (1.20 mV)
     - 0.059% (0.71 mV)
   * - 500 um, estimate
     - layout of run 25
     - 34.3 mW
     - 0.126% (1.51 mV)
     - 0.081% (0.97 mV)
   * - 250 um
     - run 37, release 4.0
     - 35.0 mW
     - 0.074% (0.88 mV)
     - 0.067% (0.80 mV)
   * - 500 um, estimate
     - layout of run 37
     - 35.0 mW
     - 0.099% (1.19 mV)
     - 0.092% (1.10 mV)
   * - 250 um
     - run 40, release 4.1
     - 34.7 mW
     - 0.064% (0.76 mV)
     - 0.071% (0.85 mV)
   * - 250 um
     - run 44, release 4.2
     - 34.5 mW
     - 0.118% (1.41 mV)
     - 0.179% (2.15 mV)
   * - 250 um
     - run 49, release 4.3
     - 35.0 mW
     - 0.072% (0.86 mV)
     - 0.120% (1.44 mV)
   * - 250 um
     - run 55, release 4.4
     - 35.6 mW
     - 0.119% (1.42 mV)
     - 0.088% (1.05 mV)
   * - 250 um
     - run 60, release 4.5
     - 34.6 mW
     - 0.078% (0.93 mV)
     - 0.096% (1.15 mV)
   * - 250 um
     - run 69, release 4.7
     - 34.9 mW
     - 0.095% (1.14 mV)
     - 0.068% (0.81 mV)

On release 3.0's and earlier layouts the worst points moved to the middle between the two feed rows
at the wider pitch. In run 9 the worst VSS point stayed at the west edge of the core, 65 um from
the first VSS strap, and in run 10 it lay in the middle of the core like the VDD point. On release
4.0's layout both pitches found the worst VDD point at (677.4, 445.7) um and the worst VSS point at
(707.5, 449.5) um, in the middle of the core. On release 4.1's layout the 250 um analysis of run 40
finds the worst VDD point at (968.3, 823.7) um, about 100 um below the north row of strips, and the
worst VSS point at (759.8, 480.4) um, in the middle of the core. On release 4.2's layout the 250 um
analysis of run 44 finds both at clock buffers, the worst VDD point at (1483.9, 438.0) um, beside
the output FIFO's SRAM near the east edge, and the worst VSS point at (43.2, 200.0) um, near the
west edge of the core and west of the first VSS strap (x = 76.6 um). The cause of the larger drop
there was not analysed. On release 4.3's layout the 250 um analysis of run 49 finds the worst VDD
point at (611.3, 596.9) um, at a logic cell in the middle of the core, and the worst VSS point
again at a clock buffer near the west edge, at (11.9, 246.1) um, an SCLK buffer below the input
FIFO's SRAM and west of the first VSS strap. On release 4.4's layout the 250 um analysis of run 55
finds the worst VDD point at (1103.6, 779.0) um, at an inverter in the north-east quarter of the
core, and the worst VSS point again at a clock buffer near the west edge, at (39.5, 178.0) um, west
of the first VSS strap. On release 4.5's layout the 250 um analysis of run 60 finds the worst VDD
point at (1051.7, 333.1) um, at an AND gate in the south-east quarter of the core, and the worst
VSS point at a clock buffer near the east edge, at (1639.6, 299.0) um, DCLK's first buffer beside
its root gate, east of the last VSS strap (x = 1576.6 um).

With the chip's own crossings known, ``scripts/power_sources.py`` writes the feed points of any
pitch into a configuration (``python3 scripts/power_sources.py build/flow/final.def --pitch 500
--update signoff/maloja_sync_feed500.toml`` for this one, whose points match the DEFs of runs
37, 40, 44, 49, 55 and 60), and ``signoff run signoff/maloja_sync_feed500.toml --only ir --out
build/signoff/feed500 -j 4`` repeats the estimate, with ``-D flow=DIR`` for another routed
build. The 250 um figure comes from the sign-off run, or alone from ``signoff run
signoff/maloja_sync.toml --only ir --out DIR``.

Power
-----

On the bench's sustained workload at 50 Mbaud (CCLK 6.667 ns, SCLK at 1.5 CCLK periods), at the
typical corner (1.20 V, 25 C), release 4.5 draws 34.55 mW by the sign-off power check of run 60,
against 35.56 mW for release 4.4 (run 55), 35.00 mW for release 4.3 (run 49), 34.45 mW for release
4.2 (run 44), 34.75 mW for release 4.1 (run 40) and 34.98 mW for release 4.0 (run 37). The check
weighs each SRAM's enable states as if the enables were independent, which reads our macros low, so
``make signoff`` also counts their clock energy from the same activity (``scripts/sram_power.py``).
Corrected that way, by ``make sram-power SIGNOFF_DIR=build/signoff/full`` on run 60's activity, the
macros take 7.89 mW instead of 2.38 mW and the block draws 40.07 mW (release 4.4: 41.07 mW, release
4.3: 40.52 mW, release 4.2: 39.97 mW, release 4.1: 40.26 mW, release 4.0: 40.49 mW), against the
specification's 41.4 mW. The chip's power budget should use the corrected figure. No run measured
releases 4.0 to 4.5 at a slower clock.

Release 4.5 draws 1.00 mW less than release 4.4. Of that, 0.84 mW lies in the clock buffers,
whose trees have 2 buffers more, and 0.21 mW in the combinational logic. Release 4.5 has 3 flops
clocked in every cycle, 57 gated flops and 9 clock gates more, which take about 0.04 mW more.
Why the clock buffers and the combinational logic draw less was not analysed.

The table below splits releases 3.0 and 4.0 to 4.5 by class, by ``scripts/power_analysis.py``
on the check's per-instance power of runs 25, 37, 40, 44, 49, 55 and 60. From release 4.0 on, the
clock gates include the 23 spare gates and the combinational cells the spare gates, which never
toggle, and the flops leave out the 69 spare flops, whose clock pins are tied.

.. list-table::
   :header-rows: 1

   * - class
     - release 3.0 (run 25)
     - release 4.0 (run 37)
     - release 4.1 (run 40)
     - release 4.2 (run 44)
     - release 4.3 (run 49)
     - release 4.4 (run 55)
     - release 4.5 (run 60)
   * - flops clocked in every core cycle
     - 6.17 mW (987 flops)
     - 6.15 mW (987 flops)
     - 6.16 mW (988 flops)
     - 6.16 mW (988 flops)
     - 6.23 mW (1,010 flops)
     - 6.27 mW (1,010 flops)
     - 6.29 mW (1,013 flops)
   * - gated flops
     - 6.79 mW (4,497 flops)
     - 6.84 mW (4,549 flops)
     - 7.04 mW (4,577 flops)
     - 6.95 mW (4,578 flops)
     - 6.95 mW (4,578 flops)
     - 6.99 mW (4,631 flops)
     - 7.00 mW (4,688 flops)
   * - clock gates
     - 1.85 mW (486)
     - 1.87 mW (516)
     - 1.88 mW (519)
     - 1.89 mW (519)
     - 1.89 mW (519)
     - 1.92 mW (528)
     - 1.93 mW (537)
   * - clock buffers
     - 6.83 mW (1,159)
     - 7.39 mW (1,239)
     - 6.97 mW (1,242)
     - 6.78 mW (1,272)
     - 6.95 mW (1,221)
     - 7.75 mW (1,249)
     - 6.91 mW (1,251)
   * - combinational logic
     - 10.23 mW
     - 10.33 mW
     - 10.31 mW
     - 10.29 mW
     - 10.59 mW
     - 10.25 mW
     - 10.04 mW
   * - SRAMs, as the check reads them
     - 2.38 mW
     - 2.38 mW
     - 2.38 mW
     - 2.38 mW
     - 2.38 mW
     - 2.38 mW
     - 2.38 mW
   * - total, as the check reads it
     - 34.26 mW
     - 34.98 mW
     - 34.75 mW
     - 34.45 mW
     - 35.00 mW
     - 35.56 mW
     - 34.55 mW
   * - SRAMs with their accesses counted
     - 7.89 mW
     - 7.89 mW
     - 7.89 mW
     - 7.89 mW
     - 7.89 mW
     - 7.89 mW
     - 7.89 mW
   * - total with the SRAMs counted
     - 39.78 mW
     - 40.49 mW
     - 40.26 mW
     - 39.97 mW
     - 40.52 mW
     - 41.07 mW
     - 40.07 mW

The classes come from ``scripts/power_analysis.py`` on the check's per-instance power. Leakage
is 0.02 mW at this corner in run 60. The decoupling cells (750 pF, 17,700 cells of 202,209 um2
in run 60's build, counted in its routed DEF) are sized in the specification, section
Floorplan.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed database in
``build/flow``, then reads each one back in a fresh session and fails on any fault. It builds the routed layout first only
if it is missing, and never remakes an existing one. Each session runs again only when the
content of its inputs changes. ``ROUTED_DIR``, ``ROUTED_DB`` and ``HANDOFF_DIR`` on the make
command line take another routed build and write into another folder.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``maloja_sync.gds``
     - routed layout with the cells' and SRAMs' layouts
   * - ``maloja_sync.lef``
     - abstract: signal pins on their edges (Metal2 south, Metal3 west and east), VDD and VSS
       as TopMetal1 pins, Metal1 to TopMetal1 blocked over the die
   * - ``maloja_sync_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the functional mode, one per corner (slow 1.08 V 125 C, typical
       1.20 V 25 C, fast 1.32 V -40 C)
   * - ``maloja_sync_shift_slow.lib``, ``_shift_typ.lib``, ``_shift_fast.lib``
     - timing model of shift mode, one per corner, with arcs to each of the four clock pins
   * - ``maloja_sync_func.sdc``, ``maloja_sync_shift.sdc``
     - the block's constraints of each mode, resolved and self-contained
   * - ``maloja_sync.v``
     - routed netlist, without fill cells
   * - ``maloja_sync_slow.spef``, ``maloja_sync_fast.spef``
     - routed parasitics of the slow and fast corners

Each timing model comes from a session that holds only its own corner's libraries and
parasitics, because with several corners loaded every model takes the slow clock-to-output and
hides hold misses at the chip. The models are written without an input driver, which would
otherwise be counted into every arc from an input, and they carry the block's own 5% derate.
The functional models leave out the exceptions given with ``-to``, all of which end at
synchronizer first stages and landing registers that no port reaches directly.

The shift-mode models have constraints of their own (``constraints/shift_model.sdc``). A model
written with the one tester clock on four pins relates every arc to the first of them, so
these constraints give each clock pin a clock of its own, all alike and in phase, and the chip
brings its tester clock to the four pins through its own tree. ``scan_en`` and ``scan_mode``
are left free, so the models carry their setup and hold to every clock pin, and each other
port's arc is the worse of the shift and the capture cycle. The recovery and removal of
``rst_n`` appear as setup and hold arcs. Case analysis at the chip can't separate the two
cycles inside a model, so the chip's shift and capture modes both use these models.

The constraint files are the mode constraints as the timer resolved them on the routed design,
in the block's own context. They need no helper script, and their port budgets refer to the
register whose clock arrival lies nearest the domain's mean, as in sign-off.

The netlist, the DEF and the GDS hold the spare cells, so that a later fix to the
block can be made in metal alone. They are 1,012 cells in 23 groups, named ``spare_*`` (for
example ``spare_cclk_r2c3_o21ai_1_0``) and placed FIXED. Every input is tied through a tie cell
of the set and every output is left open, so they do no work and draw only leakage. Their
clock pins are tied too, so a timer's check for unclocked registers in a flat chip run lists the
69 spare flops, with no path to or from them. The block's own checks count them apart by name,
and a chip check can do the same. The specification, section Spare cells, gives the set and how
a fix uses it.

The check compares the LEF's size and every port (direction, edge, layer) with the routed DEF,
and requires Metal1 to Metal5 blocked and TopMetal2 free. In each of the six models it finds
every signal port with its direction, an insertion arc on every clock pin, and the arcs that the
chip times. In the functional models those are setup and hold of every input and clock-to-output
of every output against its domain's clock pin, except the constant ``apb_pslverr`` and the
write-data bits that no register stores. In the shift-mode models they are setup and hold of
``scan_en``, ``scan_mode`` and ``rst_n`` to all four clock pins, of each ``scan_in`` to its
chain's pin, and the clock-to-output of each ``scan_out``. Clock-to-output must fall from slow
to typical to fast, for ``sym_valid`` in the functional models (3.113, 1.934 and 1.282 ns on run
60's build) and for ``scan_out[0]`` in the shift-mode ones (2.930, 1.826 and 1.225 ns). The
check then links the netlist, reads both parasitic files, the constraints of each mode and those
that each kind of model was written from, and fails on a net with loads but no parasitics or a
constraint that matches nothing. ``build/handoff/check.txt`` lists the results and the checksums
of the views. On run 60's build every part passed, and the views that the figures above were
read from have these SHA-256 checksums.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``maloja_sync.gds``
     - ``7f6ec50d35d4cb21e302d0ec941ec5e6b57f3e607d948db542526d082a7a7ffb``
   * - ``maloja_sync.lef``
     - ``91430fe728982f11fe1d9da5228a2dc57885396a46c9a132e56b22396ab81a55``
   * - ``maloja_sync.v``
     - ``7de2ef06b35e3e1de1c180b3bcc105a2035aa78692686ab0eb197401bae6d93f``
   * - ``maloja_sync_slow.spef``
     - ``89ca5cf9d4e612aacb4e5d577016836fda3e411837dfc01512950957aa32d695``
   * - ``maloja_sync_fast.spef``
     - ``47d9af89808573f627cb0f61f67a207519af705f1056134bcb7b9a1b2e823f63``
   * - ``maloja_sync_slow.lib``
     - ``e67a9b1f6a81620af131e3e2cf3b3e3eab138a1e926b98d38acdd196ac14c91e``
   * - ``maloja_sync_typ.lib``
     - ``38dd6010de29eb13ceff79f965e13a518e2abe9654da475e779e189d61a31cba``
   * - ``maloja_sync_fast.lib``
     - ``f9ea43dc8b1c50ed34a87f0b1e96b6796ed88aee811361da17046938d433b479``
   * - ``maloja_sync_shift_slow.lib``
     - ``b13222654b2c7299784f720e9d834f5719328cc43238cbad0bb6d23689abf752``
   * - ``maloja_sync_shift_typ.lib``
     - ``19e4a75c26f558c5816fdc2f1af2e5b82537e25316d79ecca0a5e019179d52c5``
   * - ``maloja_sync_shift_fast.lib``
     - ``5022377553fb2e7ec624859f6f21931f8fa119a16c25488793ce7491faa1060b``
   * - ``maloja_sync_func.sdc``
     - ``5fd891fa7f736fa3f61c2a581e133d4597dd2c81bdd3a6b08a4df04b3b70e949``
   * - ``maloja_sync_shift.sdc``
     - ``b404b5221cdef0c471a8408baf3b4186ffd36d786dc9bb866d0dd9f25da133cc``

``make handoff-self-test`` shows that the check fails. It copies the views into
``build/handoff/broken``, replaces the fast shift-mode model by the slow one, moves the
typical one's ``sclk`` arcs to ``cclk``, and adds a false path to a pin that does not exist to
the shift-mode model constraints. On the builds of commits 7afc67f, 7983741, a1e7c39 (run 9),
3b3d6c3 (run 10), the ECO's layout of 8d4bd8a, release 2.0's layout of 814b976 and the
derivative's build of b167cfd (run 37) the check failed on each as it must, with these lines
among others (it was run on none of the builds of releases 4.1 to 4.5):

.. code-block:: text

   handoff: FAIL maloja_sync_shift_typ.lib has no setup_rising arc of rst_n to sclk
   handoff: FAIL shift corner views are not ordered slow > typ > fast
   handoff: FAIL model_shift constraints match nothing: get_pins u_no_such_cell/D
