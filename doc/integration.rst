Integration notes
=================

Maloja-SYNC goes into the chip as one hard block, ``maloja_sync``, 1,740.00 by 1,168.02 um, the
outline fixed at RTL freeze.
The sample pins are on the west edge, the symbol pins on the east edge, and the register bus,
clocks, reset and scan pins on the south edge. What happens at the ports and registers is
specified in the interface specification. What the chip must give the reset and how it stops
and restarts the clocks are summarized, with their figures, in the note "Reset and clock stop
at the chip level".

Unless a section names another build, the figures below are those of release 3.1: release
3.0's layout, the 150 MHz speed grade, with the frame synchronizer's header check taken in by an
ECO (run 29, the sign-off run that recorded its figures, with the project's own checks on the
same build). Release 3.0 is the whole flow's build of release 2.0's RTL at the grade's clocks
(run 25), and release 3.1 keeps its ports, pins, outline, macros and clock tree. Release 3.0 keeps the outline, pin positions and
macro placement of releases 1.0 to 2.0, so the chip takes it in place of any of them, and a
chip that runs CCLK at 135 MHz and SCLK at 90 MHz can use it as it used release 2.0.
Sign-off extracts its own parasitics, so its slacks differ slightly from those of the flow's
own routed reports.

Clocks
------

The four functional clocks are asynchronous to each other, and the block needs no phase
relation between them. Each clock's jitter and the chip's distribution uncertainty must fit in
the block's uncertainty budget below. The root clock gates are latch-based cells that remove
whole pulses and never shorten one, so a gated clock keeps the source's duty cycle. That duty
cycle must therefore be at least 45% in each phase. The clock insertion delay inside the block
is part of the arcs of the timing models.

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

The clock tree report measures each domain's tree on the routed database. Insertion is the
mean arrival at the domain's flops, and skew is the spread from the earliest to the latest flop.

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - insertion, slow
     - skew, slow
     - insertion, fast
     - skew, fast
   * - CCLK
     - 4,974
     - 2.115 ns
     - 0.212 ns
     - 0.960 ns
     - 0.132 ns
   * - SCLK
     - 127
     - 2.247 ns
     - 0.015 ns
     - 0.967 ns
     - 0.022 ns
   * - DCLK
     - 123
     - 2.191 ns
     - 0.053 ns
     - 0.953 ns
     - 0.029 ns
   * - PCLK
     - 312
     - 2.243 ns
     - 0.064 ns
     - 0.982 ns
     - 0.020 ns

The latest flop of any domain sees its clock 2.272 ns after the pin at the slow corner (PCLK).
The frequency estimator's lags sit behind a gate of their own below the core gate, and the
tree builder balances that branch with the others. The core tree keeps 10 to 13 levels, as in
release 1.1, and the chains after the other three clock pins follow its mean arrival. The 52
flip-flops of release 3.1's header check hang on seven new clock gates, each on the clock of a
frame synchronizer gate and followed by a buffer, which takes CCLK's skew from 0.187 ns in
release 3.0 to 0.212 ns at the slow corner.
Sign-off finds every port register within 0.044 ns of its domain's mean arrival in the
functional mode.

Reset and clock stop
--------------------

``rst_n`` is the one chip reset. It is active low, asserted asynchronously, free of glitches and
at least 20 ns long, and in functional use it needs no timing relation to any clock. The kit's
reset flops need 0.18 to 0.85 ns of pulse at the slow corner, and the 20 ns let the reset
trees settle. Each domain releases it through a two-stage synchronizer on its own clock, on the
second rising edge after ``rst_n`` rises (the third when the release falls in the first edge's
recovery window), and SOFT_RESET holds the SCLK, CCLK or DCLK domain in reset on its own.
CLOCK_STOP stops those three domains at their root gates, and a CCLK restart shows its first
symbol within 32 CCLK cycles. The note "Reset and clock stop at the chip level" is the page
that the chip's top-level owner needs: the release latencies, what each soft reset flushes, the
stop and restart sequence with the CLOCK_STATUS bits to poll, and the restart latency. This
section adds the detail behind it.

