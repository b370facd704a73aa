Frame synchronizer
==================

The frame synchronizer (``frame_sync``) finds the DVB-S2 physical-layer frames in the symbol stream of the timing loop and marks every symbol with its place in the frame. A differential correlator compares the last 26 symbols with the start-of-frame (SOF) field in every slot. Its cheap magnitude is held against a register threshold, and a small state machine goes from search through verify to lock. From release 3.1 every SOF found in search or verify must also pass a header check on the PLS code before the state machine acts on it. Once a frame start is accepted, counters set by the modulation, frame size and pilot mode follow the header, the slots and the pilot blocks, and the PL descrambler turns every symbol after the header back by its Gold-code rotation. The framing follows ETSI EN 302 307-1, clause 5.5 (PL framing).

Because the SOF is only recognised at its last symbol, the unit delays the symbols by a fixed 30 slots before its output register. The flags of the SOF symbols can then be set once the correlator peak has been seen. The Python class ``FrameSync`` in ``model/frame_sync.py`` reproduces every output in every slot, and ``model/plframe.py`` holds the framing helpers that both the model and the vector generator use.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, core reset (asynchronous, active low)
   * - ``slot_phase``
     - in
     - 2
     - cycle within the slot (0, 1, 2)
   * - ``tl_i``, ``tl_q``
     - in
     - 12 each, signed
     - symbol from the timing loop, unit radius 256
   * - ``restart_search``
     - in
     - 1
     - one-slot pulse after an input FIFO flush
   * - ``cfg_modulation``, ``cfg_short``, ``cfg_pilots``
     - in
     - 2, 1, 1
     - FRAME_CONFIG shadow (0 QPSK, 1 8PSK, 2 and 3 16APSK)
   * - ``cfg_scrambling``
     - in
     - 18
     - SCRAMBLING shadow, code number ``n``
   * - ``cfg_sof_threshold``
     - in
     - 16
     - SOF_THRESHOLD shadow
   * - ``cfg_verify_count``, ``cfg_miss_limit``
     - in
     - 4 each
     - SYNC_CONFIG shadow
   * - ``fs_i``, ``fs_q``
     - out
     - 12 each, signed
     - symbol, descrambled after the header
   * - ``fs_flags``
     - out
     - 10
     - symbol flags of ``maloja_pkg``
   * - ``cfg_apply``
     - out
     - 1
     - the shadow is taken over at the end of this slot
   * - ``sync_state``
     - out
     - 2
     - 0 search, 1 verify, 2 lock
   * - ``frame_count``
     - out
     - 16
     - frames started since lock, wrapping

All outputs are registers that change only at the edge that ends slot phase 2.

Correlator
----------

The SOF is the 26-bit word 0x18D2E82, sent first bit first in pi/2-BPSK. Symbol ``k`` of the header is ``(1 - 2 b_k) exp(j pi/4)`` when ``k`` is even and ``(1 - 2 b_k) exp(j 3 pi/4)`` when ``k`` is odd. The product of a symbol with the conjugate of the one before it is therefore ``c_m j`` for odd ``m`` and ``-c_m j`` for even ``m``, where ``c_m = 1 - 2 (b_m xor b_(m-1))``. A carrier frequency offset turns every such product by the same angle, so the magnitude of their weighted sum does not depend on it.

Each incoming symbol is first cut to 6 bits a rail, ``q = sat6(tl >> 4)``, which puts the unit radius at 16. With ``a + jb`` the new symbol and ``c + jd`` the previous one, the differential product is

.. code-block:: text

   p_re = sat6((a c + b d) >> 4)
   p_im = sat6((b c - a d) >> 4)

so that a noiseless product has magnitude 16. The last 25 products form the window, with ``m = 1`` the oldest and ``m = 25`` the product of the newest symbol. With ``s_m = c_m`` for odd ``m`` and ``s_m = -c_m`` for even ``m``, the unit forms

