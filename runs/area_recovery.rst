Area recovery: the compact derivative
=====================================

The derivative carries release 3.1's function, ports, memories and clocks at the 150 MHz grade
on a die 14.0% smaller, with a spare cell set for metal-only fixes. This record compares the
routed layouts, lists the outlines that were judged and why each was kept or changed, and
shows the congestion of the chosen one. Release 3.1's figures are those of its room record
(a fresh clone of ``v3.1``, ``make eco2``) and of run 29, the derivative's those of run 37,
the record run on commit ``b167cfd``, and of the room report on the same build. Timing is the
sign-off command's where it says so, and otherwise the flow's own final report on extracted
parasitics.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - derivative (run 37)
   * - die
     - 1,740.00 x 1,168.02 um, 2,032,355 um2
     - 1,657.44 x 1,054.62 um, 1,747,970 um2 (-14.0%)
   * - core
     - 1,719.84 x 1,145.34 um, 1,969,808 um2
     - 1,637.28 x 1,031.94 um, 1,689,575 um2
   * - utilization, cells and macros over the core (routed, ``make routed-report``)
     - 60.8%
     - 71.9%, of which spares 0.8 points
   * - standard cell density outside the macros and halos (room report)
     - 51.3% (70.8% with decoupling)
     - 65.4% with the spares (83.6% with decoupling)
   * - logic cells, routed (spares, fill and decoupling apart)
     - 42,168
     - 42,551, and 1,012 spare cells
   * - buffers and delay cells / inverters
     - 5,767 / 4,629
     - 5,889 / 4,597
   * - decoupling
     - 1 nF, 22,500 cells, 267,620 um2
     - 750 pF, 17,421 cells, 201,703 um2
   * - wire length (sign-off)
     - 1,959,820 um
     - 1,836,500 um (-6.3%)
   * - global route, first route (flow)
     - 1 track over on one edge, 21.9% usage
     - no overflow, 24.9% usage
   * - setup, CCLK, slow corner (sign-off)
     - +0.541 ns
     - +0.578 ns
   * - setup by clock, slow corner (flow): CCLK / SCLK / DCLK / PCLK
     - +0.350 / +3.754 / +1.764 / +5.334 ns
     - +0.328 / +3.687 / +1.752 / +5.640 ns
   * - hold, fast corner, both modes (sign-off)
     - +0.127 ns
     - +0.110 ns
   * - power on the 50 Mbaud workload, sign-off check / SRAMs counted
     - 34.44 / 39.96 mW
     - 34.98 / 40.49 mW
   * - static drop, worst rail (sign-off, TopMetal2 every 250 um)
     - 0.101%
     - 0.074% (VDD), 0.067% (VSS)
   * - clock insertion (slowest domain mean) / skew (worst domain), slow corner
     - 2.25 / 0.21 ns
     - 2.20 / 0.12 ns
   * - wire share of the 50 worst setup paths (room report)
     - 0.6%
     - 0.5%

The logic cells' area grows by 0.5% (707,591 to 711,279 um2) and the wires shorten by 6.3%, since the logic stands closer together. The
worst setup paths are long chains of small gates whose wires carry about a quarter of their
load and under 1% of their delay, so the denser placement does not cost setup. Hold and the
clock trees come out as before.

Outlines
--------

