Release notes
=============

Release 4.7
-----------

Release 4.7 mends two causes of frames of wrong data in lock at DVB-S2 points with pilots that
release 4.6 served. A frame that locks at a verify count of 0 has no header step before it, so
the pilot frequency term stayed unarmed while the detector walked the carrier loop's word to the
edge of the pilot phase estimator's unwrap range, where the steps between pilot fields alias. The
carrier loop now takes a header step inside that range that lies one alias period from the last
such step, once a step between pilot fields has come since lock, as the residual itself. And at
QPSK 1/2 a true SOF below the lock bound was left to the decision-directed tracker when its
metric fell below half the threshold or the pilot phase estimator refused it. Every bridged SOF
in frames with pilots is now held, and the estimator takes it when its sum reaches half the last
field's amplitude and its phase lies within a quarter turn of the last step, or within 45
degrees while the sum is below two thirds of that amplitude. The change is in the RTL, so the
layout was built again from it with release 4.6's floorplan, pins and spares, a placement target
density of 0.70 and a post-route setup repair to 0.1 ns. The die, the 147 pins, the eight SRAMs,
the registers and their reset values are unchanged, so the chip takes release 4.7 in place of
4.6 with new timing models. Its views are those of run 69, ``make signoff`` in a fresh clone of
commit ``d7b9cb8`` with an empty build folder, which ended ``SIGNOFF OPEN`` with the mutant check
open and every own check passing; its record check passed against release 4.6's figures. Run 70,
the sign-off command's run with ``--record`` on that build, wrote release 4.7's figures and ended
``SIGNOFF OPEN``, and its release run (run 71) ended ``SIGNOFF FAIL`` on the mutant check alone.
Release 4.7 is not signed off: the mutant score and coverage are below their bars, QPSK's three
lowest DVB-S2 points are not served, and 2 of 640 QPSK 1/2 runs lose lock (known limitations
below).

Functional changes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - release 4.6
     - release 4.7
   * - header step inside 22,733 that lies 39,783 to 51,149 from the last step between pilot
       fields
     - neither arms the pilot frequency term nor moves the integrator
     - moves into the integrator with the term and arms the term, once a step between pilot
       fields has come since lock
   * - SOF in lock below three quarters of the threshold, with pilots
     - held only from half the threshold
     - held
   * - held SOF taken
     - sum at two thirds of the last field's amplitude, phase within 30 degrees of the last step
     - sum at half of it, phase within a quarter turn, or within 45 degrees below two thirds

The reference model's figures:

- QPSK 1/2 short frames with pilots at 1.00 dB from reset, 640 runs of 24 frames with a drawn
  offset sign, clock error sign, scrambling code, phases and lead (``scripts/half_rate_runs.py
  --runs 640``): the pilot phase estimator took 881 of 884 held SOFs and no frame was presented
  turned. Release 4.6 refused 101 of 801 and turned frames next to a refused true SOF in 4 runs.
  In both releases 2 runs did not lock within 24 frames and 2 lost lock after three true SOFs in
  a row below the lock bound.
- QPSK normal frames at 3.10, 2.23 and 1.00 dB: 45 of 48 runs without a bad frame (release 4.6:
  44), seed 615 among them. The three others ran at a verify count of 0, two false locks at 1.00
  dB and one run with two frames never presented.
- At a verify count of 0, 1 of 41 runs locked falsely at 2.23 dB and 1 of 34 at 3.10 dB, and
  none of the 53 runs at a count of 1 did.
- With pilots every frame keeps the noise's error rate from 0.5 dB in QPSK, 5 dB in 8PSK and 7
  dB in 16APSK on both seed sets, as in release 4.6 (at 0 dB in QPSK 0 and 5 bad frames, against
  0 and 6).
- Carrier acquisition: every figure of the interface's table for QPSK, 8PSK and 16APSK short
  frames with pilots and without is the same as release 4.6's. QPSK 1/2 normal frames at 20 dB
  from +2.35e-3 are right from the fourteenth frame presented, as on release 4.6 (the first form
  of the mend took sixteen), and 8PSK normal frames pull in from 5e-4 either way in 3 estimates.
- Lost SOFs with random bits in their place at 30 dB: every frame right in 24 runs, and in 48
  runs with every other SOF lost. At 1.00 dB with every other SOF lost, 9 of 18 runs presented
  bad frames, the same frames as release 4.6.
- A dummy PLFRAME still gives exactly three wrong frames.

The model test's ``acquisition`` check holds a run for each defect, seed 615 of the normal-frame
runs and seeds 1052 and 1064 of the QPSK 1/2 short-frame runs, and each fails on release 4.6's
model. Its run of seed 2011 with lost SOFs at 1.00 dB fails on the first form of the mend. The
unit tests take the new rules with variants of the RTL that must fail (carrier 82, frame
synchronizer 14, pilot phase 54), and each of the three holds a directed case that fails on
release 4.6's RTL. The seventeenth review (design review AC1 to AC10) covered the first form,
whose held SOF bound was a quarter turn at any amplitude and whose header step moved the
integrator at lock, and its findings added the 45-degree bound and the need for a step since lock
before the layout was built.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.6 (run 65)
     - release 4.7 (runs 69 and 70)
   * - setup slack, CCLK, slow corner
     - +0.583 ns
     - +0.497 ns
   * - hold slack, both modes
     - +0.111 ns
     - +0.111 ns
   * - recovery, slow corner / removal, fast, func and shift (runs 64 and 69)
     - +1.185 / +0.227 / +0.213 ns
     - +1.480 / +0.305 / +0.189 ns
   * - power, sign-off check / SRAMs counted (goal 41.4 mW)
     - 35.12 / 40.64 mW
     - 34.91 / 40.43 mW
   * - synthesized / routed cells, spares
     - 39,046 / 46,518 cells, 1,012
     - 39,177 / 46,283 cells, 1,012
   * - cell area, utilization routed
     - 762,117 um2, 74.9%
     - 763,331 um2, 75.0%
   * - static drop, worst rail
     - 0.083%
     - 0.095%
   * - coverage, lines / branches; mutants, all / control
     - 96.73 / 96.27%; 25 / 17
     - 96.40 / 96.09%; 25 / 17
   * - clock skew, slow / fast (CCLK, SRAM pins included; runs 64 and 69)
     - 0.25 / 0.14 ns
     - 0.29 / 0.13 ns
   * - ``scan_en`` hold left / sample port setup left (runs 64 and 69)
     - 0.233 / 3.854 ns
     - 0.361 / 3.957 ns

``make timed-sim`` was not run on release 4.7's layout.

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 69, ``make signoff`` in a fresh
clone. The GDS holds the time of its merge in its headers, so its checksum changes with every
build.

.. code-block:: text

   clock to sym_valid, func models: slow 2.910 ns, typ 1.804 ns, fast 1.200 ns
   clock to scan_out[0], shift models: slow 2.844 ns, typ 1.767 ns, fast 1.187 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   3ba8b8d726d16be91c2b487762e5f33a0fb391d009d253bf5d6791e5a8a51e8a  maloja_sync.gds
   50493af255b730927eb0a16a5afc42f1bb7015cefbc201b53ab1247686b0deab  maloja_sync.lef
   17ea5d7e31f3c4e1164e873355e5221d4ebd8467ba4922b84673d7eae73d210d  maloja_sync.v
   9d5ecdf89695e322005f7c4f5ac3694c0bc4b52e369a99526d0d6d07fb033bdf  maloja_sync_slow.spef
   5f88d6621de8834bf5e854ed98f786d9f4704c286706603bffa7cdb8509d6c04  maloja_sync_fast.spef
   584f7750de819f7e58af944a579b63e8199090dc70d399c073d47a1fe78bd635  maloja_sync_slow.lib
   8a7c29c9b5269a900c3313d738294e786d0e32f75a2e4a0bd3c655aa83fc92bb  maloja_sync_typ.lib
   1a9873fef3aafde23f4d1b817b511d5bb0ef15c4aeb858eed212d87796bb1dea  maloja_sync_fast.lib
   1f0c319296f68b84d4d3a5539589f13d275bc2b5a7f04c2e8e190d6d483c9787  maloja_sync_shift_slow.lib
   51798b7b04908067e55a98a9ddd777904bfc2cad3ee4208348f082a2d7cff383  maloja_sync_shift_typ.lib
   a2daef4009570bc2e503b717cf2328e9f421e2b8c5858bb63680336c6026304d  maloja_sync_shift_fast.lib
   7f8b562712a4d3b58b4dc026bc9f352fbb1c3a1757aebb01bb7a2a57297ef376  maloja_sync_func.sdc
   70c8cd4ebfa114cc5f56d852e4131df53157d4a50c9a4fceb16a5638668625bf  maloja_sync_shift.sdc

Known limitations of release 4.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- QPSK 1/4 to 2/5 (-2.35 to -0.30 dB) are not served. At 0 dB 2 runs of 16 had bad frames on one
  seed set, and below about -1 dB the frame synchronizer seldom locks within 24 frames
  (interface, Operating range).
- At QPSK 1/2's point 2 of 640 runs at the reset register values lost lock when three true SOFs
  in a row fell below the lock bound, although the pilot phase estimator took each as held, and
  five frames were never presented in each. A taken held SOF still counts as a miss (design
  review AB8), and a larger miss limit was not run. Two more runs did not lock within 24 frames.
- A verify count of 0 locks falsely now and then at QPSK's points up to 2/3 (3.10 dB), so a
  verify count of at least 1 is needed there (interface, Frame synchronization).
- The mutant score is 25 of 30, below the bar of 85%, and control is 17 of 20. The survivors in
  the pilot frequency term's votes and edge move and in the pilot phase divider are caught by
  the unit tests, since no locked bench case reaches them. Coverage is 96.40% of lines and
  96.09% of branches, below release 4.0's.
- At 1.00 dB with the SOF of every other frame lost, half the runs present bad frames, as in
  release 4.6, and after a relock the frame criteria can number frames wrongly (design review
  AC10).
- Where the last pilot step and a header step both alias from far out, their difference can
  still fall in the edge move's window after a step since lock (QPSK normal frames near 3.7e-3
  and short frames near 5.05e-3 cycle a symbol, design review AC3), and a header step that
  aliases itself can move the loop wrongly before the first fine estimate in QPSK normal frames
  from 6.7e-4 to 9.9e-4 (AA2, AA3). Neither range holds a stated acquisition figure.
- 16APSK short frames pull in from 5e-4 to 1e-3 cycle a symbol after 2 to 4 fine estimates,
  about 8.5 frames each, and the votes were not measured at low Es/N0 beyond 8PSK normal frames
  at 5.5 and 6 dB (design review AB3).

Release 4.6
-----------

Release 4.6 serves DVB-S2's QPSK 1/2 and 8PSK 3/5 points with pilots again and pulls in 8PSK
normal frames as fast as release 4.2 stated. The frame synchronizer holds an SOF in lock with
pilots between half and three quarters of SOF_THRESHOLD, and the pilot phase estimator takes its
phase when its amplitude and phase step show the pattern. The carrier loop's pilot frequency term
arms at the lock frame's header step, at a header step that agrees with the steps between pilot
fields or at a fine estimate that agrees with them, and three agreeing fine estimates one alias
period off move the residual into the integrator, which takes no detector update while the term
is armed. The change is in the RTL, so the layout was built again from it with release 4.5's
flow, floorplan, pins and spares. The die, the 147 pins, the eight SRAMs, the registers and their
reset values are unchanged, so the chip takes release 4.6 in place of 4.5 with new timing models.
Its views are those of run 64, ``make signoff`` in a fresh clone of commit ``fb7bf6a`` with an
empty build folder, which ended ``SIGNOFF FAIL`` on the record check, which still held release
4.5's figures, with the mutant check open and every own check passing. Run 65, the sign-off
command's run with ``--record`` on that build, wrote release 4.6's figures and ended ``SIGNOFF
OPEN``, and its release run (run 66) ended ``SIGNOFF FAIL`` on the mutant check alone. Release 4.6 is not signed off: the mutant
score and coverage are below their bars, and QPSK's three lowest DVB-S2 points are not served
(known limitations below).

Functional changes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - release 4.5
     - release 4.6
   * - SOF in lock between half and three quarters of the threshold
     - bridged with no known header
     - bridged, and with pilots flagged HELD; its phase is taken when its sum reaches two thirds
       of the last field's amplitude and its phase step lies within 30 degrees of the last one
   * - header step of the frame that locks
     - dropped, since it comes before the frame counts as locked
     - kept and taken once the frame counts as locked
   * - arming of the pilot frequency term
     - by a header step inside 22,733
     - by such a header step within 5,683 of the last step between pilot fields, or by a fine
       estimate within 11,366 of that step while the step lies within 17,050
   * - aliased steps shown by fine estimates
     - taken at a sixteenth each
     - three estimates in a row one alias period off, within a quarter period of each other,
       move the step plus the period into the integrator
   * - integrator while the term is armed
     - takes every detector update
     - takes none
   * - step into a header after 1,440 data symbols (8PSK normal frames)
     - a header step
     - an ordinary step

The reference model's figures:

- With pilots every frame keeps the noise's error rate from 0.5 dB in QPSK, 5 dB in 8PSK and
  7 dB in 16APSK (both the lowest tried), and without pilots from 2.5, 9.5 and 12 dB as before.
  QPSK 1/2 and 8PSK 3/5 are served again.
