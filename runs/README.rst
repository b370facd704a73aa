Runs
====

Each row is one build of the layout, from synthesis to the stage it reached. Slacks are
the flow's own figures on extracted parasitics after routing (``make final-report``), or
on the placement's estimates where routing was not reached: WNS and TNS are the worst and
total setup slack over the functional clocks at the slow corner, and hold is the worst
hold slack over both modes and both corners. Overflow is the global router's, in tracks.
DRC gives the router's violations and the sign-off deck's markers. Area is the standard
cell area and the utilization of the core with the SRAMs.

===  =======  ==================  ========  ========  =========  =========  =====  ===================
run  commit   stage reached       WNS (ns)  TNS (ns)  hold (ns)  overflow   DRC    area
===  =======  ==================  ========  ========  =========  =========  =====  ===================
1    197065b  clock tree, placed  +0.64     0         +0.10      n/a        n/a    n/a, 59.0 %
2    d8a9493  GDS, sign-off FAIL  +0.596    0         -0.698     0          0 / 0  690,660 um2, 58.8 %
3    a39dda0  GDS, sign-off OPEN  +0.668    0         +0.029     0          0 / 0  692,631 um2, 58.9 %
4    e6eab88  GDS, sign-off OPEN  +0.613    0         +0.025     1 (first)  0 / 0  675,075 um2, 59.1 %
5    e32c5de  GDS, sign-off OPEN  +0.464    0         +0.059 *   0          0 / 0  673,493 um2, 59.0 %
6    3484df0  GDS, sign-off OPEN  +0.617    0         +0.033     0          0 / 0  681,300 um2, 59.4 %
7    8f7b51b  GDS, sign-off OPEN  +0.617    0         +0.033     0          0 / 0  681,300 um2, 59.4 %
8    7983741  GDS, sign-off OPEN  +0.609    0         +0.088     not kept   0 / 0  688,882 um2, 59.8 %
9    a1e7c39  GDS, sign-off OPEN  +0.633    0         +0.113     1 (first)  0 / 0  689,109 um2, 59.8 %
10   3b3d6c3  GDS, sign-off PASS  +0.873    0         +0.102     0          0 / 0  691,083 um2, 59.9 %
12   8a63bc4  ECO, sign-off PASS  +0.873    0         +0.102     0          0 / 0  691,100 um2, 59.9 %
13   8d4bd8a  ECO, sign-off PASS  +0.873    0         +0.102     0          0 / 0  691,100 um2, 59.9 %
16   1fcc155  ECO stage, power    +0.554    0         +0.102     not kept   0 / -  not kept
17   a7640e8  GDS, sign-off stop  +0.557    0         +0.102     1 (first)  0 / -  not kept
18   cb7928a  GDS, sign-off stop  +0.583    0         +0.092     not kept   0 / -  not kept
19   5b2be4a  ECO stage, power    +0.577    0         +0.107     1 (first)  0 / -  not kept
20   814b976  GDS, sign-off PASS  +0.526    0         +0.105     7 (first)  0 / 0  690,820 um2, 59.9 %
21   b105115  GDS, sign-off PASS  +0.526    0         +0.105     7 (first)  0 / 0  690,820 um2, 59.9 %
22   b105115  release, PASS       +0.526    0         +0.105     7 (first)  0 / 0  690,820 um2, 59.9 %
24   129115a  routed, 150 MHz     +0.352    0         +0.105     1 (first)  0 / -  665,339 um2, 58.6 % placed
25   3c621a0  GDS, sign-off PASS  +0.352    0         +0.105     1 (first)  0 / 0  696,915 um2, 60.2 %
26   ce819fa  GDS, sign-off PASS  +0.352    0         +0.105     1 (first)  0 / 0  696,915 um2, 60.2 %
27   ce819fa  release, PASS       +0.352    0         +0.105     1 (first)  0 / 0  696,915 um2, 60.2 %
28   2ceac21  GDS, sign-off FAIL  +0.526    0         +0.105     7 (first)  0 / 0  690,820 um2, 59.9 %
29   522e4b8  ECO, sign-off PASS  +0.350    0         +0.105     6 (incr.)  0 / 0  707,591 um2, 60.8 %
30   17b7659  ECO, sign-off PASS  +0.350    0         +0.105     6 (incr.)  0 / 0  707,591 um2, 60.8 %
31   b6f452e  ECO, sign-off PASS  +0.350    0         +0.105     6 (incr.)  0 / 0  707,591 um2, 60.8 %
32   b6f452e  release, PASS       +0.350    0         +0.105     6 (incr.)  0 / 0  707,591 um2, 60.8 %
33   a2bd1c3  release, PASS       +0.350    0         +0.105     6 (incr.)  0 / 0  707,591 um2, 60.8 %
34   bb4863e  ECO, sign-off PASS  +0.350    0         +0.105     6 (incr.)  0 / 0  707,591 um2, 60.8 %
35   7e7c580  routed, derivative  +0.370    0         +0.107     1 (first)  0 / -  706,752 um2, 70.8 %
36   57fa212  routed, spares      +0.351    0         +0.077     3 (first)  0 / -  709,245 um2, 71.8 %
37   b167cfd  GDS, sign-off PASS  +0.328    0         +0.102     0          0 / 0  711,279 um2, 71.9 %
38   e0b0724  GDS, sign-off PASS  +0.328    0         +0.102     0          0 / 0  711,279 um2, 71.9 %
39   e0b0724  release, PASS       +0.328    0         +0.102     0          0 / 0  711,279 um2, 71.9 %
40   1f47dc8  GDS, sign-off PASS  +0.288    0         +0.084     0          0 / 0  712,531 um2, 72.0 %
41   498fd92  GDS, sign-off PASS  +0.288    0         +0.084     0          0 / 0  712,531 um2, 72.0 %
42   498fd92  release, PASS       +0.288    0         +0.084     0          0 / 0  712,531 um2, 72.0 %
43   15b1959  GDS, sign-off FAIL  +0.356    0         +0.104     0          0 / 0  715,619 um2, 72.1 %
44   eb3be89  GDS, sign-off PASS  +0.356    0         +0.104     0          0 / 0  715,619 um2, 72.1 %
45   35f11ac  GDS, sign-off PASS  +0.356    0         +0.104     0          0 / 0  715,619 um2, 72.1 %
46   35f11ac  release, PASS       +0.356    0         +0.104     0          0 / 0  715,619 um2, 72.1 %
47   46976eb  GDS, comment only   +0.356    0         +0.104     0          0 / 0  715,619 um2, 72.1 %
48   aad3b1a  GDS, sign-off FAIL  +0.359    0         +0.103     1 (first)  0 / 0  718,706 um2, 72.3 %
49   004bab9  GDS, sign-off PASS  +0.359    0         +0.103     1 (first)  0 / 0  718,706 um2, 72.3 %
50   n/a      GDS, sign-off stop  +0.370    0         n/a        0          0 / -  not kept
51   68e5459  GDS, sign-off PASS  +0.359    0         +0.103     1 (first)  0 / 0  718,706 um2, 72.3 %
52   68e5459  release, PASS       +0.359    0         +0.103     1 (first)  0 / 0  718,706 um2, 72.3 %
53   n/a      GDS, sign-off stop  +0.287    0         +0.106     n/a        0 / -  not kept
54   n/a      GDS, sign-off stop  n/a       n/a       n/a        n/a        - / -  not kept
55   1763f16  GDS, sign-off FAIL  +0.334    0         +0.103     2 (last)   0 / 0  732,027 um2, 73.1 %
56   1763f16  GDS, sign-off OPEN  +0.334    0         +0.103     2 (last)   0 / 0  732,027 um2, 73.1 %
57   1763f16  release, FAIL       +0.334    0         +0.103     2 (last)   0 / 0  732,027 um2, 73.1 %
58   a54c6ac  GDS, sign-off FAIL  +0.363    0         +0.102     1 (last)   0 / 0  not kept
59   b65fc48  hand-off, stopped   +0.307    0         n/a        n/a        0 / -  not kept
60   d971fdd  GDS, sign-off FAIL  +0.237    0         +0.101     1 (last)   0 / 0  738,361 um2, 73.5 %
61   b2dc168  record, OPEN        +0.237    0         +0.101     1 (last)   0 / 0  738,361 um2, 73.5 %
62   b2dc168  release, FAIL       +0.237    0         +0.101     1 (last)   0 / 0  738,361 um2, 73.5 %
63   d5c1d0f  sign-off, stopped   not kept  -         not kept   not kept   - / -  not kept
64   fb7bf6a  GDS, sign-off FAIL  +0.326    0         +0.099     3 (last)   0 / 0  762,117 um2, 74.9 %
65   99bd0e5  record, OPEN        +0.326    0         +0.099     3 (last)   0 / 0  762,117 um2, 74.9 %
66   be53115  release, FAIL       +0.326    0         +0.099     3 (last)   0 / 0  762,117 um2, 74.9 %
67   713541a  global route, stop  n/a       n/a       n/a        5 (first)  - / -  not kept
68   c2a3ca0  GDS, sign-off stop  +0.016    0         +0.09      3 (first)  0 / -  not kept
69   d7b9cb8  GDS, sign-off OPEN  +0.285    0         +0.088     2 (first)  0 / 0  763,331 um2, 75.0 %
70   c3977ce  record, OPEN        +0.285    0         +0.088     2 (first)  0 / 0  763,331 um2, 75.0 %
71   44d1788  release, FAIL       +0.285    0         +0.088     2 (first)  0 / 0  763,331 um2, 75.0 %
===  =======  ==================  ========  ========  =========  =========  =====  ===================

