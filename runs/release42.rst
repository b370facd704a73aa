Release 4.2: the carrier loop at low Es/N0 (runs 43 to 47)
==========================================================

At the reset register values release 4.1 kept every frame at the noise's error rate, with
pilots, only from 8 dB in QPSK, 9 dB in 8PSK and 10 dB in 16APSK. We traced the bad frames of
the reference model to two causes. The carrier loop's proportional term, formed from one known
field's delay-and-multiply sum and held for the whole span to the next field, turned the phase
between neighbouring fields past the pilot phase estimator's unwrap range (design review M8).
At 7 dB QPSK its word moved by about 1,000 units from field to field, 0.09 cycle over a span,
on top of a residual offset of 0.3 cycle a span that the slow pull-in had not yet removed. The
second cause was the lock state's SOF test at the whole threshold: an SOF missed there is
bridged, the frame's header carries no known phase, and its segment rides on the last step and
the tracker, which slipped in 8PSK at 5.5 dB.

The reset values are held by the bench's register check, so the mends act on every setting:

- the proportional term takes a further sixteenth, ``P = (D << 12) >> (kp + 4)``, while the
  integrator and the fine correction stay as they were, so pull-in is unchanged;
- in lock the SOF at the expected slot counts from three quarters of the threshold. Half the
  threshold let the random symbols in place of a lost SOF of the ``lock_loss`` case pass.

A pilot phase unwrap that predicts each difference from the last step was tried in the model
first. It served 7 dB but not 4 dB, and an alias taken once at lock would stay for good, so it
was dropped. Operating range runs on the model, 24 short frames a run, give the runs with a bad
frame:

=========================================== ========= ========= =========== ==============
model                                       QPSK 4 dB QPSK 7 dB 8PSK 5.5 dB 16APSK 9 dB
=========================================== ========= ========= =========== ==============
release 4.1 (12 runs)                       12        6         11          1
CARRIER_GAIN 0x0E0A, shifts 4 up (10 runs)  1         1         3           0
both mends (10 runs)                        0         not run   0           0 (at 8.97 dB)
=========================================== ========= ========= =========== ==============

Lower gains alone still left bad frames after bridged headers. In one 8PSK run at 5.5 dB
(CARRIER_GAIN 0x0C0A) the segment after a missed SOF turned by about 40 degrees. Over the script's whole grid of 16
runs a point, with pilots every frame now keeps the noise's rate from 4 dB in QPSK, 5.5 dB in
8PSK and 7 dB in 16APSK, the lowest tried, and without pilots from 3, 9 and 11.5 dB. QPSK at
3 dB still had 3 runs of 16 with half-cycle turns, and a fine correction at 1/32 did not help
there (2 of 10 runs bad at 3 dB, 6 of 10 at 2 dB).

Run 43
------

Run 43 is ``make gds final-report handoff`` and then ``signoff run signoff/maloja_sync.toml -j
8 --out build/signoff/full --record`` in the working tree of commit ``15b1959``. The flow took
1 minute 49 seconds and the sign-off run 24 minutes::

   SIGNOFF FAIL maloja_sync (not signed off): 28 passed; failed: mutants, faults

The three faults that plant release 3.0's frame synchronizer no longer applied, since the patch
had one hunk in the correlator's declarations that the new ``kept`` flop moved. The patch was
made again so that it gives the same files as before. The mutant check caught 25 of 30. The
new survivor holds bit 2 of the correlator's ``old_q`` at 1, which moves the metric at an SOF
by about 10. With the lock bound at three quarters of the threshold no SOF of the locked cases
came near a bound any more, so no output changed. The bench case ``faded_sofs`` fades the SOFs
of frames 1 and 2 to just below that bound and of frame 3 into the band between bound and
threshold, and the overflow run checks its output bit for bit up to a break in frame 4. The
mutant bench of run 43 with that mutant on then failed at output symbol 44,167, and passed with
no mutant on.

Run 44
------

Run 44 is the same sign-off run on the same build in the working tree of commit ``eb3be89``, with
the new case and patch. It took 28 minutes, with the model runs of the documents beside it::

   SIGNOFF PASS maloja_sync: 30 passed; not applicable: frozen, rebuilt, levels, record