- QPSK normal frames at 1.00 dB with the interface's settings for a level of 1.072: seeds 11 and
  28, on which release 4.5 turned a frame, have no bad frame.
- 8PSK normal frames at 20 dB from 5e-4 either way: 3 wrong frames (3 fine estimates) in each of
  the model test's two runs, where release 4.5 had no right frame within 12 frames.
- Pull-in of QPSK short frames at 20 dB: none up to 5e-4 either way, 3 at 7e-4 and at 1e-3
  either way (release 4.5: 4 and 7), 14 at 1.65e-3, 12 at 2e-3, 22 at 2.7e-3, 18 at 3e-3 and 23
  at 4e-3 (17, 15, 23, 21 and 26). The interface now gives 8PSK and 16APSK short frames too.
- Lost SOFs with random bits in their place at 30 dB: every frame right in 24 runs, and in 48
  runs with every other SOF lost.
- QPSK normal frames at 3.10, 2.23 and 1.00 dB: 44 of 48 runs without a bad frame, all four
  others at a verify count of 0 (release 4.5: 45 of 48).
- A dummy PLFRAME still gives exactly three wrong frames.

The model test's ``acquisition`` check holds a run for each of the three defects, and each fails
on release 4.5's model. The unit tests take the new rules with variants of the RTL that must fail
(carrier 72, frame synchronizer 14, pilot phase 35). The sixteenth review (design review AB1 to
AB8) covered a first form whose held SOF was taken on its amplitude alone, and its findings
added the phase step test, the closeness of the votes and the bridged frame's guard before the
layout was built.

The tests added since release 4.5's release are part of release 4.6 as well. A write of
TIMING_GAIN alone that starts no transfer of the CCLK register set passed every test in CI,
since each TIMING_GAIN write of the bench shares its CCLK stop with another CCLK configuration
write or is followed by one. The port unit test now writes each of the nine configuration
registers alone, twice, and fails when CONFIG_BUSY reads 0 in the access right behind a write.
The sign-off configuration plants the fault and requires the port unit test to fail. The case
generator makes the ``timing_gain`` case, and ``make bench`` runs the registers run on it after
the twelve runs of the design description. The sign-off command and CI do not run it, since the
bench allows twelve runs.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.5 (run 61)
     - release 4.6 (run 65)
   * - setup slack, CCLK, slow corner
     - +0.565 ns
     - +0.583 ns
   * - hold slack, both modes
     - +0.115 ns
     - +0.111 ns
   * - recovery, slow corner / removal, fast, func and shift (runs 60 and 64)
     - +1.171 / +0.233 / +0.213 ns
     - +1.185 / +0.227 / +0.213 ns
   * - power, sign-off check / SRAMs counted (goal 41.4 mW)
     - 34.55 / 40.07 mW
     - 35.12 / 40.64 mW
   * - synthesized / routed cells, spares
     - 37,214 / 43,559 logic cells, 1,012
     - 39,046 / 46,518 cells, 1,012
   * - cell area, utilization routed
     - 738,361 um2, 73.5%
     - 762,117 um2, 74.9%
   * - static drop, worst rail
     - 0.096%
     - 0.083%
   * - coverage, lines / branches; mutants, all / control
     - 97.05 / 96.65%; 25 / 18
     - 96.73 / 96.27%; 25 / 17
   * - clock skew, slow / fast (CCLK, SRAM pins included; runs 60 and 64)
     - 0.30 / 0.14 ns
     - 0.25 / 0.14 ns
   * - ``scan_en`` hold left / sample port setup left (runs 60 and 64)
     - 0.232 / 3.914 ns
     - 0.233 / 3.854 ns

``make timed-sim`` was not run on release 4.6's layout.

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 64, ``make signoff`` in a fresh
clone. The GDS holds the time of its merge in its headers, so its checksum changes with every
build.

.. code-block:: text

   clock to sym_valid, func models: slow 2.872 ns, typ 1.793 ns, fast 1.191 ns
   clock to scan_out[0], shift models: slow 2.955 ns, typ 1.825 ns, fast 1.213 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   98380e17db4c636d5fd9666a0dc6e3aeec4b8ad785149fdc6adc23b6c558b78e  maloja_sync.gds
   85176c5f8119bead952223272e15df83d62401f1b9bd9ad2b5e6d0e86c24e63f  maloja_sync.lef
   8d2aee21839315118634c629ada79c09440206f66175b30aa8895a884af9d7ea  maloja_sync.v
   6f69c5c6e00f000ba0b5d167b30a946496184e3e90804eddf0ff23c95cb3b4aa  maloja_sync_slow.spef
   75681303030079eaea6bcf6423b47da8198d7d5c14230a95e006ee61aaf403a6  maloja_sync_fast.spef
   afc2f99a5af0059db4378deb5a7a9b81afa82eda2eb5868f3a5c9909262e70ca  maloja_sync_slow.lib
   c9911af176676ee689b58890d45abaf6f1186db70e0b94420a7c98b4b97929e8  maloja_sync_typ.lib
   2aa75f4b3ede475d20430da96a15a7349e7aa5a16e27e0df269daa42f7a1f9c8  maloja_sync_fast.lib
   21bb0ef8452f1d3c83bd93f3c417ee95c033f46cdc11eb0df86c2dda3d7afb71  maloja_sync_shift_slow.lib
   ac67068b27ef60534e78bbf271554e5dd1e036942fbc918802db971a890697bd  maloja_sync_shift_typ.lib
   d994919c9871fb12099648e7f14c391536100d610423c8c8c0f34d812f95fed7  maloja_sync_shift_fast.lib
   1153ecb4a20831d65d657d73fdcf8f182e1357326c4575d64612d06319f2fc83  maloja_sync_func.sdc
   92e5e4939a34977b939ef4d7ef37ea386321329fafcc1de2051b47f8ad9bc640  maloja_sync_shift.sdc

Known limitations of release 4.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- QPSK 1/4 to 2/5 (-2.35 to -0.30 dB) are not served. At 0 dB 3 runs of 16 had bad frames on one
  seed set, and below about -1 dB the frame synchronizer seldom locks within 24 frames
  (interface, Operating range).
- At a verify count of 0 the frame that locks has no header step from a frame before it, so the
  pilot frequency term waits a frame for the next header while the detector walks the frequency
  word. One QPSK normal-frame run at 2.23 dB (seed 615) presented its first frame turned, which
  release 4.5 did not. At QPSK 1/2's point a verify count of 0 also locks falsely now and then,
  so a verify count of at least 1 is needed there (interface, Frame synchronization).
- The mutant score is 25 of 30, below the bar of 85%, and control is 17 of 20. The new survivors
  in the pilot frequency term and the pilot phase divider are caught by the unit tests, since no
  locked bench case reaches the fine-estimate votes. Coverage is 96.73% of lines and 96.27% of
  branches, below release 4.0's.
- 16APSK short frames pull in from 5e-4 to 1e-3 cycle a symbol after 2 to 4 fine estimates,
  about 8.5 frames each, and the votes were not measured at low Es/N0 beyond 8PSK normal frames
  at 5.5 and 6 dB (design review AB3).
- A header step that aliases itself can move the loop wrongly before the first fine estimate
  after lock in QPSK normal frames from 6.7e-4 to 9.9e-4 cycle a symbol, as in release 4.5
  (design review AA2, AA3; not run again).

Release 4.5
-----------

Release 4.5 mends carrier acquisition with pilots and frames around a lost SOF. The frame
synchronizer marks a frame locked for the loops only once its header check has passed, the
carrier loop's pilot frequency term waits for a step into a header to show the residual inside
the pilot phase estimator's unwrap range and takes a header step that is the residual itself
into its integrator, and a bridged SOF is never a known field. The change is in the RTL, so the
layout was built again from it with release 4.4's flow, floorplan, pins and spares. The die, the
147 pins, the eight SRAMs, the registers and their reset values are unchanged, so the chip takes
release 4.5 in place of 4.4 with new timing models. Release 4.5 is tagged ``v4.5``.
Its views are those of run 60, ``make signoff`` in a fresh clone of commit ``d971fdd`` with an
empty build folder, which ended ``SIGNOFF FAIL`` on the mutant check and on the record check,
which still held release 4.4's figures, with every own check passing. Run 61, the sign-off
command's run with ``--record`` on that build, wrote release 4.5's figures, and its release run
(run 62) ended ``SIGNOFF FAIL`` on the mutant check alone. Release 4.5 is not
signed off: the mutant score is below its bar, coverage is below release 4.0's, and QPSK 1/2 and 8PSK 3/5 are no
longer served (known limitations below).

Functional changes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - release 4.4
     - release 4.5
   * - LOCKED flag of a frame whose header check declares lock
     - from the frame's first symbol, so every SOF candidate in search at a verify count of 0
       updated the carrier loop from its header
     - from the end of the passed check (header symbol 64), so no candidate whose check fails
       moves the loop
   * - pilot frequency term
     - follows every step between pilot fields from lock
     - follows them only once a step into a header lies within 22,733 (2^-26 cycle a slot), the
       pilot spacing's unwrap range; a header step beyond it clears the term
   * - header step beyond the unwrap range
     - taken into the term like any step
     - moves into the integrator with the term when it lies one alias period (45,466) from the
       last step between pilot fields, within a quarter of it, and, once a fine estimate has come
       since lock, within a quarter period of four times that estimate
   * - header of a frame bridged over a missed SOF in lock
     - a known field with pilots when the SOF's metric reached half of SOF_THRESHOLD
     - never a known field

The reference model's figures:

- QPSK normal frames with pilots at DVB-S2's 2/3, 3/5 and 1/2 points (3.10, 2.23 and 1.00 dB)
  with offsets within 2e-4, levels of 0.95 to 1.1, sample clocks within 50 ppm and a verify
  count of 0 or 1: 45 of 48 runs without a bad frame. The other three are at 1.00 dB, two false
  locks at a verify count of 0 and one frame bridged over two missed SOFs. Release 4.4 failed
  the single case of 2/3 at 3.10 dB on 3 of 8 noise seeds, which now pass.
- Pull-in with pilots at 20 dB: no fine estimate up to 5e-4 cycle a symbol either way (release
  4.4: 7 at 5e-4, release 4.2: 5), 4 at 7e-4 (11), 7 at 1e-3 either way (14), 15 at 2e-3 (22),
  21 at 3e-3 (29) and 26 at 4e-3 (33).
- Lost SOFs with random bits in their place at 30 dB: every frame right in 24 runs (release
  4.4: 4 of 12 runs wrong).
- A dummy PLFRAME still gives exactly three wrong frames.
- With pilots every frame keeps the noise's error rate from 1.5 dB in QPSK, 6 dB in 8PSK and
  7 dB in 16APSK, and without pilots from 2.5, 9.5 and 12 dB. Release 4.4 served QPSK and 8PSK
  with pilots from 0.5 and 5 dB. The difference is a frame bridged over a missed SOF, which the
  tracker turned in one run in 32 at 1 dB in QPSK and at 5.5 dB in 8PSK, where release 4.4 took
  that SOF's header from half the threshold (design review Z1). QPSK 1/2 and 8PSK 3/5 are
  therefore not served.

The model test's new ``acquisition`` check fails on release 4.4 in each of its eight runs (the
normal-frame case on two seeds, pull-in at +-5e-4, lost SOFs on four seeds) and passes. The unit
tests take each new rule with variants of the RTL that must fail (carrier 37, frame
synchronizer 4, pilot phase 4). Two reviews covered the change (design review Z1 to Z10 and AA1
to AA8). The second found that a header step that aliases itself could fit the first form's
window, and the agreement with the fine estimate was added before the layout was built.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.4 (run 55)
     - release 4.5 (run 61)
   * - setup slack, CCLK, slow corner
     - +0.587 ns
     - +0.565 ns
   * - hold slack, both modes
     - +0.107 ns
     - +0.115 ns
   * - recovery, slow corner / removal, fast, func and shift (run 60)
     - +1.405 / +0.236 / +0.212 ns
     - +1.171 / +0.233 / +0.213 ns
   * - power, sign-off check / SRAMs counted (goal 41.4 mW)
     - 35.56 / 41.07 mW
     - 34.55 / 40.07 mW
   * - synthesized / routed logic cells, spares
     - 36,269 / 42,942, 1,012
     - 37,214 / 43,559, 1,012
   * - cell area, utilization routed
     - 732,027 um2, 73.1%
     - 738,361 um2, 73.5%
   * - static drop, worst rail
     - 0.119%
     - 0.096%
   * - coverage, lines / branches; mutants, all / control
     - 97.7 / 97.1%; 25 / 18
     - 97.05 / 96.65%; 25 / 18
   * - clock skew, slow / fast (worst domain, CCLK, SRAM pins included; runs 56 and 60)
     - 0.30 / 0.15 ns
     - 0.30 / 0.14 ns
   * - ``scan_en`` hold left / sample port setup left (runs 56 and 60)
     - 0.288 / 3.906 ns
     - 0.232 / 3.914 ns
   * - timed clock-stop run, slow / fast: restart, shortest gated phase
     - 13, 47.0% / 14, 49.0%
     - 13, 47.9% / 14, 49.2%

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 60, ``make signoff`` in a fresh
clone. The GDS holds the time of its merge in its headers, so its checksum changes with every
build.