An SCLK or CCLK soft reset sends the frame synchronizer back to search, and output resumes at a
``sym_sof`` after relock. A DCLK soft reset drops ``sym_valid`` and resumes at the next frame
start. The flush of a FIFO stays pending, with its CLOCK_STATUS bit at 1 (bit 9 for the input
FIFO, bit 10 for the output FIFO), while either side of the FIFO is stopped, and that side
clears its pointer before its first transfer after the restart. A DCLK stop waits until an
offered symbol has been taken, with ``CLOCK_STATUS[8]`` at 1 meanwhile, and a restart written
meanwhile withdraws the stop. Requests to a stopped domain wait in its synchronizers and show
in CONFIG_BUSY and ``CLOCK_STATUS``.

The 32-cycle restart bound holds while the frame synchronizer is locked, no discard is pending,
the next symbol is one that the port presents, DCLK runs, ``sym_ready`` is 1 and samples are
waiting. It counts from the ``pclk`` edge that completes the write of 0 to ``CLOCK_STOP[1]``.

The recovery and removal slack of each reset tree, from the sign-off timer's per-endpoint
slacks, is below.

.. reset slack table

.. Generated by scripts/reset_slack.py from build/signoff/eco2_record.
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
     - 4,972
     - 1.217
     - 0.276
     - 23.395
     - 0.377
   * - SCLK synchronizer to the SCLK tree
     - 125
     - 5.721
     - 0.309
     - 24.670
     - 0.347
   * - DCLK synchronizer to the DCLK tree
     - 121
     - 3.268
     - 0.321
     - 23.714
     - 0.479
   * - PCLK synchronizer to the PCLK tree
     - 310
     - 15.250
     - 0.288
     - 24.084
     - 0.359
   * - ``rst_n`` into the four synchronizers
     - 8
     - 3.824
     - not timed
     - 27.490
     - 0.212

.. end of reset slack table

The clock-stop run of the bench (200 stops and restarts under traffic) gives the restart
latency, and ``make clock-stop-gates`` repeats it on the RTL and on the routed netlist with a
monitor on every clock gate that fails on any gated phase shorter than 45% of its period. A
gate below a root gate is judged against the shortest period at its own input, and the run
fails if the lag gate or the fine gates never pulse. That netlist runs without cell delays, so
its phases show the gates' logic only. ``make timed-sim`` runs the same clock-stop run on the
routed netlist with the slow and the fast corner's delays. With 50% sources it restarts within
13 and 14 cycles and the shortest gated phase is 46.9% of the period at the slow corner and
48.9% at the fast one, because the trees and gates rise and fall at different speeds and take
up to 0.21 ns off a fine gate's high phase. A source at 45% would leave about 42% there. The
cells' minimum pulse widths, which sign-off checks, still leave 2.7 ns at the slow corner. ``make
reset-sim`` runs the four-state reset simulation on the same netlist.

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

This table is release 3.1's, from ``make eco2-own-checks`` at the grade's clocks. Until release
3.1 it still gave release 2.0's figures at 7.407 ns (12 cycles, phases of 3.703 ns).

The reset slack table is rewritten from a sign-off run's output folder (or from ``signoff run
signoff/maloja_sync.toml --only slack --out DIR``) by ``python3 scripts/reset_slack.py DIR
--update doc/integration.rst``. The other figures come from ``make clock-stop-gates
CLOCK_STOP_NETLIST=build/flow/final.v``, ``make reset-sim RESET_NETLIST=build/flow/final.v``
and the port timing tables below, and for release 3.1 from ``make eco2-own-checks``, which runs
them on the ECO's netlist and views.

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

