Integration notes
=================

Maloja-SYNC goes into the chip as one hard block, ``maloja_sync``, 1,740.00 by 1,168.02 um, the
outline fixed at RTL freeze.
The sample pins are on the west edge, the symbol pins on the east edge, and the register bus,
clocks, reset and scan pins on the south edge. What happens at the ports and registers is
specified in the interface specification. What the chip must give the reset and how it stops
and restarts the clocks are summarized, with their figures, in the note "Reset and clock stop
at the chip level".

Unless a section names another build, the figures below are from run 9, the routed build of
commit a1e7c39 on this outline with the ECO stage, and the full sign-off run on it. That run
passes every layout, timing, power and simulation check, and stays open only for the
testbench's mutant score.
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
     - 1.821 ns
     - 0.128 ns
     - 0.824 ns
     - 0.065 ns
   * - SCLK
     - 127
     - 1.942 ns
     - 0.042 ns
     - 0.840 ns
     - 0.020 ns
   * - DCLK
     - 123
     - 1.930 ns
     - 0.071 ns
     - 0.838 ns
     - 0.038 ns
   * - PCLK
     - 312
     - 2.006 ns
     - 0.062 ns
     - 0.869 ns
     - 0.026 ns

The latest flop of any domain sees its clock 2.048 ns after the pin at the slow corner (PCLK).
Sign-off finds every port register within 0.041 ns of its domain's mean arrival in the
functional mode.

Reset and clock stop
--------------------

``rst_n`` is the one chip reset. It is active low, asserted asynchronously, free of glitches and
at least 20 ns long, and in functional use it needs no timing relation to any clock. Each
domain releases it through a two-stage synchronizer on its own clock, and SOFT_RESET holds the
SCLK, CCLK or DCLK domain in reset on its own. CLOCK_STOP stops those three domains at their
root gates, and a CCLK restart shows its first symbol within 32 CCLK cycles. The note "Reset and
clock stop at the chip level" gives the release latencies, the recovery and removal slack of
each reset tree in both modes, what each soft reset flushes, the stop and restart sequence with
the CLOCK_STATUS bits to poll, and the restart latency and gate phases measured on the RTL and
the routed netlist.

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

The tables below are read from the hand-off timing models of run 9 (commit a1e7c39), at a 0.1 ns edge on the data and clock pins and the 20 fF load of
the constraints. Setup, hold and clock-to-output count from the block's clock pin and include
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
     - -0.621
     - -0.387
     - -0.274
     - input 4.4 of 11.111
     - 4.974 (slow)
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - ``sclk``
     - hold
     - 1.137
     - 0.706
     - 0.486
     - input min 0
     - 0.238 (fast)
   * - ``sym_ready``
     - ``dclk``
     - setup
     - 0.073
     - 0.025
     - -0.007
     - input 3.6 of 8
     - 2.054 (slow)
   * - ``sym_ready``
     - ``dclk``
     - hold
     - 1.129
     - 0.702
     - 0.480
     - input min 0
     - 0.224 (fast)
   * - ``sym_i``, ``sym_pilot``, ``sym_q``, ``sym_sof``, ``sym_valid``
     - ``dclk``
     - clock to output
     - 3.108
     - 1.956
     - 1.313
     - output 3.6 of 8
     - 2.816 (slow)
   * - ``sym_i``, ``sym_pilot``, ``sym_q``, ``sym_sof``, ``sym_valid``
     - ``dclk``
     - clock to output, min
     - 2.702
     - 1.694
     - 1.135
     - output min 0
     - 0.217 (fast)
   * - ``apb_paddr``, ``apb_penable``, ``apb_psel``, ``apb_pwdata``, ``apb_pwrite``
     - ``pclk``
     - setup
     - 1.910
     - 1.083
     - 0.645
     - input 10 of 20
     - 5.376 (slow)
   * - ``apb_paddr``, ``apb_penable``, ``apb_psel``, ``apb_pwdata``, ``apb_pwrite``
     - ``pclk``
     - hold
     - 1.112
     - 0.715
     - 0.491
     - input min 0
     - 0.311 (fast)
   * - ``apb_prdata``
     - ``pclk``
     - clock to output
     - 2.888
     - 1.804
     - 1.202
     - output 10 of 20
     - 8.524 (slow)
   * - ``apb_prdata``
     - ``pclk``
     - clock to output, min
     - 2.703
     - 1.688
     - 1.125
     - output min 0
     - 0.178 (fast)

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
     - -0.235
     - -0.197
     - -0.175
     - input 10 of 40
     - 27.002 (slow)
   * - ``scan_in``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.082
     - 0.684
     - 0.473
     - input min 0
     - 0.165 (fast)
   * - ``scan_en``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 6.808
     - 4.096
     - 2.548
     - input 10 of 40
     - 20.064 (slow)
   * - ``scan_en``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.590
     - 1.010
     - 0.685
     - input min 0
     - 0.116 (fast)
   * - ``scan_mode``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 4.108
     - 2.441
     - 1.481
     - input 10 of 40
     - 22.667 (slow)
   * - ``scan_mode``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.707
     - 1.074
     - 0.720
     - input min 0
     - 0.081 (fast)
   * - ``rst_n``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - setup
     - 4.889
     - 2.977
     - 1.878
     - input 10 of 40
     - 21.982 (slow)
   * - ``rst_n``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - hold
     - 1.126
     - 0.724
     - 0.503
     - input min 0
     - 0.221 (fast)
   * - ``scan_out``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - clock to output
     - 3.576
     - 2.254
     - 1.495
     - output 10 of 40
     - 26.838 (slow)
   * - ``scan_out``
     - ``cclk``, ``dclk``, ``pclk``, ``sclk``
     - clock to output, min
     - 2.599
     - 1.630
     - 1.080
     - output min 0
     - 0.193 (fast)

