Room record of release 3.1
==========================

Release 3.1's layout is release 3.0's routed block (die 1,740.00 x 1,168.02 um, core
1,719.84 x 1,145.34 um, eight SRAMs) with the header check ECO placed and routed on top of it.
The compact derivative is to be planned on a die about 14 % smaller, so this record measures
how much room the layout leaves and where: the standard cell density outside the SRAMs and
their halos, the congestion of a global route with the flow's layer settings, and how much of
the worst setup paths is wire.

The build was made in a fresh clone of tag ``v3.1`` (commit cf1643d), with its build folder
outside the work tree. ``make eco2`` synthesized both netlists, built release 3.0's layout and
then the ECO into ``build/eco2`` in about three minutes on eight threads. Its closing lines
are the release's own figures, as in run 29:

.. code-block:: text

   eco2: size, 940 cells added, 83 removed, 0 resized, 0 moved, 1517 nets with new pins or wires, 1178 fill cells removed and 619 added
   func   CCLK           slow   setup     0.350      0.000        0
   func   CCLK           fast   hold      0.105      0.000        0
   shift  SHIFT_CLK      fast   hold      0.105      0.000        0

The measuring scripts (``scripts/room_report.tcl``, ``scripts/room_picture.tcl`` and
``mk/room.mk``) were copied into the clone and run on ``build/eco2/10_eco.odb``, its
``final_slow.spef`` and its ``final.def``:

.. code-block:: text

   make room-report FLOW_DIR=build/eco2
   make room-picture FLOW_DIR=build/eco2

The report ran in the layout tool in 9 seconds and the picture in OpenROAD in 6. Two runs of
the report gave the same file. For the derivative the same targets take its build folder in
``FLOW_DIR`` and its database in ``ROOM_DB``.

Cell density
------------

Standard cells are counted by their outline and split over the bins they cross. Fill cells
and decoupling cells are left out, and the 1,180 tie cells count. The layout has no antenna
cell, and the cell library has no tap cell. The free area is the core less the SRAMs and the
floorplan's eight hard blockages, which are their halos. The four soft blockages in the
channels between neighbouring strips count as free.

.. code-block:: text

   core 1719.84 x 1145.34 um, 1969802 um2; 8 macros 489464 um2; macros and 8 halo blockages cover 591589 um2; free 1378212 um2 (4 soft blockages count as free)
   standard cells: 42168, 707591 um2, density 51.3 % of the free area; tie 1180, antenna 0, tap 0 counted
   left out: 22500 decoupling cells, 267620 um2 (19.4 % of the free area, 70.8 % with the standard cells), and 44252 fill cells
   cell area with its centre in a macro or halo: 0 um2

The core is cut into 8 columns (A in the west to H in the east, 214.98 um each) and 5 rows (1
in the south to 5 in the north, 229.07 um each). The density of each bin is its cell area over
its free area, in percent:

===  ====  ====  ====  ====  ====  ====  ====  ====
row  A     B     C     D     E     F     G     H
===  ====  ====  ====  ====  ====  ====  ====  ====
5    34    16    54    29    54    36    13    29
4    69    58    64    48    64    58    45    44
3    55    57    51    56    63    57    52    28
2    51    65    55    46    52    65    67    47
1    29    48    39    42    62    54    51    14
===  ====  ====  ====  ====  ====  ====  ====  ====

A whole bin holds 49,245 um2. The bins that share their area with the SRAMs (row 5, row 1
from C to H, and columns A and H from row 3 up) keep 6,890 to 23,160 um2 free. The middle
of the core (rows 2 to 4, columns B to G) runs at 45 % to 67 %, and the densest bins are A4
beside the input FIFO (69 %), G2 (67 %), B2 and F2 (65 %).

The report then looks for empty stretches in a fine grid of 40 x 25 bins (43.00 x 45.81 um),
as the largest rectangles of bins that are at least half free and under 25 %. There are 137
such bins (269,863 um2), and the eight largest rectangles are:

=======  ================  ===============  =========  ==========  ===========  =======
stretch  x (um)            y (um)           size (um)  free (um2)  cells (um2)  density
=======  ================  ===============  =========  ==========  ===========  =======
1        10.1 to 311.1     11.3 to 103.0    301 x 92   27,577      1,370        5.0 %
2        1643.9 to 1729.9  148.8 to 377.8   86 x 229   19,583      864          4.4 %
3        1214.0 to 1428.9  927.6 to 1019.2  215 x 92   19,410      2,320        12.0 %
4        569.0 to 698.0    148.8 to 286.2   129 x 137  17,555      1,510        8.6 %
5        311.1 to 440.0    881.8 to 1019.2  129 x 137  17,555      1,531        8.7 %
6        1428.9 to 1557.9  652.7 to 744.4   129 x 92   11,819      1,346        11.4 %
7        784.0 to 827.0    698.5 to 973.4   43 x 275   11,819      1,047        8.9 %
8        10.1 to 53.1      103.0 to 332.0   43 x 229   9,849       339          3.4 %
=======  ================  ===============  =========  ==========  ===========  =======

