Integration notes
=================

Maloja-SYNC goes into the chip as one hard block, ``maloja_sync``, 1,740.00 by 1,168.02 um, the
outline fixed at RTL freeze.
The sample pins are on the west edge, the symbol pins on the east edge, and the register bus,
clocks, reset and scan pins on the south edge. What happens at the ports and registers is
specified in the interface specification (sections "Resets" and "Clock stop and restart").

The figures below are from run 6, the routed build of commit 3484df0 on this outline, and the
full sign-off run on it. That run passes every layout, timing, power and simulation check,
and stays open only for the testbench's mutant score. Sign-off extracts its own parasitics,
so its slacks differ slightly from those of the flow's own routed reports.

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
whenever the block is used. A source should stop only after the block's own gate has closed
(see below), and without a short pulse. While a source is stopped, every request to its domain
(soft reset, flush, configuration, restart) waits in its synchronizer until the clock returns,
and CONFIG_BUSY and CLOCK_STATUS show it pending.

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
     - 4,915
     - 1.807 ns
     - 0.142 ns
     - 0.819 ns
     - 0.097 ns
   * - SCLK
     - 127
     - 1.909 ns
     - 0.020 ns
     - 0.829 ns
     - 0.011 ns
   * - DCLK
     - 123
     - 1.871 ns
     - 0.079 ns
     - 0.818 ns
     - 0.028 ns
   * - PCLK
     - 312
     - 1.941 ns
     - 0.050 ns
     - 0.843 ns
     - 0.018 ns

The latest flop of any domain sees its clock 1.968 ns after the pin at the slow corner (PCLK).
Sign-off finds every port register within 0.03 ns of its domain's mean arrival in the
functional mode.

Reset
-----

``rst_n`` is the one chip reset. It is active low, asserted asynchronously, and must be free of
glitches. In functional use it needs no timing relation to any clock. Its falling edge resets
every register of the block at once, clocks or not. The kit's flops need a reset pulse of
0.18 to 0.85 ns at the slow corner (reset slew 0.02 to 0.5 ns), and we ask for at least one
PCLK period (20 ns) at the pin to cover the reset trees.

The release is synchronized in each domain. SCLK, CCLK, DCLK and PCLK each have a two-stage
reset synchronizer on their own ungated clock, which drives that domain's buffered reset
tree. Inside the block ``rst_n`` reaches only these four synchronizers, on wires bounded at
5 ns. A domain leaves reset on the second rising edge of its own clock after ``rst_n`` rises,
or on the third when the release falls inside the first edge's recovery window. So a domain
whose clock is not running stays in reset until it has seen two edges, and the domains leave
reset in no fixed order. The first APB access may start
in the PCLK cycle after PCLK's second edge. Until its domain has left reset, no port accepts a
transfer (``smp_valid`` and ``sym_ready`` are ignored and ``sym_valid`` is 0).

The reset trees close recovery at the slow corner and removal at the fast corner in both
modes. The table gives the worst reset pin of each domain from the sign-off timer's
per-endpoint report, over the pins that the synchronizer drives directly and those it drives
together with the soft reset.

.. list-table::
   :header-rows: 1

   * - reset path
     - mode
     - recovery slack, slow
     - removal slack, fast
   * - CCLK synchronizer to the CCLK tree
     - func
     - 1.810 ns
     - 0.257 ns
   * - SCLK synchronizer to the SCLK tree
     - func
     - 5.982 ns
     - 0.190 ns
   * - DCLK synchronizer to the DCLK tree
     - func
     - 3.196 ns
     - 0.286 ns
   * - PCLK synchronizer to the PCLK tree
     - func
     - 16.368 ns
     - 0.257 ns
   * - ``rst_n`` to the synchronizers (5 ns bound)
     - func
     - 3.420 ns
     - not checked, the synchronizers absorb the release
   * - ``rst_n`` through the bypass to every tree
     - shift
     - 23.102 ns
     - 0.140 ns

The CCLK tree reaches most flops of the block, so it sets the recovery figure. For the whole
asynchronous path group the flow's own routed report reads 1.672 ns of recovery at the slow
corner and 0.173 ns of removal at the fast corner in func mode, and 22.936 and 0.112 ns in
shift mode. In shift mode ``scan_mode`` bypasses the synchronizers, so the tester must drive
``rst_n`` against SHIFT_CLK within the same 10 ns input budget as the other test pins.

Soft resets
~~~~~~~~~~~

SOFT_RESET bits 0 to 2 hold the SCLK, CCLK or DCLK domain in reset for as long as they are 1.
Each bit crosses into its domain through a two-stage synchronizer on the ungated clock, so the
domain reset is asserted and released on that clock's edges, two to three of its cycles after
the APB write. A soft reset therefore needs the domain's clock to run. It also flushes every
FIFO that the domain touches, and the flush stays pending in ``CLOCK_STATUS[10:9]`` while the
other side's clock is stopped. ``CLOCK_STATUS[6:4]`` shows the domains in reset. Configuration
shadows are reset by ``rst_n`` alone, so a domain leaves a soft reset with its settings. PCLK
has no soft reset.

Clock stop and restart
----------------------

