Release 4.3: a flush that a stale acknowledge held back (runs 48 to 52)
=======================================================================

Release 4.2 let a flush run while one side's clock gate was closed, but a side that was stopped
again within a few of its cycles after the restart that ended a flush kept its block and clear
acknowledges at 1 on its gated clock. The flush controller started no new flush until all four
had fallen, so a CCLK or DCLK soft reset during that DCLK stop waited for the next restart, the
CCLK side never blocked, the core filled the output FIFO and stopped, and the input FIFO
overflowed. The infrastructure unit test's new case ``restop`` shows it with CLOCK_STOP cleared
and set again in back-to-back accesses: on release 4.2's RTL all six trials reach the stale
state and fail, the running side uncleared 60 PCLK cycles after the soft reset and, with DCLK
stopped, the input FIFO overflowing about 1,000 samples into the stop.

Each flush now toggles a generation bit, both FIFO sides synchronize it, and each side returns
the generation of its last block and last clear. The controller counts only the current
generation, and starts a new flush once every running side has dropped its block acknowledge, a
stopped side not holding it back. ``CLOCK_STATUS[10:9]`` still shows the flush pending until the
stopped side has restarted, as the bench's run across a CCLK stop requires. The two controllers
gain four synchronizers and two registers between them, and the four FIFO sides one synchronizer
and one register each.
The ninth review (Q1 to Q7) found no defect in the RTL, and its test findings were taken: restop
checks that it reaches the stale state, a flush integrity monitor checks every FIFO read and
port load in every run of the unit test, ``restop_random`` keeps the front end in standby while
SCLK stops, and ``held_word`` arms its check in time.

We also traced QPSK's half-cycle turns at 2 and 3 dB with pilots to two causes, an advance of
over half a cycle between pilot fields and slips of the symbol timing loop, and tried a pilot
phase unwrap around a predicted advance. The tenth review (U1 to U7) found that it never came
right in pull-in from offsets above about 3e-4 cycle a symbol or after a dummy PLFRAME, so it was
not taken (run 50 below). The interface's operating range section has the figures.

Run 48
------

Run 48 is ``make gds final-report handoff`` and ``signoff run signoff/maloja_sync.toml -j 8``
(no ``--record``) in the working tree of the flush change, with a first form of the global route
stage's judgment that the hook below replaced. The flow's first global route left
one Metal2 edge one track over its adjusted capacity with real tracks left, in the pilot phase
interpolator's logic away from the changed cells, and the global route stage, which failed on
any overflow, stopped. A placement density of 0.70, or the placer's layer adjustments set to the
router's, left two or three such edges elsewhere, so the edge is the router's margin and not a
crowded region. The stage now accepts up to four tracks of overflow when the router reports real
tracks left on every such edge, a judgment kept in the layout tool's hook file, and the detailed
route stage now fails on any violation or a missing report, which it did not check before.
Detailed routing ended with no violation. The sign-off run took about 27 minutes and ended::

   SIGNOFF FAIL maloja_sync (not signed off): 29 passed; failed: faults, record

The fault patch that plants release 3.0's frame synchronizer no longer applied to the frame
synchronizer's comments of release 4.2's last commit, which CI's checks do not run, so release
4.2's tag fails the fault check as well. The patch was made again so that it gives the same
files. The record check failed on 474 excepted endpoints against 458, which the new
synchronizers' inputs add.

Run 49
------

Run 49 is the same sign-off run with ``--record`` in the working tree of commit ``004bab9``, on
a build made again by the flow with the hook, which gave the same figures. It took 26 minutes::

   SIGNOFF PASS maloja_sync: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.2 (run 44)
     - release 4.3 (run 49)
   * - setup slack, CCLK, slow corner (sign-off / flow)
     - +0.648 / +0.356 ns
     - +0.550 / +0.359 ns
   * - hold slack (sign-off / flow)
     - +0.107 / +0.104 ns
     - +0.111 / +0.103 ns
   * - synthesized / routed logic cells
     - 35,810 / 42,911
     - 35,882 / 42,954
   * - cell area, utilization routed
     - 715,619 um2, 72.1%
     - 718,706 um2, 72.3%
   * - power, sign-off check
     - 34.45 mW
     - 35.00 mW
   * - static drop, worst rail
     - 0.179%
     - 0.120%
   * - excepted endpoints
     - 458
     - 474
   * - coverage, lines / branches
     - 97.5 / 96.9%
     - 97.5 / 96.9%
   * - mutants, all / control
     - 26 / 18
     - 26 / 18

The worst setup path runs from a pilot buffer SRAM's read data into its strip register, and the
lower sign-off slack comes with the new placement, not with the changed logic, which is on no
path near the worst.

Run 50
------

Run 50 built the predicted unwrap's RTL with the flush change, on a branch that was not merged:
``make gds final-report handoff`` gave no overflow and a flow setup slack of +0.370 ns. Its
sign-off run with ``--record`` was stopped after 19 minutes, with every check up to the gate
level simulation passing, once the tenth review had found U1 and U2.

Runs 51 and 52
--------------

Run 51 is ``make signoff`` in a fresh clone of commit ``68e5459`` with an empty build folder. It
took 28 minutes and rebuilt run 49's layout: the DEF, netlist, parasitics and every hand-off view
came out byte for byte the same but the GDS, whose headers hold the time of its merge and whose
geometry KLayout's layout comparison found equal. The sign-off run ended::

   SIGNOFF PASS maloja_sync: 31 passed; not applicable: frozen, rebuilt, levels

with the record check passing against run 49's figures, and every own check passed on the
routed netlist: scan shift (5,588 flops in 8 chains), four-state reset, clock-stop gate phases
(half the period at every gate on the RTL and the netlist), the clock tree report with the
extracted parasitics (CCLK skew 0.273 ns slow and 0.128 ns fast, latest pin 2.117 ns), the port
timing tables and the SRAM power count (40.516 mW against 41.4 mW). ``make timed-sim`` on run
49's build restarted within 13 and 14 cycles, with the shortest gated phase at 47.2% of the
period at the slow corner and 49.0% at the fast one, both at the fine gates, which now lose
0.188 ns of high phase (0.143 ns in release 4.2). A CCLK source at the 47.7% that the
integration notes asked for would leave 44.88% there, so they now ask for 48%.
Run 52 is the sign-off command's release run (``--release``) on run 51's build. It took 21
minutes and ended::

   SIGNOFF PASS maloja_sync: 31 passed; not applicable: frozen, rebuilt, levels

Its DRC left out the kit's extra rules, as the command's note says it does for a release of
over 10,000 cells.

Unchecked
---------

The operating range, carrier acquisition and dummy frame figures come from the reference model,
not from the RTL. QPSK below 4 dB with pilots stays unserved. No test reaches the case that the
block generation guards, a flush that starts at the PCLK edge of a restart write (design review
Q2), and the infrastructure unit test's runs at clock ratios outside the specification were
made by the ninth review only. No run was made with a CCLK source other than 50%.
