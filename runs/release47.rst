Release 4.7: the header step at the edge of the unwrap range and held SOFs (runs 67 to 71)
==========================================================================================

Release 4.6 presented frames of wrong data at two served points. In a QPSK 3/5 normal-frame run
at 2.23 dB with a verify count of 0 (seed 615 of ``scripts/normal_frame_points.py``) the frame
that locked had no header step before it, so the pilot frequency term stayed unarmed while the
detector walked the word to the edge of the unwrap range. The last pilot steps aliased there,
and the next header step lay inside the range one alias period from them, which was neither an
arming step nor an alias move, so the first frame presented was turned by a half turn. At QPSK
1/2 with pilots at 1.00 dB a true SOF below the lock bound was refused by the pilot phase
estimator (57 of 550 held SOFs in a first set of 480 model runs), mostly by the two-thirds
amplitude bound or the 30-degree step bound, or was not held at all below half the threshold.
The tracker then carried the segment on the slope of the last single step between pilot fields,
which at 1 dB was often several thousand units off, and a 256-symbol block turned by 64 to 120
degrees before the next pilot field.

The fix has three parts. Once a step between pilot fields has come since lock, a header step
inside the range that lies within 5,683 of one alias period from the last such step moves into
the integrator as the residual. Every bridged SOF in frames with pilots is held. The pilot phase
estimator takes it when its sum reaches half the last field's amplitude and its phase lies
within a quarter turn of the last step, or within 45 degrees below two thirds of that amplitude.
Random pi/2-BPSK bits in an SOF's place sum along the carrier phasor or opposite it, so the
phase bound refuses the opposite ones. The seventeenth review (design review AC rows) covered a
first form with a quarter turn at any amplitude and the edge move at lock. Its AC1 (random bits
at 1 dB taken 67 degrees off, seed 2011 of the low lost-SOF runs) added the 45-degree bound, and
its AC3 (both steps aliased at 2.35e-3 in QPSK normal frames, two frames slower) added the need
for a step since lock.

.. list-table::
   :header-rows: 1

   * - reference model
     - release 4.6
     - release 4.7
   * - QPSK 1/2 short frames at 1.00 dB, 640 runs (``scripts/half_rate_runs.py --runs 640``)
     - 8 failed: 4 turned next to a refused true SOF, 2 lost lock, 2 never locked; 101 of 801
       held SOFs refused
     - 4 failed: the same 2 lost locks and 2 never locked; 3 of 884 refused
   * - QPSK normal frames at 3.10, 2.23 and 1.00 dB, 48 runs of 24 frames
     - 44 without a bad frame (seed 615 turned)
     - 45 without a bad frame
   * - lost SOFs at 30 dB, 24 runs and 48 runs with every other SOF lost
     - every frame right
     - every frame right
   * - lost SOFs at 1.00 dB, every other one, 18 runs
     - 9 runs with bad frames
     - the same 9 runs and frames (the first form added two in seed 2011)
   * - lowest served with pilots, QPSK / 8PSK / 16APSK
     - 0.5 / 5 / 7 dB
     - 0.5 / 5 / 7 dB
   * - carrier acquisition, every offset of the interface's table
     - as stated
     - the same figures

The model test passed 443 checks, among them seed 615, seeds 1052 and 1064 of the half-rate
script and seed 2011 of the low lost-SOF runs, each of which fails on release 4.6's model or on
the first form. Of release 4.6's 640 half-rate runs, the four that turned a frame (seeds 1052,
1064, 1455 and 1520) each refused one true held SOF. The lock losses (seeds 1106 and 1594) come
from three true SOFs in a row below the lock bound, which the reset miss limit of 3 ends although
the pilot phase estimator took each of them, and they stand in the pending list. The scripts ran
on the final model: ``scripts/half_rate_runs.py``, ``scripts/normal_frame_points.py`` (with
``--points 2/3,3/5 --runs 48 --first-seed 3000 --frames 6`` for the false locks),
``scripts/lost_sof_frames.py`` (with ``--every-other`` and ``--low``),
``scripts/operating_range.py``, ``scripts/carrier_acquisition.py`` and
``scripts/dummy_frame_effect.py``.