.. code-block:: text

   P = sum of s_m p_re(m),  Q = sum of s_m p_im(m),  m = 1 .. 25
   metric = max(|P|, |Q|) + (min(|P|, |Q|) >> 1)

The weights only move products between the rails and change their signs, so the sum needs no multiplier. ``P`` and ``Q`` fit in 11 bits and the metric in 11 bits. The true correlation is ``Q + jP`` turned by a constant, and the rails are swapped here only because the magnitude does not care. All shifts are arithmetic (floor) and ``sat6`` saturates to -32 .. 31.

The signs ``s_1`` to ``s_25`` are:

.. code-block:: text

   - - - - + + + + - + + + - + + - - + - - + - + + -

A clean SOF gives a metric of about 400 to 450, depending on the angle of the frequency offset, because the cheap magnitude reads up to 12% high. Random data in the window gives a sum that is nearly Gaussian on each rail with an RMS of about 57 for QPSK, and somewhat more for 16APSK, whose outer ring is larger. The reset value of SOF_THRESHOLD is 320. With it, random QPSK data passes in about one window of 200,000, and a real SOF passes in nearly every frame at an Es/N0 of 12 dB and in five frames of six at 3 dB. In release 3.0 the verify state rejected a false start within one frame, and a verify count of 0 locked at it. From release 3.1 the header check below rejects it 64 slots after the start. Note that the threshold is absolute and the metric grows with the square of the level, so it relies on the front end's level control. At twice the nominal radius the products saturate, and random QPSK data passes a threshold of 320 in about three windows of a hundred.

A window is a hit when ``metric >= threshold``, as an unsigned 16-bit compare. In verify and in lock the unit uses a second, lower bound for the expected SOF. That window is kept when ``metric >= threshold - (threshold >> 2)``, three quarters of the threshold (240 at the reset value). Both compares are loaded in the same phase. In verify and in lock no other slot is looked at, so the lower bound cannot move the framing. In lock an SOF that reaches only the lower bound still gives the loops a known header at low Es/N0. An expected SOF in lock below the lower bound is bridged, and in a frame with pilots its symbols are handed on as held whatever its metric (section Flags). In verify a confirmation at the whole threshold failed often enough at low Es/N0 that the unit seldom locked, and every SOF confirmed there must still pass the header check below. Search keeps the whole threshold. Half the threshold is too low for the lower bound, because the random symbols of a lost SOF in the model test's lock_loss case then pass as an SOF.

Header check
------------

The 64 PLS bits after the SOF are the 32 bits of the (32,6) code word of MODCOD and frame size, each sent twice, the copy inverted when pilots are on, and then XORed with a fixed scrambling sequence (EN 302 307-1, clause 5.5.2.4). For pair ``i`` the two bits are header bits ``26 + 2i`` and ``27 + 2i``, and they differ by the pilot bit XOR ``z_2i`` XOR ``z_2i+1``, with ``z`` the PLS scrambling sequence. The product of those two header symbols has an odd index ``m = 27 + 2i``, so by the rule above it is ``c j`` with ``c = 1 - 2 (pilot xor z_2i xor z_2i+1)``. Without the pilot bit these signs are known for every MODCOD, and the pilot bit turns all 32 of them alike, which leaves the magnitude of their sum unchanged. The check therefore needs neither the code rate, for which the block has no register, nor the pilot setting.

After a frame start decided in search or in verify, the unit sums the 32 pair products with those signs. It takes them from the correlator's window, where in slot ``k`` of the check (``k = 0`` in the slot after the start) place 23 holds the product of header symbols ``26 + k`` and ``27 + k``, and adds it for even ``k``:

.. code-block:: text

   A = sum of t_i p_re(27 + 2i),  B = sum of t_i p_im(27 + 2i),  i = 0 .. 31
   pair metric = max(|A|, |B|) + (min(|A|, |B|) >> 1)