.. code-block:: text

   clock to sym_valid, func models: slow 3.113 ns, typ 1.934 ns, fast 1.282 ns
   clock to scan_out[0], shift models: slow 2.930 ns, typ 1.826 ns, fast 1.225 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   7f6ec50d35d4cb21e302d0ec941ec5e6b57f3e607d948db542526d082a7a7ffb  maloja_sync.gds
   91430fe728982f11fe1d9da5228a2dc57885396a46c9a132e56b22396ab81a55  maloja_sync.lef
   7de2ef06b35e3e1de1c180b3bcc105a2035aa78692686ab0eb197401bae6d93f  maloja_sync.v
   89ca5cf9d4e612aacb4e5d577016836fda3e411837dfc01512950957aa32d695  maloja_sync_slow.spef
   47d9af89808573f627cb0f61f67a207519af705f1056134bcb7b9a1b2e823f63  maloja_sync_fast.spef
   e67a9b1f6a81620af131e3e2cf3b3e3eab138a1e926b98d38acdd196ac14c91e  maloja_sync_slow.lib
   38dd6010de29eb13ceff79f965e13a518e2abe9654da475e779e189d61a31cba  maloja_sync_typ.lib
   f9ea43dc8b1c50ed34a87f0b1e96b6796ed88aee811361da17046938d433b479  maloja_sync_fast.lib
   b13222654b2c7299784f720e9d834f5719328cc43238cbad0bb6d23689abf752  maloja_sync_shift_slow.lib
   19e4a75c26f558c5816fdc2f1af2e5b82537e25316d79ecca0a5e019179d52c5  maloja_sync_shift_typ.lib
   5022377553fb2e7ec624859f6f21931f8fa119a16c25488793ce7491faa1060b  maloja_sync_shift_fast.lib
   5fd891fa7f736fa3f61c2a581e133d4597dd2c81bdd3a6b08a4df04b3b70e949  maloja_sync_func.sdc
   b404b5221cdef0c471a8408baf3b4186ffd36d786dc9bb866d0dd9f25da133cc  maloja_sync_shift.sdc

Known limitations of release 4.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- QPSK 1/4 to 1/2 (-2.35 to 1.00 dB) and 8PSK 3/5 (5.50 dB) are not served. At 1.00 dB in QPSK
  and 5.50 dB in 8PSK one run in 32 had a frame bridged over a missed SOF that the tracker
  turned, and below about -1 dB the frame synchronizer seldom locks within 24 frames
  (interface, Operating range; design review Z1).
- At QPSK 1/2's point a verify count of 0 locks falsely now and then (2 of 7 normal-frame runs),
  so a verify count of at least 1 is needed there (interface, Frame synchronization).
- The mutant score is 25 of 30, below the bar of 85%. Survivor 30 changes the design only at a
  fine estimate of exactly -2,799; the carrier unit test catches it. Coverage is 97.05% of lines
  and 96.65% of branches, below release 4.0's, since no locked bench case reaches the header
  step's move into the integrator.
- A header step that aliases itself can move the loop wrongly before the first fine estimate
  after lock, in QPSK normal frames from 6.7e-4 to 9.9e-4 cycle a symbol (2 to 4 wrong frames at
  20 dB) and in 16APSK normal frames near 2e-3 (design review AA2, AA3). In 8PSK normal frames
  the header step guards nothing (Z2).
- After a loss of lock at low Es/N0 the word can start near the edge of the unwrap range (W13,
  Y5), data that passes the lock bound in a lost SOF's place ends the pilot frequency term's
  freeze (Y3), and confirming in verify from the lock bound raises false locks at a verify count
  of 1 (Y7).

Release 4.4
-----------

Release 4.4 serves QPSK with pilots at low Es/N0 at the reset register values. Three parts of
the core change: the symbol timing loop's gains are lowered, the carrier loop's frequency word
gains a pilot frequency term that the pilot phase estimator's measured phase steps feed, and the
frame synchronizer confirms an SOF in verify from the lock state's bound and keeps a bridged
pilot frame's header known when its SOF reached half the threshold. The change is in the RTL, so
the layout was built again from it with release 4.3's flow, floorplan, pins and spares. The die,
the 147 pins, the eight SRAMs, the registers and their reset values are unchanged, so the chip
takes release 4.4 in place of 4.3 with new timing models. Release 4.4 is tagged ``v4.4``. Its
views are those of run 56, ``make signoff`` in a fresh clone of commit ``1763f16`` with an empty
build folder, which ended ``SIGNOFF OPEN`` with the mutant check open on its pending row and
every own check passing. The sign-off command's release run on that build (run 57) ended
``SIGNOFF FAIL`` on the mutant check alone. The figures are those of run 55, the record run on
the same layout. Release 4.4 is
not signed off: the mutant score is below its bar, and QPSK's three lowest DVB-S2 points are not
served (known limitations below).

Functional changes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - release 4.3
     - release 4.4
   * - symbol timing loop gains
     - proportional path the detector output times 16, integral path times 4,096, each shifted
       right by its TIMING_GAIN field
     - times 4 and times 512, a quarter and an eighth of the former gains at every setting; the
       timing no longer slips by whole symbols at low Es/N0
   * - carrier loop frequency word
     - integrator and proportional term of the delay-and-multiply detector, with a sixteenth of
       each fine estimate
     - a third term takes a quarter of each phase step that the pilot phase estimator measures
       between neighbouring pilot frame fields, held to 2.4e-4 cycle a symbol, frozen in a frame
       started on a missed SOF, cleared while unlocked or without pilots, and moved into the
       integrator at each fine estimate below 1.7e-4 cycle a symbol
   * - SOF one frame on in verify
     - confirmed from the whole SOF_THRESHOLD
     - confirmed from three quarters of it, as in lock
   * - header of a pilot frame bridged over a missed SOF in lock
     - never a known field
     - a known field when the SOF's metric reached half of SOF_THRESHOLD

The reference model serves QPSK with pilots from 0.5 dB on both seed sets, where release 4.3
needed 4 dB, so QPSK 1/2, 3/5 and 2/3 are now served. Without pilots QPSK, 8PSK and 16APSK are
served from 2.5, 9.5 and 12 dB (release 4.3: 3, 10 and 13 dB). A dummy PLFRAME still gives
exactly three wrong frames. Pull-in with pilots takes 7 fine estimates at 5e-4 cycle a symbol
(release 4.3: 5) and the same from 1e-3 up, and without pilots the first right frame at +1e-3
came after 9 wrong ones, where release 4.3's was the first (interface, Carrier acquisition). The
model test's operating points check fails without the pilot frequency term or with release
4.3's timing gains, and the unit tests of the four units take each new rule with variants of
the RTL that must fail. Three reviews covered three forms of the change (design review W1 to
W22, X1 to X18, Y1 to Y11). The first form held aliases of the frequency after a dummy PLFRAME
and lost the offset at each relock, and the second missed 8PSK at 5.5 dB on one seed set, so
each was changed before the final form.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.3 (run 49)
     - release 4.4 (run 55)
   * - setup slack, CCLK, slow corner
     - +0.550 ns
     - +0.587 ns
   * - hold slack, both modes
     - +0.111 ns
     - +0.107 ns
   * - recovery, slow corner / removal, fast, func and shift
     - +1.607 / +0.223 / +0.205 ns
     - +1.405 / +0.236 / +0.212 ns
   * - power, sign-off check / SRAMs counted (goal 41.4 mW)
     - 35.00 / 40.52 mW
     - 35.56 / 41.07 mW
   * - synthesized / routed logic cells, spares
     - 35,882 / 42,954, 1,012
     - 36,269 / 42,942, 1,012
   * - cell area, utilization routed
     - 718,706 um2, 72.3%
     - 732,027 um2, 73.1%
   * - static drop, worst rail
     - 0.120%
     - 0.119%
   * - coverage, lines / branches; mutants, all / control
     - 97.5 / 96.9%; 26 / 18
     - 97.7 / 97.1%; 25 / 18
   * - clock skew, slow / fast (worst domain, CCLK, SRAM pins included; runs 51 and 56)
     - 0.27 / 0.13 ns
     - 0.30 / 0.15 ns
   * - ``scan_en`` hold left / sample port setup left (runs 51 and 56)
     - 0.350 / 4.006 ns
     - 0.288 / 3.906 ns
   * - timed clock-stop run, slow / fast: restart, shortest gated phase
     - 13, 47.2% / 14, 49.0%
     - 13, 47.0% / 14, 49.0%

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 56, ``make signoff`` in a fresh
clone. The GDS holds the time of its merge in its headers, so its checksum changes with every
build.

.. code-block:: text

   clock to sym_valid, func models: slow 3.290 ns, typ 2.060 ns, fast 1.380 ns
   clock to scan_out[0], shift models: slow 3.081 ns, typ 1.920 ns, fast 1.280 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   043dbb73494922be84d9b5a3dae7c75c8af175acc9af899cb38f7eb917acc704  maloja_sync.gds
   f6f4f08d8e8c4b902a576c31d4a52f4928fb5002f5c76521a3b26fbb2f439e5a  maloja_sync.lef
   e15a5567d2c6d5e1405dc72eef16c370af35185a769069b86cd55f8cc87acc58  maloja_sync.v
   f35c040e03460d575a374d4009abbd70a1f936c5c3df5320b37d8ae14a1a7fe3  maloja_sync_slow.spef
   a9b8b1230914cbbfb9e0ff0a2de2bfee981591e989bbbba2163644b4cb475f2e  maloja_sync_fast.spef
   799985aab94fd8beed49e16c0a274fb2c2c70c26abca03ebd20c1a46898f00e6  maloja_sync_slow.lib
   ba96b8c6964f162cb0e548be8a6029d6a33be22c136d5178377220188e1890e4  maloja_sync_typ.lib
   0ead81fd81735c41a9519c9eef63318b08485a54e7f1ccb9d58702d69e24de1a  maloja_sync_fast.lib
   182afbd7046862b8091cc8231f06b49023554b1e86e878a6250fd26716aac484  maloja_sync_shift_slow.lib
   6c0e528dc49f241b6176e072d5688b765645c4ea335b0799ccd3a9cc6209530a  maloja_sync_shift_typ.lib
   5829a3c5d3db261c4827855282cb8a3074125293c7d2636877f394d014dfbf00  maloja_sync_shift_fast.lib
   58f502455ea25c094a2bfcde40bd4ed9e4cf83d19f52aba7362526fda0bdbe5c  maloja_sync_func.sdc
   e9b4cf01eec96c494a6671f02048778d99aa44067de7ad88c65f0bbc2a1f7a9b  maloja_sync_shift.sdc

Known limitations of release 4.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- QPSK 1/4, 1/3 and 2/5 (-2.35, -1.24 and -0.30 dB) are not served: below about -1 dB the frame
  synchronizer seldom locks within 24 frames, and at -0.30 dB segments turned after missed SOFs
  in 1 and 3 runs of 16 (interface, Operating range).
- The mutant score is 25 of 30, below the bar of 85%. The new survivor changes the design only
  at a fine estimate of exactly -2,799, which no locked bench case gives; the carrier unit test
  catches it.
- At low Es/N0 the pilot frequency term's move into the integrator seldom happens, so after a
  loss of lock the word can start up to about 3.5e-4 cycle a symbol off, at the edge of the
  unwrap range (design review W13, Y5). A known SOF over data ends the term's freeze in a
  bridged frame, and its false steps can reach the integrator (Y3). Confirming in verify from
  the lock bound raises the false-lock rate at a verify count of 1 about six times (Y7).
- The model test lists eight misses, among them lock_loss frames 1 and 2, whose removed SOFs left
  data at half the threshold (signoff/pending).
- The fine clock gates lose 0.200 ns of high phase at the slow corner, so a CCLK source high for
  48% of its period leaves 45.01%, less than 0.001 ns to spare; no run was made with a source
  other than 50%.
- Release 4.3's other limitations carry over: at QPSK -2.35 dB a verify count of 0 still locks
  falsely, the header check takes fewer true SOFs there than release 3.0's correlator, the
  control mutant score is 90% against release 3.0's 95%, no metal-only fix has been made with
  the spare cells, pull-in from a large offset takes many fine estimates (design review M6), a
  read set up in the register file's reset returns 0 (M1), and no test reaches a flush that
  starts at the PCLK edge of a restart write (Q2).

Release 4.3
-----------

Release 4.3 is release 4.2 with the FIFO flush controllers mended for a side that stops again
right after a restart. The change is in the RTL, so the layout was built again from it with
release 4.2's flow, floorplan, pins and spares. The die, the 147 pins and the eight SRAMs are
where release 4.0 has them, and the registers and their reset values are unchanged, so the chip
takes release 4.3 in place of 4.2 with new timing models, and with a CCLK source that is high for
at least 48% of its period, where 47.7% was asked before (integration notes, Clocks). Release
4.3 is tagged ``v4.3``. Its views are those of run 51, ``make signoff`` in a fresh clone of
commit ``68e5459`` with an empty build folder, which ended ``SIGNOFF PASS`` with 31 checks and
every own check passing, and the sign-off command's release run on that build (run 52) ended
``SIGNOFF PASS`` with 31 checks. The figures are those of run 49, the record run on the same layout. Release 4.3
is not signed off: the targets that release 4.2 missed stay missed (known limitations below).