The tables below are read from the hand-off timing models of release 3.1, at a 0.1 ns edge on
the data and clock pins and the 20 fF load of the constraints. Setup, hold and clock-to-output count from the block's clock pin and include
its clock insertion, which the third table gives. The last column is what the chip has left of
each budget when its own clock tree is balanced to the block's registers. For an input that is
the period less the setup uncertainty, the budget, the model's setup and the latest insertion,
and for an output the same with the clock-to-output less the earliest insertion. Hold is read
against the minimum budget of 0 ns and the hold uncertainty, with the insertion taken the other
way. Scan ports are tied in functional use, and ``apb_pready`` and ``apb_pslverr`` are
constant, so they have no functional arcs. The shift-mode models leave ``scan_en`` and
``scan_mode`` free (see `Hand-off views`_), so the arcs of the other ports there are the worse
of the shift and the capture cycle at the tester clock. ``scan_mode`` changes only between
tests, so its narrow hold margin matters only at that change.

Sign-off holds ``scan_en`` constant in both modes, so only the shift-mode models time its
change. In release 1.0 the fast model asked for 0.743 ns of hold on ``scan_en``, and the row
missed by 0.112 ns, because the port net drove two scan flops and two small buffers a few
microns from the pin. Release 1.1 put one delay cell between the pin and every branch by an
ECO, and from release 2.0 the clock tree stage of the flow inserts it (see the specification,
section Changes after release). In release 3.1 the fast model asks for 0.560 ns, and the row
has 0.276 ns to spare against the 0.1 ns that the specification asks for (0.279 ns in release
3.0). ``scan_mode`` has the
same cause and gets the same cell, since its row missed by 0.018 ns on the first layout of
release 2.0. It now has 0.400 ns to spare. Every row of the tables passes, and ``make port-timing`` fails
on any row that misses its budget.

.. port timing tables

.. Generated by scripts/port_timing_table.py from the timing models in build/handoff_eco2.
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
     - -0.862
     - -0.534
     - -0.366
     - input 4.4 of 10
     - 3.806 (slow)
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - ``sclk``
     - hold
     - 1.399
     - 0.870
     - 0.592
     - input min 0
     - 0.256 (fast)
   * - ``sym_ready``
     - ``dclk``
     - setup
     - 0.079
     - 0.013
     - -0.036
     - input 3.6 of 8
     - 1.809 (slow)
   * - ``sym_ready``
     - ``dclk``
     - hold
     - 1.303
     - 0.835
     - 0.583
     - input min 0
     - 0.244 (fast)
   * - ``sym_i``, ``sym_pilot``, ``sym_q``, ``sym_sof``, ``sym_valid``
     - ``dclk``
     - clock to output
     - 3.457
     - 2.153
     - 1.444
     - output 3.6 of 8
     - 2.747 (slow)
   * - ``sym_i``, ``sym_pilot``, ``sym_q``, ``sym_sof``, ``sym_valid``
     - ``dclk``
     - clock to output, min
     - 3.219
     - 2.029
     - 1.376
     - output min 0
     - 0.342 (fast)
   * - ``apb_paddr``, ``apb_penable``, ``apb_psel``, ``apb_pwdata``, ``apb_pwrite``
     - ``pclk``
     - setup
     - 1.671
     - 0.961
     - 0.573
     - input 10 of 20
     - 5.386 (slow)
   * - ``apb_paddr``, ``apb_penable``, ``apb_psel``, ``apb_pwdata``, ``apb_pwrite``
     - ``pclk``
     - hold
     - 1.346
     - 0.850
     - 0.600
     - input min 0
     - 0.310 (fast)
   * - ``apb_prdata``
     - ``pclk``
     - clock to output
     - 3.447
     - 2.167
     - 1.460
     - output 10 of 20
     - 8.200 (slow)
   * - ``apb_prdata``
     - ``pclk``
     - clock to output, min
     - 3.043
     - 1.910
     - 1.281
     - output min 0
     - 0.228 (fast)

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
     - -0.344
     - -0.312
     - -0.262
     - input 10 of 40
     - 26.878 (slow)
   * - ``scan_in``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.332
     - 0.853
     - 0.587
     - input min 0
     - 0.185 (fast)
   * - ``scan_en``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 5.130
     - 3.229
     - 2.067
     - input 10 of 40
     - 21.404 (slow)
   * - ``scan_en``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.298
     - 0.816
     - 0.560
     - input min 0
     - 0.276 (fast)
   * - ``scan_mode``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 4.235
     - 2.526
     - 1.540
     - input 10 of 40
     - 22.299 (slow)
   * - ``scan_mode``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 0.965
     - 0.632
     - 0.447
     - input min 0
     - 0.400 (fast)
   * - ``rst_n``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 3.309
     - 2.051
     - 1.292
     - input 10 of 40
     - 23.225 (slow)
   * - ``rst_n``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.415
     - 0.897
     - 0.603
     - input min 0
     - 0.140 (fast)
   * - ``scan_out``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - clock to output
     - 4.691
     - 2.872
     - 1.825
     - output 10 of 40
     - 25.985 (slow)
   * - ``scan_out``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - clock to output, min
     - 2.878
     - 1.803
     - 1.186
     - output min 0
     - 0.143 (fast)