with ``t_i = -1`` where bit ``i`` of 0xCA93C1B9 is set and ``+1`` elsewhere. ``A`` and ``B`` fit in 12 bits. The check passes when the pair metric reaches ``threshold + (threshold >> 3)``, a 17-bit bound formed from the threshold of the slot that started the frame and kept from then on, so that a set applied at that start changes neither the SOF's decision nor its check. A clean header gives a pair metric of about 520, against about 400 for the SOF. The pair sum has 32 terms where the SOF has 25, so the bound is an eighth above the SOF's threshold.

The check's sums are complete after slot 62 of the check. The pass bit is loaded in phase 0 of slot 63 and decided on in phase 1, and the state changes at the end of that slot, at the edge at which the output register takes header symbol 63, so no data symbol of the frame has left the unit. A frame whose check has lock as its target carries LOCKED from header symbol 64, the first symbol to leave after the check's end, and its header symbols 0 to 63 go out without it. The carrier loop updates only on locked fields, so no SOF candidate whose check then fails moves its frequency word. For a true SOF the loop's first update in lock comes from the first pilot field of that frame, or from the next SOF when the frame has no pilots. The run record of the false-lock analysis gives the rates of false hits and passes on data and of missed SOFs at each modulation's 20 dB point and lowest DVB-S2 point.

Synchronization states
----------------------

The state machine decides once a slot, on the window whose metric was completed in the slot before. In search every hit starts a frame. In verify and lock only the window that ends exactly one frame length after the last accepted SOF is looked at, and a hit elsewhere is ignored. A frame started in search or verify is in its header check for the next 64 slots, and the state is verify meanwhile.

.. list-table::
   :header-rows: 1

   * - state
     - event
     - result
   * - search
     - hit (and no restart hold-off)
     - frame starts, header check with lock as its target if the verify count is 0 (release 3.0 locked here at once)
   * - verify
     - expected SOF kept (metric at three quarters of the threshold or more)
     - frame starts, header check; one more SOF confirmed, with lock as the check's target once that makes the verify count (release 3.0 locked here at once)
   * - header check
     - check passes, 64 slots after the start
     - lock if that was the target, else verify goes on
   * - header check
     - check fails
     - search at once, the frame's marking stops
   * - verify
     - expected SOF below three quarters of the threshold
     - search
   * - lock
     - expected SOF kept (metric at three quarters of the threshold or more)
     - frame starts, miss count cleared
   * - lock
     - expected SOF below three quarters of the threshold
     - miss count plus one; search if that reaches the miss limit (0 acts as 1), else the frame starts where it was expected (a bridged SOF), and in a frame with pilots its SOF is held
   * - any
     - ``restart_search``
     - search at once, and a hold-off of 29 slots

With the reset values (verify count 2, miss limit 3), lock is declared 64 slots after the third SOF in a row, once its header check has passed, and lost at the third expected SOF missed in a row. The hold-off after ``restart_search`` makes sure that a frame is only found in a window of symbols that all arrived after the restart, since the correlator window still holds symbols from before the flush. There is no hold-off after reset.

``frame_count`` is cleared when lock is declared, at the end of the header check (release 3.0 cleared it at the frame start), and counts every later frame start in lock. It keeps its value when lock is lost. A ``restart_search`` during a check ends the check.

Frame counters
--------------

A frame is a 90-symbol header, then ``S`` slots of 90 symbols, with a 36-symbol pilot block after every 16th slot except the last when pilots are on. ``S`` is 360, 240 or 180 for QPSK, 8PSK and 16APSK in normal frames, and a quarter of that in short frames. An 8PSK normal frame with pilots therefore has 240 slots, 14 pilot blocks and 22,194 symbols, and a 16APSK short frame with pilots has 4,212 symbols.