In run 4 the first global route left one Metal2 edge in the timing loop's phase
accumulator one track over its derated capacity (5 of 15 tracks), with the real tracks
free; the incremental route after hold repair left none, and detailed routing ended clean.

Records of the runs that decided something:

- ``clock_tree_depth.rst``: run 1, the core clock tree made 27 levels deep by a buffer
  distance.
- ``first_signoff.rst``: run 2, shift-mode hold between trees of different depth, and
  scan ports without buffers.
- ``signoff_after_balance.rst``: run 3, the sign-off run after the trees were balanced.
- ``inferred_clock_gates.rst``: run 4, the same flow on the netlist with inferred clock
  gates.
- ``frozen_outline.rst``: runs 5 and 6, the outline fixed at RTL freeze and the sign-off runs
  on the frozen RTL and on the review fixes that followed it.
- ``decaps_and_eco.rst``: runs 8 and 9, decoupling cells placed before detailed routing and
  the post-route ECO stage, and the sign-off run after the pilot phase fix (review G3).
- ``release.rst``: runs 10 and 11, ``make signoff`` in a fresh clone of the release build
  and the sign-off command's release run on it.
- ``worst_paths.rst``: the worst setup and hold paths of run 10 from the sign-off timer, with
  what limits each.
- ``eco1_scan_en.rst``: runs 12 to 15, the first ECO on release 1.0, a delay cell at the root
  of ``scan_en``'s tree for its hold at the port, its sign-off with the frozen check, and the
  release 1.1 build in a fresh clone with the sign-off command's release run on it.