.. list-table:: Clock insertion, earliest to latest register
   :header-rows: 1

   * - clock pin
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - ``cclk``
     - 1.614 to 1.929
     - 1.025 to 1.237
     - 0.687 to 0.838
   * - ``sclk``
     - 1.808 to 2.025
     - 1.140 to 1.280
     - 0.774 to 0.870
   * - ``dclk``
     - 1.764 to 2.033
     - 1.116 to 1.282
     - 0.754 to 0.867
   * - ``pclk``
     - 2.012 to 2.114
     - 1.266 to 1.333
     - 0.852 to 0.897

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

At the wider pitch the worst VDD point moves to the middle between the two feed rows. The worst
VSS point stays at the west edge of the core, 65 um from the first VSS strap, so it depends
little on the feed. With the chip's own crossings known, ``scripts/power_sources.py`` writes
the feed points of any pitch into a configuration (``python3 scripts/power_sources.py
build/flow/final.def --pitch 500 --update signoff/maloja_sync_feed500.toml`` for this one), and
``signoff run
signoff/maloja_sync_feed500.toml --only ir --out build/signoff/feed500 -j 4`` repeats the
estimate, with ``-D flow=DIR`` for another routed build. The 250 um figure comes from the
sign-off run, or alone from ``signoff run signoff/maloja_sync.toml --only ir --out DIR``.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed database, then reads
each one back in a fresh session and fails on any fault. It builds the routed layout first only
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
to typical to fast, for ``sym_valid`` in the functional models (2.728, 1.684 and 1.112 ns in
run 9) and for ``scan_out[0]`` in the shift-mode ones (2.883, 1.789 and 1.193 ns). The check then links the netlist, reads both parasitic files, the constraints of
each mode and those that each kind of model was written from, and fails on a net with loads
but no parasitics or a constraint that matches nothing. ``build/handoff/check.txt`` lists the
results and the checksums of the views.

``make handoff-self-test`` shows that the check fails. It copies the views into
``build/handoff/broken``, replaces the fast shift-mode model by the slow one, moves the
typical one's ``sclk`` arcs to ``cclk``, and adds a false path to a pin that does not exist to
the shift-mode model constraints. On the builds of commits 7afc67f, 7983741 and a1e7c39 (run 9)
the check failed on each as it must, with these lines among others:

.. code-block:: text

   handoff: FAIL maloja_sync_shift_typ.lib has no setup_rising arc of rst_n to sclk
   handoff: FAIL shift corner views are not ordered slow > typ > fast
   handoff: FAIL model_shift constraints match nothing: get_pins u_no_such_cell/D