Functional changes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - release 4.2
     - release 4.3
   * - a flush after a side stopped again right after the restart that ended the last flush
       (CLOCK_STOP cleared and set again in back-to-back accesses)
     - the side kept its block and clear acknowledges at 1 behind its closed gate, and no new
       flush started until they fell, so a CCLK or DCLK soft reset during that DCLK stop did not
       block the CCLK side, the core filled the output FIFO and the input FIFO overflowed; the
       same held for the input FIFO with SCLK or CCLK
     - each flush toggles a generation bit and only a block or clear of the current generation
       counts, so a new flush starts at once, its running side clears and the core runs and
       discards; ``CLOCK_STATUS[10:9]`` still shows the flush pending until the stopped side
       has restarted (design review M5)
   * - global route stage
     - failed on any overflow of its first route
     - accepts up to four tracks of overflow where the router reports real tracks left on
       every such edge; the detailed route stage now fails on any violation

The infrastructure unit test takes the new cases ``restop``, which fails on release 4.2's RTL
in all six trials, and ``restop_random``, and checks every FIFO read and port load against the
flushes in every run. The design review's ninth review (Q1 to Q7) covers the change. A pilot
phase unwrap around a predicted advance, which removed some of QPSK's half-cycle turns at 2 and
3 dB, was reviewed (U1 to U7) and not taken, since it lost the pull-in from offsets above about
3e-4 cycle a symbol. The fault patch that plants release 3.0's frame synchronizer was made
again, since it no longer applied at release 4.2's tag.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.2 (run 44)
     - release 4.3 (run 49)
   * - setup slack, CCLK, slow corner
     - +0.648 ns
     - +0.550 ns
   * - hold slack, both modes
     - +0.107 ns
     - +0.111 ns
   * - recovery, slow corner / removal, fast, func and shift
     - +1.395 / +0.244 / +0.180 ns
     - +1.607 / +0.223 / +0.205 ns
   * - power, sign-off check / SRAMs counted (goal 41.4 mW)
     - 34.45 / 39.97 mW
     - 35.00 / 40.52 mW
   * - synthesized / routed logic cells, spares
     - 35,810 / 42,911, 1,012
     - 35,882 / 42,954, 1,012
   * - cell area, utilization routed
     - 715,619 um2, 72.1%
     - 718,706 um2, 72.3%
   * - clock skew, slow / fast (worst domain, CCLK, SRAM pins included; runs 45 and 51)
     - 0.28 / 0.15 ns
     - 0.27 / 0.13 ns
   * - ``scan_en`` hold left / sample port setup left
     - 0.276 / 3.905 ns
     - 0.350 / 4.006 ns
   * - static drop, worst rail
     - 0.179%
     - 0.120%
   * - coverage, lines / branches; mutants, all / control
     - 97.5 / 96.9%; 26 / 18
     - 97.5 / 96.9%; 26 / 18
   * - timed clock-stop run, slow / fast: restart, shortest gated phase
     - 13, 47.9% / 14, 49.2%
     - 13, 47.2% / 14, 49.0%

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 51, ``make signoff`` in a fresh
clone. The GDS holds the time of its merge in its headers, so its checksum changes with every
build. Its geometry compared equal with that of run 49's build (KLayout's layout comparison),
and every other view came out byte for byte the same in both builds.

.. code-block:: text

   clock to sym_valid, func models: slow 2.871 ns, typ 1.778 ns, fast 1.176 ns
   clock to scan_out[0], shift models: slow 2.965 ns, typ 1.831 ns, fast 1.219 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   9c13abf1752cc02d73f48c4b31e3caa110ce9cdcbcf8c60b1a08a1fb1434a233  maloja_sync.gds
   2675f24a433dbb96622a9cabfbcff68f3ac96c7e95cd194d0922d10edcd70387  maloja_sync.lef
   6e72b1d96e80518644c4eb19a203e4f3effdc5943e9d48a5a73c238990336150  maloja_sync.v
   9ccc1814c649660ed3c0914776ba056a0917250009037dbf06f98c59601678e5  maloja_sync_slow.spef
   ec195e930bd6ca25e2157c7e25caf14f37d1a1fe09657102ce02c9f78881ee6e  maloja_sync_fast.spef
   1764835ca57a52a0081fbfce4e94a871f89de9d075967281760775f7f83159be  maloja_sync_slow.lib
   6b496ca59c164c8ac2b0935330fb08aa110094bf5a73c5eb17d4acd95a012899  maloja_sync_typ.lib
   e39e83cdb0c6ea4ff9e5d3405fa48a124916f019aed2de82447688bbe3b9f59a  maloja_sync_fast.lib
   696998134aefc0982b0d3b096cc462e075b3f52f7ed143ad766a53e29677a57c  maloja_sync_shift_slow.lib
   9f21a508d45fe65a026546ef59b225f97e5f68d1b36386977789e74c314018d4  maloja_sync_shift_typ.lib
   89fdf36f578cbe8b8b7d2dbfb7f780a441ea7a198ac8c1ab6ad802666012716b  maloja_sync_shift_fast.lib
   b531f1c0de8b22c8d8aaeb2e0aa1cdaedf1e782a9b34129524affabc81bab216  maloja_sync_func.sdc
   d918156696a42c53e1ca08ea86c7296261e8c1b2d7cb1dfc808dd05665a11e1b  maloja_sync_shift.sdc

Known limitations of release 4.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 4.2's limitations carry over: at QPSK -2.35 dB a verify count of 0 still locks
  falsely, the header check takes fewer true SOFs there than release 3.0's correlator, the
  control mutant score is 90% against release 3.0's 95%, no metal-only fix has been made with
  the spare cells, pull-in from a large offset takes many fine estimates (design review M6), a
  read set up in the register file's reset returns 0 (M1), coverage and the mutant score stay
  just below release 4.0's, and the ``lock_loss`` case no longer shows that the tracker is
  needed on bridged segments.
- QPSK with pilots is served from 4 dB only, so its DVB-S2 points from 1/4 to 2/3 are not. At 2
  and 3 dB the remaining turns come from an advance of over half a cycle between pilot fields
  and from slips of the symbol timing loop at the reset TIMING_GAIN, and below about 2 dB the
  frame synchronizer seldom locks (interface, Operating range).
- The fine clock gates lose 0.188 ns of high phase at the slow corner, so the CCLK source must be
  high for at least 48% of its period; no run was made with a source other than 50%.
- No test reaches a flush that starts at the PCLK edge of a restart write, which the block
  generation guards (design review Q2).

Release 4.2
-----------

Release 4.2 is release 4.1 with the carrier loop and the frame synchronizer's lock state mended
for low Es/N0 at the reset register values. The change is in the RTL, so the layout was built
again from it with release 4.1's flow. The die, the 147 pins and the eight SRAMs are where
release 4.0 has them, and the registers and their reset values are unchanged, so the chip takes
release 4.2 in place of 4.1 with new timing models. Release 4.2 is tagged ``v4.2``. Its views
are those of run 45, ``make signoff`` in a fresh clone of commit ``35f11ac`` with an empty build
folder, which ended ``SIGNOFF PASS`` with 31 checks and every own check passing, and the
sign-off command's release run on that build (run 46) ended ``SIGNOFF PASS``. The figures are
those of run 44, the record run on the same layout. Release 4.2 is not signed off: release
3.1's three missed targets carry over, and the operating range in QPSK below 4 dB, coverage and
the mutant score against release 4.0's, and the model test's frequency checks stay missed
(known limitations below).

Functional changes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - release 4.1
     - release 4.2
   * - carrier loop, proportional path
     - ``P = (D << 12) >> kp``; at the reset shift of 6 its detector noise, held for a span
       between known fields, turned the phase past the pilot phase unwrap range below about
       8 dB
     - ``P = (D << 12) >> (kp + 4)``, a sixteenth at every CARRIER_GAIN setting; the integrator
       and the fine correction are unchanged, and so is the pull-in
   * - SOF in lock
     - found when the correlator reaches SOF_THRESHOLD, so at low Es/N0 many headers were
       bridged without a known phase
     - found from three quarters of SOF_THRESHOLD at the expected slot; search and verify keep
       the whole threshold
   * - operating range with pilots, reset values (reference model)
     - every frame at the noise's error rate from 8 dB in QPSK, 9 dB in 8PSK and 10 dB in
       16APSK
     - from 4 dB in QPSK, 5.5 dB in 8PSK and 7 dB in 16APSK (the lowest tried); without
       pilots from 3, 9 and 11.5 dB

The bench's overflow run also takes the new case ``faded_sofs``, whose SOFs are faded around
the lock state's bound and whose output it compares bit for bit. The model test checks each
modulation with pilots at its lowest stated point (``operating_points``), and fails with either
half of the change undone. The frame synchronizer's unit test takes SOFs at the bound, below it
and in verify between bound and threshold, and the carrier unit test runs at kp of 12 and 15.
The design review's eighth review (N1 to N14) covers the change.

Layout
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.1 (run 40)
     - release 4.2 (run 44)
   * - setup slack, CCLK, slow corner
     - +0.647 ns
     - +0.648 ns
   * - hold slack, both modes
     - +0.106 ns
     - +0.107 ns
   * - recovery, slow corner / removal, fast, func and shift
     - +1.669 / +0.301 / +0.220 ns
     - +1.395 / +0.244 / +0.180 ns
   * - power, sign-off check / SRAMs counted (goal 41.4 mW)
     - 34.75 / 40.26 mW
     - 34.45 / 39.97 mW
   * - synthesized / routed logic cells, spares
     - 35,538 / 42,659, 1,012
     - 35,810 / 42,911, 1,012
   * - cell area, utilization routed
     - 712,531 um2, 72.0%
     - 715,619 um2, 72.1%
   * - clock skew, slow / fast (worst domain, CCLK, SRAM pins included; run 45's report)
     - 0.31 / 0.12 ns
     - 0.28 / 0.15 ns
   * - ``scan_en`` hold left / sample port setup left
     - 0.247 / 3.837 ns
     - 0.276 / 3.905 ns
   * - static drop, worst rail
     - 0.071%
     - 0.179%
   * - coverage, lines / branches; mutants, all / control
     - 97.5 / 96.9%; 26 / 18
     - 97.5 / 96.9%; 26 / 18
   * - timed clock-stop run, slow / fast: restart, shortest gated phase
     - 13, 47.4% / 14, 49.0%
     - 13, 47.9% / 14, 49.2%

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 45, ``make signoff`` in a fresh
clone. The GDS holds the time of its merge in its headers, so its checksum changes with every
build. Its geometry compared equal with that of run 44's build (KLayout's layout comparison),
and every other view came out byte for byte the same in both builds.

.. code-block:: text

   clock to sym_valid, func models: slow 2.919 ns, typ 1.807 ns, fast 1.194 ns
   clock to scan_out[0], shift models: slow 2.965 ns, typ 1.831 ns, fast 1.217 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   a7c84201cfd16bea2dbd016a151b29ea1727520de138bc2f34f30a4006de0e8b  maloja_sync.gds
   5375901a318728bc06773aaaab8ade7adfb59742cb0375ec720bde0d94d2f44c  maloja_sync.lef
   6a6382fba54b195877d931c5be3849aeebcfb0b9d34eae93ad6ea284a7d97911  maloja_sync.v
   2056b16f7c71a8ff716d64fd0e7dcd910858a2ac347e66366ef7abf5f3bcae64  maloja_sync_slow.spef
   b3a210f119aa624de84ca67cd6af21f76b737e173648faaf466662e6741cae32  maloja_sync_fast.spef
   fba0f200c56b76983345aed74b98168a2e6e9340b81f9062bfd22de8a48c5482  maloja_sync_slow.lib
   17ec97b045f0e9d6e38edbea4fa6d432e4152f787702436b4281d2a8173fe695  maloja_sync_typ.lib
   4548e9c6dd3236bc3187aa712c7c7cd5fd03aa09f110524ae0021305d4baf35a  maloja_sync_fast.lib
   7faea1ff00935d98c0322dd3b28b243660b7a69940ae4b35af218376cad327cb  maloja_sync_shift_slow.lib
   a8a6b3334406e9b823e37e6882861947426cd6c0077345a96b422271e25e0b43  maloja_sync_shift_typ.lib
   0437fd1e49615d84916fb99a15344897444ecda03254597de07fb00f648654f6  maloja_sync_shift_fast.lib
   2799a8a953f21dc1dc530686693c46759b6f6af5123287100eeb82bddbe0f139  maloja_sync_func.sdc
   c8218cc5e63eae80bb69264573841c348c5236c48e180e104848f76e638e8f1b  maloja_sync_shift.sdc

Known limitations of release 4.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 4.1's limitations carry over but for the operating range: at QPSK -2.35 dB a verify
  count of 0 still locks falsely, the header check takes fewer true SOFs there than release
  3.0's correlator, the control mutant score is 90% against release 3.0's 95%, no metal-only
  fix has been made with the spare cells, the fine clock gates need a CCLK source duty cycle
  that keeps 45% at the gates, pull-in from a large offset takes many fine estimates (design
  review M6), a read set up in the register file's reset returns 0 (M1), and coverage and the
  mutant score stay just below release 4.0's.