- ``power_analysis.rst``: the power of release 1.1 on the workload by unit and class, and the
  measures that it leads to.
- ``power_measures.rst``: runs 16 and 19, the measures on the layout, the SRAM power count and
  the delay line ring.
- ``release2.rst``: runs 17 to 22, the stopped sign-off runs and the release 2.0 build.
- ``speed_grade.rst``: runs 23 and 24, release 2.0's layout timed and measured at the 150 MHz
  grade's clocks, the trial of the flow at the grade's constraints, and the bench at the
  grade's clocks.
- ``timed_simulation.rst``: the clock-stop run on the routed netlist of the grade's layout
  (run 24's, and release 3.0's, which is the same) with the delays of the slow and fast
  corners, and the input timing that the bench needs for it.
- ``release3.rst``: runs 25 to 27, release 3.0 at the 150 MHz grade, its path classes against
  runs 23 and 24, and the release build.
- ``false_lock_analysis.rst``: the reference model's false hits and missed SOFs at each
  modulation's 20 dB and lowest point, the candidate fixes for design review V2 and the header
  check chosen, with search runs of both releases' models.
- ``release31.rst``: runs 29 to 34, release 3.1's ECO on release 3.0's routed database, its
  size, V2's failing cases on both releases, and its sign-off.
- ``room_release31.rst``: the room that release 3.1's layout leaves, by region, with its
  congestion map and the wire share of its worst paths, before the derivative was planned.