.. list-table:: Clock insertion, earliest to latest register
   :header-rows: 1

   * - clock pin
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``cclk``
     - 1.876 to 2.266
     - 1.201 to 1.468
     - 0.793 to 0.993
   * - ``sclk``
     - 2.107 to 2.323
     - 1.323 to 1.460
     - 0.897 to 0.993
   * - ``dclk``
     - 2.044 to 2.272
     - 1.289 to 1.443
     - 0.877 to 0.984
   * - ``pclk``
     - 2.246 to 2.343
     - 1.416 to 1.480
     - 0.960 to 1.004

.. end of port timing tables

After ``make handoff`` the tables are rewritten by
``python3 scripts/port_timing_table.py --handoff build/handoff --update doc/integration.rst``
(``build/handoff_eco2`` for release 3.1, after ``make handoff-eco2``), which fails if a margin
is negative.

Supply and IR drop
------------------

VDD and VSS are the block's TopMetal1 straps, 4 um wide at a pitch of 75 um, running the height
of the core. The chip's grid joins them from TopMetal2 with vias only, and TopMetal2 is free
over the whole block. Metal1 to Metal5 are blocked over the block, so no chip wiring crosses
it below TopMetal2.

The specification allows 3% of the supply as static drop on each rail. Counted from the chip's
pads to the block's cells, the drops of the chip's grid and of the block's grid add, so the two
share it. The block takes 0.2% (2.4 mV at the typical 1.20 V), about one and a half times its
worst figure below (release 3.0 at the 500 um estimate), to leave room for a busier workload.
With the SRAMs' corrected 39.8 mW that figure would be about 0.15%, still inside the share. That leaves 2.8% (33.6 mV) to
the chip's grid from its pads to the block's TopMetal1 straps, as long as the chip's TopMetal2
straps cross the block at a pitch of 500 um or less.

The chip's grid is not known yet, so the analysis feeds each net where assumed chip TopMetal2
straps cross the block's TopMetal1 straps. The sign-off configuration assumes a 250 um pitch
(115 points a net). A second configuration, ``signoff/maloja_sync_feed500.toml``, repeats the
analysis at a 500 um pitch (46 points a net, in two rows at y = 260.7 and 760.7 um), which we
take as an estimate of a sparser chip grid. Every run uses the sustained workload at the
typical corner.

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

At the wider pitch the worst points move to the middle between the two feed rows. In run 9 the
worst VSS point stayed at the west edge of the core, 65 um from the first VSS strap, and in run
10 it lies in the middle of the core like the VDD point. With the chip's own crossings known, ``scripts/power_sources.py`` writes
the feed points of any pitch into a configuration (``python3 scripts/power_sources.py
build/flow/final.def --pitch 500 --update signoff/maloja_sync_feed500.toml`` for this one), and
``signoff run
signoff/maloja_sync_feed500.toml --only ir --out build/signoff/feed500 -j 4`` repeats the
estimate, with ``-D flow=DIR`` for another routed build. The 250 um figure comes from the
sign-off run, or alone from ``signoff run signoff/maloja_sync.toml --only ir --out DIR``.