- QPSK with pilots is served from 4 dB only, so its DVB-S2 points from 1/4 to 2/3 are not. At 2
  and 3 dB some runs turn by half a cycle, cause not found, and below about 2 dB the frame
  synchronizer seldom locks (interface, Operating range).
- The ``lock_loss`` case no longer shows that the tracker is needed on bridged segments.

Release 4.1
-----------

Release 4.1 is release 4.0 with four defects at its ports mended, and with the pilot phase
interpolation anchored where its estimates belong, which mends the wrong decisions after a
relock. The mends add logic, so the layout was built again from the RTL, not changed with the
spare cells. The die, the 147 pins and the eight SRAMs are where release 4.0 has them, and the
registers and their reset values are unchanged, so the chip takes release 4.1 in place of 4.0
with new timing models. Release 4.1 is tagged ``v4.1``. Its views are those of run 41, ``make
signoff`` in a fresh clone of commit ``498fd92`` with an empty build folder, which ended
``SIGNOFF PASS`` with 31 checks and every own check passing, and the sign-off command's release
run on that build (run 42) ended ``SIGNOFF PASS``. The figures are those of run 40, the record
run on the same layout. Release 4.1 is not signed off. Release 3.1's three missed targets carry
over, and four of its own are missed and stand in ``signoff/pending``: the operating range at
the reset register values, coverage and the mutant score just below release 4.0's, and the
model test's frequency checks after the fine corrections (known limitations below).

Functional changes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - release 4.0
     - release 4.1
   * - ``apb_pready``
     - always 1, so a write whose access phase fell in the register file's reset was counted
       as done by the master and lost
     - 0 while the register file is in reset, up to the second ``pclk`` edge after ``rst_n``
       rises, so such a write waits and takes effect at the third edge; a read set up before
       that edge returns 0 and must be repeated (design review M1)
   * - Q = -128 with spectral inversion (INPUT_CONFIG[0])
     - negated to -128 again, an error of the whole range
     - saturated to +127
   * - a flush of a FIFO with one side's clock gate closed (a soft reset with CLOCK_STOP set,
       or an overflow)
     - waited for the stopped side's acknowledge, so the core stayed stopped and the input FIFO
       overflowed 246 to 280 symbol periods after a DCLK or CCLK soft reset with DCLK stopped,
       which sent the frame synchronizer back to search
     - the stopped side counts as blocked, the other side clears at once and the core runs and
       discards, for as long as the side stays stopped; the stopped side clears before its
       first transfer after the restart, and the flush ends then
   * - fine frequency correction
     - added whole to the carrier loop's integrator, so one noisy estimate (about 2,800 word
       units rms at 11 dB) could carry the loop past the pilot phase unwrap range and turn three
       to five frames by a whole cycle
     - enters the integrator at a sixteenth, a first-order loop whose residual stays well inside
       that range down to 8 dB; pull-in from a large offset takes more estimates (carrier loop
       document and the interface, Frame synchronization)
   * - pilot phase interpolation
     - each estimate held to the end of its field, so with a residual frequency f the data after
       a header were off by 76.5 f (5.5 degrees at 2e-4 cycle a symbol), and the bench's decision
       check after a relock failed in two runs at its bound of 1 + compared / 1000
     - each estimate anchored at its field's middle (a pilot field's, or the SOF's for a
       header); 3 wrong decisions of 4,879 and of 20,896 in those runs

The interface and the unit documents state the new behaviour, and the interface now also gives
the symbol port's rate (two symbols in three DCLK cycles), how long CCLK may stop, the input
level range, the frames the carrier may carry, carrier acquisition, the operating range and the
register values supported.

Layout
~~~~~~

The flow is release 4.0's but for the clock chains that bring the SCLK, DCLK and PCLK trees'
mean arrival to the core tree's: their buffers now stand in a line running inward from each pin,
each after the one before, where on one spot the PCLK chain had left a single Metal2 gcell one
track over at the first global route. The spare set, grid and halos are release 4.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run 37)
     - release 4.1 (run 40)
   * - die, utilization routed
     - 1,747,970 um2, 71.9%
     - 1,747,970 um2, 72.0%
   * - setup slack, CCLK, slow corner
     - +0.578 ns
     - +0.647 ns
   * - hold slack, both modes
     - +0.110 ns
     - +0.106 ns
   * - recovery, slow corner / removal, fast, func and shift
     - +1.375 / +0.303 / +0.245 ns
     - +1.669 / +0.301 / +0.220 ns
   * - power, sign-off check / SRAMs counted (goal 41.4 mW)
     - 34.98 / 40.49 mW
     - 34.75 / 40.26 mW
   * - synthesized / routed logic cells, spares
     - 34,979 / 42,551, 1,012
     - 35,538 / 42,659, 1,012
   * - cell area (logic)
     - 711,279 um2
     - 712,531 um2
   * - wire length
     - 1,836,500 um
     - 1,832,911 um
   * - clock skew, slow / fast (worst domain, CCLK)
     - 0.12 / 0.07 ns, flops only
     - 0.31 / 0.12 ns, SRAM clock pins included
   * - clock insertion, slow (latest domain mean)
     - 2.20 ns, flops only
     - 2.14 ns, SRAM clock pins included
   * - ``scan_en`` hold left / sample port setup left
     - 0.317 / 3.760 ns
     - 0.247 / 3.837 ns
   * - static drop, worst rail
     - 0.074%
     - 0.071%
   * - coverage, lines / branches
     - 97.6 / 97.0%
     - 97.5 / 96.9%
   * - mutants, all / control
     - 90 / 90%
     - 86.7 / 90%
   * - scan flops in 8 chains
     - 5,536
     - 5,565
   * - timed clock-stop run, slow / fast: restart, shortest gated phase
     - 14, 47.4% / 14, 49.1%
     - 13, 47.4% / 14, 49.0%

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 41, ``make signoff`` in a fresh
clone. The GDS holds the time of its merge in its headers, so its checksum changes with every
build. Its geometry compared equal with that of run 40's build (KLayout's layout comparison),
and every other view came out byte for byte the same in both builds. The LEF, netlist,
parasitics, timing models and constraints are new, since the netlist and routes are.

.. code-block:: text

   clock to sym_valid, func models: slow 2.872 ns, typ 1.789 ns, fast 1.192 ns
   clock to scan_out[0], shift models: slow 3.083 ns, typ 1.918 ns, fast 1.279 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   5de5bbe017619cb1e7b8be6b14f614595d0e8b0d6470416b1aefb153139af6fe  maloja_sync.gds
   d53e5e0e1b7dfbe185f3d9eb188f97ecb493c5a8f387a5d8b54a0aff1fcfb49c  maloja_sync.lef
   90146d25b1cad56b14ca459218501441afe25ba912e8774b7274e348e0fec2b6  maloja_sync.v
   59e8ec7fc50c39af749745ff57007ce6fb93e5a7a5769c9ed2fc42ef3c415563  maloja_sync_slow.spef
   90a407fa215e3950bc4462a0e9adcc459dc98b447d8b4baadc333c755533444c  maloja_sync_fast.spef
   b474edae531c506d8442463d6f0c1dffb2eb19fa44da1abf9e0c06ecfa5b0314  maloja_sync_slow.lib
   71e2c7bb860ec4b9d53eff068c97a191fe8cf16838115cae2ef0e7a6796f9468  maloja_sync_typ.lib
   57dd2dda17a9fc3c938e89def744772e545c4161c0490dcfb6593604ff83c6c2  maloja_sync_fast.lib
   e811ab5071d67e9845ebc72fc3acfd65df83a3ceacbf879d6f76addef2a053a2  maloja_sync_shift_slow.lib
   20309d070f0ba370fc48978279d388f4a35daa229fcf855c793c318d9b6b04e1  maloja_sync_shift_typ.lib
   9cbc08ef5ede4ee281d7a246d037b54384ce9883671c81f8e24a02962e385bb7  maloja_sync_shift_fast.lib
   160f0f838b672fb181e5a7d9c7ad1094172d603ad4d666235c9e3ebe4cf9495f  maloja_sync_func.sdc
   ac7fc5a0458bf6e836d0ad19922f1ec4aa59381386d1a73c00cc3c35e20aef59  maloja_sync_shift.sdc

Known limitations of release 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 4.0's limitations carry over: at QPSK -2.35 dB a verify count of 0 still locks
  falsely, the header check takes fewer true SOFs there than release 3.0's correlator, the
  control mutant score is 90% against release 3.0's 95%, no metal-only fix has been made with
  the spare cells, and the fine clock gates need a CCLK source duty cycle that keeps 45% at the
  gates.
- At the reset register values every frame keeps the error rate that the noise gives, with
  pilots, only from 8 dB in QPSK, 9 dB in 8PSK and 10 dB in 16APSK, and QPSK below about 2 dB is
  hardly presented (interface, Operating range).
- Pull-in from a large carrier offset takes many fine estimates, 15 from 1e-3 cycle a symbol,
  and the frames presented meanwhile are wrong while STATUS reads lock (design review M6).
- A read whose setup phase falls in the register file's reset returns 0 (design review M1).
- Coverage is 0.1 points and the mutant score one survivor below release 4.0's.
- The model test's two frequency checks after the fine corrections are listed misses, since the
  slower loop has not settled in those short runs. A longer run of the loop and estimator alone
  checks the settled frequency instead (design review M7).

Release 4.0
-----------

Release 4.0 is the compact derivative of release 3.1: the same function, ports, registers,
memories and clocks at the 150 MHz grade, on a die of 1,657.44 x 1,054.62 um (1,747,970 um2),
14.0% less than the 2,032,355 um2 of releases 1.0 to 3.1, with a spare cell set for metal-only
fixes. Release 3.1's function is now in the RTL itself, not an ECO, and the whole flow builds
the layout from it. Release 4.0 is tagged ``v4.0``. Its views are those of run 38, ``make signoff`` in a
fresh clone of commit ``e0b0724`` with an empty build folder, which ended ``SIGNOFF PASS`` with
30 checks and every own check passing, and the sign-off command's release run on that build
(run 39) ended ``SIGNOFF PASS``. The figures are those of run 37, the record run on the same
layout.

Release 4.0 is not signed off for the same reasons as release 3.1: its three missed targets
carry over with the function (the false lock and the SOF detection at QPSK -2.35 dB, and the
control mutant score) and stand in ``signoff/pending`` with their figures.

Outline and pins
~~~~~~~~~~~~~~~~

The chip's floorplan sees a smaller block with the same pin sides and order. The SRAMs keep
their arrangement: the turned FIFOs at the north ends of the west and east edges and the pilot
strips in a north and a south row, now 10 um apart in both rows.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.1
     - release 4.0
   * - die
     - 1,740.00 x 1,168.02 um
     - 1,657.44 x 1,054.62 um
   * - core
     - 1,719.84 x 1,145.34 um
     - 1,637.28 x 1,031.94 um
   * - west pins (``sclk``, ``smp_*``)
     - y = 355.7 to 423.8 um
     - y = 242.3 to 310.4 um, 113.40 um lower
   * - east pins (``dclk``, ``sym_*``), at the east edge
     - y = 400.3 to 423.8 um, x = 1,739.64 um
     - y = 286.9 to 310.4 um, x = 1,657.08 um
   * - south pins east of x = 150 um (``apb_*``, ``cclk``, ``pclk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_out*``)
     - x = 280.8 to 379.7 um
     - x = 238.1 to 337.0 um, 42.72 um west
   * - south pins west of x = 150 um (``apb_pwdata[31:18]``, ``scan_in*``)
     - x = 40.8 to 61.0 um
     - unchanged
   * - supply pins
     - TopMetal1 straps, 4 um at a 75 um pitch
     - the same pitch over the new width, TopMetal2 free

Every pin keeps its layer and its spacing to its neighbours, so a chip route that reached a pin
group needs only the group's offset. The exact places are in ``flow/pin_positions.tcl``, which
``scripts/derive_pin_positions.py`` generates from release 3.1's table, and in the LEF.

Spare cells
~~~~~~~~~~~