- ``area_recovery.rst``: runs 35 to 39, the compact derivative's outline, spares and global
  route, with its figures against release 3.1, the congestion map of the chosen outline and the
  release 4.0 build.
- ``release41.rst``: runs 40 to 42, release 4.1, the port mends and the field-middle pilot
  interpolation in a new layout from the RTL, the clock chains that left a Metal2 gcell over,
  and the release build.
- ``release42.rst``: runs 43 to 47, release 4.2, the carrier loop's proportional path and the
  lock state's SOF bound for low Es/N0, the mutant that the new bound hid and the case that
  catches it, and the release build.
- ``release43.rst``: runs 48 to 52, release 4.3, the flush generation for a side stopped again
  right after a restart, the global route stage's judgment of overflow with tracks left, the
  predicted pilot phase unwrap that was reviewed and not taken, and the release build.

Run 7 was ``make signoff`` in a fresh clone with an empty build folder. It rebuilt the same
layout as run 6 and gave the same sign-off figures and verdict (open on the mutant score), and
the project's own checks passed again.

Run 10 is the release build, ``make signoff`` in a fresh clone with an empty build folder, and
run 11 the sign-off command's release run (``--release``) on it. Both ended ``SIGNOFF PASS``.

From run 8 on, the slacks are those of the ECO stage's result. Run 8's global route log was
overwritten by run 9 before its overflow was copied. In run 9 the first global route again
left one edge one track over its derated capacity, with the real tracks free, and detailed
routing ended clean.

The hold figure marked * is sign-off's, since the flow's report of run 5 was overwritten by
run 6 before it was copied.

Run 12 starts from run 10's routed database and changes one cell and two nets, so its global
route is incremental and its overflow that of the two nets. Run 13 is the release 1.1 build,
``make signoff`` in a fresh clone with an empty build folder, which rebuilt run 10's layout
byte for byte before the ECO, and run 14 the sign-off command's release run on it. Run 15
ran release 1.0's configuration on run 13's rebuilt 1.0 layout, which ended ``SIGNOFF PASS``.

Runs 16 to 22 build release 2.0 from the RTL with the whole flow. Runs 16 and 19 ran the
sign-off power check alone on layouts of the power measures (``power_measures.rst``). Runs 17
and 18 were whole sign-off runs that were stopped, because the pins had moved (17) and because
the SRAM power count showed the goal missed (18). Run 20 renewed the record, run 21 is the
release 2.0 build in a fresh clone, and run 22 the sign-off command's release run on it
(``release2.rst``). In runs 17, 19 and 20 the first global route left edges over their derated
capacity with the real tracks free, and detailed routing ended clean in every run.

Runs 23 and 24 are ``make grade`` in a fresh clone of commit ``129115a``, which first rebuilt
release 2.0's layout byte for byte. Run 23 is not a build: it ran the sign-off command's timing
and power checks on release 2.0's routed layout at the 150 MHz grade's clocks. Run 24 is the
flow from the RTL at the grade's constraints, through routing and the routed reports, judged by
the same two checks; its row gives the flow's own figures at 6.667 ns, and no deck ran on it.

