Integration notes
=================

Maloja-SYNC goes into the chip as one hard block, ``maloja_sync``, 1,740.00 by 1,168.02 um, the
outline fixed at RTL freeze.
The sample pins are on the west edge, the symbol pins on the east edge, and the register bus,
clocks, reset and scan pins on the south edge. What happens at the ports and registers is
specified in the interface specification. What the chip must give the reset and how it stops
and restarts the clocks are summarized, with their figures, in the note "Reset and clock stop
at the chip level".

Unless a section names another build, the figures below are those of release 1.1: run 13,
``make signoff`` in a fresh clone of commit 8d4bd8a, which signed off the layout after the
first ECO (``signoff/maloja_sync_eco1.toml``) with ``SIGNOFF PASS`` and ran the project's own
checks on it. Release 1.0's layout (run 10) differs from it by one delay cell on ``scan_en``.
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
     - 7.407 ns
     - 0.2222 / 0.05 ns
     - through CLOCK_STOP, then at the source
   * - ``sclk``
     - SCLK
     - 11.111 ns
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
     - 4,917
     - 1.879 ns
     - 0.164 ns
     - 0.874 ns
     - 0.108 ns
   * - SCLK
     - 127
     - 1.982 ns
     - 0.063 ns
     - 0.858 ns
     - 0.033 ns
   * - DCLK
     - 123
     - 2.025 ns
     - 0.072 ns
     - 0.878 ns
     - 0.030 ns
   * - PCLK
     - 312
     - 1.973 ns
     - 0.119 ns
     - 0.858 ns
     - 0.017 ns

The latest flop of any domain sees its clock 2.060 ns after the pin at the slow corner (DCLK).
Sign-off finds every port register within 0.052 ns of its domain's mean arrival in the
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
     - 4,915
     - 1.603
     - 0.313
     - 22.928
     - 0.388
   * - SCLK synchronizer to the SCLK tree
     - 125
     - 5.432
     - 0.304
     - 24.436
     - 0.214
   * - DCLK synchronizer to the DCLK tree
     - 121
     - 3.681
     - 0.372
     - 23.789
     - 0.605
   * - PCLK synchronizer to the PCLK tree
     - 310
     - 15.717
     - 0.330
     - 25.027
     - 0.257
   * - ``rst_n`` into the four synchronizers
     - 8
     - 3.603
     - not timed
     - 27.329
     - 0.224

.. end of reset slack table

The clock-stop run of the bench (200 stops and restarts under traffic) gives the restart
latency, and ``make clock-stop-gates`` repeats it on the RTL and on the routed netlist with a
monitor on each root gate that fails on any gated phase shorter than 45% of its period. The
netlist runs without cell delays, so its phases show the gates' logic only. ``make
reset-sim`` runs the four-state reset simulation on the same netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - routed netlist
   * - first symbol after a CCLK restart write, worst case
     - 12 cycles
     - 12 cycles
   * - shortest gated phase, SCLK / CCLK / DCLK (ns)
     - 5.555 / 3.703 / 4.000
     - 5.555 / 3.703 / 4.000
   * - unknown values after reset, four-state simulation
     - none
     - none

The reset slack table is rewritten from a sign-off run's output folder (or from ``signoff run
signoff/maloja_sync.toml --only slack --out DIR``) by ``python3 scripts/reset_slack.py DIR
--update doc/integration.rst``. The other figures come from ``make clock-stop-gates
CLOCK_STOP_NETLIST=build/flow/final.v``, ``make reset-sim RESET_NETLIST=build/flow/final.v``
and the port timing tables below.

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

