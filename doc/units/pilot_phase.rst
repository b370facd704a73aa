Pilot phase estimator
=====================

The pilot phase estimator (``pilot_phase``) removes the phase error and the amplitude error that the carrier loop leaves behind. Every known field (the 26 SOF symbols of a header, or a 36-symbol pilot block) gives one estimate of phase and amplitude. Every symbol passes through the pilot buffer, a delay line of 1,536 symbols, so that by the time a symbol comes out of it the fields on both sides of it have been estimated. A field's phase estimate stands for the middle of its known symbols. The phase is interpolated linearly between the middles of those two fields and the gain between their ends, and the symbol is rotated, scaled and rounded to the 10-bit output with unit radius 256. The phase step that the estimator measures between neighbouring fields of a stretch of pilot frames also goes to the carrier loop, whose pilot frequency term holds the residual frequency near zero with it.

The unit follows the slot-synchronous rule. Its inputs ``cl_i``, ``cl_q`` and ``cl_flags`` are stable for the slot, and every output changes only at the edge that ends slot phase 2. The Python class ``PilotPhase`` in ``model/pilot_phase.py`` reproduces every slot bit for bit, including the delay line, the estimator's latency and the hand-over of estimates.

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
   * - ``cl_i``, ``cl_q``
     - in
     - 14 each, signed
     - derotated symbol from the carrier loop, unit radius 1,024
   * - ``cl_flags``
     - in
     - 10
     - symbol flags of the carrier loop (see ``maloja_pkg``)
   * - ``cfg_modulation``
     - in
     - 2
     - FRAME_CONFIG modulation, the landed shadow value that the frame synchronizer also gets
   * - ``cfg_apply``
     - in
     - 1
     - the frame synchronizer's apply strobe, which copies ``cfg_modulation`` at the end of the slot
   * - ``pp_i``, ``pp_q``
     - out
     - 10 each, signed
     - corrected symbol, unit radius 256
   * - ``pp_valid``, ``pp_sof``, ``pp_pilot``
     - out
     - 1 each
     - the symbol's VALID, SOF and PILOT flags
   * - ``pp_step``
     - out
     - 26, signed
     - phase step of the last estimate, 2^-26 cycle a symbol, to the carrier loop
   * - ``pp_step_strobe``
     - out
     - 1
     - ``pp_step`` is new in this slot
   * - ``pp_step_header``
     - out
     - 1
     - the segment of ``pp_step`` ends at a header

Field sums
----------

For every symbol with the KNOWN flag, the product with the conjugate of the known symbol exp(j(pi/4 + REF pi/2)) is formed without multipliers. We first multiply by (1 - j), which is sqrt(2) exp(-j pi/4)::

    a = I + Q
    b = Q - I

and then turn (a, b) by -REF quarter turns: REF 0 keeps (a, b), REF 1 gives (b, -a), REF 2 gives (-a, -b) and REF 3 gives (-b, a). Both parts are kept in signed 16 bits, so that negating -16,384 cannot overflow. They are added into two signed 22-bit sums, which wrap. The symbol with FIELD_LAST closes the field: its own term is included, the total goes to the estimator, and the sums restart from zero in the next slot. A field therefore sums sqrt(2) times the field's mean symbol, times the number of known symbols (26 or 36).

Phase and amplitude
-------------------

A serial CORDIC in vectoring mode takes the field's total (X, Y). If X is negative, both are negated and the angle starts at half a turn, otherwise at zero. Sixteen micro-rotations follow, one a clock cycle, for i = 0 to 15::

    if Y >= 0:  X' = X + (Y >> i),  Y' = Y - (X >> i),  Z' = Z + atan_i
    else:       X' = X - (Y >> i),  Y' = Y + (X >> i),  Z' = Z - atan_i

Shifts are arithmetic (floor) and X and Y are signed 24 bits. Angles are unsigned 16 bits, 65,536 to the turn, and wrap. The table atan_i = round(atan(2^-i) 65536 / 2pi) reads 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The field's phase is Z, and its magnitude M is the final X, which is K16 sqrt(2) Nf times the symbol amplitude ``A``, with K16 = 1.6467603 and Nf the number of known symbols.

Gain
----

The output path multiplies by a 14-bit gain ``g`` and shifts right by 11 (see the correction below), and its rotation CORDIC adds its own factor K12 = 1.6467602. A symbol of amplitude ``A`` then leaves with radius 256 when g = 2^22 / (K12 A). With M from the vectoring step, that is g = C / M with::

    C = round(2^22 sqrt(2) Nf K16 / K12)

which is 154,222,688 for a header (Nf = 26) and 213,539,106 for a pilot block (Nf = 36). The field counts as a header when its FIELD_LAST symbol lies in the 90 header symbols (see the header window below). A serial restoring divider forms the quotient over 28 cycles, and g is the quotient saturated to 16,383 (a zero magnitude also gives 16,383). At the nominal amplitude of 1,024, g is 2,487. The saturation limits the gain to amplitudes above about 155.

Unwrapping and segment steps
----------------------------

Phases are kept modulo one turn in 16 bits, which is all the interpolation needs, because only the difference between neighbouring fields enters it. The difference to the previous field, delta = (Z - Z_prev) modulo 2^16 read as a signed 16-bit number, is the unwrapped step across the segment and always takes the short way round (at most half a turn).

The data symbols between two fields form a segment. The writer counts them as N (symbols that are neither PILOT nor inside the header window, saturating at 2,047). A field's phase belongs to the middle of its known symbols. The middle of a pilot block lies 18.5 symbols before the first data symbol after it and 18.5 after the last data symbol before it. A header's phase comes from its SOF, whose middle lies 77.5 symbols before the header's first data symbol and 13.5 after the last data symbol before the header. The phase step therefore spans the symbols between the two middles::

    S = N + LEAD(previous field) + TRAIL(this field)

.. list-table::
   :header-rows: 1

   * - field
     - LEAD (middle to first data symbol after it, less 0.5)
     - TRAIL (last data symbol before it to middle, plus 0.5)
   * - pilot block
     - 18
     - 18
   * - header
     - 77
     - 13