Runs 25 to 27 build release 3.0, the 150 MHz grade, from the RTL with the whole flow at the
grade's constraints. Run 25 renewed the record in the working tree, run 26 is the release 3.0
build in a fresh clone, and run 27 the sign-off command's release run on it
(``release3.rst``). All three layouts are byte for byte run 24's, so the flow's figures in
their rows are run 24's; in each the first global route left one edge one track over its
derated capacity with the real tracks free, and detailed routing ended clean.

Run 28 was ``make signoff`` in a fresh clone of the tag ``v2.0`` with an empty build folder,
to show that release 2.0 still builds. Its routed DEF and netlist came out byte for byte run
21's, so its flow figures are run 21's, and 29 checks passed with the record equal to run 20's.
The lock check failed on ``tb/maloja_sync_tb.sv``, because the locked testbench is now release
3.0's, and the verdict was ``SIGNOFF FAIL`` on that check alone (``release3.rst``).

Runs 29 to 32 are release 3.1, the ECO on release 3.0's routed database (``release31.rst``).
Their rows give the ECO's own figures after its repair stage; the overflow is that of the
incremental global route before its reroute passes, and the route stage's log reports that the
final incremental route stored no congestion marker. Run 29 renewed the ECO configuration's
record in the working tree. Runs 30 and 31 are ``make signoff`` in fresh clones with empty build
folders, before and after the landing sweep's new check; each rebuilt release 3.0's layout byte
for byte as run 26 and an ECO whose routed DEF, netlist and parasitics are byte for byte the same
in both, and ended ``SIGNOFF PASS`` for both configurations. Run 32
is the sign-off command's release run on run 31's ECO build, and run 33 the same from the commit
that lists release 3.1's missed targets in ``signoff/pending``. Run 34 is ``make signoff-eco2``
in the working tree of commit ``bb4863e``, after the tag, with the ECO stages' new checks and the
ECO configuration's three faults, on an ECO rebuilt byte for byte as run 31's. A first start of run 30 was cut off
by a machine stop during release 3.0's sign-off run and is not counted.

``layout.png`` shows the routed block of run 49, release 4.3, without Metal1 to Metal3 and the
fill cells (``make picture``). ``signoff.csv`` holds the figures of the last recorded sign-off
run, run 49. Release 3.1's record of its ECO configuration (run 29) and
release 1.1's of the first ECO's are at the tags ``v3.1`` and ``v1.1``.

Runs 35 to 37 build the compact derivative from release 3.1's RTL, folded into the project,
with the whole flow (``area_recovery.rst``). Their areas are the logic cells of the routed
layout, without the 13,730 um2 of spares that runs 36 and 37 carry, and the utilization counts
cells, spares and macros over the core. Run 35 had no spares and ran part of the sign-off
command's checks, run 36 ran 15 of them, and run 37 was the whole sign-off run that renewed the
record.
Run 38 is the release 4.0 build, ``make signoff`` in a fresh clone of commit ``e0b0724`` with an
empty build folder. Its routed database, DEF, netlist and parasitics came out byte for byte run
37's, so its flow figures are run 37's, and the sign-off run and every own check passed in 24
minutes. Run 39 is the sign-off command's release run on run 38's build.

Runs 40 to 42 build release 4.1 from its RTL with the whole flow (``release41.rst``). Run 40 is
the record run in the working tree of commit ``1f47dc8``, run 41 the release build, ``make
signoff`` in a fresh clone of commit ``498fd92``, whose layout came out the same as run 40's, and
run 42 the sign-off command's release run on run 41's build. The hold column is the flow's worst
over both modes and corners, the shift mode's at the fast corner, where sign-off reads +0.106
ns.