The tables below are read from the hand-off timing models of release 1.1, at a 0.1 ns edge on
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
microns from the pin. The first ECO puts one delay cell between the pin and every branch (see
the specification, section Changes after release). The fast model now asks for 0.401 ns, and
the row has 0.230 ns to spare against the 0.1 ns that the specification asks for. The pin's
load fell from 47 fF to 6 fF. Every row of the tables passes, and ``make port-timing`` fails
on any row that misses its budget.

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
     - -0.705
     - -0.440
     - -0.312
     - input 4.4 of 11.111
     - 5.018 (slow)
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - ``sclk``
     - hold
     - 1.194
     - 0.744
     - 0.512
     - input min 0
     - 0.236 (fast)
   * - ``sym_ready``
     - ``dclk``
     - setup
     - -0.176
     - -0.123
     - -0.095
     - input 3.6 of 8
     - 2.214 (slow)
   * - ``sym_ready``
     - ``dclk``
     - hold
     - 1.204
     - 0.750
     - 0.513
     - input min 0
     - 0.234 (fast)
   * - ``sym_i``, ``sym_pilot``, ``sym_q``, ``sym_sof``, ``sym_valid``
     - ``dclk``
     - clock to output
     - 3.263
     - 2.051
     - 1.377
     - output 3.6 of 8
     - 2.792 (slow)
   * - ``sym_i``, ``sym_pilot``, ``sym_q``, ``sym_sof``, ``sym_valid``
     - ``dclk``
     - clock to output, min
     - 3.067
     - 1.927
     - 1.298
     - output min 0
     - 0.346 (fast)
   * - ``apb_paddr``, ``apb_penable``, ``apb_psel``, ``apb_pwdata``, ``apb_pwrite``
     - ``pclk``
     - setup
     - 2.311
     - 1.349
     - 0.823
     - input 10 of 20
     - 5.012 (slow)
   * - ``apb_paddr``, ``apb_penable``, ``apb_psel``, ``apb_pwdata``, ``apb_pwrite``
     - ``pclk``
     - hold
     - 1.196
     - 0.766
     - 0.530
     - input min 0
     - 0.259 (fast)
   * - ``apb_prdata``
     - ``pclk``
     - clock to output
     - 3.203
     - 2.008
     - 1.348
     - output 10 of 20
     - 8.125 (slow)
   * - ``apb_prdata``
     - ``pclk``
     - clock to output, min
     - 2.845
     - 1.783
     - 1.189
     - output min 0
     - 0.257 (fast)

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
     - -0.259
     - -0.251
     - -0.229
     - input 10 of 40
     - 27.095 (slow)
   * - ``scan_in``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.130
     - 0.721
     - 0.505
     - input min 0
     - 0.125 (fast)
   * - ``scan_en``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 5.828
     - 3.611
     - 2.308
     - input 10 of 40
     - 21.008 (slow)
   * - ``scan_en``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 0.841
     - 0.571
     - 0.401
     - input min 0
     - 0.230 (fast)
   * - ``scan_mode``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 5.725
     - 3.379
     - 2.032
     - input 10 of 40
     - 21.111 (slow)
   * - ``scan_mode``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.144
     - 0.736
     - 0.515
     - input min 0
     - 0.156 (fast)
   * - ``rst_n``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 4.083
     - 2.466
     - 1.551
     - input 10 of 40
     - 22.753 (slow)
   * - ``rst_n``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.189
     - 0.758
     - 0.533
     - input min 0
     - 0.139 (fast)
   * - ``scan_out``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - clock to output
     - 4.311
     - 2.612
     - 1.682
     - output 10 of 40
     - 26.384 (slow)
   * - ``scan_out``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - clock to output, min
     - 2.515
     - 1.597
     - 1.068
     - output min 0
     - 0.135 (fast)

.. list-table:: Clock insertion, earliest to latest register
   :header-rows: 1

   * - clock pin
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``cclk``
     - 1.615 to 1.964
     - 1.026 to 1.278
     - 0.681 to 0.883
   * - ``sclk``
     - 1.872 to 2.065
     - 1.179 to 1.310
     - 0.798 to 0.887
   * - ``dclk``
     - 1.895 to 2.122
     - 1.187 to 1.341
     - 0.797 to 0.902
   * - ``pclk``
     - 1.927 to 2.077
     - 1.229 to 1.307
     - 0.839 to 0.882

.. end of port timing tables

After ``make handoff`` the tables are rewritten by
``python3 scripts/port_timing_table.py --handoff build/handoff --update doc/integration.rst``,
which fails if a margin is negative.

Supply and IR drop
------------------

VDD and VSS are the block's TopMetal1 straps, 4 um wide at a pitch of 75 um, running the height
of the core. The chip's grid joins them from TopMetal2 with vias only, and TopMetal2 is free
over the whole block. Metal1 to Metal5 are blocked over the block, so no chip wiring crosses
it below TopMetal2.

The specification allows 3% of the supply as static drop on each rail. Counted from the chip's
pads to the block's cells, the drops of the chip's grid and of the block's grid add, so the two
share it. The block takes 0.2% (2.4 mV at the typical 1.20 V), about twice its worst figure
below, to leave room for a busier workload and the final netlist. That leaves 2.8% (33.6 mV) to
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

At the wider pitch the worst points move to the middle between the two feed rows. In run 9 the
worst VSS point stayed at the west edge of the core, 65 um from the first VSS strap, and in run
10 it lies in the middle of the core like the VDD point. With the chip's own crossings known, ``scripts/power_sources.py`` writes
the feed points of any pitch into a configuration (``python3 scripts/power_sources.py
build/flow/final.def --pitch 500 --update signoff/maloja_sync_feed500.toml`` for this one), and
``signoff run
signoff/maloja_sync_feed500.toml --only ir --out build/signoff/feed500 -j 4`` repeats the
estimate, with ``-D flow=DIR`` for another routed build. The 250 um figure comes from the
sign-off run, or alone from ``signoff run signoff/maloja_sync.toml --only ir --out DIR``.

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
to typical to fast, for ``sym_valid`` in the functional models (3.112, 1.935 and 1.291 ns in
runs 10 and 13) and for ``scan_out[0]`` in the shift-mode ones (3.057, 1.887 and 1.254 ns).
The check then links the netlist, reads both parasitic files, the constraints of each mode and
those that each kind of model was written from, and fails on a net with loads
but no parasitics or a constraint that matches nothing. ``build/handoff/check.txt`` lists the
results and the checksums of the views.

``make handoff-self-test`` shows that the check fails. It copies the views into
``build/handoff/broken``, replaces the fast shift-mode model by the slow one, moves the
typical one's ``sclk`` arcs to ``cclk``, and adds a false path to a pin that does not exist to
the shift-mode model constraints. On the builds of commits 7afc67f, 7983741, a1e7c39 (run 9),
3b3d6c3 (run 10) and the ECO's layout of 8d4bd8a the check failed on each as it must, with these lines among others:

.. code-block:: text

   handoff: FAIL maloja_sync_shift_typ.lib has no setup_rising arc of rst_n to sclk
   handoff: FAIL shift corner views are not ordered slow > typ > fast
   handoff: FAIL model_shift constraints match nothing: get_pins u_no_such_cell/D
