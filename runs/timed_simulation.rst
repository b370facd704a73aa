Timed simulation of the routed netlist at the 150 MHz grade
===========================================================

Maloja-SYNC's routed netlist had only been simulated without delays, with the cell models
that ``tb/scan/cell_models.py`` builds from Liberty. This record adds the cells' and wires'
delays of the routed layout at the slow and fast corners. The bench's clock-stop run (200
stops and restarts of SCLK, CCLK and DCLK, seed 1) runs on the netlist with the phase monitor
on every clock gate, at the grade's clocks (CCLK 6.667 ns, SCLK 10.0 ns, DCLK 8.0 ns, PCLK
20.0 ns), and is judged as the clock-stop gate check judges the netlist without delays:

- the bench's last verdict is ``BENCH PASS``, so every output symbol equals the model's;
- ``FIGURE restart_cycles`` is at most 32;
- the monitor ends with ``GATE PHASES PASS``, so every gated phase is at least 45% of its
  period.

Both corners pass, once the data inputs reach the block at their clock's mean arrival (see
"Input timing" below).

What was run
------------

The first runs took the speed grade analysis's trial layout (run 24): the flow from the
current RTL through routing and the ECO stage at the grade's constraints, copied into
``build/flow``. Release 3.0's build (run 25) came out byte for byte the same (``final.v`` sha256
``d837c3170d74...``, ``10_eco.odb`` and the corner parasitics), and ``make timed-sim`` ran once
more on that build in the working tree, with the same figures and violations (slow 328 s, fast
291 s, 5 minutes 50 seconds in all). The corner parasitics are the flow's nominal extraction
with the capacitance taken 1.12 times (slow) and 0.88 times (fast).

.. code-block:: sh

   make timed-sim
   make timed-sim-self-test
   make timed-sim TIMED_SIM_PORT_DELAYS=0 TIMED_SIM_DIR=build/timed_sim_at_edge
   make clock-stop-gates CLOCK_STOP_NETLIST=build/flow/final.v

``scripts/write_sdf.tcl`` reads the routed database, the corner's Liberty views from the PDK,
the corner's parasitics and ``constraints/func.sdc`` in the layout tool, and writes one SDF file
a corner. Each holds 40,140 cells, 153,026 path delays, 104,471 wires and 104,108 timing
checks, and every one of them was annotated except the 65 wires that end at output ports.

======  ===================  ===================  ===================  ===============
corner  cells                SRAMs                parasitics           values
======  ===================  ===================  ===================  ===============
slow    ``slow_1p08V_125C``  ``slow_1p08V_125C``  ``final_slow.spef``  late, for setup
fast    ``fast_1p32V_m40C``  ``fast_1p32V_m55C``  ``final_fast.spef``  early, for hold
======  ===================  ===================  ===================  ===============

The SRAMs have no Liberty view at -40 C, so the fast corner takes their -55 C one. The cells
are the kit's Verilog models with their specify blocks, the clock gate ``sg13g2_slgcp_1``
among them, whose latch and enable checks replace the untimed gate model of
``tb/scan/clock_gate_cells.v``. The kit's SRAM models with ``FUNCTIONAL`` have no specify
block (the other branch has fixed 1 ns values), so the simulator times the functional models at
their pins: the read takes 5.05 to 5.36 ns at the slow corner and 1.85 to 1.94 ns at the fast
one, and the Liberty's setup and hold checks apply at the pins. A timing check violation is
reported and leaves the flop's state alone, because a synchronizer's first stage sees another
clock at any phase and an unknown there would only be an artefact of the model.

Input timing
------------

The first runs drove the netlist as the bench drives the RTL, and both corners failed:

.. code-block:: text

   slow:  ERROR clock_stop at 0.368 us: ID in the first cycle after reset reads 00000000, expected 4d530100
   fast:  ERROR monitor at 201118904: sym_valid withdrawn before the symbol was taken
          (9 times up to 268.2 us, then)
          ERROR clock_stop at 330.988 us: output symbol 35 is 028cde, expected 02eb3a (expected symbol 35)
          run clock_stop: 2452 symbols received, 10 errors (0 APB, 9 monitor, 0 port check), 331.0 us

The bench was written for zero delays. It changes the register bus inputs 1 ns after the PCLK
edge at the pin, and ``sym_ready`` and the samples at the edge itself, while the block's
registers see that edge one clock tree later. The port budgets in the constraints count from
each clock's mean arrival at its registers, with a minimum input delay of 0, so the chip must
not change an input before that arrival. At the slow corner PCLK arrives 2.26 ns after its pin.
The register bus's setup phase then ended at the clock gate of ``apb_prdata`` 0.28 ns before
that gate's clock edge (``clockgate$_12``, ``GATE`` falls at 348.887 ns and ``CLK`` rises at
349.167 ns), so the gate stayed closed and the read data kept its reset value. At the fast
corner DCLK arrives 0.93 ns after its pin, so the output stage took a symbol on the ``sym_ready``
that the decoder model had just raised, one cycle before the model counted it. That happened
at each of the 9 DCLK stops that waited for ``sym_ready``.

Each data input is therefore delayed by its clock's mean arrival at the corner, which
``scripts/write_sdf.tcl`` adds to the input ports' wires in a second SDF file:

=====  =====================================================  =========  =========
clock  inputs                                                 slow       fast
=====  =====================================================  =========  =========
SCLK   ``smp_valid``, ``smp_i``, ``smp_q``                    2.244 ns   0.942 ns
DCLK   ``sym_ready``                                          2.197 ns   0.928 ns
PCLK   ``apb_psel``, ``apb_penable``, ``apb_pwrite``,         2.263 ns   0.952 ns
       ``apb_paddr``, ``apb_pwdata``