23 groups of spare cells stand fixed in the core, 20 on a grid and one each beside the input
FIFO (SCLK), the output FIFO (DCLK) and the register bus pins (PCLK). Each holds 23 gates in the
proportions of release 3.1's patch, four ``buf_1``, two ``dlygate4sd3_1``, one ``buf_4``, three
scan flops, a clock gate and a ``buf_8`` clock buffer, with tie cells: 759 logic cells and 253
tie cells, 13,730 um2. Their inputs are tied, their outputs open and their clock pins tied, so
they draw no clock power, and they are named ``spare_<domain>_<group>_<cell>_<index>``. A
timer's check of unclocked registers lists the 69 spare flops' clock pins. The specification's
spare cell section gives the fix size that a group supports and the steps of a metal-only fix.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (run 29)
     - release 4.0 (run 37)
   * - die, utilization routed
     - 2,032,355 um2, 60.8%
     - 1,747,970 um2, 71.9%
   * - setup slack, CCLK, slow corner
     - +0.541 ns
     - +0.578 ns
   * - hold slack, fast corner, both modes
     - +0.127 ns
     - +0.110 ns
   * - recovery, slow corner / removal, fast, func and shift
     - +1.217 / +0.276 / +0.212 ns
     - +1.375 / +0.303 / +0.245 ns
   * - power, sign-off check / SRAMs counted (goal 41.4 mW)
     - 34.44 / 39.96 mW
     - 34.98 / 40.49 mW
   * - synthesized / routed logic cells, spares
     - 34,979 / 42,168, none
     - 34,979 / 42,551, 1,012
   * - cell area (logic), decoupling
     - 707,591 um2, 1 nF
     - 711,279 um2, 750 pF
   * - wire length
     - 1,959,820 um
     - 1,836,500 um
   * - clock skew, slow / fast (worst domain, CCLK)
     - 0.21 / 0.13 ns
     - 0.12 / 0.07 ns
   * - clock insertion, slow (latest domain mean)
     - 2.25 ns
     - 2.20 ns
   * - ``scan_en`` hold left / sample port setup left
     - 0.276 / 3.806 ns
     - 0.317 / 3.760 ns
   * - static drop, worst rail
     - 0.101%
     - 0.074%
   * - coverage, lines / branches
     - 97.6 / 97.0%
     - 97.6 / 97.0%
   * - mutants, all / control
     - 90 / 90%
     - 90 / 90%
   * - scan flops in 8 chains
     - 5,536
     - 5,536
   * - timed clock-stop run, slow / fast: restart, shortest gated phase
     - 13, 46.9% / 14, 48.9%
     - 14, 47.4% / 14, 49.1%

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 38, ``make signoff`` in a fresh
clone. The GDS holds the time of its merge in its headers, so its checksum changes with every
build. Its geometry compared equal with that of run 37's build (KLayout's layout comparison),
and every other view came out byte for byte the same in both builds. Every view is new, since
the outline, pins, placement and netlist are.

.. code-block:: text

   clock to sym_valid, func models: slow 3.082 ns, typ 1.917 ns, fast 1.275 ns
   clock to scan_out[0], shift models: slow 3.063 ns, typ 1.896 ns, fast 1.268 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   84b0cd80524e33b2d3d71a661ec6581fa31ff666ebe7b57e915761c470af3265  maloja_sync.gds
   f3c55c5e78d8801f07d27f972c1d941097a49eaaf8062f1f18bccd25be9b6431  maloja_sync.lef
   def256d0132baf2f72a9245b449e66102c140299ed273f368133e2ab4bb1cd66  maloja_sync.v
   9fa0a0c22b6654ffb03380fe7248d636a368d6134da4cfa95a4c106556a3a436  maloja_sync_slow.spef
   eae3a964b6672505ca07911cd641e593e77c40c648a9001bf7bc09ecb7180234  maloja_sync_fast.spef
   465e20bf5694a5806f55466439ac47eb6faea7248cf80d44b16fcf611b46f093  maloja_sync_slow.lib
   e94b9cb6e38a2e6d45b91b11ad232bbd46ba8e851bae0bb58ac5500ee017c3cf  maloja_sync_typ.lib
   c4d67a5b83f7225d0876d224b7720c67aa04b36d67abf1caf2b4471d1ca5804b  maloja_sync_fast.lib
   1b7492ef9f8f49254677ccee4da0206d2c27b709691c0d780d54b8d9315bd35e  maloja_sync_shift_slow.lib
   d3f9c55fd22c3a2f4b898e7c039f5567ec1130ad0559fcdcc4c1b9d9fed79d8c  maloja_sync_shift_typ.lib
   016fa941543d161c7988212f8871348084c2ca7ab963a1ce2be4ef0b5c35515c  maloja_sync_shift_fast.lib
   fd773a87d8ad193a9216bc48255d804800911dc69f04bfccc68fe607fa4a1793  maloja_sync_func.sdc
   2fa506174780cd79bff7e406fbca31337599de0d586a0285f9353618471173b0  maloja_sync_shift.sdc

Known limitations of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 3.1's limitations of function carry over: at QPSK -2.35 dB a verify count of 0 still
  locks falsely and needs to be 1 or more, the header check takes fewer true SOFs there than
  release 3.0's correlator, the figures hold at the nominal input level, and with a verify count
  of 0 the carrier loop takes a step from each rejected SOF (design review H3).
- The control mutant score is 90% against release 3.0's 95%, on release 3.1's draw, with the same
  survivors.
- No metal-only fix has been made with the spare cells. The cells, spares and decoupling fill
  84% of the free rows, against 71% in release 3.1, so a fix that needs new cells has less room.
- The fine clock gates lose up to 0.18 ns of high phase at the slow corner, so a CCLK source
  needs a duty cycle of about 47.7% to keep 45% at the gates (integration notes).

Release 3.1
-----------

Release 3.1 is release 3.0 with one functional fix, made as an ECO on release 3.0's routed
database: the frame synchronizer's header check, which closes design review V2. Its ports,
pins, outline, clocks, timing budgets and register map are release 3.0's, so the chip takes it
in place of release 3.0. Release 3.1 is tagged ``v3.1``. Its views are those of run 31, ``make
signoff`` in a fresh clone of commit ``b6f452e`` with an empty build folder, which ended ``SIGNOFF
PASS`` for both release 3.0's and release 3.1's configurations, and the sign-off command's release
run on that build (run 32) ended ``SIGNOFF PASS``. Release 3.1 is nevertheless not signed off:
three of its own targets are missed, the false lock at a verify count of 0 and the SOF detection
at QPSK -2.35 dB, and the control mutant score, and stand in ``signoff/pending`` with their best
figures and causes (known limitations below).

Functional change
~~~~~~~~~~~~~~~~~

At a verify count of 0 release 3.0 declared lock at the first slot whose SOF correlator metric
reached SOF_THRESHOLD. In the reference model data reaches the reset threshold away from the
SOFs in 2 of a million windows at 20 dB in 8PSK and 16APSK, in 5 and 28 of 100,000 at 16APSK
9 dB and 8PSK 5.5 dB, and in 1.2% of windows at QPSK -2.35 dB. After such a lock the unit
bridged the missed SOFs with frames flagged VALID, so the decoder got frames of wrong symbols. In release 3.1 every SOF that the unit finds in
search or verify must pass a header check on the PLS code that follows it before the state
machine acts on it. The PLS code sends each code bit twice, the copy inverted when pilots are
on, so the products of its 32 symbol pairs have the same signs for every MODCOD up to one sign
common to all, and the check passes when the magnitude of their sum reaches SOF_THRESHOLD plus
an eighth of it.

As software sees it:

- No register or field is new, and every reset value is release 3.0's.
- STATUS[1:0] reads 1 (verify) for the 64 symbols of each check. A verify count of 0 now
  declares lock 64 symbols after the SOF, at the end of its check, and every other count at the
  end of the last confirming SOF's check, where release 3.0 declared lock at the SOF itself.
- FRAME_COUNT is set to 0 at the end of the check that declares lock, not at that frame's first
  symbol. A set applied at the start of the frame that locks records the count held from before
  the lock in APPLIED_FRAME, where release 3.0 recorded 0.
- A failed check returns to search at once, and no symbol of its frame reaches the symbol port.
- The symbol port's output for a stream whose SOFs are all true is release 3.0's, bit for bit.
  Every existing bench case and expected output is unchanged.
- In the reference model, at the nominal input level and the reset threshold, no false lock was
  seen at any verify count in a million or more search slots at every modulation's 20 dB point,
  at 8PSK 5.5 dB and at 16APSK 9 dB. QPSK near -2.35 dB still needs a verify count of at least 1,
  and the figures hold at the nominal level only (interface specification, section Frame
  synchronization).

ECO
~~~

The patched RTL is synthesized with release 3.0's script and constraints, and its changed
registers' fan-in cones are taken into release 3.0's routed database in place of the old ones
(``make eco2``, ``runs/release31.rst``). The ports, pins, pin order, outline, placement of every
release cell and the clock tree are release 3.0's, which the sign-off command's frozen check
holds, with the replaced gates and the new cells excepted by name. The ECO adds 940 cells
(52 scan flops, 7 clock gates with a buffer each, 544 gates of the patch and 140 hold buffers
and other repair cells), removes 83, and resizes and moves none. 1,517 nets have new pins or
wires. The patch alone needs 52 ``sg13g2_sdfrbpq_1``, 7 ``sg13g2_slgcp_1``, 7 ``sg13g2_buf_8``
and 544 gates, chiefly ``inv_1``, ``o21ai_1``, ``nor2_1``, ``xnor2_1``, ``a21oi_1``,
``nand2_1`` and ``a22oi_1``, which sizes a spare cell set for a change of this kind.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 25)
     - release 3.1 (run 29)
   * - setup slack, CCLK, slow corner
     - +0.542 ns
     - +0.541 ns
   * - hold slack, fast corner, both modes
     - +0.113 ns
     - +0.127 ns
   * - recovery, slow corner / removal, fast, func and shift
     - +1.476 / +0.272 / +0.216 ns
     - +1.217 / +0.276 / +0.212 ns
   * - power, sign-off check / SRAMs counted (goal 41.4 mW)
     - 34.26 / 39.78 mW
     - 34.44 / 39.96 mW
   * - synthesized / placed cells
     - 34,139 / 41,311
     - 34,979 / 42,168
   * - cell area, utilization routed
     - 696,915 um2, 60.2%
     - 707,591 um2, 60.8%
   * - clock skew, slow / fast (worst domain, CCLK)
     - 0.19 / 0.11 ns
     - 0.21 / 0.13 ns
   * - clock insertion, slow (latest domain mean)
     - 2.24 ns
     - 2.25 ns
   * - ``scan_en`` hold left / sample port setup left
     - 0.279 / 3.815 ns
     - 0.276 / 3.806 ns
   * - static drop, worst rail
     - 0.100%
     - 0.101%
   * - coverage, lines / branches
     - 97.5 / 96.9%
     - 97.6 / 97.0%
   * - mutants, all / control
     - 86.7 / 95%
     - 90 / 90% (run 31; run 29: 86.7 / 90%)
   * - scan flops in 8 chains
     - 5,484
     - 5,536
   * - timed clock-stop run, slow / fast: restart, shortest gated phase
     - 13, 46.9% / 14, 48.9%
     - 13, 46.9% / 14, 48.9%

Views
~~~~~

The checksums are those of ``build/handoff_eco2/check.txt`` of run 31. The GDS holds the time of
its merge in its headers, so its checksum changes with every build. Its geometry compared equal
with that of run 30's build (KLayout's layout comparison), and every other view came out byte for
byte the same in both builds. The LEF is release 3.0's, since the ECO keeps the outline, pins and
blockages. The netlist, parasitics, constraint files and timing models are new.

.. code-block:: text

   clock to sym_valid, func models: slow 3.258 ns, typ 2.037 ns, fast 1.373 ns
   clock to scan_out[0], shift models: slow 3.200 ns, typ 1.986 ns, fast 1.323 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   9bbee09bfb709b284c98c75cfdfd454ac88a74808a53839a9eba90d9d81e2318  maloja_sync.gds
   8ba08374a927791e0574c9cc78b973b640d2bbfbf2a6a86ee237338f460f9898  maloja_sync.lef
   99c9ad7ad06618ca07f02453f82e55693fcd2e976c6f32f67a4215ba83e26e6a  maloja_sync.v
   d63f60483f481f857a161146b0ea8decd7aca797de4a35d3bf9e7f4ae5e45e21  maloja_sync_slow.spef
   a3db23f0a373dc0ab91d4bc0d0beac8455f83a284f891a77f97a4ab16680f11c  maloja_sync_fast.spef
   51dd706e7cba36026af8f0a8eef00229e249a091f27d7ec8354ea96f34a2625a  maloja_sync_slow.lib
   5af5195783d4b56a5e61ff6f38e41054b1eab0c37a959ffe6c2dd00459df9149  maloja_sync_typ.lib
   7565330e0034bc6f1da196c56fffe27c55522b629d8d91262fc035de52aaabbb  maloja_sync_fast.lib
   1829b4eb47eac075e9061a711c76285f231b5e5925b4058a0ffd28a9be0fd82c  maloja_sync_shift_slow.lib
   9b2393353d33e2e106e30e5823f8ef8bdd050e2018f486d5840117e9b049fc3e  maloja_sync_shift_typ.lib
   e450796fed560acc19fcf79c91a77e6c23f61b55809d71db92823a8dd5d4ff06  maloja_sync_shift_fast.lib
   ec82202e4d488d0a575c24e075c38c34f5511506783e9b93918bddf073b56f0d  maloja_sync_func.sdc
   ca35eeed866bd5334670188885ffe524b4b9ab69a98fe6bb19d0dc416f959c30  maloja_sync_shift.sdc

Known limitations of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The header check's figures rest on the reference model at the nominal input level. At 1.2
  times the level data passes SOF and check together in 1 to 40 windows in a million.
- At QPSK -2.35 dB a verify count of 0 still locks falsely (108 times in 834,158 search slots of
  the model) and needs to be 1 or more, and the check takes fewer true SOFs there than release
  3.0's correlator alone (342 of 3,000 against 774).
- With a verify count of 0 the carrier loop takes a step from the SOF of each frame whose check
  fails, before the check rejects it (design review H3).
- The control mutant score is 90% (18 of 20) against release 3.0's 95%, on a draw that changed
  with the RTL. No survivor is in the new logic. The new survivor inverts the pilot phase output
  register's slot-phase condition in the logic of ``pp_valid``, which no output can show
  (reasoned from the RTL in the specification's verification section; not proved by the
  sign-off command). The whole draw catches 27 of 30 (90%) since the resets run's landing sweep
  also fails when the state goes back to search within a header check.