The outline was derived from the frozen scan netlist, the spare set and the SRAMs at a starting
utilization of 67.8% (specification, section Floorplan). Its width is fixed by the north row of
two turned FIFOs and three strips with the channels beside the FIFOs, and by the strap phase
that the output FIFO needs, so the only free dimension was the height. One outline was built,
in three runs:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - judged at
     - result
   * - 35
     - ``7e7c580``
     - the derived outline, without spares, south strips 30 um apart
     - placement, global route, routed sign-off timing
     - placement 69.2% utilization, minimum feasible density 0.60; first global route one
       Metal2 edge one track over, 24.8% usage; flow +0.370 ns, sign-off setup +0.531 ns and
       hold +0.113 ns, with slack, electrical, clocks and placement passing. Kept.
   * - 36
     - ``57fa212``
     - spares in, south strips 10 um apart (design review S11), the ``scan_mode`` loads split
       (S5)
     - global route, routed sign-off on 15 checks
     - every check passed, setup +0.575 ns and hold +0.109 ns; the first global route left 3
       tracks of overflow, one at the PCLK clock chain's 13 buffers on the ``pclk`` pin's spot
       and two Metal2 edges one track over in the middle. Changed.
   * - 37
     - ``b167cfd``
     - clock chains 20 um inside the core, Metal2 seen at 40% instead of a third
     - global route, the whole sign-off run
     - no overflow, ``SIGNOFF PASS`` with 30 checks. Chosen.

A smaller die was not tried. At this width a lower core would be more than 1.6 times wider
than tall, against the 1.5:1 of the specification, and the placement's room was already down to
a minimum feasible density of 0.60 with the decoupling cells to come. Run 35 showed that the
wires do not bind setup, so a smaller die would not have bought speed, and the flow's own CCLK
slack was within 0.03 ns of the 0.3 ns that the grade asks.

Run 38, ``make signoff`` in a fresh clone of commit ``e0b0724`` with an empty build folder,
rebuilt run 37's routed database, DEF, netlist and parasitics byte for byte, and its sign-off
run and every own check passed. Its views are release 4.0's, and run 39, the sign-off
command's release run on that build, ended ``SIGNOFF PASS``:

.. code-block:: text

   run 38: SIGNOFF PASS maloja_sync: 30 passed; not applicable: lock, frozen, rebuilt, levels
   run 38: scan shift: PASS, 8 chains, 5536 flops
   run 38: clock-stop gates: PASS
   run 38: sram power: PASS
   run 39:         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   run 39:         note: density was not checked
   run 39: SIGNOFF PASS maloja_sync: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check has nothing to compare in a fresh clone outside the project's workspace, as in
every earlier release build, and ``signoff lock`` passes in the working tree.

Congestion of the chosen outline
--------------------------------

.. figure:: room_derivative_congestion.png
   :width: 100 %

   Congestion of a fresh global route of the derivative's routed layout (run 37's build,
   ``make room-picture``), drawn as for release 3.1 in its room record.

``make room-report`` routes every net of the routed layout afresh with the flow's layers and
adjustments, in a session of its own that writes nothing back:

.. code-block:: text

   standard cells: 43563, 725009 um2, density 65.4 % of the free area; tie 1433, antenna 0, tap 0 counted
   left out: 17421 decoupling cells, 201703 um2 (18.2 % of the free area, 83.6 % with the standard cells), and 26502 fill cells
   Metal2  V       316331    124684    41550   33.32%      0/1 (1)   24114      3820          1    107%
   Metal3  H       399598    192700    66807   34.67%      0/0 (0)   24114       929          0    100%
   Metal4  V       315842    252874    71771   28.38%      0/0 (0)   24114      1229          0    100%
   Metal5  H       517298    422927    71337   16.87%      0/0 (0)   24114        39          0    100%
   overflow: 1 (router's total), 0 tracks over capacity in the stored grid; 43116 nets routed, 2612206 um of global routes

The fresh route carries the hold buffers and the ECO stage's cells, which the flow's global
route did not have yet, and leaves one Metal2 edge one track over, where the flow's own global
route left none. Detailed routing ended with no violation. The densest bins reach 75% of their
free area in cells, against 69% in release 3.1, and the empty stretches along the macros and in
the south-west corner are gone, apart from the south-east corner under the output FIFO
(28%).

Not run or not checked
----------------------

No outline other than the derived one was placed. The room report's wire share counts the wires'
RC delay alone. The figures of release 3.1 come from its room record and from run 29, which
built it. The spares' cost in leakage was estimated from the typical Liberty (about 0.15 uW)
and not measured.