The counters are a field kind (header, data or pilot), a symbol index within the field and a slot index. They describe the symbol that goes into the output register in the current slot. The expected SOF of the next frame is checked in the slot whose symbol is the last of the frame, that is the last symbol of slot ``S - 1``. With the delay of 30 slots, that is exactly the slot in which the decision on the window ending with the next frame's 26th symbol is made.

PL descrambler
--------------

Every symbol after the header, pilots included, was turned by ``R_n(i) * 90`` degrees at the transmitter, with ``i`` counted from 0 at the first symbol after the header and restarted in every frame. The unit turns it back by ``-R_n(i) * 90`` degrees, which is a swap of the rails and a negation. Negation saturates, so -2048 becomes 2047. Header symbols are passed as received.

``R_n(i) = 2 z_n(i + 131072) + z_n(i)`` comes from the Gold sequence ``z_n(i) = x(i + n) xor y(i)`` of the two 18-stage registers of clause 5.5.4 (``x`` with ``x(i+18) = x(i+7) xor x(i)`` from the state 1, 0, .., 0, and ``y`` with ``y(i+18) = y(i+10) xor y(i+7) xor y(i+5) xor y(i)`` from all ones). With ``X`` and ``Y`` the two registers holding ``x(i+n) .. x(i+n+17)`` and ``y(i) .. y(i+17)``:

.. code-block:: text

   z_n(i)          = X0 xor Y0
   z_n(i + 131072) = X4 xor X6 xor X15 xor Y5 xor Y6 xor Y8 xor Y9 xor ... xor Y15

The starting state of ``X`` for code ``n`` is found during the header. We compute the polynomial ``x^n mod (x^18 + x^7 + 1)`` by squaring and multiplying over the 18 bits of ``n``, one bit a slot from header symbol 1 to 18, top bit first, in the same 18-bit register that later holds ``X``. At header symbol 19 the register is mapped to the state ``x(n) .. x(n+17)`` by a fixed XOR network, and ``Y`` is set to all ones. Both registers then stay still until the header ends and move on by one in every later slot of the frame. The model takes the same state from the sequence in ``model/plframe.py`` at the end of the header, so the two methods are compared in every frame of the unit test.

Flags
-----

Flags of ``maloja_pkg``, set on the symbol in the output register. A symbol that belongs to no frame (in search, or after lock is lost) has all flags at 0 and is not descrambled.

.. list-table::
   :header-rows: 1

   * - flag
     - set for
   * - VALID
     - every symbol of a frame that starts in lock after an SOF accepted in lock (the frame at which lock is declared is not valid), until lock is lost
   * - SOF
     - header symbol 0
   * - KNOWN
     - header symbols 0 to 25 of a frame whose SOF was found, and every pilot symbol
   * - HELD
     - header symbols 0 to 25 of a bridged frame with pilots
   * - PILOT
     - pilot symbols
   * - FIELD_LAST
     - header symbol 25 of the same frames as for KNOWN or HELD, and the last symbol of every pilot block
   * - HEADER
     - header symbols 0 to 89
   * - PILOTS_ON
     - every symbol of a frame with pilots
   * - LOCKED
     - every symbol of a frame started in lock, and every symbol from header symbol 64 on of a frame whose header check has lock as its target
   * - REF
     - for known or held SOF symbols the quadrant ``q`` with the symbol equal to ``exp(j (pi/4 + q pi/2))``, that is ``(k mod 2) + 2 b_k``; 0 for pilots and every other symbol

A frame whose expected SOF is missed in lock, but within the miss limit, keeps its framing, VALID, SOF and HEADER, so the output is the same as for a found SOF. The unit tells such a frame by its miss count, which is nonzero from the first header symbol to the last symbol of exactly the frames that started on a bridged miss. The SOF symbols of such a frame never carry KNOWN, with or without pilots, so ``known_sof`` is ``sof_field && missed == 0``, and the carrier loop takes nothing from that header. When the frame has pilots, register ``held`` is set for the frame and its SOF symbols carry HELD, REF and, on symbol 25, FIELD_LAST (``held_sof`` is ``sof_field && held``). Without pilots they carry none of these.

