Release 4.4: QPSK with pilots at low Es/N0 (runs 53 to 57)
==========================================================

Release 4.3 served QPSK with pilots from 4 dB only. In the reference model we traced three
causes below that. The symbol timing loop slipped by whole symbols at the reset TIMING_GAIN, and
its jitter lowered the SOF correlator's peaks, so the frame synchronizer seldom locked below
about 2 dB. The carrier loop's frequency word wandered by up to about 3e-4 cycle a symbol, since
the delay-and-multiply detector and the fine estimates are noisy there, and the advance between
neighbouring pilot fields passed half a cycle, which the pilot phase estimator takes the short
way round. And a confirmation in verify at the whole threshold failed often at low Es/N0.

The timing loop now takes a quarter of its former proportional gain and an eighth of its
integral gain at every setting. The carrier loop's frequency word gains a pilot frequency term
that takes a quarter of each phase step that the pilot phase estimator measures between
neighbouring pilot frame fields, bounded to 2^20 (2.4e-4 cycle a symbol), frozen in a frame
started on a missed SOF whose header is not known, cleared while unlocked or without pilots, and
moved into the integrator at each fine estimate below 2,800. Verify confirms from the lock
state's bound, and a bridged pilot frame keeps its header from half the threshold. Three reviews
covered three forms of the change. The first form (a bound of 2^21 with no freeze and no move
into the integrator, every bridged pilot SOF known) held aliases after a dummy PLFRAME and lost
the offset at each relock (design review W2, W6). The second (the frame synchronizer as in
release 4.3) missed 8PSK at 5.5 dB on one seed set and QPSK at 1 dB (X18). The final form serves
QPSK with pilots from 0.5 dB on both seed sets (Y8). The reference model's figures are in the
interface (Operating range, Carrier acquisition).

.. list-table::
   :header-rows: 1

   * - reference model, 16 runs of 24 short frames, seeds 100 to 115 and 300 to 315
     - release 4.3
     - release 4.4
   * - QPSK with pilots, lowest served
     - 4 dB
     - 0.5 dB
   * - QPSK, 8PSK, 16APSK without pilots, lowest served
     - 3, 10, 13 dB
     - 2.5, 9.5, 12 dB
   * - wrong frames after a dummy PLFRAME, every run
     - 3
     - 3
   * - fine estimates to the first right frame at 5e-4 / 1e-3 / 3e-3
     - 5 / 14 / 29
     - 7 / 14 / 29

Runs 53 and 54
--------------

Run 53 is ``make signoff`` on the first form in its working tree. The layout was built from the
RTL in four minutes, and the sign-off run passed its first 14 checks (lock to lvs, setup
+0.29 ns in the flow's report) before it was stopped, because the model and RTL changed under it.
Run 54 is the same on a later variant of the first form, stopped after its first five checks
passed. Neither build is kept.

Run 55
------

Run 55 is ``make gds final-report handoff`` and ``signoff run signoff/maloja_sync.toml -j 8
--record`` in the working tree of the final form, which took 28 minutes::

   FAIL  mutants      1 of 2 items passed, 1507 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 30 (all): rtl/carrier_loop_filter.sv:92: u_frequency_estimator.u_vectoring.fe_correction[0] stuck at 0 in 'fe_correction > -TRANSFER_LIMIT'
           error release30_frame_sync_soft_reset_sclk: patch exited with 1: patching file rtl/frame_sync_correlator.sv
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL maloja_sync (not signed off): 28 passed; failed: mutants, faults; not applicable: frozen, rebuilt, levels, record

The fault patch that plants release 3.0's frame synchronizer no longer applied to the changed
frame synchronizer. It was made again and gives the same files as before, and the fault check
alone then passed 3 of 3. The mutant check's new survivor changes the design only at a fine
estimate of exactly -2,799, which no locked bench case gives, so it stays in the pending list;
the carrier unit test's new directed run of the transfer bounds catches it and its two
neighbours. ``make timed-sim`` on run 55's build restarted within 13 and 14 cycles, with the
shortest gated phase at 47.0% (slow) and 49.0% (fast) of the period.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.3 (run 49)
     - release 4.4 (run 55)
   * - setup slack, CCLK, slow corner (sign-off)
     - +0.550 ns
     - +0.587 ns
   * - hold slack, both modes (sign-off)
     - +0.111 ns
     - +0.107 ns
   * - power, sign-off check
     - 35.00 mW
     - 35.56 mW
   * - synthesized cells, utilization routed
     - 35,882, 72.3%
     - 36,269, 73.1%
   * - coverage, lines / branches
     - 97.5 / 96.9%
     - 97.7 / 97.1%
   * - mutants, all / control
     - 26 of 30 / 18 of 20
     - 25 of 30 / 18 of 20

Runs 56 and 57
--------------

Run 56 is ``make signoff`` in a fresh clone of commit ``1763f16`` with an empty build folder,
which rebuilt the layout, ran the sign-off command and the project's own checks in 29 minutes::

   OPEN  mutants      1 of 2 items passed, 1346 s
   PASS  faults       3 of 3 items passed, 76 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN maloja_sync (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels
   block: check 35.557 mW, corrected 41.073 mW, goal 41.4 mW
   scan shift: PASS, 8 chains, 5641 flops
   port timing: every row within its budget

The clock tree report gives a CCLK skew of 0.296 ns at the slow corner (0.146 ns fast) with the
SRAM pins first, and the port tables leave 0.288 ns of ``scan_en`` hold and 3.906 ns of the
sample port's setup to the chip. Run 57 is the sign-off command's release run on run 56's
build (``--release``), whose bar allows nothing open. It ended on the mutant check alone::

   SIGNOFF FAIL maloja_sync (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels


Not run for this release: the operating range's normal frames and lower rolloffs, carrier
offsets from 5e-3 to 2e-2 cycle a symbol, a forced loss of lock at the worst split of the pilot
frequency term and the integrator, and sample clock offsets other than 40 ppm.