For example, S is N + 36 between two pilot blocks, N + 95 from a header to a pilot block and N + 31 from a pilot block to a header. The estimator keeps the kind of the last field that it estimated beside Z_prev. The gain step still spans N + 1 from the end of one field to the start of the next, because the amplitude hardly moves over a segment. The per-symbol steps carry 10 fraction bits and are formed by the same divider, with the sign taken off before and put back after (truncation towards zero)::

    step_phase = sign(delta) * floor(|delta| 2^10 / S)            26 bits, modulo 2^26
    step_gain  = sign(dg)    * floor(|dg| 2^10 / (N + 1))         24 bits, modulo 2^24

where dg = g - g_prev. The field's estimate, its two steps and a tag (below) form a descriptor. It stays in the estimator's result registers until the interpolator's head register is free, so the two registers act as a queue of two. The new Z and g become Z_prev and g_prev, and the field's kind the previous field's kind.

The estimator is a fixed schedule of 108 cycles (36 slots) that starts at the end of the slot with FIELD_LAST: 16 CORDIC cycles, then the gain, gain-step and phase-step divisions of one load cycle and 28 iteration cycles each, and the result is offered at the end of the 36th slot. A FIELD_LAST that arrives while the estimator is busy, or while its last result still waits for the head, clears the sums and the count but starts nothing. In a locked stream this never happens (see below).

Phase step to the carrier loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase step is the mean residual frequency that the carrier loop left over the segment, in 2^-26 cycle a symbol (10 fraction bits below the 16-bit phase). The carrier loop takes it into its pilot frequency term, as the carrier loop document describes. Three registers of the estimator carry it, ``step_value`` (26 bits), ``step_header`` and ``step_strobe`` (1 bit each), and all three load at the edge that ends slot phase 2 of the slot in which the estimator's schedule finishes, the 36th slot after the FIELD_LAST. ``step_value`` takes the field's phase step and holds it until the next estimate. ``step_header`` is loaded with it and is set when that field is a header and the segment holds fewer than 1,440 data symbols, so the segment runs from the last pilot block of a frame (or from a header) to the next SOF. Such a segment is shorter than the 1,476 symbols between the middles of neighbouring pilot blocks, so its step unwraps right at a larger residual, and the carrier loop arms its pilot frequency term with it (carrier loop document, section Pilot frequency term). In 8PSK normal frames the last segment holds 1,440 data symbols and spans as much as the pilot spacing, so its step aliases as every other step does and is sent without ``step_header``. ``step_strobe`` is set for that one slot, so for a FIELD_LAST at the input in slot t_f it is high in slot t_f + 37, when the descriptor is already offered. It is set only when both fields belong to one stretch of pilot frames:

* the segment had pilots (the writer's PILOTS_ON of the last data symbol before the field, which also keeps the steps from being forced to zero),
* the segment is not late, so no missed SOF lay in it,
* the field is not a held SOF that the estimator refused (section Held SOF),
* its data count N did not saturate at 2,047, because a saturated count no longer gives the span.

A header of a frame with pilots therefore sends the step of the segment before it when the frame before had pilots too, and a header after a frame without pilots sends none. After a loss of lock the symbols carry no flags until the next frame start, so no step is sent across the gap, and the carrier loop clears its term while it is not locked in any case.

Pilot buffer
------------

Every symbol is written into the pilot buffer, one 32-bit word a symbol:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 13:0
     - I, signed 14 bits as delivered by the carrier loop
   * - 27:14
     - Q, signed 14 bits
   * - 28
     - VALID
   * - 29
     - SOF
   * - 30
     - PILOT, or with bit 29 the SOF of a missed header (see below)
   * - 31
     - FIELD_LAST

The buffer is six 256-word single-port strips (``u_strip0`` to ``u_strip5``), addressed by one pointer that counts 0 to 1,535 and advances once a slot. The top three pointer bits pick the strip and the low eight the word. Read and write share the address, so the delay is exactly D = 1,536 symbols:

.. list-table::
   :header-rows: 1

   * - slot phase
     - strip access
     - register
   * - 0
     - read the old word at the pointer
     -
   * - 1
     - write the slot's symbol at the pointer
     - the read strip's data register loads at the end of the phase
   * - 2
     - idle
     - the bank multiplexer's register loads, and the pointer advances

The SRAM read access is about 5.3 ns at the slow corner, so only a register beside each strip can catch the data in the cycle, and the six-way multiplexer gets a cycle of its own. Until the pointer has wrapped once after reset the multiplexer's register loads zero, so the unwritten strips never reach the output.

Why 1,536 words suffice
~~~~~~~~~~~~~~~~~~~~~~~

With pilots on, a data symbol's segment is closed by the next pilot block or by the SOF of the next header. The longest distance from a data symbol to the FIELD_LAST that closes its segment is 1,475 symbols (16 slots and a pilot block, less one), after the header and after every pilot block. At the end of a frame the next SOF closes the segment. In an 8PSK normal frame with pilots (240 slots, 14 pilot blocks) the last 16 slots run straight into the next header, so the distance is 1,440 + 26 - 1 = 1,465. Had the header been estimated from all 90 symbols, it would have been 1,529, more than the buffer holds. Estimating the header from its SOF alone is what keeps the worst case at 1,475. A loss of lock breaks this bound, and so does a missed SOF, whose header is no known field. The section on missed SOFs below gives the rule for both.

A word written in slot t reaches the interpolator in slot t + 1,537, and a descriptor offered at the end of slot t_f + 36 (for a FIELD_LAST written in slot t_f) can be in the head from slot t_f + 37. The worst case needs 1,475 + 37 = 1,512 <= 1,537, so every segment's closing estimate exists with 25 slots to spare.

A queue of two is enough. A field's descriptor leaves the head when its FIELD_LAST word reaches the interpolator in slot t_f + 1,537, and the next descriptor, already waiting, moves in at the same edge. The field after that ends at least 1,862 symbols after t_f, because no two consecutive field spacings sum to less (the shortest pair is 1,476 and 386, in a 16APSK normal frame), so the result registers are always free when it closes.

Interpolation and correction
----------------------------

The interpolator keeps a phase accumulator (26 bits, 10 fraction bits, modulo one turn) and a gain accumulator (24 bits, 10 fraction bits, modulo 2^24). The head is the descriptor of the next FIELD_LAST in the read stream. For each word read back:

* A field symbol (PILOT, or inside the header window) loads both accumulators from the head's phase and gain, shifted up by 10, unless its field is already closed. A field counts as closed from the word after a FIELD_LAST until the next data symbol or SOF, which makes the 64 PLS symbols keep the values of their header.
* A data symbol adds the two step registers, except that the first data symbol after a field adds LEAD + 0.5 phase steps instead of one (18.5 after a pilot block, 77.5 after a header), so that the phase moves on from the field's middle. The interpolator keeps the kind of the last field symbol that it read and whether the last word was a field symbol. In phases 0 and 1 of every slot it forms the slot's phase increment in a register of its own, either the phase step s or, after a field, 16 s + 2 s + (s >> 1) after a pilot block and 64 s + 16 s - 2 s - (s >> 1) after a header, modulo 2^26 with an arithmetic shift, so the accumulator still adds a register in phase 2. The step registers are loaded with the head's steps when a descriptor moves into the head, so in a locked stream with pilots they are always the head's steps (the next descriptor always waits when the head pops). A pop clears the gain step, and it clears the phase step too when the popped head is the header of a frame without pilots (see the section on pilots off). Otherwise a pop with no descriptor waiting keeps the phase step.
* A word with FIELD_LAST pops the head, but only when the head's tag matches. The tag is the pointer value of the slot after the field's FIELD_LAST was written, which is the pointer value of the slot in which that word reaches the interpolator. A field whose estimate never started therefore pops nothing, and the descriptors stay aligned with the stream.

With an empty head, field symbols leave the accumulators as they are. The header window is 90 symbols long, starting at a symbol with SOF. Writer and reader track it with the same rule, so both agree on N.

So the k-th data symbol of a segment gets Z_a + (k + LEAD_a - 0.5) delta / S in effect, which is the straight line from the middle of field a to the middle of field b, and field b's own symbols get Z_b exactly, which also removes the truncation error of the steps. A constant residual frequency therefore leaves no phase error at the ends of a segment. The header and pilot symbols keep their own field's phase, so their outer symbols are off by up to 76.5 (PLS symbols) or 17.5 (pilot symbols) times the residual frequency, which their quarter-turn spacing easily bears.

The corrected symbol then leaves in three steps, over five slots (see the latency table):

#. Scale: x = I or Q times the integer gain (acc_gain >> 10), (x + 1,024) >> 11, saturated to +-8,191. One multiplier serves I in phase 0 and Q in phase 1.
#. Rotate: the phase (acc_phase >> 10) is split into a quarter turn q = ((phase + 8,192) >> 14) and a residue r = phase - q 16,384 in [-8,192, 8,191]. The symbol is turned by -q quarter turns, then 12 micro-rotations for i = 0 to 11 turn it by -r (with d = +1 when the residue is non-negative: x' = x + d (y >> i), y' = y - d (x >> i), z' = z - d atan_i). Four CORDIC stages do three micro-rotations each, one a cycle, and hand over at the end of the slot. The datapath is signed 16 bits.
#. Round: (x + 4) >> 3, saturated to -512 .. 511, in the same cycle as the last micro-rotation.

The three fraction bits carried through the CORDIC keep its truncation errors well below the output's least significant bit.

Held SOF
--------

In lock, the frame synchronizer bridges an SOF below three quarters of SOF_THRESHOLD as a miss, and in frames with pilots it flags the SOF symbols HELD, whatever their metric, with REF and FIELD_LAST as for a known SOF but without KNOWN (frame synchronizer document, section Flags). A true SOF lands there in a few percent of frames at DVB-S2's QPSK 1/2 and 8PSK 3/5 points, and so do the random bits in the place of a lost SOF. Each random pi/2-BPSK symbol there is the known symbol times plus or minus one, turned by the carrier, so the field's sum against the known symbols is a real multiple of the carrier phasor, and its phase is the carrier's or opposite it. A phase test a quarter turn wide refuses the opposite ones, and the others carry the right phase. An amplitude floor keeps the noise from deciding the phase of a small sum, and the phase test narrows to 45 degrees for a sum close to that floor. A held field is handled as follows:

* The writer sums HELD symbols as it sums KNOWN ones, closes the field at its FIELD_LAST and starts an estimate with the field marked held. It also keeps the data count that the field closed (the rejoin count).
* The estimator refuses a held field whose gain comes out above twice the gain of the last field it took, that is whose sum falls below half the amplitude that the last field showed. It also refuses one whose phase step differs from the last step that went to the carrier loop by more than its bound, one whose segment is late or saturated, and one that follows no such step. The bound is a quarter turn over the segment (the tolerance in the table below, by the segment's data count). It is 45 degrees (the tolerance shifted right by one) when the gain lies above g_prev + (g_prev >> 1), that is when the sum falls below two thirds of the last field's amplitude. At 1 dB the noise moves a true SOF's sum by about an eighth of its amplitude rms (26 symbols at an Es/N0 of 1.26), well inside the amplitude test. Near the half-amplitude floor, though, the noise has more say in the phase of a sum of random bits, and with a quarter turn alone a held SOF of random bits whose sum came to 0.52 of the last field's amplitude was taken 67 degrees off and turned two frames.
* A field that is taken stands as a header whose gain is the last field's gain, so a faded SOF does not scale the segments around it, and its phase is used as any header's. Its descriptor and step go out as usual.
* A refused field leaves no descriptor, no step and no previous field behind, and the estimator tells the writer in the slot in which its schedule finishes. The writer then puts the rejoin count back as the segment's data count and marks the segment late, so the segment runs on across the header as over a missed SOF. The schedule ends 36 slots after the FIELD_LAST, inside the header, where no data symbol is counted.
* The writer stores the SOF symbol of a held header as that of a missed one (bits 29 and 30). The reader takes such a word as a missed SOF only when no descriptor stands at the head. For a held field that was taken, its descriptor is the head by then, so the header is read as a known one, and for a refused one the head is empty.

.. list-table::
   :header-rows: 1

   * - data count of the segment
     - step tolerance (2^-26 cycle a symbol)
     - bound below two thirds of the amplitude
     - format whose last segment it is
   * - up to 360
     - 42,908
     - 21,454
     - 16APSK normal
   * - 361 to 720
     - 22,339
     - 11,169
     - QPSK normal
   * - 721 to 900
     - 18,020
     - 9,010
     - QPSK short
   * - 901 to 1,080
     - 15,101
     - 7,550
     - 8PSK short
   * - 1,081 to 1,170
     - 13,969
     - 6,984
     - 16APSK short
   * - 1,171 and more
     - 11,405
     - 5,702
     - 8PSK normal

Each tolerance is 2^26 / (4 (N + 31)) at that format's count N, rounded down, a quarter turn over the span from the last pilot field's middle to the SOF's. The frame synchronizer holds SOFs only in frames with pilots. Without pilots the tracker runs through every frame's data anyway, and no step gives a phase to check a held SOF against.

The held field's estimate is ready as early as a known SOF's, so even the 1,465 symbols of an 8PSK normal frame's last segment leave the buffer after it. In the faded_sofs case, whose SOF of frame 2 is faded to 0.76 at 20 dB, the held SOF is taken, and the last segment of frame 1 comes out with a mean phase of 0.04 degrees, where the tracker of release 4.5 gave -0.37 degrees (model test). At 20 dB the tracker seldom slips, so the held SOF matters at low Es/N0 (interface specification, Operating range).

Missed SOF
----------

When the frame synchronizer bridges a missed SOF in lock, the frame keeps its SOF, HEADER and VALID flags, but its SOF symbols carry no KNOWN, with pilots or without (frame synchronizer document, section Flags). Without pilots they carry no FIELD_LAST or REF either, so the header gives no estimate, and in a frame with pilots a held SOF that the estimator refuses gives none in the end (section Held SOF). The segment that it would have closed then runs on to the next field that was found. When the frame before had pilots, that segment starts at its last pilot block, and the closing estimate cannot exist when the early symbols of the segment leave the buffer. The same holds after the last pilot field before a loss of lock, where no field follows at all. We therefore extrapolate the phase across the whole stretch, from the last field before the missed SOF (or the loss of lock) to the first field after it, hold the gain, and let the tracker follow the data on top of the extrapolated phase:

* The writer stores the SOF symbol of a missed header (SOF without KNOWN) with both bit 29 and bit 30 set. PILOT never comes with SOF, so the reader takes PILOT as bit 30 without bit 29.
* From that symbol until its next FIELD_LAST the writer marks the segment as late, and the late bit travels with the field's descriptor.
* A late descriptor that moves into the head keeps the phase step register as it was and clears the gain step.
* The reader takes all 90 symbols of a missed header as data symbols. They add the step registers and neither load nor close anything.
* The frame mode of the bridged frame cannot come with a descriptor, because its header gives none. At the missed SOF the writer therefore forms the mode from its applied modulation alone, whatever the PILOTS_ON flag, and keeps it in a register of its own. The reader loads its frame mode from that register at the missed SOF, so the 90 symbols of a missed header and the data after it carry the mode of their own frame. Missed SOFs are at least a frame (4,140 symbols) apart, more than the buffer holds, so the register is never overwritten before it is read.
* At every FIELD_LAST the writer also keeps the mode of its applied modulation, whatever the PILOTS_ON flag, in a second register (the segment mode). When the pop of a pilot field finds no result waiting, the reader loads its frame mode from that register, so the tracker runs from the first data symbol after that field.

Data symbols read before the late descriptor arrives find the head empty, so they too go on with the phase step of the last interpolated segment and the gain of the last field. The interpolated phase of the stretch is therefore the last field's phase plus k + 17.5 times that segment's step, with k counted over the data and missed header symbols since the field, and the gain is the last field's. The first field after the missed SOF loads both accumulators from its own estimate as usual, its mode 0 stops the tracker, and the segments after it are interpolated again.

A pilot field is closed by the next pilot block at most 1,476 symbols later, or by the SOF of the next header at most 1,466 symbols later, so in a stream in lock its successor's descriptor always waits when it pops (the buffer's 1,536 slots less the estimator's 36). A pop of a pilot field that finds no result therefore means that no field follows within the buffer's reach, which is a loss of lock or a missed SOF. The header of a frame with pilots does pop without a result, because its first pilot block closes 1,540 symbols after the SOF field, which is why the rule is kept to pilot fields.

For example, with 16APSK short frames with pilots and lock lost at the expected SOF of frame 2, the 1,170 data symbols after the second pilot block of frame 1 continue the slope between the two pilot blocks of frame 1, and the tracker follows them with 16APSK decisions. Frame 2 is not marked, so none of it reaches the port. Holding the phase instead would be worse, because the residual frequency that the pilot interpolation removes turns the phase further with every symbol of the stretch. The slope alone is not good enough either. The carrier loop changes its frequency word at every pilot field, the last one included, so the slope of the last segment is not the slope of the stretch, and one segment's slope also carries its two estimates' noise over the whole stretch. In release 4.3's lock_loss case, where every missed SOF was bridged in this way, the slope alone left bridged segments up to 4.4 degrees off, and the tracker brought them within 0.13 degrees (design review G3, ``python3 scripts/bridged_phase.py`` with and without ``--slope-alone``). A slope filtered over several segments does not help, because the loop's frequency word moves from segment to segment.

With pilots off, the steps are zero, so a missed header keeps the phase and gain of the previous header. Its symbols carry a mode other than 0, so the tracker does not restart there and goes on through the missed header and the frame after it, until the next header that was found. It only changes its decisions when the modulation changes at the missed SOF. Keeping the tracker's phase is right here, because it holds all the drift since the last header, and restarting from the header's estimate would lose it.

A bridged frame gets its modulation's mode, since the writer does not look at PILOTS_ON there, and the tracker runs on to the next field that was found. For example, with 8PSK frames with pilots followed by a missed QPSK frame without pilots, the end of the last 8PSK frame is tracked with 8PSK decisions from its last pilot block, and the QPSK frame goes on with the slope of the last 8PSK segment and QPSK decisions from the missed SOF on. The tracker keeps its phase at the missed SOF and only changes its decisions.

The last pilot field before a loss of lock starts the tracker in the same way, so the symbols of the frame's tail that still reach the port are tracked too. Below the Es/N0 points of the specification's section on known fields the tracker can slip inside a bridged stretch, and the slip lasts until the next field. In release 4.3's lock_loss case at 12 dB with seeds 1 to 6, the mean phases of the bridged segments came to 0.5 to 1.0 degrees rms a seed (worst 2.3 degrees), against 2.8 to 5.6 (worst 12.8) with the slope alone (``python3 scripts/bridged_phase.py --es-n0 12 --seeds 1,2,3,4,5,6``, and with ``--slope-alone``).

Pilots off
----------

With PILOTS_ON clear the header is the only known field. The data symbols of such a frame keep the phase and gain of their header, and two rules make the steps zero for them. The writer remembers the PILOTS_ON flag of the last data symbol before each field, and when it is clear both steps of the field's descriptor are forced to zero. The header's own descriptor, though, closes the segment before it, which belongs to the frame before and can be sloped if that frame had pilots. Its steps are not meant for the data after it, and the next descriptor (the next header, a whole frame later) is usually not waiting when the header pops. The pop of a head whose mode is not 0 (see the frame mode below), which is exactly the header of a frame without pilots, therefore clears the phase step as well as the gain step. Before this rule, a frame without pilots after one with pilots went on with the last pilot segment's slope until the next header's descriptor arrived, and then stopped turning in mid-frame. A frequency residual, or the oscillator's phase noise, would then turn the symbols further and further through the frame. A QPSK normal frame (32,490 symbols) at a residual of 2e-5 cycles a symbol turns by 0.65 of a cycle, and its decisions fail from about 45 degrees, some 6,000 symbols in. A decision-directed tracker therefore follows the phase of the data symbols after the header. It starts from the header's estimate at every frame and acts on the data symbols of frames without pilots. In frames with pilots it acts only after the last pilot field before a loss of lock, or before a missed SOF (see the section on missed SOFs).

Frame mode
~~~~~~~~~~

The unit keeps its own applied copy of ``cfg_modulation``, loaded at the end of every slot with ``cfg_apply``, so it changes exactly when the frame synchronizer takes a new setting. At every FIELD_LAST the writer forms a 2-bit mode from that copy and the symbol's PILOTS_ON flag, and the mode travels with the field's descriptor:

.. list-table::
   :header-rows: 1

   * - mode
     - frame
     - decision angles within a quarter turn (phase units)
   * - 0
     - pilots on
     - none, the tracker is off
   * - 1
     - QPSK, pilots off
     - 8,192 (45 degrees)
   * - 2
     - 8PSK, pilots off
     - 0 and 8,192
   * - 3
     - 16APSK (modulation 2 or 3), pilots off
     - 2,731, 8,192 and 13,653 on the outer ring, inner ring not used

The header's FIELD_LAST comes 26 symbols after its SOF, long after the apply strobe of that frame start has passed the carrier loop, so the header's descriptor always carries its own frame's mode. On the read side, the symbols that load the accumulators from the head also load the frame mode from it. A missed SOF loads it from the writer's register instead, and the pop of a pilot field with no result waiting from the writer's segment mode (see the section on missed SOFs). Every data symbol leaves the interpolator with the frame mode, and every header or pilot symbol with mode 0. The mode travels with the symbol through the scaler and the rotation stages to the output register.

Phase detector
~~~~~~~~~~~~~~

The detector measures the angle of every output symbol (``pp_i``, ``pp_q``) in phase units and reduces it modulo a quarter turn, which all three constellations allow because each is symmetric under a quarter turn. The symbol is first turned by a whole number of quarter turns into the first quadrant (x, y >= 0), chosen by the two sign bits alone:

.. list-table::
   :header-rows: 1

   * - signs of (I, Q)
     - (x, y)
   * - I >= 0, Q >= 0
     - (I, Q)
   * - I < 0, Q >= 0
     - (Q, -I)
   * - I < 0, Q < 0
     - (-I, -Q)
   * - I >= 0, Q < 0
     - (-Q, I)

A vectoring CORDIC with two fraction bits then measures the angle. Its first micro-rotation is always by -45 degrees, because y >= 0, so it starts from X = 4 (x + y), Y = 4 (y - x) and Z = 8,192. Six more follow for i = 1 to 6 with the vectoring rule and atan table of the estimator, X and Y in signed 14 bits and Z in 14 bits modulo 16,384. The final Z is the symbol's angle modulo a quarter turn, within 163 units (0.9 degrees).

The phase error e is Z less the nearest decision angle of the mode, in the range of a signed 14-bit number:

* Mode 1: e = Z - 8,192.
* Mode 2: e is the low 13 bits of Z read as a signed number.
* Mode 3: e = Z - 2,731 below 5,461, e = Z - 8,192 below 10,923, and e = Z - 13,653 above. A symbol whose X before micro-rotation 5 is below 1,264 (radius 192, with the CORDIC gain of 1.6457 at that point and the two fraction bits) lies on the inner ring and gives e = 0, because its angle is about three times noisier than the outer ring's. The inner ring serves the wrong-lock check instead (see below). The last two micro-rotations move X by less than 0.2%, so the second slot only turns the angle. The threshold lies between the rings at every code rate (inner radius 92 to 112, outer near 290 at the output's scale), so no ring ratio needs to be set.
* Mode 0: e = 0.

Loop
~~~~

The tracker is a first-order loop. Its phase register T has 21 bits, 5 of them fraction bits, and at the end of every slot it becomes::

    T' = 0          when the symbol in the interpolator register has mode 0
    T' = T + e + c  otherwise (modulo 2^21)

which is a loop gain of 2^-5. The correction c is 0 except at the end of a window of the 16APSK wrong-lock check (below). The scaler turns a symbol of mode other than 0 by its interpolated phase plus T >> 5, and a symbol of mode 0 by the interpolated phase alone. T therefore starts from zero at the first data symbol after every header, and any error still in the detector when a header arrives is dropped, because the header's 90 symbols are longer than the loop's delay.

The detector spends two slots on each symbol. In the slot after the symbol reaches the output register, phase 0 turns it into the first quadrant and makes the first micro-rotation, and phases 1 and 2 make two micro-rotations each. In the next slot, phase 0 makes the last two micro-rotations and phase 2 adds e to T. An error therefore reaches the rotation of the symbol seven places behind its own symbol: with symbol n in the interpolator register in slot u, its error is in T from slot u + 7 on, and the symbol in the interpolator register then is n + 7.

With a gain of 2^-5 and a delay of seven symbols the loop is well damped (gain times delay 0.22). At 10 dB Es/N0 the QPSK angle noise of about 13 degrees rms leaves about 1.6 degrees rms in T. A residual frequency f (cycles a symbol) leaves a steady lag of 32 f turns, 0.23 degrees at 2e-5. The tracker can slip by a multiple of the decision spacing if the noise is strong enough, as every decision-directed loop can. The next header then starts the frame after it afresh. In QPSK and 8PSK the decision spacing equals the constellation's own symmetry, so a slip only turns the symbols by a quarter turn, or an eighth in 8PSK, which the next header settles. In 16APSK it does not, and the next section deals with it.

Wrong lock in 16APSK
~~~~~~~~~~~~~~~~~~~~

The outer ring's decisions lie every 30 degrees, but the constellation repeats only every 90 degrees, and the inner ring gives no error. A tracker that has slipped by 30 or 60 degrees therefore sits as still as a correct one, and every symbol after it is wrong. Only the inner ring tells the two apart. Its four points lie at 45 degrees within the quarter turn in a correct lock, and at 15 or 75 degrees after a slip.

The inner ring is noisy, though. At 9 dB Es/N0 its angle noise is about 36 degrees rms, and folded into the quarter turn the mean angle error moves by only about 1.3 degrees for a 30-degree slip, against 1.6 degrees rms of noise in a window of 1,024 symbols. We therefore take the circular mean of four times the angle, which makes the four inner points one and keeps more of the signal. For every inner-ring symbol (mode 3, X below the ring threshold) the final detector angle Z picks one of 32 entries of a table of round(7 cos(2 pi (k + 0.5) / 32)) and round(7 sin(2 pi (k + 0.5) / 32)), with k the top five bits of Z, and the two values are added into a cosine sum C and a sine sum S (signed 14 bits, which cannot overflow in a window). A correct lock points (C, S) to 180 degrees, and a slip of +30 or -30 degrees to 60 or 300 degrees.

The window is 1,024 symbols of mode 3 in the detector's second slot. At the end of the window, 30 degrees (174,763 units of T) are added to the tracker's update when::

    |S| > 250   and   4 |S| > -7 C

with the sign of the correction opposite to the sign of S. The first condition asks that the sine sum stand clear of the noise (its rms is about 80 over the roughly 256 inner symbols of a window), and the second that the angle of (C, S) lie more than 60 degrees from 180, which is a slip of more than 15 degrees. Both sums restart at every window, and the window, like T, restarts at every symbol of mode 0. The sums load in phase 1, once the detector's angle is final, and the decision goes into T's update in phase 2.

Simulated on exact angles and radii with random 16APSK data (ring ratio 2.85), 3,000 windows per point, the rule gives the following rates per window:

.. list-table::
   :header-rows: 1

   * - Es/N0
     - correction in a correct lock
     - correction after a 30-degree slip
   * - 9 dB
     - 0.1%
     - 2%
   * - 11 dB
     - 0.03%
     - 32%
   * - 12 dB
     - 0
     - 76%
   * - 13 dB
     - 0
     - 98%
   * - 14 dB
     - 0
     - 100%

The check is meant for the operating range of 16APSK, above about 11 dB. Below it the inner ring carries too little phase information to decide within 1,024 symbols, and the margin keeps the check from moving a correct lock instead.

Timing and latency
------------------

.. list-table::
   :header-rows: 1

   * - event
     - slot
   * - symbol at the input (``cl_*`` stable)
     - t
   * - written into its strip
     - t
   * - read back, strip register, multiplexer register
     - t + 1,536
   * - interpolator registers
     - t + 1,537
   * - scaled symbol enters the first CORDIC stage
     - t + 1,538
   * - fourth CORDIC stage loaded
     - t + 1,541
   * - ``pp_*`` registers loaded
     - t + 1,542

The latency from ``cl`` to ``pp`` is 1,542 slots: the model's ``step`` for slot t + 1,542 returns the symbol given in slot t. The estimator needs 36 slots, which leaves 25 slots of the budget above unused.

Size and timing
---------------

Synthesis against the slow corner (1.08 V, 125 C) with a 7.407 ns clock gives the figures below. They are estimates before layout, with the SRAM timing taken from the kit's slow Liberty model.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - of them registers
   * - ``pilot_buffer`` (without the six macros)
     - 959
     - 243
   * - ``pilot_phase_field``
     - 692
     - 64
   * - ``pilot_phase_estimator`` (with ``pilot_phase_divider``)
     - 2,145
     - 284
   * - ``pilot_phase_interpolator``
     - 851
     - 187
   * - ``pilot_phase_scaler``
     - 1,121
     - 28
   * - ``pilot_phase_rotator`` (four of them)
     - 4 x 503
     - 4 x 52
   * - tracker and output register (in ``pilot_phase`` itself)
     - 1,482
     - 129
   * - ``pilot_phase`` as a whole
     - 9,262
     - 1,143

The unit is more than twice the 4,000 cells that the plan set aside. The strip and multiplexer registers, the 14 by 15 multiplier and the four CORDIC stages account for most of the difference, and the tracker adds about 1,470 cells (7,772 before it), of which 107 are its own registers and the rest its six micro-rotations, the quarter-turn fold, the error and the two phase adders. Nearly every register loads once a slot on an enable, which the unit synthesized alone builds as a multiplexer, because the kit has no enable flop. In the block synthesis turns these enables into clock gates whose test enables are joined to ``scan_en`` at the scan stitch. Synthesized alone before the tracker was added, the unit came to 6,585 cells with such gates against 7,772 without.

The rules for frames without pilots that came later (the phase step cleared at the pop of their header, the mode of a bridged frame and the 16APSK wrong-lock check) add about 600 cells: the unit synthesized alone with registers kept by name came to 9,430 cells (1,148 registers) before them and 10,030 (1,188 registers) after, most of the difference being the check's two sums, table and window count. The check's decision into the tracker's update is then the latest path, at 6.84 ns with 0.11 ns to spare, next to the estimator's divider and the interpolator's accumulators (6.82 to 6.83 ns).

The tracker across a bridged SOF adds two registers (the segment mode) and the condition that loads them into the frame mode, while the mode of a bridged frame no longer looks at PILOTS_ON. The block synthesized to 33,604 cells (5,479 registers) with it and 33,649 (5,477 registers) before, and after global route the worst CCLK setup slack was +0.661 ns against +0.656 ns before (``make synth groute`` on both RTL versions).

Before those rules, every path met the clock with 0.14 ns to spare. The longest ones (about 6.8 ns of 6.96 ns available) were the vectoring CORDIC's step, the tracker's two chained micro-rotations in its first slot and the interpolator's phase accumulator. The SRAM read path, from the clock at the macro through its 5.13 ns access to the strip register, has 1.6 ns of slack.

Verification
------------

The unit test in ``tests/units/pilot_phase`` (``run.sh``) builds a stream of frames with the flags that the frame synchronizer gives them. The first fourteen are:

.. list-table::
   :header-rows: 1

   * - frame
     - modulation and length
     - pilots
     - SOF
   * - 0, 1
     - 16APSK short (frame 0 not yet valid)
     - on
     - found
   * - 2, 3
     - 8PSK normal
     - on
     - found, then missed
   * - 4
     - QPSK short
     - off
     - found
   * - 5
     - 8PSK short
     - off
     - missed
   * - 6
     - 16APSK short, reserved code 3, data 30 degrees off the header
     - off
     - found
   * - 7
     - 16APSK short
     - on
     - found
   * - 8
     - QPSK short
     - off
     - missed
   * - 9
     - 8PSK short
     - off
     - found
   * - 10
     - 16APSK short
     - on
     - found
   * - 11
     - 16APSK normal
     - on
     - found
   * - 12
     - 16APSK short
     - on
     - missed
   * - 13
     - 16APSK short, first pilot block flagged as data
     - on
     - found

Frames 14 to 43 hold the held SOFs, each level or turn set from a model run up to that SOF so that it lands exactly on its bound, and the generator checks each held estimate's outcome and its single reason:

.. list-table::
   :header-rows: 1

   * - frame
     - held SOF
     - outcome
   * - 14
     - after frame 13's saturated count
     - refused, last step invalid
   * - 15
     - gain one step over twice the last
     - refused, gain
   * - 16
     - gain exactly twice the last, step change within 45 degrees
     - taken
   * - 17, 19, 28, 31
     - step change at the tolerance, 13,969 (1,170 data symbols), -15,101 (1,080), 18,020 (900) and -11,405 (2,046)
     - taken
   * - 18, 20, 29, 30
     - step change one over the tolerance, -13,970 (1,081), 15,102 (1,080), -18,021 (900) and 11,406 (1,171)
     - refused, step
   * - 38, 39, 41, 42
     - step change at the tolerance, 22,339 (720), 42,908 (360), -42,908 (360) and -22,339 (720)
     - taken
   * - 32, 33, 35, 36
     - step change one over the tolerance, 42,909 (360), -42,909 (360), 22,340 (361) and -22,340 (720)
     - refused, step
   * - 40
     - gain between 1.5 and twice the last, step change at the 45-degree bound, -11,169 (720)
     - taken
   * - 37
     - gain between 1.5 and twice the last, step change one over the 45-degree bound, -9,011 (721)
     - refused, step
   * - 43
     - gain exactly g_prev + (g_prev >> 1), step change at the tolerance, -42,908 (360)
     - taken
   * - 34
     - gain one over g_prev + (g_prev >> 1), step change at the tolerance, 42,908 (360)
     - refused, step
   * - 22
     - after a late segment
     - refused, last step invalid
   * - 24
     - its own segment late
     - refused, late
   * - 26
     - its own count saturated
     - refused, saturated

Frames 21, 23 and 25 are cut short or carry a pilot block flagged as data, which the frame synchronizer never gives, to reach those cases. Frame 27, a QPSK short frame whose SOF is found, gives frame 28 its last step. Frames 0 and 10 carry extra data symbols so that header segments of 1,439, 1,440 and 1,441 data symbols meet the bound of ``step_header``. Frames 17, 29 and 30 carry extra data symbols too, so that the held SOFs after them close segments of 1,081 and 1,171 data symbols, the first count of a row, and of 2,046, one below the count's limit. Frames 32 to 43 are 16APSK short frames with pilots, and frames 31 to 43 are cut after their first or second pilot block, so that the held SOFs of frames 32 to 43 close segments of 360 and 720 data symbols, the last count of a row, and of 361 and 721, the first count of the next. A refused SOF leaves its segment late up to the first pilot block of its frame, so frames 32 to 37, whose SOFs are refused, keep two blocks to give the next SOF a valid last step. Frames 38 to 43, whose SOFs are taken, come last and keep one block, because the step from a turned SOF to that block would carry the turn into the bridge of a refused SOF after it. Frame 31 keeps two blocks for the same reason. The generator also checks that every held SOF at the tolerance has a gain of at most g_prev + (g_prev >> 1), and that the two at the 45-degree bound, sent at 0.58 of the level, have a gain above that and at most twice g_prev. A refused estimate that loads the last step cannot be told from the design, because the estimate after a refused one always closes a late segment and loads the last step anew.

Frame 4 follows a frame with pilots, the modulation changes at the missed SOF of frame 5, and the pilots go off at the missed SOF of frame 8. The data of frame 6 are sent turned by 30 degrees against its header, so its tracker starts in a wrong lock. Every missed SOF carries random symbols and no KNOWN, FIELD_LAST or REF. Frames 3 and 12 carry pilots, so that the unit meets late segments with pilots. The segment before frame 3's header also reaches the data count's limit of 2,047, while that of frame 12 starts at the last pilot block of frame 11, four slots before its end, and holds 1,800 data symbols. The first pilot block of frame 13 carries neither KNOWN, PILOT nor FIELD_LAST, which gives a segment with pilots whose count saturates without a missed SOF. The frame synchronizer never gives such a segment, and its phase step is wrong, so frame 13 is left out of the phase checks below.

The symbols carry a carrier offset of 2e-5 cycles a symbol with Wiener phase noise (7e-4 rad a symbol), an amplitude of 0.78 with a 5% ripple, and noise. The apply strobe comes five slots before each SOF, and the landed modulation already moves on to the next frame's value ten slots after the SOF, before the header closes, so only a correct applied copy gives the right mode. The RTL runs with the kit's SRAM model, and the testbench compares ``pp_i``, ``pp_q``, ``pp_valid``, ``pp_sof``, ``pp_pilot``, ``pp_step``, ``pp_step_strobe`` and ``pp_step_header`` with the slot model in every slot, 261,386 slots in all, of which 254,653 carry a valid output and 126 a phase step strobe. A missing port connection is a build error. A second run repeats the frames with the carrier offset at -2e-5 cycles a symbol. The offset gives most segments a phase step of its own sign, and each run fails unless the first data symbol after a pilot block and after a header both see a step of that sign (122 and 16 of them at +2e-5, 122 and 14 at -2e-5). A run at +2e-5 alone never tries the negative increments.

The generator also sorts every estimate by the conditions of the phase step strobe and fails unless each of four kinds occurs: strobed with pilots, without pilots, late with pilots, and with pilots and a saturated count. With the default seed it finds 126, 1, 9 and 2 of them, 165 estimates in all. The one without pilots closes the lead-in symbols. The other 27 are of none of these kinds: 13 refused held SOFs, four estimates without pilots whose count saturates, and ten late ones with pilots whose count saturates as well. It also fails unless the strobed steps include segments that end at a header and segments that end at a pilot block (15 and 111 in each run).

The generator also checks the model itself. Over the frames with pilots, the correction applied to each valid symbol is compared with the channel's own phase and amplitude, and it fails above 0.03 rad rms or a 2% radius error (measured 0.013 rad and 0.08% at the default seed 5). The symbols of frames with pilots from the last field before a missed or refused SOF to the first field after it are checked apart, and they fail above 0.06 rad rms (measured 0.024 rad, and 0.023 to 0.026 rad over seeds 1 to 6). Over the data symbols of every frame without pilots the phase alone is checked, and it fails above 0.05 rad rms in any frame (measured 0.008 to 0.010 rad). In every frame without pilots whose header was found (frames 4, 6 and 9), the interpolated phase of the data symbols (before the tracker) must also stay at the header's phase. In frame 6, from its 2,049th data symbol on, the correction less the 30-degree turn must have a mean within 5 degrees and an rms of at most 0.05 rad (measured +0.25 degrees).

We ran the generator with each of the rules below taken out of a copy of the model, at seeds 1 to 6:

.. list-table::
   :header-rows: 1

   * - rule taken out
     - generator
   * - the pop of a header of a frame without pilots clears the phase step
     - fails, frames 4, 6 and 9 sloped
   * - a missed SOF loads the bridged frame's mode
     - fails, 0.39 to 0.41 rad in frame 5
   * - the 16APSK wrong-lock check
     - fails, frame 6 stays 30.2 to 30.4 degrees off
   * - the tracker across a bridged SOF in frames with pilots
     - passes, 0.013 to 0.017 rad across the missed and refused SOFs

The bridge check therefore does not show that the tracker across a bridged SOF is needed.

After the two runs the script checks that the testbench fails where it must. It flips one bit of one expected output in four places, and each run must fail. It then builds 54 copies of the unit with one line changed each, and each must fail on the vectors: the step strobe's conditions and ``step_header``'s bound of 1,440 (at 1,439 and 1,441, and dropped), the gain test (never, always, at the bound, one over it, at 1.5 times the gain, the held field's own gain), a refused estimate that still gives a result or moves the previous field, the field sums (held symbols not summed, a rejection not told, the data count not rejoined), the step check (never, at the bound, without its magnitude, the last step's validity, late and saturated conditions, the tolerance of every row one off, the tolerance of rows 1,080 and the last row at 30 degrees, 5,034 and 3,802, the boundary of row 900 one below, those of rows 360, 720, 1,080 and 1,170 one below and one above, the last step never loaded), the 45-degree bound (never, always, a quarter of the tolerance, and its gain test at the bound, one over it and at 1.25 times the gain), and the interpolator reading every held SOF as missed or as known. The comments in ``tests/units/pilot_phase/run.sh`` give each change. The script ends with ``61 passed, 0 failed``.

The same testbench also passes in four-state simulation, so no output is unknown after reset.

A second testbench in the same script checks the estimator's divider alone. It makes 4,000 divisions of random operands, among them short divisors as in the segment steps and now and then a zero divisor (which gives all ones). About one iteration in four waits one to three idle cycles, up to five idle cycles follow the last one, and the operand inputs change in every cycle without a load. The quotient must equal the dividend divided by the divisor, and it must not move in a cycle with neither load nor iterate. The estimator itself never reads the quotient after such a cycle (see the specification, section Verification), so a divider whose quotient shifts on while idle passes the slot test without a mismatch. It fails the divider test with 66,991 errors.

The block model's own test (``model/test_model.py``) runs a QPSK normal frame without pilots (32,490 symbols) at 10 dB Es/N0 with a carrier offset of 2e-5 cycles a symbol and Wiener phase noise of 0.001 rad a symbol. It checks the mean phase error of every block of 1,000 data symbols (at most 3 degrees) and the symbol error rate (at most twice the AWGN figure), and checks that the same frame fails both with the tracker's error held at zero:

.. list-table::
   :header-rows: 1

   * - rule
     - worst block mean phase
     - symbol error rate
   * - header phase held for the frame
     - 42.4 degrees
     - 0.118
   * - tracker
     - 0.4 degrees
     - 2.1e-3 (AWGN 1.6e-3)

The test also runs ``segment_ends``, QPSK short frames with pilots through the pilot phase model alone, without noise and with a carrier offset of +2e-4 and then -2e-4 cycles a symbol. The mean phase error of the first 8 and of the last 8 data symbols of every segment must stay within 0.3 degrees, which the output's rounding leaves room for (worst measured 0.06 degrees over 36 segments). Segments interpolated from field end to field start fail it with 5.5 degrees after each header, 1.3 degrees next to each pilot block and 0.9 degrees before each header.

The test also runs ``apsk_wrong_lock``, a 16APSK short frame without pilots through the pilot phase model alone, at 13 dB Es/N0, whose data arrive 30 degrees off its header's phase. Every block of 256 data symbols from the 2,049th on must have a mean phase error within 5 degrees (worst measured 1.6 degrees, and 1.3 to 2.2 degrees over four other seeds), and the same frame must fail without the wrong-lock check (30 degrees in every block). At 12 dB the first window still catches the slip for the committed seed, but only in about three windows of four, and at 9 dB the check does not act (see the section on wrong lock in 16APSK).

The same test runs the lock_loss case, 16APSK short frames with pilots at 20 dB in which one SOF is faded, two pairs of SOFs are lost and bridged, and a third loss in a row sends the frame synchronizer back to search. The test learns from the frame synchronizer's flags which SOFs were lost. Every segment is held to a mean phase of 5 degrees and every frame to a data MER within 4 dB of the Es/N0, where a frame with a bridged segment has its MER taken over its other data segments. The case removes the SOF of frame 2 with the framing intact, which a DVB-S2 carrier never does. That SOF is bridged without KNOWN like every other lost one, so no header phase or gain is taken from the random symbols in its place, and every check of the case passes. The same holds in the faded_sofs case, in which the SOF of frame 2 is faded alone to 0.76 and bridged.