The mutant check caught 26 of 30 and 18 of 20, with release 4.1's survivors. The project's own
checks then passed on the same build, but we ran them by their own targets, whose defaults take
the placed netlist for the scan shift, reset and clock-stop runs and estimate the clock tree's
wires from the placement. ``make signoff`` runs them on the routed netlist with the extracted
parasitics, and run 45 did so on the same layout, so the release's figures of those checks are
run 45's below. The port timing tables and the SRAM power count (39.971 mW against 41.4 mW)
passed on run 44's build, and ``make timed-sim`` passed at both corners (restart 13 and 14,
shortest gated phase 47.9% and 49.2%).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.1 (run 40)
     - release 4.2 (run 44)
   * - setup slack, CCLK, slow corner (sign-off / flow)
     - +0.647 / +0.288 ns
     - +0.648 / +0.356 ns
   * - hold slack (sign-off / flow)
     - +0.106 / +0.084 ns
     - +0.107 / +0.104 ns
   * - synthesized / routed logic cells
     - 35,538 / 42,659
     - 35,810 / 42,911
   * - cell area, utilization routed
     - 712,531 um2, 72.0%
     - 715,619 um2, 72.1%
   * - clock skew, slow, worst domain (SRAM pins included; run 45)
     - 0.31 ns (CCLK)
     - 0.28 ns (CCLK, earliest SRAM pin 1.734 ns)
   * - clock insertion, slow, latest domain mean / latest pin (run 45)
     - 2.14 / 2.17 ns
     - 2.08 / 2.10 ns
   * - power, check / SRAMs counted
     - 34.75 / 40.26 mW
     - 34.45 / 39.97 mW
   * - static drop, worst rail
     - 0.071%
     - 0.179%
   * - ``scan_en`` hold left / sample port setup left
     - 0.247 / 3.837 ns
     - 0.276 / 3.905 ns
   * - coverage, lines / branches
     - 97.5 / 96.9%
     - 97.5 / 96.9%
   * - mutants, all / control
     - 26 / 18
     - 26 / 18

The static drop's worst point moved to two clock buffers (VDD 0.118%, VSS 0.179%), well within
the 3% limit, and was not analysed further.

Runs 45 and 46
--------------

Run 45 is ``make signoff`` in a fresh clone of commit ``35f11ac`` with an empty build folder. It
took 28 minutes and rebuilt run 44's layout: the DEF, netlist and parasitics and every hand-off
view came out byte for byte the same but the GDS, whose headers hold the time of its merge and
whose geometry KLayout's layout comparison found equal. The sign-off run ended::

   SIGNOFF PASS maloja_sync: 31 passed; not applicable: frozen, rebuilt, levels

with the record check passing against run 44's figures, and every own check passed on the
routed netlist: scan shift (5,566 flops in 8 chains), four-state reset, clock-stop gate phases
(50% at every gate on the RTL and the netlist), the clock tree report with the extracted
parasitics, the port timing tables and the SRAM power count. Run 46 is
the sign-off command's release run (``--release``) on run 45's build. It took 18 minutes and
ended::

   SIGNOFF PASS maloja_sync: 31 passed; not applicable: frozen, rebuilt, levels

Its DRC left out the kit's extra rules, as the command's note says it does for a release of
over 10,000 cells.

Run 47
------

After the review, the frame synchronizer's comment on the lock bound was rewritten with the
same line count. Run 47 is ``make gds final-report handoff`` in the working tree of that commit
on run 44's build folder. Synthesis ran again, since its input changed, and the synthesized
netlist, DEF, routed netlist, both parasitics files and every hand-off view but the GDS came out
byte for byte those of run 45.

Unchecked
---------

The operating range, carrier acquisition and dummy frame figures come from the reference model,
not from the RTL. The ``lock_loss`` case no longer shows that bridged segments need the tracker:
with the tracker held, its worst segment is 4.4 degrees, within the 5 degree limit. QPSK below
4 dB with pilots stays unserved, and the cause of its half-cycle turns at 2 and 3 dB was not
found.