The drop follows the power check's figure, which reads the SRAMs low (see Power below). With
the corrected 39.8 mW it would be about a sixth higher, still far inside the block's 0.2%.

Power
-----

On the bench's sustained workload at 50 Mbaud (CCLK 6.667 ns, SCLK at 1.5 CCLK periods), at the
typical corner (1.20 V, 25 C), release 3.1 draws 34.4 mW by the sign-off power check of run 29,
0.2 mW more than release 3.0 (run 25), for the header check's flip-flops, clock gates and logic.
The check weighs each SRAM's enable states as if the enables were independent, which reads our
macros low, so ``make signoff`` also counts their clock energy from the same activity
(``scripts/sram_power.py``). Corrected that way the block draws 40.0 mW (release 3.0: 39.8 mW),
against the specification's 41.4 mW. The table below splits release 3.0 by class. The chip's power budget
should use the corrected figure. A chip that runs the block at 135 MHz and 45 Mbaud can take
release 2.0's 35.8 mW, since the switching scales with the clock.

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0 (run 20), 135 MHz
     - release 3.0 (run 25), 150 MHz
   * - flops clocked in every core cycle
     - 5.60 mW (987 flops)
     - 6.17 mW (987 flops)
   * - gated flops
     - 6.09 mW (4,497 flops)
     - 6.79 mW (4,497 flops)
   * - clock gates
     - 1.67 mW (486)
     - 1.85 mW (486)
   * - clock buffers
     - 6.42 mW (1,238)
     - 6.83 mW (1,159)
   * - combinational logic
     - 8.87 mW
     - 10.23 mW
   * - SRAMs, as the check reads them
     - 2.13 mW
     - 2.38 mW
   * - total, as the check reads it
     - 30.78 mW
     - 34.26 mW
   * - SRAMs with their accesses counted
     - 7.11 mW
     - 7.89 mW
   * - total with the SRAMs counted
     - 35.77 mW
     - 39.78 mW

The classes come from ``scripts/power_analysis.py`` on the check's per-instance power. Leakage
is 0.03 mW at this corner. The decoupling cells (1 nF, 22,500 cells) are sized in the
specification, section Floorplan.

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

The check compares the LEF's size and every port (direction, edge, layer) with the routed DEF,
and requires Metal1 to Metal5 blocked and TopMetal2 free. In each of the six models it finds
every signal port with its direction, an insertion arc on every clock pin, and the arcs that
the chip times. In the functional models those are setup and hold of every input and
clock-to-output of every output against its domain's clock pin, except the constant outputs and
the write-data bits that no register stores. In the shift-mode models they are setup and hold
of ``scan_en``, ``scan_mode`` and ``rst_n`` to all four clock pins, of each ``scan_in`` to its
chain's pin, and the clock-to-output of each ``scan_out``. Clock-to-output must fall from slow
to typical to fast, for ``sym_valid`` in the functional models (3.258, 2.036 and 1.373 ns in
run 25) and for ``scan_out[0]`` in the shift-mode ones (3.188, 1.979 and 1.318 ns).
The check then links the netlist, reads both parasitic files, the constraints of each mode and
those that each kind of model was written from, and fails on a net with loads
but no parasitics or a constraint that matches nothing. ``build/handoff/check.txt`` lists the
results and the checksums of the views.

``make handoff-self-test`` shows that the check fails. It copies the views into
``build/handoff/broken``, replaces the fast shift-mode model by the slow one, moves the
typical one's ``sclk`` arcs to ``cclk``, and adds a false path to a pin that does not exist to
the shift-mode model constraints. On the builds of commits 7afc67f, 7983741, a1e7c39 (run 9),
3b3d6c3 (run 10), the ECO's layout of 8d4bd8a and release 2.0's layout of 814b976 the check
failed on each as it must, with these lines among others:

.. code-block:: text

   handoff: FAIL maloja_sync_shift_typ.lib has no setup_rising arc of rst_n to sclk
   handoff: FAIL shift corner views are not ordered slow > typ > fast
   handoff: FAIL model_shift constraints match nothing: get_pins u_no_such_cell/D