The emptiest room is along the macros. Stretches 1 and 8 are the south-west corner and the
west edge below the input FIFO, a corner that the floorplan leaves free of SRAMs for the
register bus, clock and reset logic and the south pins. Stretch 2 runs along the east edge
between the south-east strip and the output FIFO, stretch 4 lies above the south-west strip,
stretches 3 and 5 under the north strips and stretch 6 beside the output FIFO. Only stretch 7,
a column one bin wide, is in the middle of the core.

Congestion
----------

The routed database holds detailed wires, and a global route on it finds every net routed and
routes none. The report therefore takes the routed wires of every signal and clock net off in
its own session and routes all 42,480 nets afresh on the placement of release 3.1, with the
flow's layers (Metal2 to Metal5) and adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15). The database is not written. Usage is the router's demand over the tracks left after the
adjustments:

======  ==========  =========  ===============  =======  =======  ========  ================
layer   direction   tracks     tracks adjusted  demand   usage    overflow  gcells over 90 %
======  ==========  =========  ===============  =======  =======  ========  ================
Metal2  vertical    388,100    127,462          45,881   36.00 %  0         6,986
Metal3  horizontal  491,811    236,494          66,241   28.01 %  0         660
Metal4  vertical    387,673    310,449          85,675   27.60 %  0         1,484
Metal5  horizontal  604,137    493,465          71,260   14.44 %  0         7
all     both        1,871,721  1,167,870        269,057  23.04 %  0         22
======  ==========  =========  ===============  =======  =======  ========  ================

The gcell counts take the 29,576 gcells of 7.2 um outside the SRAMs, with each gcell's usage as
the router stores it, which counts the tracks held back by the adjustments and the
obstructions as used. On Metal2 the adjustment alone holds back 10 of 15 tracks, so a gcell
passes 90 % with four tracks of wires or pin shapes. No gcell on any layer is over capacity.
Over all four layers together 22 gcells pass 90 %, single gcells spread through bins B4, C4, D3
and E3, and the fullest reaches 94 %.

.. code-block:: text

   overflow: 0 (router's total), 0 tracks over capacity in the stored grid; 42480 nets routed, 2742163 um of global routes
   router's congestion report build/eco2/room_congestion.rpt: not written, since the route left no gcell over capacity

Release 3.0's own global route stage in the same build (``build/flow/08_groute.log``) had
21.94 % usage over all layers (Metal2 34.72 %, Metal3 27.47 %, Metal4 25.75 %, Metal5 13.60 %)
on 40,343 nets and 2,619,374 um, before the post-route hold buffers and the ECO's cells. The
fresh route on release 3.1 has 2,137 nets and 4.7 % of wire length more, and it is about one
point higher on each layer.

.. figure:: room_release31_congestion.png
   :width: 100 %

   Congestion of the fresh global route on release 3.1's layout (room record of release 3.1,
   ``make room-picture``). Each cell of the heat map sums two by two gcells (14.4 um), and its
   colour is the larger of the horizontal and vertical usage as stored, with held-back tracks
   and obstructions counted. The SRAMs are dark red because they block Metal2 to Metal4.

The vertical stripes in the picture are the via stacks under the TopMetal1 supply straps, one
every 37.5 um, which block Metal2 and Metal4. The warm patches follow the dense bins (A4, C4,
E3 and E4, F2 and G2), and the empty stretches show as green along the macros.

Wire share of the worst paths
-----------------------------

The report times the functional mode (``constraints/func.sdc``) at the slow corner with the
layout's slow parasitics, as the flow's final report does, and takes the worst setup path of
each endpoint in the four clock groups. Recovery checks and the crossings under
``set_max_delay`` are left out. The wire delay of a path is the sum, over its nets, of the
arrival at the load pin minus the arrival at its driver's output pin. The cell delay is the
rest of the data path from the launching clock pin or input port, clock to output included.
Both carry the constraints' derates. The wire capacitance share is the wire capacitance of the
path's nets over their whole load, which the cell delays carry.

=====  =====  ==========  =========  =========  ======  ===========  ==============================================================================
path   group  slack (ns)  data (ns)  wire (ns)  wire %  wire C (%)   startpoint and endpoint
=====  =====  ==========  =========  =========  ======  ===========  ==============================================================================
1      CCLK   +0.350      5.586      0.029      0.5     29.5         ``u_carrier_loop.u_derotator.cl_i[2]`` to ``u_pilot_phase.u_estimator.y[17]``
2      CCLK   +0.355      5.573      0.029      0.5     28.7         ``u_carrier_loop.u_derotator.cl_i[2]`` to ``u_pilot_phase.u_estimator.y[16]``
3      CCLK   +0.356      5.632      0.035      0.6     40.3         ``u_frame_sync.cfg_apply`` to ``u_frame_sync.check_threshold[13]``
4      CCLK   +0.367      5.600      0.044      0.8     28.2         ``u_core_sequencer.slot_phase[1]`` to ``u_pilot_phase.gen_rotation[2].u_rotator.stage_q[15]``
5      CCLK   +0.370      5.633      0.034      0.6     39.3         ``u_frame_sync.cfg_apply`` to ``u_frame_sync.check_threshold[15]``
10     CCLK   +0.395      5.587      0.029      0.5     37.7         ``u_frame_sync.pair_re[1]`` to ``u_frame_sync.pair_pass``
50     CCLK   +0.480      5.564      0.043      0.8     28.6         ``u_core_sequencer.slot_phase[1]`` to ``u_pilot_phase.u_scaler.scaled_q[9]``
=====  =====  ==========  =========  =========  ======  ===========  ==============================================================================