- The V2 runs' false hits are marginal, and no check fails if a placed search stops meeting its
  false slot. The bench's twelve runs took about 42 s on the machine of run 29, over the 40 s
  that the specification gives, and 29 s on that of runs 30 to 32.
- The known limitations of release 3.0 below still hold, apart from V2.

Release 3.0
-----------

Release 3.0 is the 150 MHz speed grade of the block: CCLK at 6.667 ns and SCLK at 10.0 ns, so
50 Mbaud at three core cycles a symbol, with DCLK, PCLK and scan shift as before. It is
release 2.0's RTL, bit-exact at its ports, on the same die with the same pins and macro
placement, built by the whole flow at the grade's constraints, so the chip takes it in place
of release 2.0 and can run it at either grade. The RTL is release 2.0's, frozen at commit
814b976. The release commit is e39141c, tagged ``v3.0``. The views below were built by
``make signoff`` in a fresh clone of commit ce819fa with an empty build folder (run 26).

The sign-off command's verdict on that build was ``SIGNOFF PASS`` with its record check
against run 25, and ``SIGNOFF PASS`` with the release bars (``--release``, run 27). The
project's own checks passed on the routed netlist and views: scan shift through all eight
chains, the four-state reset, the clock-stop gate phases at every gate at the grade's clocks,
the clock tree report, the port timing tables at the new periods and the SRAM power count
against the 41.4 mW goal.

Changes against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Constraints: CCLK at 6.667 ns and SCLK at 10.0 ns, with release 2.0's uncertainty in
  nanoseconds (0.2222 and 0.3333 ns for setup, 0.05 ns for hold). The port budgets stay in
  nanoseconds, the scan ports' at a quarter of release 2.0's periods.
- Sign-off configuration: goals ``period_ns`` at most 6.667 and ``power_mw`` at most 41.4 (release
  2.0's 37.3 mW scaled to 50 Mbaud), which ``make signoff`` also holds the SRAM-counted total
  to. Every bench run gives SCLK 10.0 ns, apart from the workload and the resets run, which
  derive it from CCLK.
- Layout: the same flow and settings. Synthesis mapped and the repair sized the logic for the
  shorter period, which took 397 more synthesized cells and 603 more placed ones.
- Checks: ``make timed-sim`` runs the bench's clock-stop run on the routed netlist with the
  slow and fast corners' delays; ``make path-classes`` groups the setup paths by unit;
  ``make compare-floorplan`` compares the die, pins and macros with another release's DEF.
  ``make bench``, the clock-stop gate check and the port tables take their periods from the
  design description.
- The speed grade's analysis targets (``make grade``) are retired, since the main line is now
  the grade; their record stays in the run records. Release 2.0's configuration builds from
  its tag ``v2.0``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 20)
     - release 3.0 (run 25)
   * - core clock
     - 7.407 ns (135 MHz)
     - 6.667 ns (150 MHz)
   * - setup slack, CCLK, slow corner
     - +0.887 ns
     - +0.542 ns
   * - setup slack, SCLK / DCLK / PCLK, slow corner
     - +4.889 / +1.901 / +5.823 ns
     - +3.804 / +1.852 / +5.512 ns
   * - nearest path classes, slow corner
     - pilot buffer SRAM read; at the grade's clocks 18 classes under 0.3 ns (run 23)
     - input FIFO SRAM read +0.540 ns, pilot buffer SRAM read +0.593 ns, core from +0.695 ns
   * - hold slack, fast corner, both modes
     - +0.119 ns
     - +0.113 ns
   * - recovery, slow corner
     - +1.687 ns
     - +1.476 ns
   * - removal, fast corner, func / shift
     - +0.268 / +0.165 ns
     - +0.272 / +0.216 ns
   * - power, sign-off check
     - 30.78 mW at 45 Mbaud
     - 34.26 mW at 50 Mbaud
   * - power, SRAMs counted in full
     - 35.77 mW
     - 39.78 mW
   * - synthesized cells
     - 33,742
     - 34,139
   * - placed cells (without fill and decoupling cells)
     - 40,708
     - 41,311
   * - clock buffers
     - 1,238
     - 1,159
   * - cell area
     - 690,820 um2
     - 696,915 um2
   * - utilization of the core with the SRAMs, routed
     - 59.9%
     - 60.2%
   * - clock insertion, slow / fast (latest domain mean)
     - 2.15 / 0.93 ns
     - 2.24 / 0.98 ns
   * - clock skew, slow / fast (worst domain)
     - 0.13 / 0.11 ns
     - 0.19 / 0.11 ns
   * - ``scan_en`` hold left to the chip, fast
     - +0.334 ns
     - +0.279 ns
   * - sample port setup left to the chip, slow
     - 4.886 ns of 11.111
     - 3.815 ns of 10.0
   * - static drop, worst rail (250 um feed)
     - 0.063%
     - 0.100%

The setup slacks of SCLK, DCLK and PCLK are the worst path of each clock in the path class
report on sign-off's parasitics, and the clock figures come from the clock tree report.

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 26. The GDS holds the time of
its merge in its headers, so its checksum changes with every build. Its geometry compared equal with that of the working tree's build
(run 25), and every other view came out byte for byte the same in both builds. The constraint
files of both modes and every timing model are new, since the clocks changed.

.. code-block:: text

   clock to sym_valid, func models: slow 3.258 ns, typ 2.036 ns, fast 1.373 ns
   clock to scan_out[0], shift models: slow 3.188 ns, typ 1.979 ns, fast 1.318 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   7b37730842570059702f1c406f7274254a8e5c27d348d8dc9d720b79e6c55f25  maloja_sync.gds
   8ba08374a927791e0574c9cc78b973b640d2bbfbf2a6a86ee237338f460f9898  maloja_sync.lef
   d837c3170d74098ad95d7af60e09dc92c015905110a08ca2c96488c26653f0d0  maloja_sync.v
   796619d41a8b6c3f6503d1007303f41d7bec3fb02640d79568083bb69c8e0725  maloja_sync_slow.spef
   b126544a4f0f7f84bd81f57f1b13df0469d0e8f546f5be44a8249867fe1bff7f  maloja_sync_fast.spef
   54c53d7d0d7e21b70bd9a5e12f1d3c5735221991557f2b4167131088a191edc3  maloja_sync_slow.lib
   7f1739836b35d1c8ef80a2ffd7402cf7761973fbad2be649b6cb0ceeeb486818  maloja_sync_typ.lib
   ed54394dfaf670d8c3f511aa7bdab0a148fb0022d8253ec13f9007b9ab1e6fe4  maloja_sync_fast.lib
   f5366bc2e49ef93cca7ace5ad8fbc8a8c07d26d08b251f644b88869139a1cb85  maloja_sync_shift_slow.lib
   7853f6962da93f4b1ec33f5a0332a086a5c4592d28d11b700a69b0d61776fa4d  maloja_sync_shift_typ.lib
   7c1b7fa7bfc3b20332fb1cb632c7600bf1776c24ee2f7748ca17af72ff661974  maloja_sync_shift_fast.lib
   f8bb6d4d3a1ae0d5df415d23fd566220c10f4a9da5873677d25a2f37ff370156  maloja_sync_func.sdc
   efa112eb272a2d6ba9c7defbb223f6973521a7c21c5b538bb6c670b30b662ba9  maloja_sync_shift.sdc

Known limitations
~~~~~~~~~~~~~~~~~

- The sign-off power check weighs the SRAMs' enable states as if independent, which reads the
  macros 5.5 mW low on the workload. ``make signoff`` corrects the total from the activity and
  holds it to the goal; the chip's budget should use 39.8 mW at 150 MHz.
- Frames without pilots rely on a decision-directed tracker, which slips at low Es/N0, so
  carriers below the points of release 1.0's list need pilots (design review G1).
- With a verify count of 0, 16APSK data at the reset SOF threshold can reach the threshold away
  from the SOFs, so a search can lock at a false SOF (design review V2).
- Four of the mutant check's 30 mutants and one of its 20 in control logic survive, each unable
  to change an output, as in release 2.0. The pilot phase unit test catches the control one.
- Only the clock-stop run was simulated with the routed delays, and only with each data input
  at its clock's mean arrival. With 50% sources the shortest gated phase is 46.9% of the period
  at the slow corner, so a source near the 45% that the integration notes allow leaves less.
- The static drop figures assume a chip TopMetal2 grid crossing the block's straps at 250 um
  (and 500 um as an estimate); the chip's real grid is not known yet.

Release 2.0
-----------

Release 2.0 is the same block at lower power: bit-exact at its ports, on the same die with the
same pin positions and macro placement, so that the chip's floorplan takes it in place of
release 1.1. Four RTL changes stop clock edges on registers whose value does not change, and
the layout is rebuilt from the RTL with the whole flow. On the bench's workload the sign-off
power check reads 30.8 mW, against 46.65 mW for release 1.1 and a goal of 37.3 mW, and 35.8 mW
with the SRAMs' accesses counted in full, against about 49.9 mW for release 1.1 counted the
same way. The RTL was frozen at commit 814b976. The release commit is 2ceac21, tagged
``v2.0``. The views below were built by ``make signoff`` in a fresh clone of commit b105115
with an empty build folder (run 21).

The sign-off command's verdict on that build was ``SIGNOFF PASS`` with its record check
against run 20, and ``SIGNOFF PASS`` with the release bars (``--release``, run 22). The
project's own checks passed on the routed netlist and views: scan shift through all eight
chains, the four-state reset, the clock-stop gate phases at every gate, the clock tree report,
the port timing tables and the SRAM power count.

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Frequency estimator: the lags run on a clock gate of their own below the core gate, open only
  in slots that add a pilot product or shift the readout, 1.7% of the core's cycles on the
  workload.
- Frame sync correlator: the product window shifts once a slot and is read by slot phase.
- Frame sync delay line: a ring of 30 words with a pointer in place of a 30-stage shift register.
- Pilot buffer: an idle strip's read and write enables stay low.
- Layout: every signal pin is placed at its release 1.1 position, and the floorplan check holds
  it there. The clock tree stage puts a delay cell between the ``scan_en`` pin and its tree, as
  the first ECO did, and one between ``scan_mode`` and its tree.
- Checks: the clock-stop gate check judges every gate, ``make signoff`` counts the SRAMs'
  clock energy and holds the corrected total to the goal, and a unit test checks each RTL
  change against release 1.1's module (``make unit-tests``, also in CI).
- Release 1.1's ECO script and configuration are no longer on the main line; the tag ``v1.1``
  (commit 63e0197) rebuilds release 1.1 with ``make signoff`` in a fresh clone.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 13)
     - release 2.0 (run 20)
   * - power, sign-off check
     - 46.65 mW
     - 30.78 mW
   * - power, SRAMs counted in full
     - about 49.9 mW
     - 35.77 mW
   * - flops clocked in every core cycle
     - 2,032 (15.08 mW)
     - 987 (5.60 mW)
   * - gated flops
     - 3,447 (6.50 mW)
     - 4,497 (6.09 mW)
   * - clock gates
     - 443 (1.80 mW)
     - 486 (1.67 mW)
   * - clock buffers
     - 1,287 (8.87 mW)
     - 1,238 (6.42 mW)
   * - combinational logic
     - 10.29 mW
     - 8.87 mW
   * - SRAMs, as the check reads them
     - 4.11 mW
     - 2.13 mW
   * - synthesized cells
     - 33,618
     - 33,742
   * - placed cells (without fill and decoupling cells)
     - 40,879
     - 40,708
   * - cell area
     - 691,100 um2
     - 690,820 um2
   * - flops
     - 5,479
     - 5,484
   * - setup slack, core clock, slow corner
     - +1.007 ns
     - +0.887 ns
   * - hold slack, fast corner
     - +0.111 ns
     - +0.119 ns
   * - ``scan_en`` hold left to the chip, fast
     - +0.230 ns
     - +0.334 ns
   * - static drop, worst rail (250 um feed)
     - 0.070%
     - 0.063%

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 21. The GDS holds the time of
its merge in its headers, so its checksum changes with every build. Its geometry compared equal
with that of the working tree's build (run 20), and every other view came out byte for byte the
same in both builds. The constraint files of both modes are new, since the flow's delay cells
and pins changed the resolved design.