=====  =====================================================  =========  =========

``rst_n`` is asynchronous and the scan inputs are constant, so they keep the bench's timing. The
outputs need nothing: the bench samples them at its own pin edges, which come before the
block's edges launch new values. ``TIMED_SIM_PORT_DELAYS=0`` runs without these delays.

Results
-------

==============================  ==============  ==============  ==============  ==============
figure                          slow, at edge   fast, at edge   slow            fast
==============================  ==============  ==============  ==============  ==============
bench                           FAIL at 0.4 us  FAIL            PASS            PASS
``restart_cycles``              none            14              13              14
shortest gated phase            46.9%           48.9%           46.9%           48.9%
gate phases                     PASS            PASS            PASS            PASS
timing check violations         22              267             459             277
runtime                         3 s             359 s           319 s           296 s
==============================  ==============  ==============  ==============  ==============

The netlist without delays gives ``restart_cycles`` 14 and 50% at every gate (``make
clock-stop-gates`` on the same ``final.v``). The restart differs by a cycle at the slow corner
because the stops fall at other phases. The corners ran side by side on one core each, and the
whole target, with both SDF files, took 5 minutes 40 seconds, so it stays outside CI. The target
ran twice on the same layout, the second time from the committed scripts, with the same figures
and violations (the first run's corners took 304 s and 287 s).

The gated clocks lose high phase by the difference between the rising and the falling delay
of the tree above each gate and of the gate itself. The shortest phases are at fine gates:

======  ======================  ======================  ===============
domain  slow, high / low (ns)   fast, high / low (ns)   reference (ns)
======  ======================  ======================  ===============
SCLK    5.041 / 4.959           5.019 / 4.981           10.000
CCLK    3.328 / 3.338           3.331 / 3.335           6.667
DCLK    4.040 / 3.960           4.019 / 3.981           8.000
LAGS    3.179 / 3.487           3.275 / 3.391           6.667
FINE    3.126 / 3.433           3.258 / 3.370           6.667
======  ======================  ======================  ===============

The monitor judges each gate against the period at its own clock input. The shortest gated
phase in the results takes the lag gate and the fine gates against CCLK, the shortest period, although some of
the fine gates run on PCLK, SCLK or DCLK, so it can only read low. The slow corner's 3.126 ns
is 46.9% of CCLK's period, 0.126 ns above the limit.

Timing checks
-------------

Every violation at both corners is a setup check at a flop, and none is at an SRAM pin, a clock
gate or a reset pin:

=========================================================  ======  ======
place                                                      slow    fast
=========================================================  ======  ======
input FIFO read pointer synchronizers, first stage         133     49
input FIFO write pointer synchronizers, first stage        102     30
status snapshot request synchronizer, first stage          85      28
status snapshot acknowledge synchronizer, first stage      49      32
output FIFO read pointer synchronizers, first stage        36      17
output FIFO write pointer synchronizers, first stage       32      2
flops loaded by flops that the chip reset cleared          22      119
other                                                      0       0
=========================================================  ======  ======

The first stages take another clock's signal at any phase, and the constraints leave them
untimed apart from the 5 ns bound on their wires. The others all come within 2.4 ns (slow) and
1.3 ns (fast) after ``rst_n`` fell at 99.063 ns: the reset cleared flops asynchronously, and the
flops that they load saw their data change next to a clock edge. Among them are the second
stages of ``u_cclk_stop_sync`` and ``u_cclk_reset.u_soft_reset_sync``, the status snapshot's
``captured`` word and the frame synchronizer's held settings. The same reset clears each of
them, so whatever it took at that edge is lost. ``scripts/timed_sim.py`` sorts the violations
into these classes, from the times of ``rst_n`` that ``tb/timed/chip_reset_probe.sv`` writes to
the log, and lists each class by place. A violation outside the first two classes fails the
target.

Self-test
---------

``make timed-sim-self-test`` must fail three times, and it does (57 s):

- the last run, judged against a restart bound of 1: ``failed: restart_cycles 13 over 1`` at
  the slow corner and 14 at the fast one;
- the last run's slow corner again, with its last synchronizer violation moved to an ordinary
  register (``u_status_snapshot.captured[3]``): ``failed: 1 timing check violations away from
  the crossings and the reset's assertion``;
- the slow corner with every cell and wire delay doubled, the input ports' too: the gates'
  phases lose twice as much, the first 100 errors come within 26 ns (``FINE gated clock: high
  phase of 2.994 ns``, limit 3.000 ns), the run ends there, and the target reports ``gate
  phases: FAIL`` with the shortest phase at 43.8% and no bench verdict.

The bench's own verdict was seen to fail in the two runs without the input delays above.

What was not checked
--------------------

- Only the clock-stop run at seed 1 ran with delays. The other bench runs, the typical corner
  and the scan shift were not simulated with delays.
- The SDF files hold the cells' and wires' delays without the constraints' derating (0.95 early,
  1.05 late), without crosstalk and without clock jitter. The SRAMs are timed only at their
  pins.
- A violation does not make a flop unknown, so a synchronizer's metastability is not modelled.
  A late input still makes the flop take the old value, so its effect reaches the comparison
  with the model.
- The clocks at the pins have exactly 50% duty cycle, so the gated phase figures hold for a
  source at 50%. The clock trees and gates do not keep the source's duty cycle exactly: at the
  slow corner they shorten the fine gates' high phase by up to 0.21 ns. A CCLK source at the
  45% that the chip may deliver would then give gated phases of about 42% of the period. No
  run was made with such a source.