The power manager stops and restarts SCLK, CCLK and DCLK independently through the CLOCK_STOP
register. Each domain has one root clock gate next to its clock pin, enabled from a two-stage
synchronizer on the ungated clock. A stop keeps every register and both FIFO pointers, and a
restart continues without reacquisition. The sequence and its latencies are as follows
(cycles of the domain's own clock unless stated):

.. list-table::
   :header-rows: 1

   * - step
     - latency
   * - SCLK only: the front end holds ``smp_valid`` at 0 before the write and until the
       restart has taken effect
     -
   * - APB write of 1 to the domain's CLOCK_STOP bit
     - 0
   * - SCLK and CCLK: the root gate closes
     - 2 to 3 cycles after the write
   * - DCLK: the symbol on ``sym_*`` is accepted, ``sym_valid`` falls, then the gate closes.
       ``CLOCK_STATUS[8]`` is 1 meanwhile
     - 2 to 3 cycles after the write at the earliest, no bound while ``sym_ready`` stays 0
   * - ``CLOCK_STATUS[2:0]`` shows the gate closed, and the chip may stop the source
     - 2 to 3 PCLK cycles after the gate closes
   * - the source runs again (if it was stopped), then APB write of 0 to the bit
     - 0
   * - the root gate opens
     - 2 to 3 cycles after the write, counted from the clock's first edge if it starts later
   * - CCLK: first new symbol at the symbol port
     - at most 32 CCLK cycles from the ``pclk`` edge that completes the write

The 32-cycle restart bound holds when samples are waiting in the input FIFO, DCLK runs and
``sym_ready`` is 1. Otherwise the first symbol also waits for whichever of these is missing,
and for a pending output FIFO flush. The interface gives the full conditions, and the
specification (section "Restart latency") derives the worst case step by step. Over all its
restarts the clock-stop run measures at most 12 CCLK cycles from the write to the first new
symbol, both on the RTL and on the routed netlist.

A soft reset and a stop on one domain can be combined. The reset acts at once, because reset
assertion needs no clock, and the domain stays stopped. A restart written while a DCLK stop is
still pending withdraws the stop, and the gate never closes. No gated clock phase is shorter
than 45% of its period. The project's gate monitor checks this on RTL and on a netlist during
the clock-stop stimulus. On the routed netlist it saw no phase shorter than half the period
(SCLK 5.555 ns, CCLK 3.703 ns, DCLK 4.000 ns).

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

Supply and IR drop
------------------

VDD and VSS are the block's TopMetal1 straps, 4 um wide at a pitch of 75 um, running the height
of the core. The chip's grid joins them from TopMetal2 with vias only, and TopMetal2 is free
over the whole block. Metal1 to Metal5 are blocked over the block, so no chip wiring crosses
it below TopMetal2.

The block meets the specification's 3% static IR drop on its own grid. Because the chip's
grid is not known yet, the analysis assumes chip TopMetal2 straps at a 250 um pitch and feeds
each net at the 115 points where they cross the block's TopMetal1 straps. Sign-off then reads
0.064% on VDD and 0.075% on VSS (0.76 and 0.90 mV worst, at the typical 1.20 V supply with the
46.4 mW of the sustained workload). A chip grid with a wider TopMetal2 pitch feeds the block
at fewer points, and the drop should then be checked again with the chip's own crossings. The
chip's grid drop, from its pads to these straps, comes on top of the block's and is the chip's
to budget, because the drops of the two levels add.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the routed database, then reads
each one back in a fresh session and fails on any fault. It builds the routed layout first only
if it is missing, and never remakes an existing one. Each session runs again only when the
content of its inputs changes.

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
   * - ``maloja_sync_func.sdc``, ``maloja_sync_shift.sdc``
     - the block's constraints of each mode, resolved and self-contained
   * - ``maloja_sync.v``
     - routed netlist, without fill cells
   * - ``maloja_sync_slow.spef``, ``maloja_sync_fast.spef``
     - routed parasitics of the slow and fast corners

Each timing model comes from a session that holds only its own corner's libraries and
parasitics, because with several corners loaded every model takes the slow clock-to-output and
hides hold misses at the chip. The models are written without the constraints' input driver,
which would otherwise be counted into every arc from an input, and they carry the block's own
5% derate. They leave out the exceptions given with ``-to``, all of which end at synchronizer
first stages and landing registers that no port reaches directly. The models have no scan arcs,
because the functional mode holds ``scan_en`` and ``scan_mode`` at 0, so the chip times shift
mode on the netlist and parasitics with ``maloja_sync_shift.sdc``. The constraint files are the
mode constraints as the timer resolved them on the routed design, in the block's own context.
They need no helper script, and their port budgets refer to the register whose clock arrival
lies nearest the domain's mean, as in sign-off.

The check compares the LEF's size and every port (direction, edge, layer) with the routed DEF,
and requires Metal1 to Metal5 blocked and TopMetal2 free. It finds every signal port in each
Liberty model and requires the clock-to-output of ``sym_valid`` to fall from slow to typical to
fast (2.672, 1.657 and 1.093 ns on this build). It links the netlist, reads both parasitic files
and each mode's constraints, and fails on a net with loads but no parasitics or a constraint
that matches nothing. ``build/handoff/check.txt`` lists the results and the checksums of the
views.
