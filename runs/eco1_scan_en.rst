First ECO: scan_en's hold at the port
=====================================

Release 1.0 (run 10) passed sign-off, but one row of its own port timing tables failed: the
hold of ``scan_en`` at the fast corner, counted from a chip register balanced to the block's
earliest register, missed by 0.112 ns. Sign-off holds ``scan_en`` at 0 in the functional mode
and at 1 in shift mode, so no layout stage had timed or repaired its change, and the figure had
moved from +0.116 ns in run 9 to -0.112 ns in run 10 without anything noticing.

Cause
-----

``eco/scan_en_shift.sdc`` times ``scan_en`` with the chains open and ``scan_en`` free against
the tester clock, its budget referred to the earliest register's clock pin, as the tables do.
On the 1.0 database the worst hold paths were these, at the fast corner:

.. code-block:: text

   eco: scan_en before the ECO, fast corner, hold slack -0.086 ns to u_status_snapshot.captured[58]$_DFFE_PP0P_/SCE
        0.683  clock network delay (earliest register, u_sample_feeder.consume_held[0])
     5  0.047  0.000  0.683 v scan_en (in)
               0.003  0.686 v u_status_snapshot.captured[58]$_DFFE_PP0P_/SCE (sg13g2_sdfrbpq_1)
        0.832  clock network delay (capture flop)
   ... -0.028 ns to u_apb_registers.apb_prdata[0]$_DFFE_PP0P_/SCE, through rebuffer1487 (sg13g2_buf_1)

The port net had five loads: the tree's main inverter and two small buffers, and two scan
flops of the status snapshot, all within a few microns of the south-edge pin at x = 305.8 um.
The two flops saw 3 ps from the pin, while their clock arrived 0.149 ns after the earliest
register's. The rest of the tree, hundreds of microns long, had time to spare.

Fix
---

``eco/scan_en_delay.tcl`` runs on a copy of the routed 1.0 database in ``build/eco1``. It puts
one ``sg13g2_dlygate4sd3_1`` between the pin and all five loads, at (303.36, 22.68) um in the
third row, 22.9 um from the pin, in the place of two fill cells. The other 40,878 cells keep
their places. It routes the two nets again, fills the rest of the gap with two new fill cells,
extracts, and times ``scan_en`` again. The specification (section Changes after release) gives
the 0.1 ns margin that the tables must show and how it is derived.

.. code-block:: text

   eco: scan_en_delay10542 sg13g2_dlygate4sd3_1 at (303.36, 22.68) um, MX, 22.92 um from the pin
   eco: removed FILLER_3_608 sg13g2_fill_8 at 301920 22680
   eco: removed FILLER_3_616 sg13g2_fill_4 at 305760 22680
   [INFO DRT-0199]   Number of violations = 0.
   eco: scan_en after the ECO, fast corner, hold slack 0.263 ns to u_status_snapshot.captured[58]$_DFFE_PP0P_/SCE

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 10)
     - after the ECO (run 12)
   * - ``scan_en`` hold, ECO timing, slow / fast (ns)
     - -0.036 / -0.086
     - +0.790 / +0.263
   * - ``scan_en`` setup, ECO timing, slow / fast (ns)
     - 22.028 / 26.056
     - 21.034 / 25.656
   * - port table, ``scan_en`` hold arc, slow / typ / fast (ns)
     - 1.664 / 1.084 / 0.743
     - 0.841 / 0.571 / 0.401
   * - port table, ``scan_en`` hold left to the chip
     - -0.112 (fast)
     - +0.230 (fast)
   * - port table, ``scan_en`` setup left to the chip
     - 22.003 (slow)
     - 21.008 (slow)
   * - load on the ``scan_en`` pin
     - 47 fF
     - 6 fF
   * - port table rows that fail
     - 1 (``scan_en`` hold)
     - none

Sign-off
--------

Run 12 was ``signoff run signoff/maloja_sync_eco1.toml --record`` on the ECO's layout in the
working tree of commit 8a63bc4, which added the ECO. It ended ``SIGNOFF PASS`` (30 checks
passed) and wrote the configuration's rows of ``signoff.csv``. The frozen check compared the
ECO's routed DEF with run 10's:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 265 s
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
   SIGNOFF PASS maloja_sync_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Fill cells are not counted as start cells, so the two that made room need no exception. Every
other figure moved only by what the cell explains:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 10
     - run 12
   * - placed cells
     - 40,878
     - 40,879
   * - cell area (um2)
     - 691,083.2
     - 691,099.5 (+16.3, the delay cell)
   * - wire length (um)
     - 1,820,832
     - 1,820,839
   * - setup slack, CCLK slow (ns)
     - +1.007
     - +1.007
   * - hold slack, all modes and corners (ns)
     - +0.111
     - +0.111
   * - shift setup slack, slow (ns)
     - 22.928
     - 22.928
   * - power on the workload (mW)
     - 46.655
     - 46.655
   * - static drop, VDD / VSS (%)
     - 0.067 / 0.070
     - 0.067 / 0.070
   * - DRC markers / LVS
     - 0 / clean
     - 0 / clean

The mean PCLK arrival at the slow corner moved by 0.3 ps, from the coupling of the rerouted
net. The project's own checks passed on the ECO's routed netlist: scan shift through all eight
chains (5,479 flops), the four-state reset simulation, the clock-stop gate phases with a
12-cycle restart, the clock tree report, and the port timing tables (``make port-timing``).

Release build
-------------

Run 13 was ``make signoff`` in a fresh clone of commit 8d4bd8a with an empty build folder. It
rebuilt release 1.0's layout first, and its synthesized netlist, routed DEF and routed netlist
came out byte for byte equal to run 10's, so release 1.0's layout still builds from the
committed files. The ECO on it gave the same DEF and netlist as run 12, and every hand-off view
but the GDS, whose headers hold the time of the merge, was byte for byte that of the working
tree. The GDS's geometry compared equal with the working tree's and unequal with release 1.0's.

.. code-block:: text

   83d65242...  build/flow/synth.v     (run 10: 83d65242...)
   e34e326f...  build/flow/final.def   (run 10: e34e326f...)
   3a3a452e...  build/flow/final.v     (run 10: 3a3a452e...)
   SIGNOFF PASS maloja_sync_eco1: 31 passed; not applicable: rebuilt, levels, faults
   scan shift: PASS, 8 chains, 5479 flops
   port timing: every row within its budget

Its sign-off figures equal run 12's, and its record check passed against them. The whole target
took 66 minutes. The deck check was the longest part of the sign-off run, 3,677 s against
2,308 s in run 12. Run 14 was the sign-off
command's release run (``--release``) on run 13's build. It ended ``SIGNOFF PASS``, with 31
checks passed and the record check within its bounds.

Run 15 was ``make signoff-release-1.0`` in the same clone, release 1.0's configuration on the
rebuilt 1.0 layout. It ended ``SIGNOFF PASS`` (30 checks passed, the record check against run
10's figures included), so release 1.0 still builds and signs off from the committed files.
