Maloja-SYNC design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete
cases through it. Findings R1 to R9 came from that review, and D1 to D6 were found while the
interface was written from the plan. Each row gives the failing case, its severity, the fix now
in the plan, and the check that covers it. Bench runs are named by their plusargs.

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
       which leaves 60 symbols for the estimate.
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
       product as three real products over the slot. The estimator is synthesized alone at 16
       and 18 lags before ``LAGS`` is set.
     - first synthesis cell count by unit, in the run records
   * - D1
     - With pilots off, the phase of one header is held for a whole 32,490-symbol QPSK frame.
       The header-only carrier loop leaves enough residual frequency error for the phase to
       drift by about a full turn by the frame's end, which takes only 3e-5 cycles a symbol
       (1.4 kHz at 45 Mbaud).
     - high
     - A decision-directed phase tracker for pilots off. Open, not yet in the plan.
     - none yet. ``test=pilots_off`` runs a short frame only and checks the model's output.
   * - D2
     - A FIFO flush is sent while the other side's clock is stopped. That side never sees it,
       and after the restart it reads stale words and sends them as symbols.
     - high
     - A flush is a request/acknowledge exchange with both sides, both blocked until both have
       cleared their pointers. A stopped side clears its pointer on restart before any transfer.
     - bench ``test=clock_stop``, ``test=soft_reset_sclk`` and ``test=soft_reset_dclk``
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
