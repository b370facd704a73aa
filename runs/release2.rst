Release 2.0 builds
==================

Release 2.0 is built from the RTL with the whole flow. Runs 16 and 19 judged the power
measures on layouts of their own with the sign-off power check alone (``power_measures.rst``).
Runs 17 and 18 were whole sign-off runs with ``--record`` that were stopped before they ended,
each because something found beside it made the layout change.

Run 17: pins moved
------------------

Run 17 signed off the first full layout of release 2.0 (commit ``a7640e8``, with the flow's
own delay cell on ``scan_en``). Its first 23 checks passed, power among them (32.79 mW). A
comparison of its routed DEF with release 1.1's showed the same die and the same eight macro
placements, but 117 of the 145 signal pins had moved along their edges: the pin stage placed
them afresh from the new netlist. The chip's floorplan must take release 2.0 in place of 1.1,
so the run was stopped. The pin stage now places every signal pin from
``flow/pin_positions.tcl``, written by ``scripts/pin_positions.py`` from release 1.1's routed
DEF, and the floorplan check compares every pin with it. Its self-test moves one symbol pin by
7.56 um and catches it.

On the layout with the released pins the port timing tables failed on ``scan_mode``:

.. code-block:: text

   port timing: scan_mode hold misses its budget by 0.018 ns at fast

Both sign-off modes hold ``scan_mode`` constant, as they hold ``scan_en``, and the clock tree
stage's setup repair had left muxes and the scan-out gates on its port net by the pin. It now
gets the same delay cell as ``scan_en`` (+0.520 ns on that layout).

Run 18: SRAM power counted
--------------------------

Run 18 signed off that layout (commit ``cb7928a``). While it ran, the design review's finding
P9 and ``scripts/sram_power.py`` showed that the power check reads the SRAMs 5.0 mW low, so
the block stood at about 37.8 mW against the 37.3 mW goal. Its first 18 checks had passed when
it was stopped for the fourth measure, the frame synchronizer's delay line as a ring (run 19).

The ring's read first indexed 30 words with a 5-bit pointer. Synthesis warned that the read can
pass the end (SV-276), and the equivalence check of the placed netlist, which had taken 34 s,
was still searching after 1,600 s of its 2,400 s budget. The read now gives 0 at the two
pointer values that never occur, the warning is gone and the check takes 22 s.

Run 20: the record
------------------

Run 20 was ``signoff run signoff/maloja_sync.toml --record`` on the working tree of commit
``4b13d0e``, whose build inputs are those of the RTL freeze, ``814b976``. It ended with every
check passed and wrote the record that runs 21 and 22 compare with:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 414 s
   PASS  lvs          11 of 11 items passed, 1028 s
   PASS  power        6 of 6 items passed, 1579 s
   PASS  ir           2 of 2 items passed, 2231 s
   PASS  mutants      2 of 2 items passed, 2848 s
   PASS  drc          3 of 3 items passed, 3575 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=30.784 ... setup_slack_ns=0.88676 hold_slack_ns=0.11895 ...
   SIGNOFF PASS maloja_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

On the same build the project's own checks passed: the scan shift through all eight chains
(5,484 flops), the four-state reset simulation, the clock-stop gate check (restart 12 cycles,
every root, lag and fine gate at 50% phases), the clock tree report (insertion at most
2.17 ns slow, skew at most 0.13 ns), the port timing tables (``scan_en`` hold +0.334 ns,
``scan_mode`` +0.646 ns at the fast corner), the hand-off check and its self-test, and the
SRAM power count:

.. code-block:: text

   macros: check 2.125 mW, corrected 7.111 mW
   block: check 30.784 mW, corrected 35.769 mW, goal 37.3 mW
   sram power: PASS

The routed DEF has release 1.1's die, all 145 signal pins at their release 1.1 layer, shape and
position, and the eight macros at the same places and orientations.

Run 21: the release build
-------------------------

Run 21 was ``make signoff`` in a fresh clone of commit ``b105115``, which holds run 20's record,
with an empty build folder. It took 72 minutes. Its synthesized netlist, placed and routed DEF
and routed netlist came out byte for byte equal to run 20's build (``d670613c...``,
``367e3a61...``, ``8c17d981...``), and so did every hand-off view but the GDS, whose geometry
compared equal. The sign-off run ended with the record equal to run 20's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3804 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maloja_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks in the same target passed with the figures of run 20: scan shift
through 8 chains (5,484 flops), the reset simulation, the clock-stop gates (restart 12 cycles),
the clock tree report, the port timing tables and the SRAM power count (35.769 mW corrected).

Run 22: the release bars
------------------------

Run 22 was ``signoff run signoff/maloja_sync.toml --release`` on run 21's build, in its own
output folder. It took 37 minutes, and its record check found the main figures equal to run
20's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1258 s
   PASS  lvs          11 of 11 items passed, 1313 s
   PASS  mutants      2 of 2 items passed, 2126 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maloja_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``) passed on a clean clone of commit ``09e0ebf`` with an empty home folder, all
seven steps, the power equivalence unit test among them.

Not checked: the netlist simulations run without cell delays, and the old-against-new check of
the delay line is a simulation only, with no proof.