Runs 67 to 71
-------------

Run 67 was ``make signoff`` in a fresh clone of commit ``713541a``, the first form. Its first
global route stopped the flow with five single Metal2 and Metal4 gcell edges one track over their
adjusted capacity, one more than the stage accepts, with the tightest gcells at 107%::

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   Error: groute.tcl, 38 global route: 5 tracks of overflow, see build/flow/congestion.rpt

The edges lay apart, away from the macros, so the placement's density peaks were the cause. At
a placement target density of 0.70 in place of 0.72 the same netlist routed globally with three
tracks over and free tracks left, tightest gcells at 103%, in a copy of run 67's build. Run 68
was ``make signoff`` in a fresh clone of commit ``c2a3ca0`` with that density. It routed with no
router violation, and the sign-off command passed every check up to the bench before it was
stopped, because the review changed the RTL. Its sign-off setup slack was +0.329 ns against the
0.3 ns target, and the flow's routed report gave +0.016 ns on a path from the derotator's
``cl_q`` into the pilot phase estimator's vectoring register, which started with a 0.63 ns hold
delay cell from the global route stage::

   0.37    2.63 v u_carrier_loop.u_derotator.cl_q[9]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
   0.63    3.26 v hold9669/X (sg13g2_dlygate4sd3_1)
   ...
           0.02   slack (MET)

The post-route stage repaired setup only to 0 ns. With a margin of 0.1 ns the same stage on run
68's database ended at +0.067 ns, and run 69 took that margin. Run 69 is ``make signoff`` in a
fresh clone of commit ``d7b9cb8`` with an empty build folder, which rebuilt the layout and ran
the sign-off command and the project's own checks::

   OPEN  mutants      1 of 2 items passed, 1728 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 99 (control): rtl/carrier_loop_filter.sv:138: 'step_distance <= EDGE_HIGH' stuck at 0
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN maloja_sync (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels
   scan shift: PASS, 8 chains, 5806 flops
   block: check 34.911 mW, corrected 40.427 mW, goal 41.4 mW
   port timing: every row within its budget

The first global route left two tracks over its adjusted capacity with real tracks left, the
detailed route ended with no violation, and the flow's routed report gives CCLK setup +0.285 ns
and hold +0.099 ns in the functional mode (+0.088 ns in shift mode). The record check passed against release 4.6's figures. The mutant survivors
are release 4.6's five, and control's new survivor 99 holds the edge move's upper bound at 0,
which the carrier unit test's directed run catches when made by hand, as it catches survivors 18
and 92. Coverage is 96.40% of lines and 96.09% of branches, since no locked bench case reaches
the edge move.

Run 70 is the sign-off command's run with ``--record`` on run 69's build, in a clone of commit
``c3977ce`` beside the project's lock, which wrote the figures to runs/signoff.csv::

   OPEN  mutants      1 of 2 items passed, 1773 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN maloja_sync (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

Run 71 is the sign-off command's release run (``--release``) on run 69's build with run 70's
record, from commit ``44d1788``, which ended on the mutant check alone, since the release bar
allows nothing open::

   FAIL  mutants      1 of 2 items passed, 1192 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL maloja_sync (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.6 (run 65)
     - release 4.7 (run 70)
   * - setup slack, CCLK, slow corner (sign-off)
     - +0.583 ns
     - +0.497 ns
   * - hold slack, both modes (sign-off)
     - +0.111 ns
     - +0.111 ns
   * - power, sign-off check
     - 35.12 mW
     - 34.91 mW
   * - synthesized cells, utilization routed
     - 39,046, 74.9%
     - 39,177, 75.0%
   * - coverage, lines / branches
     - 96.73 / 96.27%
     - 96.40 / 96.09%
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20

``make timed-sim`` was not run on release 4.7's layout.