The symbols in the place of a missed SOF may be anything. Where the SOF is lost with the framing intact, which a DVB-S2 carrier never gives, a header phase and gain taken from the random symbols in its place would turn the segments on both sides of the header, so the unit never marks them KNOWN. A true SOF below the lock bound is bridged the same way, though, and at DVB-S2's QPSK 1/2 and 8PSK 3/5 points a few percent of true SOFs fall there. Left without a header, the segment before such an SOF would be carried by the decision-directed tracker, which slips now and then at low Es/N0. In a frame with pilots the unit therefore hands every bridged SOF on as held, whatever its metric. Random pi/2-BPSK bits in the place of the pattern sum to a real multiple of the carrier phasor, so their phase is the carrier's or opposite it, and the pilot phase estimator refuses a held SOF whose sum falls below half the last field's amplitude or whose phase lies more than a quarter turn from the phase that the last step carries on to it (pilot phase estimator document, section Held SOF). An SOF that the estimator refuses, or a bridged SOF without pilots, is carried across with the step of the last segment and the tracker (section Missed SOF there). A dummy PLFRAME moves the framing, so the frames bridged after it are wrong with or without the flags.

A frame whose expected SOF is the one that loses lock is not marked at all, so the output never sees part of it. ``restart_search`` stops the marking at once, in the middle of a frame if need be.

Configuration
-------------

The unit holds its own copy of the shadow fields. ``cfg_apply`` is high in every slot while searching and in the slot in which a frame's first symbol is in the output register. In a slot with ``cfg_apply`` high the unit works with the shadow values at its inputs, and at the end of the slot it takes them over, at the same edge at which ``config_cclk`` copies the shadow into the applied set. In every other slot it works with its own copy. A setting written in mid-frame therefore applies to the whole of the next frame, including the PILOTS_ON flag of its header, and the threshold, verify count and miss limit of the next SOF check are those of the current frame.

Latency and slot schedule
-------------------------

A symbol at ``tl_i``/``tl_q`` in slot ``u`` is in ``fs_i``/``fs_q`` in slot ``u + 31``. In the model, the step that receives it returns it 30 steps later. The correlator works on the SOF whose last symbol arrives in slot ``t`` as follows, and the first SOF symbol then enters the output register at the end of slot ``t + 5``.

.. list-table::
   :header-rows: 1

   * - slot
     - phase
     - operations
   * - ``t``
     - 2
     - The symbol is cut to 6 bits, and the one before it moves on.
   * - ``t + 1``
     - 0, 1, 2
     - The real partial products are formed in phase 0, added and cut in phase 1, while the imaginary ones are formed. Those are subtracted and cut in phase 2, and the product enters the window.
   * - ``t + 2``
     - 0, 1, 2
     - One group of the window is summed in each phase, products 1 to 9, 10 to 18 and 19 to 25, each in two registered halves.
   * - ``t + 3``
     - 0, 1, 2
     - The accumulator completes the sum in phase 0. The absolute values are loaded in phase 1 and the metric in phase 2.
   * - ``t + 4``
     - 0, 1, 2
     - The threshold compare is loaded in phase 0 and the decision in phase 1. The state, the counters, the scrambling registers, the configuration copy, the delay line and the output registers are loaded in phase 2.

The window is kept in 25 places that shift by one at the end of phase 2, when the newest product enters place 24. Places 0 to 24 hold products 1 to 25, and in each phase the adders read their nine places through a multiplexer (places 0 to 8, 9 to 17 and 18 to 24 with two zeros). Until release 1.1 the window had 27 places that turned by 9 in every cycle, so that the adders needed no multiplexer. That cost two clock edges a slot on all 324 flops for no change of their contents, and the power analysis of release 1.1 put the window at 2.9 mW.

Reset
-----