All 50 worst paths are CCLK paths of 27 to 37 levels, and 35 of them start at the derotator's
``cl_i[2]`` or the core sequencer's ``slot_phase[1]``. Each group over its own worst 50:

=====  ==========  ==================  ==================  =================  ==========  ==============
group  worst (ns)  mean data (ns)      mean wire (ns)      mean wire share    max share   wire C (%)
=====  ==========  ==================  ==================  =================  ==========  ==============
CCLK   +0.350      5.544               0.035               0.6 %              0.9 %       28.6
SCLK   +3.754      1.752               0.009               0.4 %              0.9 %       56.8
DCLK   +1.764      3.119               0.003               0.2 %              0.7 %       52.6
PCLK   +5.334      2.785               0.019               0.7 %              1.0 %       54.6
=====  ==========  ==================  ==================  =================  ==========  ==============

.. code-block:: text

   wire share over the 50 paths: mean 0.6 %, 0.6 % of their summed data path delay; wire capacitance 28.6 % of the load on average

The worst paths are cell-dominated. The wires' own RC delay is at most 1 % of any of these
paths, and on CCLK's worst paths, which are long chains of small gates, the wires make up 29 %
of the load on average and 40 % at most. The worst paths of SCLK, DCLK and PCLK are shorter and
include the paths from the ports, and about half of their load is wire. They have 1.7 ns of
slack and more.

What it leaves for a die 14 % smaller
-------------------------------------

We take the derivative's die as 0.86 of this one's area with the same aspect ratio and margins
(1,613.6 x 1,083.2 um), so its core is about 1,689,800 um2. The derivative's floorplan now sets
a core of 1,637.28 x 1,031.94 um, which is 1,689,575 um2 and gives the same figures below to
the first decimal. With the same eight SRAMs and halos (591,589 um2) the free area falls by
20 % to about 1,098,300 um2, because the macros do not shrink. The same cells would then fill
64.4 % of it. The decoupling cells of release 3.1 would take that to 88.8 %, so their 1 nF
target must come down for the derivative. If cells and decoupling cells together are to stay at
70 % of the free area, only about 61,000 um2 of decoupling cells fit, under a quarter of
today's.

The room is not spread evenly. The middle bins would go from 45 % to 69 % now to roughly 56 %
to 87 % if they only shrank, so the derivative's placement has to use the empty bands along the
SRAM strips and FIFOs (row 5, column H and the south-west corner), which hold most of today's
sparse bins. The south-west corner can shrink with the die only as far as the register bus,
clock and reset logic and the south pins allow.

Routing leaves room. If the demand stayed as it is, the tracks outside the SRAMs would fall
to 0.81 of today's on Metal2 to Metal4, and usage would rise to about 44 % on Metal2, 35 % on
Metal3 and 34 % on Metal4, and to 17 % on Metal5, whose tracks run over the SRAMs too. Shorter
wires on the smaller die would lower the demand. The local Metal2 pin access in the densest
bins is the first limit to watch, since 6,986 gcells outside the SRAMs are already past 90 % of
their Metal2 tracks as stored.

Timing does not stand in the way of the smaller die through its wires. The worst paths are
cell delay, and shorter nets would if anything take load off their drivers. Denser placement
leaves less room for the repair's buffers, which the derivative's own layout will tell.

Not run or not checked
----------------------

Neither sign-off nor the project's own checks ran on this build. Its layout figures are the
flow's own, and they match release 3.1's. The congestion figures come from a fresh global
route of the routed netlist and placement, not from the detailed routes, and the router left
no marker, so there is no list of congested gcells. Release 3.0's global-routed database
(``build/flow/08_groute.odb``) was not measured, and only its route log is compared above.
The wire share counts wire RC alone, and the part of the cell delays that the wire load causes
was not separated. The derivative's figures are estimates on the assumptions above, and the
scripts have not yet run on its layout. Make prints warnings of overriding recipes for
``build/eco2`` whenever ``FLOW_DIR=build/eco2`` is given, since the main Makefile and the ECO's
include both have rules for that folder. The targets run nothing else.

Each script was seen to fail on a bad input. A missing database, a missing SPEF and a missing
DEF each stopped the target with exit status 2, and so did a gcell map with a word in place of
a number:

.. code-block:: text

   room report: FAIL, no build/eco2/11_missing.odb
   make: *** [mk/room.mk:13: room-report] Error 1
   room report: FAIL, no build/eco2/missing_slow.spef
   [ERROR GUI-0070] room picture: FAIL, no build/eco2/missing.def
   [ERROR GUI-0070] room picture: FAIL, unparsed map line: 17 3 15 ten 18 9 14 3 17 3