Runs 43 to 46 build release 4.2 from its RTL with the whole flow (``release42.rst``). Run 43 is
the first sign-off run on commit ``15b1959``, which failed on the three faults, whose patch no
longer applied, and on the mutant score. Run 44 is the record run on the same layout in the
working tree of commit ``eb3be89``, with the patch made again and the new bench case. Run 45 is
``make signoff`` in a fresh clone of commit ``35f11ac``, whose layout came out the same as run
44's, and run 46 the sign-off command's release run on run 45's build. Run 47 rebuilt the layout
after a comment of the RTL changed and gave the same views.

Runs 48 to 52 build release 4.3 from its RTL with the whole flow (``release43.rst``). Run 48 is
the first sign-off run, on the flush change with a first form of the global route stage's
judgment whose commit (``aad3b1a``) was later replaced and is not in the history; it failed on
the fault patch and the record. Run 49 is the record run in the working tree of commit
``004bab9`` on a build made again with the hook, which gave the same figures. Run 50 built the
predicted pilot phase unwrap on a branch that was not merged, and its sign-off run was stopped.
Run 51 is ``make signoff`` in a fresh clone of commit ``68e5459``, whose layout came out the
same as run 49's, and run 52 the sign-off command's release run on run 51's build. The overflow
of runs 48 to 52 is one Metal2 edge one track over its adjusted capacity with real tracks left,
which the global route stage now accepts.

Runs 53 to 57 build release 4.4 from its RTL with the whole flow (``release44.rst``). Runs 53 and
54 are sign-off runs on earlier forms of the change, stopped when the form changed. Run 55 is
the record run in the working tree of the final form, whose commit became ``1763f16`` with the
fault patch made again and the record written; it failed on the mutant score and on that patch.
Run 56 is ``make signoff`` in a fresh clone of commit ``1763f16``, and run 57 the sign-off
command's release run on run 56's build. The overflow of runs 55 to 57 is the last global
route's, two tracks over their adjusted capacity with real tracks left.

Runs 58 to 62 build release 4.5 from its RTL with the whole flow (``release45.rst``). Run 58 is
the sign-off run with ``--record`` in the working tree of commit ``a54c6ac``, the first form of
the change, which failed on the mutant check's stale pending row; its record was not kept. Run
59 was ``make signoff`` in a fresh clone of commit ``b65fc48``, stopped in the hand-off stage
when a review changed the header step's correction. Run 60 is ``make signoff`` in a fresh clone
of commit ``d971fdd``, and run 61 the sign-off command's run with ``--record`` on run 60's
build, from commit ``b2dc168``, which changes only the pending list, and run 62 the release run
on the same build, which failed on the mutant bar alone. The overflow of runs 58 to 62 is the last global route's, one track over its adjusted capacity with real tracks left.

Runs 63 to 66 build release 4.6 from its RTL with the whole flow (``release46.rst``). Run 63 was
``make signoff`` in a fresh clone of commit ``d5c1d0f``, stopped in the sign-off command when the
pilot frequency term's arming bound changed; its build was not kept.
Run 64 is ``make signoff`` in a fresh clone of commit ``fb7bf6a``, run 65 the sign-off command's
run with ``--record`` on run 64's build, from commit ``99bd0e5``, which changes only the pending
list, and run 66 the release run on the same build. The overflow of runs 63 to 66 is the last
global route's, three tracks over its adjusted capacity with real tracks left.

Runs 67 to 71 build release 4.7 from its RTL with the whole flow (``release47.rst``). Run 67 was
``make signoff`` in a fresh clone of commit ``713541a``, the first form, stopped by its first
global route, five tracks over, and run 68 ``make signoff`` in a fresh clone of commit
``c2a3ca0`` with a placement target density of 0.70, stopped in the sign-off command when a
review changed the RTL. Run 69 is ``make signoff`` in a fresh clone of commit ``d7b9cb8``, which
repairs setup after routing to 0.1 ns, run 70 the sign-off command's run with ``--record`` on run 69's build, from commit
``c3977ce``, which changes only the model test, its scripts and the pending list, and run 71 the
release run on the same build, which failed on the mutant bar alone. The overflow of runs 67 to 71 is the first
global route's, with real tracks left on every edge in runs 68 to 71.