Every register resets to 0, except ``cfg_apply``, which resets to 1, and the local copies of the slot phase, which reset to phase 0. The unit therefore starts in search with the delay line, the window and the sums at 0.

Size
----

The unit holds 1,348 flip-flops, of which the symbol delay line takes 720 and the product window 300. Synthesized against the slow library it comes to about 5,900 cells. About 950 flip-flops load once a slot, so when synthesis turns those enables into clock gates (about 160 gates) the unit comes to about 4,000 cells. The clock of 7.407 ns is met by synthesis's own estimate of the layout. Built for speed, the longest path (a group sum of the correlator) takes about 2.9 ns. Release 3.1's header check adds 52 flip-flops (the two 12-bit pair sums, the 17-bit bound, the 6-bit slot count and seven single bits) and about 800 gates: synthesized with the block, release 3.1's copy comes to 34,987 cells against release 3.0's 34,147, and the ECO on release 3.0's layout adds 940 cells and removes 83 (the release 3.1 record has the ECO's size).

Unit test
---------

``tests/units/frame_sync/run.sh`` builds the testbench in ``build/units/frame_sync/`` and compares every output of the RTL with the model in every slot, with the core clock held low between slots now and then as the slot gate does. The stimulus is built with ``model/plframe.py`` at radius 256, with an Es/N0 of 12 dB, a carrier offset of 0.0031 cycles a symbol and 262,062 slots in all, against the testbench's depth of 262,144:

.. list-table::
   :header-rows: 1

   * - part
     - settings
     - what it shows
   * - 300 random symbols, then four 16APSK short frames with pilots
     - code 17, threshold 320, verify 1, miss limit 2
     - search, verify and lock
   * - 5,000 random symbols, the first 1,000 at full scale
     - same
     - one missed SOF that keeps the frame, whose header has no known SOF although the frame has pilots, a second that loses lock, and saturation at the input, in the correlator and in the descrambler
   * - three frames with ``restart_search`` in the third, then two frames
     - same
     - relock, restart in mid-frame, relock
   * - four QPSK short frames without pilots
     - code 200001, threshold 300, verify 0, miss limit 1, written in mid-frame
     - a change of modulation, pilot mode and code at the frame start, and lock at the first SOF after a restart in the third frame
   * - three 8PSK normal frames with pilots
     - code 262141, threshold 340, verify 2, miss limit 3, written in mid-frame
     - 14 pilot blocks a frame while lock is kept
   * - 20,000 random symbols at 1.2 times the radius with a restart every 157 slots, then two QPSK short frames without pilots
     - code 5, threshold 320, verify 0, miss limit 1
     - header checks that fail and checks ended by a restart, then lock at the first SOF (release 3.1)
   * - two QPSK short frames with pilots, the first with four PLS pairs inverted
     - code 9, threshold chosen so that the check's bound equals that header's pair metric, verify 0, miss limit 1
     - a check that passes at exactly its bound (release 3.1)
   * - 1,000 random symbols, then seven 16APSK short frames without pilots, the SOF of frame 1 at 0.7 and that of frame 3 at 0.8 of the level
     - code 1000, verify 1, miss limit 2, thresholds chosen from the SOF metrics and written in mid-frame
     - the lock bound in verify, one unit short (back to search) and between the bound and the threshold (confirmed, then lock), and in lock, exactly met (kept) and one unit short (bridged)
   * - random symbols, then six 16APSK short frames with pilots, three SOFs faded
     - code 4321, verify 0, miss limit 3, thresholds chosen from the SOF metrics and written in mid-frame
     - SOFs bridged in lock in frames with pilots, one a unit below half the threshold, one below a quarter of it and one a unit below the lock bound, all three held and none of them known, and an SOF exactly at the lock bound (kept)

