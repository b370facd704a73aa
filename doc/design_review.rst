Maloja-SYNC design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete
cases through it. Findings R1 to R9 came from that review, and D1 to D6 were found while the
interface was written from the plan. The plan was changed for the two-step flush, the discard
rules and the restart conditions, and a second independent review of the changed plan gave F1 to
F15. T1 was not found by a reviewer but by a failing check of the reference model's own test.
A third independent review, of the tracker for frames without pilots, the T1 fix and the clock
gating, gave G1 to G9. V1 and V2 were found while the testbench was extended for the mutant check.
A fourth independent review, of release 2.0's power changes to the RTL (the estimator's lag
gate, the correlator window and the SRAM enables), gave P1 to P10. P11 is the delay line ring,
which came after that review. A fifth independent review, of release 3.1's header check in the
frame synchronizer (the fix plan with its RTL and model change, against the requirements and
the specification), gave H1 to H7. A sixth independent review, of the compact derivative's
physical plan (outline, macro places, channels, grid, spare set, clock and reset trees at the
new density and pin spread, against the requirements, the specification and a first routed
build of the outline), gave S1 to S14. A seventh independent review, of the mends of release
4.0's port defects, the flush with a closed gate, the fine frequency correction's gain and the
pilot interpolation's anchor points, against the requirements and the plan, gave M1 to M11. An
eighth independent review, of release 4.2's change to the carrier loop's proportional path and
the lock state's SOF bound with its model check, against the requirements, the plan and the
documents, gave N1 to N14. Its figures come from the reviewer's runs of the reference model and
of RTL mutants in a copy of the project. A ninth independent review, of release 4.3's flush
generation (the flush controllers, the FIFO sides and the unit test's new cases, against the
requirements, the plan and the documents), gave Q1 to Q7, from runs of the infrastructure unit
test in a copy of the project at nine clock ratios, with crossing delays injected, new directed
cases and three RTL mutants. A tenth independent review, of a pilot phase estimator that
unwrapped each phase difference around an advance predicted from a running mean of its earlier
steps (model, RTL and unit test, against the requirements, the plan, the papers and the
documents), gave U1 to U7. Its findings U1 and U2 stopped the change, which is not in any
release, and its figures come from the reviewer's model runs in a copy of the project. An
eleventh independent review, of a first form of release 4.4's change to the carrier, timing and
frame synchronization loops (a pilot frequency term in the carrier loop, lower timing loop
gains, verify confirming from the lock state's bound and bridged pilot SOFs taken as known, in
the model, the RTL and the unit tests, against release 4.3 and the documents), gave W1 to W22.
A twelfth independent review, of a second form (the pilot term bound at 2^20, frozen in bridged
frames, cleared with pilots off and moved into the integrator at a small fine estimate, against
release 4.3 and the eleventh review's findings), gave X1 to X18. The figures of both come from
the reviewers' runs of the reference model and of the unit tests in a copy of the project, and
the bench runs of W11 and X17 from the RTL built there. A thirteenth independent review, of the
final form (the second form with verify confirming from the lock bound and a bridged pilot SOF
known from half the threshold, against release 4.3 and both earlier reviews), gave Y1 to Y11,
from the reviewer's runs of the reference model, the unit tests and the bench in a copy of the
project. A fourteenth independent review, of release 4.5's change (no loop update from a frame
before its header check has passed, the pilot frequency term armed by a step into a header, and
a bridged SOF never known, in the model, the RTL and the unit tests, against release 4.4), gave
Z1 to Z10, from the reviewer's runs of the reference model and the unit tests in a copy of the
project. A fifteenth independent review, of the header step's move into the integrator (Z9), in
the model and the RTL against the fourteenth review's form, gave AA1 to AA8 from the reviewer's
model runs and RTL variants in a copy of the project. A sixteenth independent review, of release
4.6's held SOFs and pilot frequency term rules (a first form with the held SOF taken on its
amplitude alone, in the model and the RTL against release 4.5, the requirements and the plan),
gave AB1 to AB8 from the reviewer's model runs and a reading of the RTL in a copy of the project.
The form that was built changed on AB1, AB3 and AB8, and the review did not see those changes.
A seventeenth independent review, of release 4.7's first form (a header step inside the unwrap
range one alias period from the last pilot step moved into the integrator, every bridged SOF
held in frames with pilots, and a held SOF taken at half the last field's amplitude within a
quarter turn, in the model and the RTL against release 4.6, the requirements and the plan), gave
AC1 to AC10 from the reviewer's model runs and a reading of the RTL in a copy of the project.
The form that was built changed on AC1 to AC3, and the review did not see those changes.
Each row gives the failing case, its severity, the fix now in the plan or the reason for none, and the
check that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In an 8PSK normal frame with pilots the last 16 data slots run straight into the next
       header. If the header is estimated from all 90 symbols, the span from the first of those
       data symbols to the end of its closing field is 1,530 symbols, so with 40 symbols of
       estimate latency 54 symbols leave the 1,536-symbol pilot buffer before their estimate
       exists.
     - high
     - The header is estimated from its 26 SOF symbols. The longest span is then 1,476 symbols,
       which leaves 60 symbols for the estimate. The field-middle anchoring made after release 4.0 needs
       the same descriptor at the same symbol, so the span and the schedule stay (M9).
     - bench ``test=psk8_normal``, and the model's test against the floating-point reference
   * - R2
     - The core runs at exactly 45.000 Msym/s and the input has no back-pressure. A sample clock
       100 ppm fast fills the input FIFO in 57 ms, and a backlog from a stop or from decoder
       back-pressure never drains at 45 Mbaud. Overflow was undefined.
     - high
     - The rated rate is at most CCLK/3 on the core clock, including source offsets, and the
       pause budget is given per rate. Overflow drops whole words, sets a sticky flag and sends
       the frame synchronizer back to search.
     - bench ``test=overflow``
   * - R3
     - Soft resets and flushes were asserted asynchronously into running domains. A DCLK soft
       reset could drop ``sym_valid`` inside the decoder's setup window, and an input flush could
       change the slot-start test within a cycle so that some units advance and others do not.
     - high
     - Only ``rst_n`` asserts asynchronously. Soft resets and flushes are synchronized on each
       affected ungated clock and asserted on its edge. The core applies a flush only while its
       slots are held.
     - bench ``test=soft_reset_sclk``, ``test=soft_reset_cclk``, ``test=soft_reset_dclk``
   * - R4
     - A CCLK soft reset cleared the CCLK shadows while the registers still showed the
       programmed values, so the core could never relock on 8PSK. A configuration write during a
       CCLK stop could hold ``apb_pready`` and block the write that restarts CCLK.
     - high
     - Shadows are reset by ``rst_n`` alone. Configuration writes are posted and a busy bit
       shows a pending transfer.
     - bench ``test=registers`` (write during a CCLK stop, CCLK soft reset after lock)
   * - R5
     - Gains and thresholds loaded whenever the crossing landed, at a symbol that depends on
       clock phase and stalls, so no model could follow a register change.
     - medium
     - Every CCLK setting applies at the next frame start, or at once while searching, and
       APPLIED_FRAME reports the frame.
     - bench ``test=registers`` (gains changed in mid-frame while locked)
   * - R6
     - The clock-stop run could not reach lock within 50,000 cycles at 30 Mbaud with QPSK
       frames. A CCLK restart during a DCLK stop cannot show a symbol within 32 cycles. An SCLK
       stop under live traffic drops samples and forces reacquisition.
     - high
     - The run uses short 16APSK frames with pilots starting just before an SOF, verify count 0,
       CCLK events only after the first output symbol, and counts restarts made with DCLK
       running, ``sym_ready`` high and samples waiting. An SCLK stop is legal only while
       ``smp_valid`` is held low.
     - bench ``test=clock_stop`` (figure ``restart_cycles``), and the clock-stop script on the
       routed netlist
   * - R7
     - The two turned FIFOs have horizontal Metal4 supply stripes, parallel to the Metal5 straps,
       so the core grid would not connect them.
     - high
     - Each turned FIFO gets its own vertical TopMetal1 straps with via stacks to its stripes,
       and the core's Metal5 straps stay off its footprint.
     - sign-off grid, IR drop and LVS, and the floorplan check that counts vias on every macro
       supply pin
   * - R8
     - ``rst_n`` had no timing reference in scan shift, where it drives every reset pin, so
       recovery and removal were untimed there.
     - medium
     - ``rst_n`` has a 10 ns input delay against SHIFT_CLK in ``shift``.
     - sign-off recovery and removal in both modes, and the unconstrained-endpoint check
   * - R9
     - At 14-bit operands with no full-adder cell, one complex product per lag costs about
       4,200 cells, and the block would reach about 47,000 cells.
     - medium
     - Pilot symbols are rounded to 8 bits at the estimator input and each lag forms its complex
       product as three real products over the slot. Synthesized alone, the estimator still
       took about 700 cells a lag, and the block came to 43,800 cells at 16 lags, so ``LAGS``
       was set to 8.
     - the estimator's synthesis at 16 and 18 lags (frequency estimator document, section
       Size), and the block's synthesized cell count in the run records
   * - D1
     - With pilots off, the phase of one header is held for a whole 32,490-symbol QPSK frame.
       The header-only carrier loop leaves enough residual frequency error for the phase to
       drift by about a full turn by the frame's end, which takes only 3e-5 cycles a symbol
       (1.4 kHz at 45 Mbaud).
     - high
     - Fixed. In frames without pilots a decision-directed tracker in the pilot phase estimator
       follows the phase of the data symbols, starting from each header's estimate.
     - the pilot phase unit test (frames without pilots with carrier offset and phase noise),
       and the model's own test: a 32,490-symbol QPSK frame without pilots at 10 dB keeps its
       worst 1,000-symbol block within 0.4 degrees (42 degrees with the header's phase held),
       with a symbol error rate of 2.1e-3 against 1.6e-3 for AWGN. ``test=pilots_off`` checks
       a short frame against the model.
   * - D2
     - A FIFO flush is sent while the other side's clock is stopped. That side never sees it,
       and after the restart it reads stale words and sends them as symbols.
     - high
     - A flush is a request/acknowledge exchange with both sides, both blocked until both have
       cleared their pointers. A side whose gate is closed while its stop bit is set counts as
       blocked, so the open side clears at once. The stopped side clears its pointer on restart
       before any transfer, and only then does the flush end.
     - bench ``test=clock_stop``, ``test=soft_reset_sclk`` and ``test=soft_reset_dclk``, and the
       infrastructure unit test's ``closed_decoder`` and ``stop_and_reset``
   * - D3
     - An SCLK or DCLK soft reset removes symbols from a FIFO while the frame counters run on,
       so the slot and pilot positions, or the decoder's frame, no longer match the stream.
     - high
     - The frame synchronizer searches again after every input flush, and the core discards
       output until the next frame start after every output flush.
     - bench ``test=soft_reset_sclk`` and ``test=soft_reset_dclk``
   * - D4
     - After an input overflow the search can lock on samples from before the gap and frame a
       stream that is no longer continuous.
     - high
     - An overflow flushes the input FIFO on both sides, and the search starts from the first
       word written after the flush.
     - bench ``test=overflow``
   * - D5
     - A configuration write made while an earlier one is still crossing either stalls the bus
       or is lost, depending on the phase of the destination clock.
     - medium
     - Last write wins. The crossing data sits in a hold register, a write during a pending
       transfer marks the set dirty and is sent after the acknowledge, and the busy bit clears
       only when nothing remains.
     - bench ``test=registers``
   * - D6
     - A DCLK stop requested while the decoder holds ``sym_ready`` low withdraws ``sym_valid``,
       which breaks the valid/ready rule, or closes the gate with a symbol half transferred.
     - high
     - Valid and data are held until the symbol is accepted, and only then does the gate close.
     - bench ``test=clock_stop`` (DCLK stops with ``sym_ready`` low) and the port monitor in
       every run
   * - F1
     - A DCLK stop is requested while ``sym_valid`` is 1 and the decoder holds ``sym_ready`` at
       0. The graceful stop waits for the transfer, so it never completes, and a clock-stop run
       that counts the request as an event counts a stop that never happened.
     - high
     - The stop completes after the offered symbol is accepted, and ``CLOCK_STATUS[8]`` shows it
       pending meanwhile. A power manager that stops DCLK must let the decoder take the symbol or
       withdraw the stop.
     - bench ``test=clock_stop``: DCLK stops requested with ``sym_ready`` low complete once it
       rises, and only stops whose closed gate ``CLOCK_STATUS`` shows count as events
   * - F2
     - A flush that clears both pointers in one step lets the side that is still running see the
       other pointer jump, and read or overwrite words that are not there.
     - medium
     - Two-step flush: both sides block and acknowledge, then clear and acknowledge. A side
       behind a closed gate is taken as blocked without its acknowledge, since it cannot move
       until its gate reopens (M4). A soft reset never resets a pointer.
     - bench ``test=soft_reset_sclk``, ``test=soft_reset_cclk``, ``test=soft_reset_dclk``, and
       the infrastructure unit test
   * - F3
     - A side that restarts after a stop acts on its stale pointer in the cycles before the
       flush request has passed its synchronizer, and sends a word queued before the flush.
     - medium
     - Flush and pointer synchronizers run on the ungated clock, so the side is blocked from its
       first gated edge, and the output stage loads nothing while the flush blocks the read side.
     - bench ``test=soft_reset_cclk`` (CCLK soft reset with DCLK stopped and words queued, the
       first symbol after the DCLK restart is a ``sym_sof``), and the unit test's
       ``stopped_reader``
   * - F4
     - A DCLK soft reset arrives while the symbol writer holds a word. The word is written after
       the pointers are cleared, so the first word after the flush is not a frame start.
     - medium
     - The writer discards from the moment a flush blocks its side, so the first word after any
       flush is a frame start.
     - bench ``test=soft_reset_dclk`` (output resumes at a frame start equal to the model), and
       the unit test's ``held_word``
   * - F5
     - The CCLK soft reset row said that no symbol formed before the reset reaches the port,
       while the valid rule keeps an offered symbol until it is accepted.
     - medium
     - An offered symbol stays until accepted. Words read before a DCLK stop are dropped if a
       flush is pending at the restart. Nothing else formed before the reset reaches the port.
     - bench ``test=soft_reset_cclk`` and the port monitor in every run
   * - F6
     - With pilot symbols skipped at the port, or while the frame synchronizer searches, no
       symbol may reach the port for 36 slots or more after a CCLK restart, so the 32-cycle
       bound cannot hold.
     - medium
     - The bound is stated for a locked block with no discard pending, whose next symbol is one
       that the port presents, with DCLK running, ``sym_ready`` high and samples waiting.
     - bench ``test=clock_stop`` counts only such restarts (figure ``restart_cycles``)
   * - F7
     - The restart latency estimate left out the feeder's reads and a whole slot when the core
       was starved at the stop, so its margin of half the limit was too high.
     - low
     - The estimate now counts the feeder's refill and a whole slot, as the specification's
       section "Restart latency" gives it, and still stays within the bound.
     - bench ``test=clock_stop`` (figure ``restart_cycles``)
   * - F8
     - A DCLK soft reset held for long stalls the core behind the full output FIFO until the
       input FIFO overflows and the frame synchronizer searches again.
     - medium
     - Once the CCLK side has cleared, the core runs slots and discards while the output flush
       waits, and output resumes at the first frame start after the flush ends. Up to release
       4.0 the CCLK side never cleared while the DCLK gate was closed, so a DCLK or CCLK soft
       reset during a DCLK stop still overflowed the input FIFO. Now a closed DCLK
       gate counts as blocked and the CCLK side clears at once, also in the window of M5.
     - bench ``test=soft_reset_dclk`` (DCLK soft reset held 20 us at 30 Mbaud, ``STICKY[0]``
       clear, still locked, output equal to the model from the next frame start), and the
       infrastructure unit test's ``closed_decoder`` (DCLK stopped 1,400 samples, with the pin
       toggling and with the source stopped)
   * - F9
     - An overflow or soft reset that arrives while the flush controller cannot raise a new
       request, because the last flush is still closing, could be lost.
     - medium
     - None needed. The controller keeps the event pending and starts a new flush once every
       running side has seen the last one end (a stopped side does not hold it back since
       release 4.3, see M5).
     - the unit test's ``closing_window``, and bench ``test=soft_reset_sclk`` (an SCLK soft
       reset while an input flush cannot close with CCLK stopped)
   * - F10
     - Two CCLK registers written on either side of a frame start apply as a mixed set for one
       frame.
     - medium
     - None in the RTL. Each set applies at the next frame start after it lands. Writes that
       must act together are made while the frame synchronizer searches, or checked with
       APPLIED_FRAME, as the interface states among the requests that meet.
     - bench ``test=registers`` (APPLIED_FRAME after writes in mid-frame)
   * - F11
     - An input overflow in the middle of a segment leaves up to 1,536 symbols of the cut frame
       in the pilot buffer, which reach the port without their closing field.
     - medium
     - Every input flush also sets the output discard. Only words already in the output FIFO
       follow the flush, and output resumes at the ``sym_sof`` of the first frame after relock.
     - bench ``test=overflow`` (overflow within the first pilot period of a frame, at most 259
       symbols before the next ``sym_sof``), and the unit test's ``cut_frame``
   * - F12
     - Five register behaviours were open: CLOCK_STATUS[6:4] for a stopped domain, bits 8 and 2
       read apart, STATUS[8] while CCLK is stopped, FRAME_COUNT and APPLIED_FRAME during search,
       and the reset value of SOF_THRESHOLD.
     - low
     - Each is defined in the interface.
     - bench ``test=registers`` (reset values, CLOCK_STATUS[6:4] of stopped domains, STATUS
       through a CCLK stop), ``test=apsk16`` (FRAME_COUNT through a loss of lock),
       ``test=clock_stop`` (bits 8 and 2)
   * - F13
     - Port budgets counted from the clock pins rather than from the mean clock arrival leave
       the port paths short by the insertion delay.
     - low
     - None needed. The plan and the locked limits count port budgets from the mean clock
       arrival at the registers, and sign-off checks them that way.
     - sign-off port budgets
   * - F14
     - The block takes the whole 3% IR-drop limit, while the chip's grid above it drops in
       series.
     - low
     - The block meets 3% on its own grid, fed at its TopMetal1 pins. The chip's share above the
       block is the chip's and is planned by the top-level owner, as the integration notes state.
     - sign-off IR drop of the block
   * - F15
     - The requirements take MODCOD from registers, while FRAME_CONFIG holds only the
       modulation, frame size and pilot mode.
     - low
     - None needed. The synchronizer uses only the modulation part of the MODCOD, since the code
       rate changes nothing that it computes, as the interface states.
     - none
   * - T1
     - The model's test on the ``lock_loss`` case: a header bridged over a missed SOF still
       flagged its SOF symbols KNOWN, FIELD_LAST and REF. The carrier loop took a step from
       noise, and the pilot phase estimator used the noise as a field estimate. 16 checks of
       the test failed, with segment phase errors up to 162 degrees.
     - high
     - Such a header no longer flags KNOWN, FIELD_LAST or REF. The pilot phase estimator
       extrapolates across it with the last segment's phase step and holds the gain, because
       the field that closes the stretch can lie beyond the pilot buffer.
     - the model's test on ``lock_loss`` (all 35 checks pass), the unit tests of the frame
       synchronizer (bridged header) and pilot phase estimator (bridged misses with and without
       pilots), which both fail on the RTL from before the fix, the carrier unit test, which
       fails when the bridged header is flagged as known, and ``test=apsk16``
   * - G1
     - The tracker for frames without pilots was checked only for QPSK at 10 dB. A
       floating-point estimate over 200 normal frames a point slipped almost every frame at each
       modulation's lowest DVB-S2 threshold (QPSK at -2.35 dB, 8PSK at 5.5 dB, 16APSK at 9 dB),
       and a slip spoils the rest of the frame.
     - high
     - Hard decisions are the limit, not the loop gain. The specification states the points
       above which frames without pilots are supported, and that lower carriers need pilots.
     - none in the project's own tests below 10 dB; open
   * - G2
     - In 16APSK the tracker judged the outer ring, which repeats every 30 degrees, while the
       inner ring gave no error, so a tracker 30 or 60 degrees off stayed there (82 of 300
       frames at 9 dB in the reviewer's estimate).
     - high
     - A wrong-lock check sums the cosine and sine of four times each inner-ring angle over
       1,024 data symbols and turns the tracker by 30 degrees when the sums point to a slip. It
       catches 76% of slips a window at 12 dB and 98% at 13 dB, but only 2% at 9 dB.
     - the model's ``apsk_wrong_lock`` case at 13 dB (worst block 1.6 degrees after 2,048
       symbols, 30 degrees without the check), and the pilot phase unit test; below 12 dB open
   * - G3
     - Across a bridged SOF one segment's slope is repeated for up to 2,970 symbols. Estimate
       noise and the carrier loop's later frequency steps then leave 8 to 13 degrees rms at low
       Es/N0, more than 16APSK's outer ring allows, and the model test's 20-degree limit passes it.
     - high
     - Fixed. The decision-directed tracker now runs across the stretch in frames with pilots
       too, on top of the last segment's step, from the last pilot field (whose pop finds no
       estimate waiting) to the next field, in the mode of each frame's modulation. A slope
       filtered over several segments was tried in the model first. It passed the unit test
       (0.010 to 0.045 rad over seeds 1 to 6), but in a model run of the lock_loss case at 20 dB
       over seeds 19 to 24 the bridged segments got worse (9 to 15 degrees rms against 3 to 7),
       because the carrier loop's frequency word moves from segment to segment. With the tracker
       the same run gave 0.1 to 0.2 degrees rms at 20 dB, and 1.6 to 12 degrees at 12 dB against
       8 to 25 with the slope alone.
     - the pilot phase unit test's bridge check: 0.0088 rad rms at its default seed 5 and 0.0079
       to 0.0090 rad over seeds 1 to 6, against 0.105 and 0.017 to 0.105 rad before (seeds 5 and
       6 failed), and the RTL from before differs in 5,806 slots. ``make model-test`` holds the
       lock_loss case's bridged segments to the normal 5-degree limit (worst 0.23 degrees, 7.9
       before). With the field-middle anchoring made after release 4.0 the unit test gives 0.0078 to
       0.0091 rad over seeds 1 to 6 and the lock_loss case 0.25 degrees at worst. Closed.
   * - G4
     - A frame without pilots after a frame with pilots kept the slope of the last pilot
       segment until the next header's descriptor arrived, then dropped it in mid-frame.
     - medium
     - The pop of a header of a frame without pilots clears the phase step.
     - pilot phase unit test (flat phase in every such frame; the RTL before the fix differs in
       19,177 slots)
   * - G5
     - A change of modulation or pilot mode at a bridged SOF left the next frame with the old
       frame's tracker mode, so QPSK decisions were taken on 8PSK symbols, or the tracker stayed
       off after the pilots went off.
     - medium
     - The estimator's writer keeps the bridged frame's own mode at the missed SOF, and the
       reader loads it there.
     - pilot phase unit test (both changes at bridged SOFs, every frame within 0.05 rad against
       0.40 and 0.11 rad before)
   * - G6
     - The frozen outline's 56.0% might leave out the tracker's cells.
     - medium
     - None needed. The tracker was in the netlist from which the outline was measured, and the
       floorplan reports 56.0% on the frozen RTL.
     - the flow's floorplan report and the CI floorplan check
   * - G7
     - The plan gave a wrong reason for the sample and decoder domains' gates and called every
       enable gated, while single-bit enables there keep their multiplexers.
     - low
     - The specification names the gates instantiated in those domains and the single-bit
       registers that keep a multiplexer.
     - none
   * - G8
     - "The core gate opens with scan_en or scan_mode" reads two ways in capture.
     - low
     - Root gates open on ``scan_mode``, the core gate on the OR of ``scan_en`` and
       ``scan_mode``, and every other gate on ``scan_en``, as the specification states.
     - the scan shift simulation
   * - G9
     - Which frame's mode a bridged header's symbols carry was left open.
     - low
     - They carry their own frame's mode (G5).
     - pilot phase unit test
   * - V1
     - A read of STATUS whose setup phase follows a configuration write's access phase
       directly read CONFIG_BUSY as 0. The register file sends its write strobe a cycle after
       the access phase, and the transfer turned dirty only in the cycle after that, while the
       interface specification has the bit at 1 from the write.
     - medium
     - STATUS's busy bit also takes the three write strobes.
     - bench ``test=registers`` (a write and a read back to back, which fails on the RTL
       before the fix)
   * - V2
     - With a verify count of 0 and the reset threshold of 320, 16APSK data reaches the
       threshold away from the SOFs in 3 of 12 seeds of the resets case's generator (17, 20 and
       21 of seeds 11 to 22), so a search after an SCLK soft reset can lock at a false SOF and
       pass a frame of saturated symbols to the port. With the reset verify count of 2 such a
       hit ends in verify. The overflow case, which the ``overflow`` and soft reset runs use,
       was checked the same way. It has such a hit at seeds 4 and 11 of seeds 1 to 12, and at
       4, 11, 14 and 56 of seeds 1 to 64, each in one slot (661, 24,684, 22,329 and 8,964) at
       324 to 328. At its committed seed 17 it stays at 293 or below.
     - medium
     - Open in release 3.0. Release 3.1 checks every SOF found in search or verify against the
       pair structure of the PLS code before it acts on it (specification, frame synchronizer
       unit, section Header check). The false-lock analysis found no false lock at any verify
       count in a million or more search slots at every point but QPSK -2.35 dB, where a verify
       count of 0 still locks falsely (108 in 834,158 search slots) and 1 or more is needed.
     - case generator of ``test=resets``, ``test=overflow`` and the soft reset runs, which stops
       on the overflow case at seed 4 (slot 661). Generated without the check at seeds 4, 11, 14
       and 56, the overflow case passes the ``overflow``, ``soft_reset_sclk`` and
       ``soft_reset_cclk`` runs at the bench's default seed, because their searches lie
       elsewhere in the stream. Over bench seeds 1 to 204 the ``overflow`` run on the case at
       seed 56 failed once, at bench seed 45 ("frame at output symbol 2747 matches no
       transmitted frame"). There the overflow came 2,502 symbols into a frame, and the search
       began just before slot 8,964 and locked there at 324. On the committed case the same run
       passes at bench seeds 13 to 204. The check uses a model run from reset, while a search
       after a break sees the metric a few counts apart (324 against 326 at that slot), and it
       keeps no margin below the threshold. Release 3.1: the ECO's bench runs on these cases,
       made without the screen, which fail on release 3.0's RTL and pass on release 3.1's RTL
       and routed netlist, the frame synchronizer unit test, and the false-lock analysis. At
       the 150 MHz grade's clocks the ``overflow`` run on the case of seed 56 at bench seed 45
       passes on release 3.0 too, since its search falls elsewhere; it fails only at release
       2.0's clocks, so the ECO's run places its break instead.
   * - P1
     - The estimator's lags now run on a gate of their own, open in slots with a pilot product or
       a readout shift. A ring that is stopped for a whole slot must end it in the state that the
       turning ring reached with three zero products.
     - none
     - Holds. The enable changes only at the end of phase 2, and while it is 0 the operand, the
       product and push flags and the readout are all 0 (a proof of both properties at 8 and 16
       lags, which fails on a broken enable). Release 1.1's estimator against release 2.0's
       under random CCLK stops, core gate stalls, resets and FLUSH states matched in every cycle
       and at every slot end, over three seeds of a million cycles at 8 and 16 lags.
     - old-against-new check in ``tests/units/power_equivalence``, the carrier unit test
   * - P2
     - The correlator window shifts once a slot and is read by phase, where it turned by nine
       places in every cycle.
     - none
     - Holds. In phase p the old window equals the new one turned by 9p places, with places 25
       and 26 at zero (a k-induction proof at depth 3, which fails on a misindexed read).
     - old-against-new check in ``tests/units/power_equivalence``, the frame sync unit test
   * - P3
     - The pilot buffer strips hold their read and write enables low while not selected.
     - none
     - Holds. The kit's model acts only with the memory enable high, and with it high the
       enables are those of release 1.1. The Liberty gives an idle edge 0.30 to 0.50 pJ with
       one enable high and none with both low, and the enables' checks apply only with the
       memory enable high.
     - old-against-new check in ``tests/units/power_equivalence``, the bench
   * - P4
     - The locked testbench barely sees the lag gate: with the enable cut to the readout alone,
       or to the readout and the product flag, 10 of the 12 runs passed, and ``psk8_normal`` and
       ``apsk16`` failed with one symbol error each. In the clock-stop run the lag clock passes
       444 edges in about 40,751 cycles, so few stops land in an open lag slot.
     - medium
     - The testbench is locked. The old-against-new check drives the estimator through stops,
       stalls, resets and FLUSH states and fails on both of these enables.
     - old-against-new check in ``tests/units/power_equivalence``
   * - P5
     - The specification said that the locked testbench and the equivalence check show the
       changes bit-exact, but the equivalence check compares the netlist with release 2.0's
       RTL, not with release 1.1's.
     - low
     - The specification now names the old-against-new checks.
     - specification, section Power
   * - P6
     - The lag gate's enable must be stable while its latch is open.
     - none
     - Holds. The gate is the kit's latch gate (precontrol on the rising edge), and both enable
       terms are registers that change after a rising edge. A reset during a high clock phase
       leaves the latch closed, so no short pulse reaches the lags.
     - clock-stop gate check, which judges the lag gate on RTL and the routed netlist
   * - P7
     - Scan through the new gate.
     - none
     - Holds. The lag gate takes ``scan_en`` like every fine gate (G8), and its 936 flops sit on
       the CCLK chains.
     - scan shift simulation, floorplan check
   * - P8
     - Clock tree, domains and restart with a third gate level in CCLK.
     - none
     - Holds. No domain or crossing is added, CCLK's skew and insertion stay within the limits,
       and a CCLK restart still shows its first symbol after 12 cycles.
     - clock tree report, bench ``test=clock_stop``
   * - P9
     - The sign-off power figure is low: it weighs the SRAMs' enable states as if independent,
       and after P3 the strips read 2.3 mW low. A later change could then meet the check's goal
       while missing the real one.
     - medium
     - ``scripts/sram_power.py`` counts each access from its enable's duty, corrects the total
       and holds it to the goal. It also showed the FIFOs 2.8 mW low, in release 1.1 as well.
     - ``make signoff``
   * - P10
     - The specification's clock section named only the core gate below the CCLK root, and this
       document had no rows for release 2.0.
     - low
     - Both updated.
     - specification, section Clocks and modes
   * - P11
     - The frame synchronizer's delay line is a ring of 30 words with a pointer, read into a tap
       register in phase 0, where a 30-stage shift register moved every word at the end of each
       slot. The word at the pointer must be the one that the shift register's last stage held.
     - none
     - Holds. After n slot ends the pointer is n mod 30, and its word was last written at slot
       end n - 30, or is still the reset value, as the last stage of the shift register holds.
       The output register reads the tap only at the slot's end.
     - bench (all 12 runs), frame sync unit test, old-against-new check in
       ``tests/units/power_equivalence``
   * - H1
     - The frame synchronizer unit test never failed a header check: its seven checks all passed,
       the smallest pair metric being 476 against bounds of 337 to 382. RTL mutants that never
       reject, that turn one pair's sign, or that drop the pilot bit passed it.
     - high
     - The unit test gains 20,000 random symbols at 1.2 times the radius under a verify count of
       0 with a restart every 157 slots (40 false SOFs dropped by a failed check or a restart),
       and a header with four PLS pairs inverted whose threshold puts the check's bound exactly
       at its pair metric. The never-reject, one-sign and greater-than mutants now fail it.
     - frame synchronizer unit test of release 3.1
   * - H2
     - The resets run's landing sweep took the first state other than search as the outcome. A
       set landing with the old threshold and the new verify count of 0 used to show lock at
       once, but now shows verify for the 64 slots of the check and lock only after it, so the
       sweep would have accepted it. The case generator's sweep check could not tell either.
     - medium
     - The sweep reads the state on for 100 slots after it leaves search and keeps the highest,
       and the generator requires lock to come more than 126 slots after verify.
     - bench ``test=resets`` and the case generator in release 3.1's copy
   * - H3
     - A frame whose check has lock as its target is marked LOCKED from its first symbol, so
       with a verify count of 0 the carrier loop takes a step from the SOF of every candidate
       that the check then rejects. At QPSK -2.35 dB a candidate comes about every 140 slots,
       which by the carrier loop's equations walks the integrator by about 7e-4 cycle a symbol
       over an acquisition (derived, not simulated).
     - medium
     - Mended in release 4.5: a frame is marked LOCKED only from the end of its passed check.
       The walk was seen at 1 to 3 dB in QPSK normal frames too, about 30 updates before a lock
       moving the word by thousands of units, and lock then began beyond the pilot phase
       estimator's unwrap range.
     - ``make model-test`` (acquisition, normal frames); frame synchronizer unit test
       (``lock_at_start``)
   * - H4
     - The figures hold at the nominal input level only. At 1.5 times the level 16APSK data at
       20 dB passed SOF and check together in 4e-4 of windows (an AWGN stand-in without the
       timing loop), so a search with a verify count of 0 can lock falsely again.
     - medium
     - The interface specification and the analysis record state the level range over which the
       figures hold, and ask for a verify count of 1 or more where the level control is not
       sure.
     - false-lock analysis, section Input level
   * - H5
     - The plan changed only RTL and model. The frame synchronizer document, the interface
       specification (SYNC_CONFIG, STATUS, FRAME_COUNT, APPLIED_FRAME), this table and the
       release notes still described release 3.0.
     - medium
     - All written for release 3.1, each saying what release 3.0 did.
     - this table, the specification and the interface specification
   * - H6
     - The pilot bit turns all 32 pair signs alike, which leaves the magnitude of the sum as it
       is, so the planned XOR with the pilot setting did nothing and would give an equivalent
       mutant.
     - low
     - Dropped. The check needs no setting.
     - frame synchronizer unit test (pilots on and off)
   * - H7
     - Some figures of the plan were stated more firmly than the sample allows: a count of 0 in
       a million windows bounds a rate only below about 3e-6, the rates below that rest on the
       independence of the SOF and pair windows, and the detection at QPSK -2.35 dB ignored the
       64 slots after each candidate in which the search is blind.
     - low
     - The analysis record states the bounds, marks the estimates and gives the search runs'
       true locks with the blind time in them.
     - false-lock analysis

   * - S1
     - The plan ties every spare flop's clock pin low, and the timer lists tied clock pins as
       unclocked registers. A check of unclocked registers would then fail on all 69, and the
       scan stitch, which walks every scan flop's clock back to a port, stops at a tie cell.
     - high
     - The stitch leaves the spare flops out of the chains by name, and the flow's own check
       counts their clock pins apart and fails on any other unclocked pin. The sign-off
       command's timing audit marks the 69 pins tied and reports no register clock pin without
       a clock, so the clock pins stay tied, with no clock power and no change to the trees.
     - flow checks in ``make ci-flow``, and the sign-off constrained check of run 37
   * - S2
     - The spare clock gates' tied test enables fail the flow's and the floorplan check's rule
       that every clock gate's test enable is driven, and the stitch would join them to
       ``scan_en`` through dont_touch tie nets.
     - medium
     - Both checks and the stitch leave spare gates out by name. A gate whose clock pin is tied
       passes no clock in either mode, so its test enable does nothing until a fix uses it.
     - floorplan check and its self-test in CI
   * - S3
     - Release 3.1's ECO needed 610 patch cells and 330 repair cells, mostly ``buf_1`` for
       hold, and a 52-flop fix would draw on 18 of the 23 groups spread over the die. The plan
       gave the set no hold or drive cells and no procedure for a metal-only fix.
     - medium
     - Each group gains two ``dlygate4sd3_1``, two more ``buf_1`` and one ``buf_4``. The
       specification gives the fix size that a group supports (about 25 gates and three flops)
       and the steps and frozen table of a metal-only fix.
     - specification, section Spare cells; not covered by a trial fix
   * - S4
     - Seven of the twenty grid points fell in the strips' halos and would move onto the rows of
       the strips' read registers, on the tightest setup class, and two fell in the 16.6 um of
       rows beside the FIFOs. The distance bound was left open and measured in a straight line.
     - medium
     - The grid's groups keep 30 um off every macro halo. The floorplan check measures the
       distance along x and y, and every point of the free rows lies within 275 um of a group
       (249 um measured).
     - floorplan check in CI
   * - S5
     - The ``scan_mode`` delay cell drove 15 loads over 538 by 321 um, over the kit's fanout
       limit of 8. Both modes hold ``scan_mode`` constant, so no repair and no sign-off check
       sees the net.
     - medium
     - The clock tree stage splits the loads behind each test port's delay cell into buffered
       clusters of at most 8 (8 and 7 for ``scan_mode``) and fails on a test port net over 8.
     - clock tree stage of every build
   * - S6
     - The derivative packs the same current into 14% less area. Scaled from the flow's own
       drop figures, the block's static drop at a 500 um chip strap pitch would nearly use the
       0.2% share that the integration notes give it (estimate).
     - medium
     - The sign-off drop check and the 500 um configuration are run on the derivative's layout,
       and the integration notes give the figures.
     - sign-off ir check of run 37 (0.074%), and the 500 um configuration on the same build (0.099%)
   * - S7
     - The outline's derivation stopped at the scan netlist, left the spare figures open and
       gave 67.5% and 67.6% for one utilization. The routed cells and decoupling fill 84% of
       the free rows, where release 3.1 filled 71%.
     - medium
     - The derivation carries the spares (13,730 um2) to one starting utilization of 67.8% and
       gives the routed layout's share of the free rows.
     - specification, section Floorplan; room report of the derivative
   * - S8
     - The integration notes still gave release 3.1's outline, decoupling and tables.
     - medium
     - The notes and their generated tables are written again from the derivative's hand-off
       views and sign-off run.
     - ``make handoff``, ``make port-timing`` and the reset slack table of run 37
   * - S9
     - The specification gave 750 pF of decoupling in one section and 1 nF in another.
     - low
     - The power section refers to the floorplan's figure.
     - specification
   * - S10
     - A chip source at the stated 45% duty cycle leaves about 42% at the fine gates, since the
       trees take up to 0.21 ns off their high phase at the slow corner.
     - low
     - Not fixed in the design. The timed simulation measures the derivative's loss, and the
       integration notes give the source duty cycle that keeps 45% at the gates.
     - ``make timed-sim`` on the derivative
   * - S11
     - The south row kept 30 um gaps that no wire needs, while the south-west corner must hold
       the register bus, clock and reset control, the clock chains, the root gates, the port
       buffers and the PCLK spare group.
     - low
     - The south strips stand 10 um apart, which gives the corner 40 um more, and the south pins
       move 42.72 um west instead of 82.56 um.
     - floorplan check in CI
   * - S12
     - The FIFOs' read data bits whose pins face a north strip are registered 64 to 180 um from
       their pins, not at them as the memories section said.
     - low
     - The specification says so. Their setup at the grade is +0.57 ns or more.
     - sign-off setup of run 37
   * - S13
     - The specification's strap counts and the FIFO straps' distances did not match the grid
       that is built.
     - low
     - Corrected to 22 VDD and 21 VSS straps on the pitch with five short straps over row
       islands, and straps 29 and 104 um into each FIFO.
     - sign-off grid check, and the floorplan check's vias on every macro supply stripe
   * - S14
     - The specification did not say that 67.8% replaces the requirements' 56%, nor what the
       spare cells are for, since every cell is to serve the function.
     - low
     - The floorplan section gives the reason for the utilization, and the spare section says
       what the spares are for and that the size figures count them apart.
     - specification
   * - M1
     - A read whose setup phase ends while the register file is in reset waits with
       ``apb_pready`` at 0, then completes at the third ``pclk`` edge after ``rst_n`` rises with
       ``apb_prdata`` at 0, because the read data loads only at the end of a setup phase. The
       master takes a value that no register held. A copy of the port test that reads
       FREQ_AVERAGE (reset value 0x10) instead of writing got 0x00000000 with ``rst_n`` rising 0,
       1 and 8 edges into the transfer. The interface states the behaviour, but a transfer that
       the block holds through its reset should return the register.
     - medium
     - Open. The read data flops are held in reset up to the second edge, so they can load the
       register no earlier than that edge, one cycle after the transfer has completed, and a
       further cycle of ``apb_pready`` at 0 would be a wait state, which the interface rules out
       from the second edge on. The interface and the integration notes tell the master to
       repeat such a read.
     - none. The port test covers writes in reset only.
   * - M2
     - ``apb_pready`` is the PCLK reset synchronizer's output, so it falls as soon as ``rst_n``
       asserts, at any point of a ``pclk`` cycle. A master that is not reset by the same
       ``rst_n`` samples it as an asynchronous input during an access in flight.
     - low
     - None in the design. The chip has one reset, and the integration notes say that the APB
       master must be reset with ``rst_n`` or make no access while it may be asserted.
     - none
   * - M3
     - Spectral inversion of a Q sample of -128.
     - none
     - Holds. The RTL and the model both give +127, every other value is negated exactly, and the
       comparison sits behind the pin register on the SCLK capture path.
     - port unit test ``tb_sample_capture`` (all 256 Q values), which fails on release 4.0
   * - M4
     - Races of the flush with a closed gate. With both sides of one FIFO stopped the clear
       request rises one PCLK cycle after the block request, and the stop bit may clear at that
       same edge. The block then leads the restart by 20 ns less the 5 ns crossing bound, more
       than one period of the slowest side (SCLK, 11.1 ns), so the side's ungated synchronizer
       holds the block no later than the stop release, and the side is blocked from its first
       gated edge. A clear seen together with the block waits for the registered block
       acknowledge. If a stop is set again while CLOCK_STATUS still shows the last closing, the
       running side counts as blocked, but it sees the block 2 or 3 of its cycles after the
       request, long before the other side's cleared pointer. A chip reset during a flush resets
       the controller and both sides, and a soft reset together with a stop holds the flush in
       its clear step as before.
     - none
     - Holds (derived from the RTL and the crossing bound).
     - infrastructure unit test ``closed_decoder`` and ``stop_and_reset``; ``restop`` sets a
       stop again in the access after a restart, and ``restop_random`` stops domains at random,
       both sides of one FIFO among them, with no check that a flush was running then.
   * - M5
     - A side that is stopped again within a few of its cycles after a flush ends keeps its block
       and clear acknowledges at 1 on its gated clock. The flush controller starts no new flush
       until all four acknowledges have fallen, so a CCLK or DCLK soft reset during that DCLK stop
       waits for the restart, the CCLK side does not clear at once, and the core stalls until the
       input FIFO overflows and the frame synchronizer searches, as before the mend.
     - low
     - Mended in release 4.3. Each flush toggles a generation bit, each side returns the
       generation of its last block and last clear, and only the current generation counts. A
       new flush starts once every running side has dropped its block acknowledge, a stopped
       side not holding it back, while ``CLOCK_STATUS[10:9]`` stays 1 until that side restarts.
     - infrastructure unit test ``restop`` (six trials over both FIFOs, all failing on release
       4.2) and ``restop_random``
   * - M6
     - The fine correction now enters the loop at a sixteenth, where the plan has the estimate
       correct the frequency word. Pull-in grows from 1 estimate to 15 at 1e-3 cycle per symbol
       and to 29 at 3e-3 (carrier loop document, block model at 20 dB), each estimate about
       28,000 symbols, so 1e-3 costs about 420,000 symbols (9 ms at 45 Mbaud) of wrong frames
       while STATUS reports lock, and the same again after every CCLK soft reset, which clears the
       integrator.
       Beyond the correction's limit of 32,767 units each estimate moves the word by only 2,048.
       A recurrence of the loop's integral path and the clipped correction, which gives 18, 27
       and 33 estimates where the document measured 15, 23 and 29, needs about 66 from 0.01 and
       147 from 0.05 cycle per symbol, against 5 and 22 with the whole correction (1.8 and 4.1
       million symbols, 41 and 92 ms at 45 Mbaud, derived and not simulated).
     - medium
     - Open. The gain could be scheduled, the whole correction while it lies well beyond the
       estimate's jitter or is saturated and a sixteenth once the loop has settled. The interface
       should give the acquisition time against the offset either way.
     - carrier unit test (pull-in from 1e-3 over 16 frames), and the table in the carrier loop
       document
   * - M7
     - The model test's check of the mean frequency error after the fine corrections is now a
       listed miss in both cases that reach two corrections (psk8_normal -1.35e-4 and
       fine_frequency -1.65e-4 against 5.3e-5), and no other case gets two. No check of the model
       now holds the fine estimator to the true frequency, so a scale error of the estimator that
       the model shares with the RTL would pass. The low-noise checks at 11 and 8 dB judge symbol
       errors, which such an error leaves alone, since it only changes the loop's gain of 1/16.
     - medium
     - Mended in the model test. The carrier loop and the fine estimator alone run at 20 dB
       with 2 fields an estimate to 96 estimates, and the frequency word averaged after the
       64th must lie within 5.3e-5 of the offset at +2e-4, -2e-4 and +1e-3. At +1e-3 the
       estimates against the residual offset must give a gain within a factor of sqrt(2) of 1,
       and the residual must fall below 1/e of the offset within a factor of sqrt(2) of 16
       estimates. A scale error smaller than sqrt(2) in the estimator or the correction only
       changes the pull-in and is not caught.
     - ``make model-test``, settled checks (settled errors 8.3e-6, -5.7e-6 and -3.5e-5, gain
       1.00, pull-in 15 estimates). Runs with the correction at 2x and 0.5x, the estimate
       doubled and the word read at twice its unit are required to fail, and do.
   * - M8
     - At the reset CARRIER_GAIN shifts (6 and 10) the loop still leaves more than half a cycle
       between neighbouring fields at low Es/N0, 2 of 1,714 steps at 5 dB with the largest at 0.54
       cycle (carrier loop document), and each such step turns a whole segment of up to 1,440 data
       symbols. The sixteenth removes the estimator's share only, since below about 8 dB the
       proportional path gives most of the error. QPSK is supported from -2.35 dB and 8PSK from
       5.5 dB. With both shifts at 15 no step passed 0.33 cycle at -2.35 dB.
     - medium
     - Mended in the RTL and the model. The reset values are held by the register file's reset
       check, so the proportional path now takes a further sixteenth at every shift,
       ``P = (D << 12) >> (kp + 4)``, which leaves the integral path and the pull-in as they
       were. Bridged headers were the other cause below 8 dB: the lock state counted an SOF as
       missed under the whole threshold, and the frame's header phase then came from the last
       step and the tracker. In lock the SOF at the expected slot now counts from three
       quarters of the threshold. With pilots every frame keeps the noise's error rate from
       4 dB in QPSK, 5.5 dB in 8PSK and 7 dB in 16APSK, the lowest tried (reference model, 16
       runs of 24 frames a point), against 8, 9 and 10 dB before. QPSK below 4 dB is still not served (interface,
       Operating range).
     - model test ``operating_points`` (QPSK 4 dB, 8PSK 5.5 dB and 16APSK 8.97 dB, which fails
       with the loop and lock rule as before), bench case ``faded_sofs`` in the overflow run
   * - M9
     - Arithmetic and latency of the field-middle anchoring. The spans are 1,440 + 77 + 18 =
       1,535 from a header to the first pilot field, 1,476 between pilot fields and at most
       1,471 from a pilot field to a header. No span is below 121, that of a single data slot
       before a header. The step
       is then at most 2^25 / 121, about 277,000, and 77.5 steps stay below 2^25, so neither the
       shift-and-add nor the 26-bit accumulator overflows, and the accumulator holds one turn
       anyway. For an odd step the 77.5 steps round up and the 18.5 steps down by half an LSB,
       the same in RTL and model. A data count saturates at 2,047, which only a bridged stretch reaches, and that
       stretch keeps the last step. The interpolator needs the next field's step at the first
       data symbol after a field, as before, so the descriptor schedule and the 1,476-symbol
       span of R1 stay. The gain still steps from the field's end over N + 1, at most 77.5
       symbols off its middle, which moves the gain by a negligible amount.
     - none
     - Holds.
     - pilot phase unit test (94,988 slots at +2e-5 and -2e-5, first steps of both signs after
       both kinds of field), the model's ``segment_ends`` check (0.06 degrees at worst against
       5.5 before), bench ``test=overflow`` and ``test=soft_reset_sclk``
   * - M10
     - The carrier loop document gives the pilot phase unwrap range as half a cycle in 1,476
       symbols (5,680 units). The estimates of a header and of the first pilot field after it lie
       1,535 symbols apart, so the range there is 0.5 / 1,535 cycle per symbol, 5,465 units, about
       4% less. The change did not make this, but its reasoning rests on the figure.
     - low
     - The carrier loop document gives 5,465 units.
     - none
   * - M11
     - The mends add logic to CCLK paths that have not been synthesized: the three-term divisor
       sum in front of the pilot phase divider, and the shifts, adds and multiplexer of the
       interpolator's increment register. The slack of these paths is unmeasured.
     - low
     - None needed. The layout of run 40 meets setup with +0.647 ns at the slow corner (sign-off,
       CCLK at 6.667 ns), against +0.578 ns in release 4.0.
     - sign-off setup at both corners (run 40)
   * - N1
     - The change came without its documents: the carrier loop and frame synchronizer documents,
       the interface (frame synchronization, carrier acquisition, operating range, CARRIER_GAIN
       and SOF_THRESHOLD rows, whose supported values 0x0C0A and 0x0F0F had been measured with
       the old gain), the design review and the pending list still described release 4.1.
     - high
     - Every figure was measured again on the new model and the documents state it; the
       register row keeps only the reset value of CARRIER_GAIN, and M8 and the pending list
       say what is served.
     - document review; the scripts named in each section
   * - N2
     - No test caught the lock state's new bound. Four RTL mutants (``kept`` read as ``hit``,
       ``>=`` as ``>``, and the bound cut by an eighth or by a half) passed the frame
       synchronizer's unit test, every bench case's expected output was the same with the
       whole threshold, and the model check passed with the bound reverted.
     - medium
     - The bench case ``faded_sofs`` puts two SOFs just below the bound and one between bound
       and threshold, and the overflow run compares it bit for bit. The unit test takes locked
       SOFs at the bound, below it and one in verify between bound and threshold.
     - bench ``test=overflow``; frame synchronizer unit test
   * - N3
     - The model check ``operating_points`` ran on seeds the change was judged on, with 10 to 12
       frames presented, and its one reverted variant reverted both halves, so reverting the
       bound alone passed it. 8PSK at 5.5 dB with the bound reverted had bad frames in 9 of 16
       runs on seeds 300 to 315.
     - medium
     - The check runs on seeds 300 and 301 with 24 frames, and each half reverted alone must
       fail.
     - ``make model-test``, ``operating_points``
   * - N4
     - QPSK with pilots was served from 4 dB only. At 3 dB 3 runs of 16 on seeds 100 to 115 and 1
       of 16 on seeds 300 to 315 turned by up to 178 degrees.
     - medium
     - Two causes were traced: an advance of over half a cycle between pilot fields that the
       estimator takes the short way round, and slips of the symbol timing loop at the reset
       TIMING_GAIN. A predicted unwrap was stopped by U1 and U2. Release 4.4 answers both with
       the pilot frequency term and lower timing loop gains (W and X rows), and serves QPSK with
       pilots from 0.5 dB on seeds 100 to 115. The interface's Operating range gives both seed
       sets.
     - ``scripts/operating_range.py``, ``make model-test`` (QPSK at 1 dB, and the variants
       without the pilot term and with release 4.3's timing gains)
   * - N5
     - Without pilots, 8PSK at 9 dB and 16APSK at 12 dB each had one bad run of 16 on seeds 300
       to 315 (turns of 49 and 32 degrees), though none on the script's own seeds.
     - low
     - The interface gives both seed sets and the points that pass on both (design review G1
       covers the tracker's slips).
     - ``scripts/operating_range.py --first-seed 300``
   * - N6
     - The lower bound keeps random symbols as an SOF more often. Data windows reach three
       quarters of the threshold in 4e-4 to 8e-4 of windows at 20 dB, 8.4e-3 in 8PSK at 5.5 dB
       and 1.3e-2 in QPSK at 4 dB, and up to 5.8e-2 at 1.2 times the level, where the whole
       threshold gave at most 6.7e-6 at 20 dB. A frame whose SOF is lost with the framing right
       then takes a false header phase. The bound misses fewer true SOFs: 5.2% against 16.4% in
       QPSK at 4 dB, 3.6% against 11.3% in 8PSK at 5.5 dB, 1.9% against 3.9% in 16APSK at 8.97
       dB.
     - low
     - Kept. A DVB-S2 carrier never drops an SOF with its framing intact, and a dummy PLFRAME
       still gives exactly three wrong frames. The interface gives the rates.
     - ``scripts/dummy_frame_effect.py``
   * - N7
     - No test reached the fifth bit of the carrier loop's shift. With a 4-bit shift kp + 4
       wraps for kp of 12 and more, and the unit test ran kp of 0 to 4 only.
     - low
     - The carrier unit test runs kp 12 and kp 15. The reviewer's simpler form (the 4-bit
       shifter and the term shifted by 4 when it loads) gives the same values and was not
       taken, since the layout was built and signed off.
     - carrier unit test
   * - N8
     - The new adder and shifter stage of the loop filter and the subtract before the lock
       bound's compare had not been synthesized.
     - low
     - None needed. Run 44 meets setup with +0.648 ns at the slow corner, against +0.647 ns in
       release 4.1.
     - sign-off setup (run 44)
   * - N9
     - Comments: the model check's block split the fine-noise comment from its constants, the
       frame synchronizer's comment told the change's history, and the check named a point the
       interface did not state.
     - low
     - Rewritten.
     - none
   * - N10
     - The bound ``threshold - threshold[15:2]`` in 16 bits never underflows and equals the
       model's for every threshold. For thresholds up to 3 it equals the threshold, and from
       1,550 on the metric (at most 1,162) never reaches it. ``kept`` and ``hit`` take the same
       threshold at the same edge.
     - none
     - Holds.
     - frame synchronizer unit test
   * - N11
     - Loop stability: the error follows e(n+1) = (1 - Ki - Kp) e(n) + Kp e(n-1), stable for
       Ki + 2 Kp < 2. Every setting now meets it (worst 0.97), where kp of 0 with ki of 0 or 1
       did not before. Pull-in moved by less than one estimate.
     - none
     - Holds.
     - ``scripts/carrier_acquisition.py``
   * - N12
     - The proportional term stays below 2^29, and the carrier unit test's saturated stimulus
       still reaches every saturation with both signs.
     - none
     - Holds.
     - carrier unit test
   * - N13
     - A lost carrier or a lock on data is kept longer by at most a factor of about 1.06.
     - none
     - Holds.
     - none
   * - N14
     - The change's test claims (model test, carrier and frame synchronizer unit tests, bench
       runs) were repeated and hold.
     - none
     - Holds.
     - none
   * - Q1
     - ``restop`` could pass without reaching the state it is for. At SCLK 24 ns, CCLK 7.4 ns,
       DCLK 20 ns and PCLK 7 ns the DCLK gate never opened in the two PCLK cycles between the
       writes, the first flush was still in its clear step, and the case counted a level that
       flush had left set as the running side's clear.
     - low
     - Each trial now checks that the last flush has ended with the stopped side's block
       acknowledge at 1 behind its closed gate, and counts the running side's clear pulses.
       At the nominal clocks every trial reaches that state, on release 4.2's RTL too.
     - ``restop``
   * - Q2
     - No check fails when the controller counts a block on the acknowledge level alone. A
       stale block acknowledge matters only when a flush starts at the PCLK edge of the restart
       write, and the side then sees the block long before the other side's cleared pointer.
     - low
     - Kept. The block generation guards that same-edge case, and no test reaches it. Listed.
     - none
   * - Q3
     - ``restop_random`` stopped SCLK while samples flowed, which the front end's standby rule
       forbids, and checked no data during its random phase.
     - low
     - The front end is held in standby while SCLK's stop bit or gate is set, and the flush
       integrity monitor checks every FIFO read and port load in every run.
     - ``restop_random``, integrity monitor (fails with a stopped side counted as cleared)
   * - Q4
     - ``held_word`` failed at other seeds and clock ratios, on release 4.2's RTL as well,
       because it armed its frame start check after the first frame start had passed.
       ``closing_window`` fails at PCLK 7 ns with SCLK 24 ns, where its overflow wait is
       shorter than the time to fill the FIFO.
     - low
     - ``held_word`` arms the check while DCLK is held in reset. ``closing_window`` runs at
       the nominal clocks only, and that ratio is listed as unrun.
     - ``held_word`` (seeds 1 to 9)
   * - Q5
     - A new flush may now toggle the generation one PCLK cycle after the last clear request
       fell, when the side that holds it back is stopped. If a restarting side saw the new
       generation before the clear's fall it could clear early and then read in the block's
       gap. Two synchronizers on one clock keep the order of inputs that change further apart
       than the crossing bound, so this needs the PCLK period above 5 ns. Design review M4's
       margin argument has the same basis.
     - low
     - None needed. At the specified 50 MHz the margin is 15 ns.
     - none (reasoned; the unit test's 7 ns PCLK runs are outside the specification)
   * - Q6
     - The infrastructure document said that a generation register changes only while its
       acknowledge is 1, and the crossing reason said the same of the controllers'
       generation, which toggles as the block request rises from 0.
     - low
     - Both texts now say that a block generation changes at an edge where the block
       acknowledge is or becomes 1, and that no mixed reading counts as a block of the current
       flush.
     - none
   * - Q7
     - The global route stage matched two messages that only the layout tool prints.
     - low
     - The match moved into the layout tool's hook file, and the stage falls back to refusing
       any overflow without it.
     - none
   * - U1
     - With the predicted advance, pull-in with pilots from an offset above about 3e-4 cycle a
       symbol never came right. At lock the mean is 0 while the loop leaves more than half a
       cycle between fields (1.476 cycles at 1e-3), so the mean learns the aliased step, and
       with the prediction held at half a cycle the alias stays inside the unwrap window as the
       loop pulls in (``scripts/carrier_acquisition.py --pilots on``, QPSK 1/2 at 20 dB, seed
       60: never right at 4e-4, 5e-4 and 1e-3, where the release's estimator needs 5 and 14
       estimates at 5e-4 and 1e-3). A prediction held to 3/8 cycle came right only after 22
       and 30 estimates.
     - high
     - The change was not taken. A predicted unwrap would need a breaker from an unambiguous
       measure, such as the fine estimate, which is a change of the plan.
     - none in the release; ``scripts/carrier_acquisition.py`` is run by hand, not by the
       model test
   * - U2
     - With the predicted advance, a dummy PLFRAME left the mean aliased for good. The bridged
       frames' false pilot fields entered the mean, which wandered to an advance of -0.13
       cycle, and after the relock a true advance of +0.385 to +0.445 cycle was taken as
       -0.615 (``scripts/dummy_frame_effect.py``, 8PSK normal frames with pilots, verify count
       0, dummy before frame 6, seed 51: 12 wrong frames to the end of the run, against 3).
     - high
     - The change was not taken.
     - ``scripts/dummy_frame_effect.py``, run by hand
   * - U3
     - The documents written for the change said what its model did not do (carrier
       acquisition, the dummy PLFRAME's three wrong frames, retune after a CCLK soft reset).
     - medium
     - None needed, since the change and its documents were not taken.
     - none
   * - U4
     - With the predicted advance at verify count 0, false SOF hits in search pulled the mean
       towards zero (10 hits 500 symbols apart took it from 0.227 to 0.100 cycle a span).
     - low
     - None needed, since the change was not taken.
     - none
   * - U5
     - The change's unit test did not reach two of its new branches (a late segment under the
       count limit, the negative bound of the prediction).
     - low
     - None needed, since the change was not taken.
     - none
   * - U6
     - The change's RTL matched its model bit for bit, and its widths, overflow and reset were
       sound.
     - none
     - Holds for the change, which was not taken.
     - none
   * - U7
     - At verify count 1 or more the mean held through lock loss, search and relock; frames
       without pilots, mixed frame lengths and bridged misses kept out of it (reasoned).
     - none
     - Holds for the change, which was not taken.
     - none
   * - W1
     - The first form failed its own model test (``make model-test``: 384 passed, 22 failed).
       The qpsk and apsk16 cases presented no complete frame (W4), lock_loss frames 1 to 3 and 6
       to 8 turned by 39 to 112 degrees (W3), faded_sofs frame 1's MER was 15.2 dB against 16.0,
       and N3's guard of the lock bound passed.
     - high
     - The model test and the unit tests were brought to the final form. ``make model-test`` now
       ends with 414 passed, 0 failed and 8 listed misses. These are lock_loss frames 1 and 2,
       whose removed SOFs left data at half the threshold, faded_sofs frame 1's MER (15.2 dB
       against 16.0), and the two operating variants of the lock bound and of the half-threshold
       bound, which change no frame at the model test's points and seeds.
     - ``make model-test``
   * - W2
     - With the pilot frequency term a dummy PLFRAME gave 3 to 15 wrong frames in QPSK short
       frames with pilots and 3 to 12 in 8PSK normal frames with pilots, at verify count 0, and
       the output never came right (``scripts/dummy_frame_effect.py``). The bridged frames'
       false fields drove the term to its bound of 4.88e-4 cycle a symbol and the integral made
       up for it, so the relock after the term's clear started 3.33e-4 off, past the unwrap
       range of 3.26e-4 over a header span.
     - high
     - Mended by the bound of 2^20, the freeze in bridged frames and the transfer into the
       integrator. The script gives exactly three wrong frames in every run again (X4).
     - ``scripts/dummy_frame_effect.py``
   * - W3
     - The first form marked the SOF of every bridged pilot frame known. The lock_loss case,
       whose SOFs are removed with the framing intact, then took header phases and pilot steps
       from data, and the frames around them turned by up to 112 degrees. The specification said
       that a bridged SOF never carries KNOWN.
     - high
     - Taken in part. A bridged pilot SOF is known only when its metric reached half the
       threshold, since without that rule 8PSK at 5.5 dB had a bad run on seeds 100 to 115.
       Lock_loss frames 1 and 2 are listed misses (W1).
     - frame synchronizer unit test (four variants), ``make model-test``
   * - W4
     - At the first form's timing gains (a quarter and a sixteenth) the loop had not settled by
       the first SOF, 120 symbols in, so lock came a frame later. The qpsk and apsk16 cases then
       presented no complete frame, and their vectors shrank from 8,595 and 4,437 symbols to
       225.
     - medium
     - Mended with the integral at times 512, an eighth of release 4.3's gain rather than a
       sixteenth. The first SOF is found again, and both cases present their frames (X13).
     - bench ``test=qpsk`` and ``test=apsk16``
   * - W5
     - The first form's bound of 2^21 (4.88e-4) lay outside the unwrap range of the term's own
       steps (3.39e-4 between pilot fields, 3.26e-4 from a header), so the term could hold an
       alias. Pull-in at 20 dB slowed from 5 to 11 estimates at 5e-4, from 10 to 15 at 7e-4 and
       from 5 to 12 at -5e-4 (``scripts/carrier_acquisition.py --pilots on``).
     - high
     - The term is bound at 2^20 (2.4e-4). X6 and the interface's Carrier acquisition table give
       the pull-in.
     - carrier unit test (variant ``pilot_limit``), ``scripts/carrier_acquisition.py``
   * - W6
     - The term took up the whole offset and the integral almost none, so its clear at every
       loss of lock threw away the loop's frequency. At 4e-4 with the reset verify count, a
       dummy before frame 40 left 26 wrong frames, still wrong at the run's end, against 12 in
       release 4.3.
     - high
     - The transfer moves the term into the integrator, which keeps the offset through a relock.
       A relock after a dummy at 4e-4 gives 3 wrong frames (X5).
     - carrier unit test (variants ``transfer_limit`` and ``transfer_never``)
   * - W7
     - Confirming in verify from three quarters of the threshold passes QPSK data 6 to 14 times
       as often a confirmation. Near -2.35 dB a verify count of 1 lets through 1.9e-7 false
       locks a search slot against 2.9e-8, and the reset count of 2 lets through 2.1e-10 against
       5.1e-12. Lock comes about three times sooner there (49 frames against 154 at the reset
       count).
     - medium
     - Kept. The interface gives the rates (Frame synchronization).
     - ``scripts/sof_bound.py``, frame synchronizer unit test (variant ``verify_hit``)
   * - W8
     - The frame synchronizer unit test failed on the first form (a false SOF at symbol 17,148
       kept past its header check), since its model check holds that a header where no frame was
       sent carries no KNOWN symbol. CI does not run the unit tests of the four loops, so only
       ``make unit-tests`` shows such a failure.
     - high
     - The unit tests were revised. The carrier test's ``pilot_steps`` run has guards and seven
       variants that must fail, the pilot phase test has strobe cases and three variants, and
       the frame synchronizer test has four variants.
     - carrier, pilot phase and frame synchronizer unit tests
   * - W9
     - No test reached most of the new logic. The carrier unit testbench left ``pp_step`` and
       ``pp_step_strobe`` unconnected, and no bench case drove the term to a bound, dropped a
       late estimate or one at a saturated count, or confirmed in verify between the bound and
       the threshold.
     - medium
     - As W8. X16 gives what the bench cases reach.
     - carrier, pilot phase and frame synchronizer unit tests
   * - W10
     - The case generator turned off ``false_sofs`` for overflow_4, whose data no longer reach
       the threshold away from the SOFs at the lower timing gains, so the case no longer runs a
       search into such a slot.
     - low
     - Open. At the final gains overflow_4's data reach at most 295, so it runs as a plain
       overflow case. Its stimulus is locked, so no new seed could be given.
     - bench ``test=soft_reset_cclk``
   * - W11
     - The RTL of the first form matched its model on every bench case (the 12 runs all ended
       "BENCH PASS"), though the cases reach neither the bound nor the strobe's suppressing
       conditions (W9).
     - none
     - Holds.
     - every bench run
   * - W12
     - Read line by line, the RTL follows the model in the step strobe's timing from the pilot
       phase estimator to the carrier filter, in the widths and signed compares of the pilot sum
       and the frequency sum, in the clear from the registered lock flag and in the widths of
       the timing filter's shifted errors and sums.
     - none
     - Holds.
     - carrier, pilot phase and timing loop unit tests
   * - W13
     - The term and the integral integrate the same residual, so their difference wanders. At
       zero offset and 3 dB (QPSK short frames with pilots) the term reached its bound with the
       integral at +3.9e-4 to +5.0e-4, and a loss of lock there would leave the loop past the
       unwrap range.
     - high
     - Open in part. At low Es/N0 the transfer's gate seldom opens (6 of 44 fine estimates at 1
       dB), so the term and the integral still wander against each other between transfers, and
       a loss of lock from the worst split starts up to about 4.3e-4 off on the second form and
       3.5e-4 on the final one (X7, X12, Y5). Listed among the release notes' known
       limitations.
     - none
   * - W14
     - The interface states no sample clock offset range. The runs use 40 ppm, and single runs
       at 300 and 1,000 ppm (QPSK short frames with pilots, 3 dB, seed 100) kept every frame
       right.
     - low
     - Open.
     - none
   * - W15
     - The first form served QPSK short frames with pilots from 1 dB on seeds 300 to 315 (no bad
       frame at 1 and 2 dB, 5 in 1 of 16 runs at 0 dB). These runs lock once and see no dummy,
       so they show neither W2 nor W6 nor W13.
     - none
     - Holds.
     - ``scripts/operating_range.py --first-seed 300``
   * - W16
     - The first form came without its documents. The specification and the interface gave
       release 4.3's bridged SOF, verify rule, acquisition table and operating range, the timing
       loop document gave the old gains, and the carrier loop document did not describe the
       pilot term.
     - medium
     - The documents were written for the final form.
     - none
   * - W17
     - The model test's settled check runs the carrier loop and the fine estimator without the
       pilot phase estimator, so ``pp_step`` stays 0 there. Release 4.3's model gave the same
       settled figures and passed its own test (417 passed, 2 listed misses).
     - low
     - Open. No frequency check of the model test reaches the pilot term.
     - none
   * - W18
     - The first form cleared the term only at loss of lock. Pilots switched off in lock left it
       frozen and hidden from the integral until pilots came back.
     - low
     - Open. The term now clears when pilots go off, a step of the word of up to 2.4e-4 that the
       tracker of frames without pilots follows. No run switches pilots in lock.
     - carrier unit test (variant ``pilot_pilots_off``)
   * - W19
     - With the lock bound reverted the model test's operating points had no bad frame on the
       first form, so N3's guard passed.
     - none
     - The lock bound's variant is a listed miss of the model test (W1).
     - ``make model-test``
   * - W20
     - A leak of the term into the integral does not mend W13. With 1/256 or 1/16 of the term
       leaked at each step, QPSK short frames at 20 dB never came right from 5e-4, -5e-4 or 1e-3
       within 130 frames, because a held alias moves into the integral faster than the fine
       corrections remove it (as in U1).
     - high
     - Taken as the reason for the gate on a small fine estimate, which moves the term without
       stepping the word, rather than a leak or a switch.
     - ``scripts/carrier_acquisition.py --pilots on``
   * - W21
     - Inside the unwrap range the term is a first-order frequency loop with a pole of 3/4 a
       field, far faster than the delay-and-multiply and fine paths. The step that each update
       puts in a span bends the interpolated phase by at most about 1.4 degrees at a residual of
       3e-4.
     - none
     - Holds.
     - none
   * - W22
     - A gate that enabled the term only after a fine estimate below 2,800 and held it at 0
       otherwise gave release 4.3's pull-in and three wrong frames a dummy. QPSK with pilots on
       seeds 300 to 315 then had 26 bad frames in 7 of 16 runs at 1 dB, because every switch-off
       steps the word by the term's value.
     - high
     - As W20.
     - ``scripts/operating_range.py``, ``scripts/dummy_frame_effect.py``
   * - X1
     - The second form's model test stopped in operating_points on a variant of the first form's
       verify bound, after 14 of the first form's listed misses had passed, so the settled and
       segment_ends blocks never ran.
     - high
     - Mended as W1.
     - ``make model-test``
   * - X2
     - The carrier unit test stopped at once, because two of its variants edited lines of the
       first form. Without them it passed with every one of 66,960 slots equal to the model.
     - high
     - Mended as W8.
     - carrier unit test
   * - X3
     - Variants without the bridged freeze, without the transfer and without the pilots-off
       clear passed the carrier unit test, whose vectors had no strobe in a bridged frame.
     - medium
     - Mended as W9. The carrier test's seven variants include all three.
     - carrier unit test
   * - X4
     - The dummy PLFRAME script gave exactly three wrong frames in every run of all ten
       configurations.
     - none
     - Holds.
     - ``scripts/dummy_frame_effect.py``
   * - X5
     - A relock after a dummy at 4e-4 with the reset verify count gave 3 wrong frames (frames 40
       to 42), and at 3 dB with a dummy before frame 30 (2e-4, seed 102) also 3, where release
       4.3 gave 12 and 25.
     - none
     - Holds.
     - none
   * - X6
     - Pull-in at 20 dB took 0 estimates up to 4e-4 either way, 7 at 5e-4 (5 in release 4.3), 11
       at 7e-4, 14 at 1e-3, 22 at 2e-3, 38 at 5e-3 and about 60 at 1e-2, the same as release 4.3
       or one estimate faster from 2e-3 up. 2e-2 was not run.
     - low
     - Holds.
     - ``scripts/carrier_acquisition.py --pilots on``
   * - X7
     - At zero offset the transfer's gate opened at 6 of 44 fine estimates at 1 dB and 14 of 44
       at 3 dB. Between transfers the word less the term, which a clear at loss of lock leaves,
       reached -3.64e-4 at 1 dB and +4.30e-4 at 3 dB, past the unwrap range, though no frame was
       wrong.
     - medium
     - Open in part, as W13.
     - none
   * - X8
     - A transfer leaves the word unchanged, so a noisy fine estimate that opens the gate moves
       at most 2^20 of a held alias into the integral, which the fine corrections then remove.
     - low
     - Holds.
     - carrier unit test (variant ``transfer_limit``)
   * - X9
     - The clear when pilots go off steps the word by up to 2.44e-4 and leaves nothing in the
       integral.
     - low
     - Open, as W18.
     - carrier unit test (variant ``pilot_pilots_off``)
   * - X10
     - The bridged freeze cannot stick. It ends at the next known SOF, at loss of lock or with
       pilots off, and the miss limit ends a run of misses. The steps of a frame started at a
       dummy's SOF are taken, and the bound keeps their effect to the three wrong frames (X4,
       X5).
     - none
     - Holds.
     - ``scripts/dummy_frame_effect.py``
   * - X11
     - Read line by line, the RTL follows the model. The term loads after the lock flags and the
       strobe as in the model, the 31-bit pilot sum clamps signed at 2^20, the 35-bit frequency
       sum cannot overflow, the transfer saturates the integrator to 32 bits after the word is
       formed, and the gate's compare equals the model's for every 16-bit estimate, -32,768
       included.
     - none
     - Holds.
     - carrier unit test (every slot equal to the model)
   * - X12
     - A fresh acquisition at 3 dB (seed 60) from the worst split of X7 stood in for a relock
       from it and gave 13 wrong frames from +4.3e-4 and 41 from -4.3e-4, against 3 after a
       dummy. How often a loss meets such a split was not measured.
     - medium
     - Open in part, as W13.
     - none
   * - X13
     - The qpsk and apsk16 vectors are again 8,595 and 4,437 symbols (W4), and overflow_4 still
       runs without ``false_sofs`` (W10).
     - low
     - Open, as W10.
     - bench ``test=qpsk``, ``test=apsk16`` and ``test=soft_reset_cclk``
   * - X14
     - The timing loop was as in the first form, so W14 stands.
     - low
     - Open, as W14.
     - none
   * - X15
     - The documents still described the first form, the carrier unit test's summary gave a
       clamp at 2^21, and a comment of the carrier loop filter said that the term cannot hold an
       alias against the fine corrections, which X6 and X8 qualify.
     - low
     - The documents were written for the final form, and the summary prints the limit in use.
       The filter's comment is unchanged.
     - none
   * - X16
     - Of the new rules the bench cases reach only the freeze and the transfer. No case clamps
       the term at 2^20, clears a nonzero term at loss of lock or clears one when pilots go off
       in lock.
     - low
     - Open. The bound and both clears are reached by the carrier unit test alone.
     - carrier unit test
   * - X17
     - The RTL of the second form matched its model on every bench case (the 12 runs all ended
       "BENCH PASS").
     - none
     - Holds.
     - every bench run
   * - X18
     - QPSK short frames with pilots were served from 2 dB only on both seed sets. At 1 dB 3
       frames were bad on seeds 100 to 115 (turns of up to 175 degrees) and 1 on seeds 300 to
       315 (79 degrees), where the first form was served from 1 dB on seeds 300 to 315.
     - high
     - Mended by the final form, which served QPSK with pilots from 0.5 dB. Release 4.5 serves it
       from 1 dB on both seed sets (Z1), and the interface's Operating range gives them.
     - ``scripts/operating_range.py``, ``make model-test`` (QPSK at 1 dB on seeds 300 and 301)
   * - Y1
     - Half the threshold separates true SOFs from data only loosely. QPSK data windows reach
       it in 33% of windows at -2.35 dB and 17% at 3 dB, and 29% to 61% of the true SOFs that
       miss the lock bound reach it, a ratio of 1.6 to 2.5. After a dummy PLFRAME at 20 dB, 2 of
       10 bridged starts over data were marked known.
     - medium
     - Mended in release 4.5 by removing the rule: a bridged SOF is never known, since random
       bits in a lost SOF's place gave frames a false header at 30 dB. Its cost is Z1.
     - ``scripts/lost_sof_frames.py``; frame synchronizer unit test (``bridged_known``)
   * - Y2
     - The dummy PLFRAME script gives exactly three wrong frames in every run of all ten
       configurations, and so do dummies at 3 dB (seeds 102 and 103).
     - none
     - Holds.
     - ``scripts/dummy_frame_effect.py``
   * - Y3
     - A known SOF over data ends the pilot term's freeze. In one dummy run at 20 dB the falsely
       known frame's header step and four pilot steps were taken, and a fine estimate below the
       gate moved the resulting -5.7e-5 cycle a symbol into the integrator, where it survives a
       relock. The run still gave three wrong frames. A transfer can carry up to 2.4e-4 this
       way.
     - medium
     - Narrowed in release 4.5: a bridged SOF is never known, so only data that passes the lock
       bound at the expected slot can end the freeze. Holding the term and the transfer while
       the miss count is nonzero needs a flag from the frame synchronizer to the carrier loop,
       which is not added.
     - none
   * - Y4
     - The model test stopped on a variant that the first form's constants named.
     - high
     - Mended: the model test's variants name the final form's constants, and it ends 414
       passed, 0 failed, 8 listed misses (W1).
     - ``make model-test``
   * - Y5
     - At zero offset over 150 frames, what a clear at loss of lock leaves of the word stayed
       within -2.11e-4 to +2.52e-4 at 3 dB, inside the unwrap range, but reached -3.54e-4 at 1
       dB (9 of 930 points past 3.26e-4). A fresh acquisition from that offset at 1 dB was
       right from the first frame (one seed). No loss of lock was forced at the worst moment.
     - low
     - Open in part, as W13.
     - none
   * - Y6
     - Pull-in at 20 dB is the second form's (7 estimates at 5e-4 either way, 11 at 7e-4, 14 at
       1e-3 either way, 29 at 3e-3), where the interface still gave release 4.3's 5 at 5e-4.
     - low
     - Mended: the interface's Carrier acquisition table gives release 4.4's figures.
     - ``scripts/carrier_acquisition.py``
   * - Y7
     - Confirming in verify from the lock bound raises the share of QPSK data windows that pass
       by 6 to 14 times, so false locks a search slot at verify count 1 near -2.35 dB are 1.6e-7
       against 2.5e-8, and at the reset count 1.7e-10 against 3.9e-12. Frames per lock at the
       reset count drop from 293 to 82 at -2.35 dB and from 9 to 4 at 0 dB.
     - medium
     - Kept, as W7. The interface gives the rates.
     - none
   * - Y8
     - QPSK with pilots had no bad frame at 0.5, 1 and 2 dB on both seed sets, and 8PSK with
       pilots none at 5.5 dB. These runs lock once and see no dummy or relock.
     - none
     - Held for release 4.4. Release 4.5 loses QPSK at 0.5 dB and one 8PSK run at 5.5 dB (Z1).
     - ``scripts/operating_range.py``
   * - Y9
     - The half compare, its latch and the known SOF rule do in the RTL what the model does, and
       all 12 bench runs pass. The frame synchronizer unit test of the reviewed commit still held
       the first form's rule.
     - medium
     - Held for release 4.4's RTL. Release 4.5 removes the half compare and the rule, and the
       unit test catches a bridged SOF taken as known.
     - bench; frame synchronizer unit test
   * - Y10
     - The carrier, pilot phase and timing loop unit tests pass, and each variant they hold is
       caught. The carrier test's freeze variant keys on an SOF without KNOWN, so it says
       nothing about Y3.
     - none
     - Holds.
     - carrier, pilot phase and timing loop unit tests
   * - Y11
     - With a quarter of the proportional and an eighth of the integral gain the timing loop's
       damping falls to 0.71 of release 4.3's and its natural frequency to 0.35, by the standard
       loop formula. No run tried a large sample clock offset on this form.
     - low
     - Open, as W14. The model test's timing checks pass (worst block 0.01 to 0.02 symbol
       against 0.05).
     - ``make model-test``
   * - Z1
     - Without the half-threshold rule a frame bridged over a missed SOF is bridged by the
       decision-directed tracker again. 8PSK with pilots at 5.5 dB had 1 bad frame in 1 run of
       16 on seeds 100 to 115 (seed 113, turned by 40.6 degrees in the segment after the missed
       SOF), and QPSK with pilots at 0.5 dB 2 bad frames in 2 runs, where the rule left both
       clean. The rule itself was what gave the lost-SOF frames their false header (5 of 24
       lost-SOF runs wrong with it put back).
     - high
     - Mended in release 4.6. In frames with pilots a bridged SOF at half the threshold or more
       is held, and the pilot phase estimator takes its phase only when its amplitude and its
       phase step agree with the last field's (AB1), so its own reader interpolates across it.
       The carrier loop still treats the frame as bridged. QPSK with pilots is served from
       0 dB and 8PSK from 5 dB on both seed sets (interface, Operating range).
     - ``scripts/operating_range.py``, ``scripts/lost_sof_frames.py``
   * - Z2
     - In 8PSK normal frames the header segment (1,471 slots between field middles) is as long
       as the pilot spacing, so a header step never passes the alias limit and the term is
       armed at any residual, as in release 4.4. At 20 dB pull-in from +5e-4 took 11 fine
       estimates (release 4.4: 11), and 6 with the term never armed.
     - medium
     - Mended in release 4.6. A segment of 1,440 data symbols gives no header step, a fine
       estimate that agrees with a step well inside the range arms the term, and three
       agreeing estimates one alias period off move the residual into the integrator. Pull-in
       from 5e-4 took 3 estimates in the model test's two runs of either sign.
     - none
   * - Z3
     - A header step aliases itself where the residual lies near a multiple of one over the
       header span, for example from 7.35e-4 to 1.41e-3 cycle a symbol in QPSK short frames, and
       then arms the term on aliased steps. No run showed harm: pull-in from 8e-4, 1e-3 and
       1.2e-3 in QPSK short frames and from 5e-4 and 6e-4 in 8PSK short frames took as many
       estimates as with the term never armed or fewer.
     - low
     - None needed. The rule guards inside the header span's own unwrap range only.
     - ``scripts/carrier_acquisition.py``
   * - Z4
     - Pull-in with pilots at 20 dB from 1e-3 to 6e-3 either way took no more fine estimates
       than release 4.4 and release 4.2's figures.
     - none
     - Holds.
     - ``scripts/carrier_acquisition.py``
   * - Z5
     - A dummy PLFRAME gives exactly three wrong frames in every run of all ten configurations,
       and the frame synchronizer returns to search three frames after it.
     - none
     - Holds.
     - ``scripts/dummy_frame_effect.py``
   * - Z6
     - A fresh acquisition at +-4.3e-4 and 3 dB, standing in for X12's relock from a bad split,
       gave 9 and 3 wrong frames against release 4.4's 13 and 41, since the header step clears
       the term there.
     - none
     - Holds.
     - ``scripts/carrier_acquisition.py``
   * - Z7
     - In the reviewer's copy of the working files, taken before the unit test was finished,
       the carrier unit test let the alias bound variant pass on its random run.
     - low
     - Mended before the commit: each variant is judged on the run that can catch it, and the
       directed run catches the exact bound.
     - carrier unit test
   * - Z8
     - The frame synchronizer, pilot phase and carrier unit tests pass and catch their
       variants, and the RTL does what the model does in the order of alias clear, arming and
       transfer, the signed compare at the limit and the rise of LOCKED at the check's end.
       LOCKED rises inside the header's PLS part, before the first pilot field, so the
       frequency estimator sees no partial field, and the only loss is the first frame's SOF
       update of the loop.
     - none
     - Holds.
     - frame synchronizer, pilot phase and carrier unit tests
   * - Z9
     - The working tree held a rule in the model only, after the review's copy was taken: a
       header step beyond the limit that differs from the last step between pilot fields by one
       alias period moves into the integrator. It was not part of the reviewed change.
     - medium
     - The rule is now in the RTL too and covered by the carrier unit test, and a fifteenth
       review covered it (AA rows).
     - carrier unit test
   * - Z10
     - At QPSK 1/2's point in normal frames with a verify count of 0, runs lock falsely before
       the true lock and present frames of wrong symbols, with or without the half-threshold
       rule.
     - low
     - Open, as the known limit of a verify count of 0 near QPSK's lowest points. The interface
       asks for a verify count of at least 1 there.
     - ``scripts/normal_frame_points.py``
   * - AA1
     - A header step can be an alias of its own and still lie one alias period from the last
       pilot step. In QPSK short frames at 20 dB the loop was then corrected wrongly every few
       frames and never came right from 2.7e-3 to 4e-3 cycle a symbol within 130 frames, where
       release 4.4 needed 25 to 32 fine estimates.
     - high
     - Mended before the release: once a fine estimate has come since lock, the header step
       must also lie within a quarter period of four times that estimate. The same runs now
       come right after 23, 21 and 26 estimates at 2.7e-3, 3e-3 and 4e-3, and after 17 and 15 at
       1.65e-3 and 2e-3.
     - ``scripts/carrier_acquisition.py``; carrier unit test
   * - AA2
     - In QPSK normal frames (header span 751 slots) a residual of 6.66e-4 to 9.92e-4 gives
       header steps that alias into the window, and pull-in from 8e-4 roughly doubled.
     - high
     - Mended in part by AA1's rule. The wrong corrections that come before the first fine
       estimate remain (two at 8e-4, three at 9e-4, four at 1e-3, seed 60), and the frames are
       right from the second to the fourth presented, where release 4.4's came right from the
       eighth to the tenth.
     - reviewer's script on the model
   * - AA3
     - In 16APSK normal frames (span 391 slots) at 1.8e-3 and 2e-3 cycle a symbol the header
       steps alias and corrections go wrong; no frame came right within 20 frames, as with the
       fourteenth review's form.
     - medium
     - Open. With AA1's rule 5 of 6 corrections were still wrong at each offset (seed 60). No
       offset there is stated in the interface.
     - none
   * - AA4
     - Without noise, the residuals at which a wrong correction could fire lie in narrow
       windows from 6.66e-4 (QPSK normal) or 1.17e-3 (16APSK short) upward, and the rule fires
       right from 3.39e-4 up to 4.16e-4 to 1.02e-3 depending on the format. In 8PSK normal frames
       it almost never fires.
     - none
     - Context for AA1 to AA3.
     - none
   * - AA5
     - At 1 dB in QPSK, 5.5 dB in 8PSK and 9 dB in 16APSK no wrong correction fired, and the
       runs at +-4e-4 made one right correction each (one seed).
     - none
     - Holds.
     - reviewer's script on the model
   * - AA6
     - A dummy PLFRAME gives the same table with and without the correction, three wrong frames
       in every run.
     - none
     - Holds.
     - ``scripts/dummy_frame_effect.py``
   * - AA7
     - The last pilot step is kept through an unlock and taken from bridged frames too, whose
       fields may lie elsewhere. A correction after a bridged frame could then rest on two
       false steps (by reading, not seen in the dummy runs).
     - low
     - Open. After a relock a step between pilot fields normally comes before the next header
       step, and a wrong correction is bounded by half the header span's alias period.
     - none
   * - AA8
     - The RTL does what the model does in widths, saturation, phase order and a correction in
       the slot of a transfer. The carrier unit test of the reviewed copy had no variant of the
       correction, and two of four hand-made variants passed it.
     - low
     - Mended: the carrier unit test holds directed cases at every window edge, at the
       agreement bound and at both saturation bounds, and catches the correction's variants.
     - carrier unit test
   * - AB1
     - A held SOF of random bits passed the first form's gain test (sum at half the last field's
       amplitude) in 2 of 864 lost SOFs at 30 dB (every other SOF lost in 48 runs of 40 short
       frames with pilots, 48 held), and each left 2 wrong frames (16APSK seed 1001, 8PSK seed
       1045). Random bits that reach half the threshold follow the pattern in part, so the
       amplitude test alone passes 5 to 15% of them. Release 4.5 held nothing and had no wrong
       frame there.
     - high
     - Mended. A held SOF is now also refused when its phase step lies more than 30 degrees
       over the segment from the last step that went to the carrier loop, or follows no such
       step, and its amplitude must reach two thirds of the last field's. Only frames with
       pilots hold. The same 48 runs (``scripts/lost_sof_frames.py --every-other 40 --runs
       48``) then had no wrong frame, and seeds 1001 and 1045 run in the model test.
     - model test ``acquisition``, ``scripts/lost_sof_frames.py``
   * - AB2
     - The carrier unit test stopped at a variant that no longer matched the RTL and had no
       case for the new rules. The pilot phase and frame synchronizer unit tests met no held
       SOF, and the model test's random-SOF list was empty.
     - high
     - Mended. The carrier test has directed cases and variants for the lock step, the arming
       bounds, the detector gate, the fine-estimate arming and the votes (72 variants), the
       pilot phase test meets held SOFs taken and refused at each bound (35 variants), and the
       frame synchronizer test holds SOFs at and below half the threshold, with and without
       pilots. The model test's random SOFs are the lost-SOF runs.
     - carrier, pilot phase and frame synchronizer unit tests
   * - AB3
     - At 1 dB in QPSK short frames 3 of 6 fine estimates lay in a vote window (two in a row);
       the term was armed there, so none counted. In 8PSK normal frames at 5.5 dB, +2e-4, the
       term stayed unarmed through 4 estimates while the residual walked from 14,238 to 18,710,
       and one estimate voted for the wrong alias. A wrong move leaves the loop one period off
       and armed.
     - medium
     - Mended in part. A vote now continues a row only when its error lies within a quarter
       period of the one before, and a fine estimate arms the term while the last step lies
       within 17,050 rather than 11,367. 8PSK normal frames at 5.5 and 6 dB (12 runs of 12
       frames each, +2e-4) had no bad frame. The rate of a wrong move at low Es/N0 is not
       bounded by a measurement.
     - ``scripts/operating_range.py --normal``
   * - AB4
     - The documents and this review were not updated.
     - medium
     - Mended with the release.
     - none
   * - AB5
     - At QPSK 1.00 dB and 8PSK 5.50 dB with pilots, seeds 100 to 115 and 300 to 315 had no bad
       frame on the first form (release 4.5: one each).
     - none
     - Holds on the built form (interface, Operating range).
     - ``scripts/operating_range.py``
   * - AB6
     - No stated acquisition figure was slower on the first form, and three votes set a floor
       of 3 estimates beyond the range. 8PSK normal frames from 5e-4 were right from the fourth
       frame presented.
     - none
     - Holds on the built form (interface, Carrier acquisition).
     - ``scripts/carrier_acquisition.py``
   * - AB7
     - By reading, the RTL does what the model does in order within a slot, bounds and widths.
     - none
     - The unit tests and the bench compare them slot by slot.
     - unit tests, bench
   * - AB8
     - An accepted held SOF still counts as a miss toward the miss limit, the carrier loop still
       treats its frame as bridged, and the header step of such a frame could clear the term
       through the alias branch, which did not look at ``bridged``. The new compares in phase 1
       of the loop filter were not timed.
     - low
     - The alias branch now ignores a header step in a bridged frame. The miss count and the
       bridged frame stay as they are, so two held SOFs in a row and a third missed one still
       end the lock at the reset miss limit. The layout meets timing (run record of release
       4.6).
     - carrier unit test (``alias_bridged``), sign-off
   * - AC1
     - A held SOF of random bits was taken 67 degrees off the last step with a sum at 0.52 of the
       last field's amplitude, and turned frames 33 and 34 by 56 and 72 degrees (QPSK 1/2 short
       frames with pilots at 1.00 dB, the SOF of every other frame lost, seed 2011). Release 4.6
       refused it by both of its bounds. It was 1 of 42 such runs at 1 dB, and runs at QPSK 2.5
       and 4 dB, 8PSK 5.5 and 7 dB and 16APSK 9 dB gave the same bad frames as release 4.6.
     - medium
     - Mended. Below two thirds of the last field's amplitude the phase bound is 45 degrees, half
       the quarter turn, since noise has more say in a small sum's phase. Seed 2011 then has no
       bad frame.
     - model test ``acquisition`` (``scripts/lost_sof_frames.py --every-other 40 --low``),
       pilot phase unit test
   * - AC2
     - The model test's new check of QPSK 1/2 short frames at 1.00 dB named no run that release
       4.6 failed and could not pass as written.
     - medium
     - Mended. It runs seeds 1052 and 1064 of ``scripts/half_rate_runs.py``, on which release
       4.6 refused a true held SOF and turned frames next to it.
     - model test ``acquisition``
   * - AC3
     - Where the last pilot step and the lock frame's header step are both aliases from far out,
       their difference falls in the window of the edge move at some offsets (QPSK normal frames
       from 2.32e-3 to 2.37e-3 and from 3.66e-3 to 3.73e-3 cycle a symbol, QPSK short frames from
       5.03e-3 to 5.08e-3, by reasoning). At +2.35e-3 (QPSK 1/2 normal frames, 20 dB, seed 60) the
       move put a wrong alias into the integrator at lock, and the frames were right from the
       sixteenth presented instead of the fourteenth.
     - low
     - Mended in part. The edge move now needs a step between pilot fields since lock, and that
       run is right from the fourteenth frame again. With such a step both steps can still alias
       at the larger offsets, where neither release was right within the runs (3.7e-3 in normal
       frames, 5.05e-3 in short frames). No stated acquisition figure lies there.
     - carrier unit test (``edge_unstepped``)
   * - AC4
     - The documents and this review did not describe the first form.
     - medium
     - Mended with the release.
     - none
   * - AC5
     - The pilot phase unit test met no held SOF at the phase bound of the 360 and 720 rows.
     - low
     - Mended. Held SOFs at and one over both rows come in the test, with variants.
     - pilot phase unit test
   * - AC6
     - With the signal replaced by noise for three and a half frames (QPSK 1/2 short frames at
       6 dB, 24 runs at verify counts of 2 and 0), 11 of 48 held SOFs were taken, and the frames
       presented, the return to search and the relock were the same as release 4.6's.
     - none
     - None, since the miss count is unchanged.
     - none
   * - AC7
     - A dummy PLFRAME still gave exactly three wrong frames in every run of the first form.
     - none
     - Holds on the built form (interface, Frame synchronization).
     - ``scripts/dummy_frame_effect.py``
   * - AC8
     - By reading, the RTL does what the model does: the window's bounds, the branch order, the
       gain compare and the tolerance table.
     - none
     - The unit tests and the bench compare them slot by slot.
     - unit tests, bench
   * - AC9
     - On the first form seed 615 of the normal-frame runs was right, and QPSK with pilots at 0.5
       and 1.0 dB, 8PSK at 5.5 dB, 16APSK at 7 dB and 8PSK normal frames at 5.5 dB had no bad
       frame on the seeds run.
     - none
     - Checked again on the built form (interface, Operating range).
     - ``scripts/operating_range.py``, ``scripts/normal_frame_points.py``
   * - AC10
     - After a loss of lock and a relock at low Es/N0 the frame criteria's numbering of frames by
       their distance in slots from the first frame presented can match later frames to the
       wrong frame sent, which then read turned by about 175 degrees in both releases.
     - low
     - Open. The comparisons between releases stand, but absolute counts of bad frames after a
       relock are not exact.
     - none