.. code-block:: text

   clock to sym_valid, func models: slow 3.083 ns, typ 1.920 ns, fast 1.280 ns
   clock to scan_out[0], shift models: slow 2.937 ns, typ 1.824 ns, fast 1.221 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   606e7379aa856f0fecf2e59f4de676c2c23a9816410ff59504529ba780818688  maloja_sync.gds
   22e3e94311bfa718a595a3d517e89a6a820d0bbef2302072f5504f86fd9cf8fe  maloja_sync.lef
   8c17d981e1ee354023a60a7e3d6fc0249b89a0449d434bda2ecc9658c31f94f8  maloja_sync.v
   ae0d9dceeb7a9aef04c80c67849fc203e294d05e7863d869e1034e519a3236ec  maloja_sync_slow.spef
   146349682d81a1dd03219056988155b5605de3ceabe9d4a11f027c21841d3415  maloja_sync_fast.spef
   5aa0f1e4054321dc879208285ecf34236dec336506a92a2cce6d4d7e05b1113a  maloja_sync_slow.lib
   fa20e8eca90288b4500dc7f4d949829675325fb3a968064ff0923d0c9682a385  maloja_sync_typ.lib
   a9f29bcf606752caaaecd291a2b086911960078ebd934db8877e05c7d5a71d13  maloja_sync_fast.lib
   9fe4985f83e1e939053172f7fd392c3538278986c36e822814a6baf62d610385  maloja_sync_shift_slow.lib
   45820845f6d3594af0ea81c3c7f10f459d19f81320f9124eb75318c71484f933  maloja_sync_shift_typ.lib
   81c24c4e8727f3756789c9693b09eb3969c538c7e2466383bc6188bb3c5cdcb1  maloja_sync_shift_fast.lib
   6d834603677db3808832317ae8b3a81d814772120b4a6db6a783fc0db7987278  maloja_sync_func.sdc
   abc31b95f0d6909992dd3137cd972fa0443edeb35d84eeb3d1948565b6ca11f3  maloja_sync_shift.sdc

Known limitations
~~~~~~~~~~~~~~~~~

- The sign-off power check weighs the SRAMs' enable states as if independent, which reads the
  FIFO macros 2.8 mW low and the pilot buffer strips 2.3 mW low. ``make signoff`` corrects the
  total from the activity and holds it to the goal; the chip's budget should use 35.8 mW.
- Frames without pilots rely on a decision-directed tracker, which slips at low Es/N0, so
  carriers below the points of release 1.0's list need pilots (design review G1).
- With a verify count of 0, 16APSK data at the reset SOF threshold can reach the threshold away
  from the SOFs, so a search can lock at a false SOF (design review V2).
- Four of the mutant check's 30 mutants and one of its 20 in control logic survive, each unable
  to change an output, as in release 1.1. The pilot phase unit test catches the control one.
- The static drop figures assume a chip TopMetal2 grid crossing the block's straps at 250 um
  (0.063%), with an estimate at 500 um (0.083%).
- The netlist simulations (scan shift, reset, clock stop) run without cell delays.

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout with one ECO. A delay cell now sits between the
``scan_en`` pin and its buffer tree, so that every row of the hand-off port timing tables
passes, ``scan_en``'s hold included. The RTL, the constraints and the block's behaviour are
those of release 1.0. The release commit is 63e0197, tagged ``v1.1``. The views below were built by
``make signoff`` in a fresh clone of commit 8d4bd8a with an empty build folder (run 13). The
commits after it add documents, run records and a CI step that reads the ECO's configuration,
and change nothing that the build makes.

The sign-off command's verdict on that build was ``SIGNOFF PASS`` with the ECO's configuration
(``signoff/maloja_sync_eco1.toml`` at the tag ``v1.1``), its frozen check included, and ``SIGNOFF PASS`` with the
release bars (``--release``, run 14). Release 1.0's configuration on the rebuilt 1.0 layout
of the same clone also ended ``SIGNOFF PASS`` (run 15). The project's own checks passed on the ECO's routed netlist and
views: scan shift through all eight chains, the four-state reset, the clock-stop gate phases,
the clock tree report and the port timing tables.

Changes against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``scan_en``: one ``sg13g2_dlygate4sd3_1`` at (303.36, 22.68) um, 23 um from the pin, drives
  the five loads that the pin drove before. At the fast corner the hold arc of ``scan_en`` in
  the shift-mode models falls from 0.743 to 0.401 ns, and the chip has 0.230 ns of hold left
  where it missed by 0.112 ns. Setup left to the chip falls from 22.003 to 21.008 ns. The pin's
  load falls from 47 fF to 6 fF.
- Layout: 40,879 placed cells (one more), 691,100 um2 of cells (16.3 um2 more), two nets
  rerouted, two fill cells replaced. Ports, pins, outline, clock tree and the placement of
  every other cell are those of 1.0, as the frozen check confirms.
- Sign-off figures other than those are unchanged (setup +1.007 ns, hold +0.111 ns, 46.7 mW,
  static drop 0.070 %, DRC 0, LVS clean).
- Testbench: the pilot phase unit test has a divider test that catches the surviving control
  mutant, and the case generator checks the overflow case, which the overflow and soft reset
  runs use, for false SOF hits. The design is unchanged by both.
- Documents: the reset and clock-stop note holds to one page, and the detail moved to the
  integration notes.

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 13. The GDS holds the time of
its merge in its headers, so its checksum changes with every build. Its geometry compared equal
with that of the working tree's build of the ECO (and unequal with release 1.0's), and every
other view came out byte for byte the same in both builds. The functional and shift-mode
constraint files equal release 1.0's.

.. code-block:: text

   clock to sym_valid, func models: slow 3.112 ns, typ 1.935 ns, fast 1.291 ns
   clock to scan_out[0], shift models: slow 3.057 ns, typ 1.887 ns, fast 1.254 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   28b12288a873bace2865e63029b3718b51473ebd2307205e72dbe3cce30cbdad  maloja_sync.gds
   828af470ec8bc3cb675aedddbce95f9c4aa6148f2735cd11c7b676033907aff0  maloja_sync.lef
   697be25f05512532645d8bfc962965f20a5872d808baf756d14801091b72d355  maloja_sync.v
   33ef5d315ccc35bc302e44b39456b4a129600f0158bb5740fbd6a514396bc750  maloja_sync_slow.spef
   4d215acc3ee82058f5e37041c70a76abb1edd04fdf5a309ddd2c8e0289eadab1  maloja_sync_fast.spef
   10dccef18eb3b0f10b9e07722f16da4af6ca46051e361cf6504ec194f86b9794  maloja_sync_slow.lib
   82dcda1f749382d96c19ec4a3085493f8feab438ad3c2548c439e55716a460a5  maloja_sync_typ.lib
   53bd7b85d33bd6ef96d2187234a7ab1bff8db30ac726cdabdfee668e281cef9e  maloja_sync_fast.lib
   e049d2112dcebeb1d588a2c9e32f5b71ed3f954ad15e75a7af2e5554ef7700aa  maloja_sync_shift_slow.lib
   bb6231b8d43b094d89a8c954a820e1c58a04c4e058e7efde50dacbbd000ffe48  maloja_sync_shift_typ.lib
   cb864bf6368115af892cecb02ac2cba5c58f5f5d1cf7a7fef4cd776b42eb1c00  maloja_sync_shift_fast.lib
   4d25f33af17577c97a8f8381446692deb15333f40c96bfa5664a393a53feaa99  maloja_sync_func.sdc
   82f0eb5147ab7f64e3a7ff542e26accbc23062b5cb2fa5b39f95a01a6eebde9d  maloja_sync_shift.sdc

Known limitations
~~~~~~~~~~~~~~~~~

- Frames without pilots rely on a decision-directed tracker, which slips at low Es/N0, so
  carriers below the points of release 1.0's list need pilots (design review G1).
- With a verify count of 0, 16APSK data at the reset SOF threshold can reach the threshold away
  from the SOFs, so a search can lock at a false SOF (design review V2). The reset verify count
  of 2 ends such a hit in verify. The overflow case, on which the overflow and soft reset runs
  search again in mid-stream, has such a hit at 4 of 64 seeds (not at its committed seed), and
  the overflow run fails at one bench seed on one of them. The case generator now rejects such
  seeds.
- Four of the mutant check's 30 mutants and one of its 20 in control logic survive, each unable
  to change an output (release 1.0's list, and the specification's section Verification). The
  control survivor, the pilot phase divider's quotient update held at 1, is caught by the pilot
  phase unit test, which the mutant check does not run.
- The static drop figures assume a chip TopMetal2 grid crossing the block's straps at 250 um.
- The netlist simulations (scan shift, reset, clock stop) run without cell delays.

Release 1.0
-----------

Release 1.0 is the block as it goes to chip integration: the RTL, its testbench and reference
model, the constraints of both modes, the layout flow from synthesis to a routed and filled GDS
with its ECO stage, the sign-off configuration, and the hand-off views. The release commit is
4204f0a, tagged ``v1.0``. The views below were built by ``make signoff`` and ``make handoff`` in
a fresh clone of commit 3b3d6c3 with an empty build folder (run 10). The release commit adds
only the documents and run records of that build.

The sign-off command's verdict on that build was ``SIGNOFF PASS`` with the project's own
bars, and ``SIGNOFF PASS`` with the release bars (``--release``, run 11, 30 checks passed).

Contents
~~~~~~~~

- RTL of ``maloja_sync`` (one module per file in ``rtl/``), frozen for layout at commit e32c5de,
  with the later changes that ``doc/design_review.rst`` gives reasons for (G2 to G5, T1, G3's
  tracker across bridged SOFs, V1).
- Testbench (``tb/``, twelve runs) and the bit-exact reference model with its generated cases
  (``model/``, ``tests/cases/``).
- Constraints for the functional and shift modes (``constraints/``), and the constraints from
  which the timing models are written.
- Layout scripts (``flow/``): floorplan on the outline fixed at RTL freeze, pins, scan flops,
  power grid, placement, scan stitch, clock trees, global route, decoupling cells and detailed
  route, the post-route ECO stage, extraction and reports.
- The hand-off views, written by ``make handoff`` and read back by its check.

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 10. The GDS holds the time of
its merge in its library and cell headers, so its checksum changes with every build; its
geometry compared equal with that of the working tree's build of the same commit. Every other
view came out byte for byte the same in both builds.

.. code-block:: text

   clock to sym_valid, func models: slow 3.112 ns, typ 1.935 ns, fast 1.291 ns
   clock to scan_out[0], shift models: slow 3.057 ns, typ 1.887 ns, fast 1.254 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   325e84a7ec03a58fa4e3d01789606306aa439298147c0ebb395a7fa37dd4eb19  maloja_sync.gds
   fdc01604f5db71efcaffb00c74cab237151da46023c1184f08c5c91da43b2e27  maloja_sync.lef
   3a3a452e83e478a3e32bad127cc4e9fbeeac1acab246e94a5d4679692568697e  maloja_sync.v
   c45b5eea6e6fd1a34c524ff9b585b9c0a2372c1e4bd06aa4989cef0755ae771b  maloja_sync_slow.spef
   211695486ae73615b0fd2d41ce79fa0f997f26c0dba55ccd1aeb228153a90c8e  maloja_sync_fast.spef
   12dbb9dc4fe31a7353d04df49196f2fb157cbd46caa2963cc0b7ef84706a6eb9  maloja_sync_slow.lib
   367810aac1bf1ddbc7453d9e7a070bdf283a8bec5db2b74fa580f9f5077b2211  maloja_sync_typ.lib
   0b5bcd189319b5544424961c65aa78cedeb2fa67fe494c73373b7867d89b06a0  maloja_sync_fast.lib
   6247fc2d64ec2e9869a75153ae86032c86918d68b4680aff23b6e446c0a35dc5  maloja_sync_shift_slow.lib
   e799201f88f6f3717691fb7303eef399575c3a11c285f1bf909d3c16e3d14452  maloja_sync_shift_typ.lib
   64d2c9a071a607df90d2a8d00a4709473b4cd76e3aeca9fc114830a1885e8548  maloja_sync_shift_fast.lib
   4d25f33af17577c97a8f8381446692deb15333f40c96bfa5664a393a53feaa99  maloja_sync_func.sdc
   82f0eb5147ab7f64e3a7ff542e26accbc23062b5cb2fa5b39f95a01a6eebde9d  maloja_sync_shift.sdc

Known limitations
~~~~~~~~~~~~~~~~~

- Frames without pilots rely on a decision-directed tracker, which slips at low Es/N0. A
  floating-point estimate over 200 normal frames a point slipped 1.5 % of QPSK frames at
  2.2 dB, 13 % of 8PSK frames at 7.9 dB and 1.5 % of 16APSK frames at 11.6 dB. Carriers below
  those points need pilots (design review G1).
- With a verify count of 0, 16APSK data at the reset SOF threshold can reach the threshold away
  from the SOFs, so a search can lock at a false SOF (design review V2). The reset verify count
  of 2 ends such a hit in verify.
- Four of the mutant check's 30 mutants survive, and one of its 20 in control logic. They are
  lost resets of ``symbol_writer.fresh``, of the output FIFO's ``read_binary_seen_q`` and of the
  second CORDIC stage's ``out_z``, which are rewritten before anything reads them, and an
  inverted bit 13 in the fine estimator's left-half-plane branch, whose output saturates with
  or without it (the largest offset tried was 0.45 cycle per symbol). The control survivor
  holds the pilot phase divider's iterate condition at 1. The check passes its bars (26 of
  30, and 19 of 20).
- Sign-off holds ``scan_en`` constant in both modes, so only the shift-mode timing models time
  its change. At the fast corner they ask for 0.73 ns of hold against ``cclk``, which leaves
  about 0.09 ns when the chip's launch is counted from CCLK's mean register arrival and misses
  by 0.112 ns when it is counted from the earliest register. ``scripts/port_timing_table.py``
  fails on that row.
- The static drop figures assume a chip TopMetal2 grid crossing the block's straps at 250 um
  (and 500 um for the estimate). The chip's own grid will set the real feed.
- The netlist simulations (scan shift, reset, clock stop) run without cell delays.