Before the simulation the generator also holds the model to the transmitted frames. The SOF flag must fall on every frame start, and a frame started at a false SOF must lose its marking, by its header check or a restart, before header symbol 65. A header counts as bridged when the unit stays in lock over an SOF metric below the lock bound. Its 26 SOF symbols must carry neither KNOWN nor, on the last of them, FIELD_LAST, with pilots or without, while the SOF symbols of every other header must carry both. No header symbol after the SOF may carry either. A frame started in lock must carry LOCKED from its SOF, and any other frame only from header symbol 64 on, once its header check has passed and locked the unit. The REF of every known symbol must give the transmitted symbol, and at most one in 200 of the descrambled symbols of unit radius or more may lie more than 0.6 rad from the transmitted ones turned by the carrier. The inner 16APSK ring is left out of that count because noise alone turns many of its symbols by 0.6 rad. In the last two parts every SOF must give the flags and the state it was built for. Extra arguments (``--seed``) go to the vector generator.

The check also guards the stimulus itself. The generator fails when fewer than 100,000 symbols are compared, when no header check fails in the run, when the run lacks a bridged header with pilots or one without, or a held header below half the threshold, or when it lacks a lock at a passed header check at a verify count of 0 or at one of 1. It also fails when the run does not fit the testbench, and when the SOF metrics measured at a seed do not fit the thresholds that the last two parts need. The script fails if a vector set or a simulator build fails. At the default seed the run gives:

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - framed symbols compared
     - 177,293, of which 187 lie beyond 0.6 rad
   * - false SOF headers dropped by their check or a restart
     - 42
   * - bridged headers with pilots and without, none with a known SOF
     - 6 and 2
   * - of these below half the threshold, with pilots and without
     - 5 and 0
   * - held headers, every bridged one with pilots
     - 6
   * - locks at a passed header check, at a verify count of 0 and of 1
     - 4 and 4
   * - RTL against the model
     - all 262,062 slots equal, 22 valid frames

The lock-bound part measures the SOF metric of each of its frames with the model before it sets the thresholds. At the default seed the seven SOFs (frames 0 to 6) give 426, 213, 411, 271, 347, 414 and 386. Frames 0 to 3 are decided with a threshold of 285, whose bound is 214. Frame 0 starts verify. Frame 1, at 213, lies one below the bound, so verify goes back to search, and frame 2 starts verify again. Frame 3, at 271, lies between the bound and the threshold, so verify confirms it, and lock is reached at the end of its header check. Frame 4 is decided with 462 (bound 347) and kept, frame 5 with 553 (bound 415) and bridged, and frame 6 with 285 again. A threshold written in the middle of a frame is taken at the next frame start and decides the SOF that ends the frame after. The part draws its symbols and noise from a generator of its own, so the parts before it are the same as without it.

The last part is measured the same way, and its thresholds are set from its SOF metrics. At the default seed the six SOFs give 371, 134, 36, 381, 263 and 405, and the thresholds are 269, 507 and 351. With 269, ``threshold - (threshold >> 1)`` is 135, so frame 1, at 134, lies one below half the threshold. With 507 the lock bound is 381, which frame 3 meets exactly (kept), and frame 2, at 36, lies below a quarter of the threshold (126). With 351 the lock bound is 264, and frame 4, at 263, lies one below it. Frames 1, 2 and 4 are bridged and held, and the others are kept.

The script then checks that the testbench fails where it must. A second vector set with the lowest bit of ``fs_i`` flipped in slot 40,000 must fail, and so must 14 copies of ``rtl/frame_sync.sv`` with one change each: every bridged header known, lock marked from the frame's start or only at the next start, verify confirming at the whole threshold, HELD never, HELD without pilots, HELD only from a metric bound (half the threshold, one unit above or below it, the lock bound or a quarter of the threshold, each as a register loaded beside ``kept``, so that these copies change four lines), HELD kept into the next frame, and a held SOF without FIELD_LAST or without its reference bits. The script fails if it cannot make a copy, because the line it edits has changed, and it fails if any of these runs passes or reports no mismatching slot. It ends with ``16 passed, 0 failed``.

