Carrier loop
============

The carrier loop removes the carrier frequency offset from the descrambled symbol
stream. A phase accumulator advances by the frequency word once a slot, and a
pipelined CORDIC rotator turns every symbol by minus that phase. A delay and multiply
detector measures what is left of the offset over each known field, and a
proportional and integral loop filter updates the frequency word at the end of the
field. The fine frequency estimator adds a sixteenth of each correction to the same
integrator, and a third term of the frequency word takes a quarter of each phase step that
the pilot phase estimator measures between neighbouring pilot fields. A step into a header, or a
row of fine estimates, that shows those steps aliased moves whole into the integrator. The
detector follows
"Algorithms for carrier frequency recovery in DVB-S2 receivers" (Laskov, Jordanova), section
"Mathematical description of studied algorithms", and the loop follows the coarse frequency
recovery loop of its section "Block diagram of DVB-S2 demodulator" (Fig. 2).

Ports
-----

========================= ====== ======= ==================================================
port                      dir    width   meaning
========================= ====== ======= ==================================================
``fs_i``, ``fs_q``        in     s12     descrambled symbol, unit radius 256
``fs_flags``              in     10      symbol flags
``cfg_kp_shift``          in     4       applied CARRIER_GAIN proportional shift
``cfg_ki_shift``          in     4       applied CARRIER_GAIN integral shift
``fe_correction``         in     s16     fine correction in frequency word units
``fe_strobe``             in     1       correction valid in this slot
``pp_step``               in     s26     pilot phase step, 2^-26 cycle per symbol
``pp_step_strobe``        in     1       phase step valid in this slot
``pp_step_header``        in     1       segment of the phase step ends at a header
``cl_i``, ``cl_q``        out    s14     derotated symbol, unit radius 1024
``cl_flags``              out    10      ``fs_flags`` delayed with the symbol
``frequency_word``        out    32      frequency word, sign-extended from 24 bits
========================= ====== ======= ==================================================

Every output is a register that changes at the edge ending slot phase 2.

Number formats
--------------

========================= =========== =====================================================
quantity                  format      unit
========================= =========== =====================================================
phase accumulator         u24         2^-24 cycle, wraps once a cycle
frequency word            s24         2^-24 cycle per symbol, range +-0.5 cycle per symbol
integrator                s32         2^-32 cycle per symbol (8 bits below the word)
proportional term         s34         2^-32 cycle per symbol
pilot frequency term      s22         2^-32 cycle per symbol, held to +-2^20
last step                 s26         2^-26 cycle per symbol, reset to 0
step correction           s33         2^-32 cycle per symbol
step differences          s27         2^-26 cycle per symbol, window and agreement
rotator x and y           s18         3 fraction bits below the output LSB
rotator angle z           s17         2^-18 cycle
detector operands         s8          unit radius 64, held to +-127
detector sum              s22         wraps, 35 products at most for a pilot field
========================= =========== =====================================================

One unit of the frequency word is 2^-24 cycle per symbol, about 6e-8. At 45 Mbaud that
is 2.7 Hz, so an offset of 1e-3 cycle per symbol (45 kHz) is a word of 16,777.

Derotator
---------

The derotator takes the symbol of slot t and the phase word of slot t and delivers
``cl`` in slot t+3. It works in four steps.

1. Prescale. ``x = (fs_i * 19896 + 512) >> 10``, and the same for ``y``. The factor
   19896/1024 is 8 * 4 / K within 1.3e-4, where K = 1.64676 is the gain of 12 CORDIC
   iterations, so the output ends four times larger than the input with three fraction
   bits. The constant is a sum of five powers of two.
2. Quadrant. The rotation angle is ``a = -phase[23:8]`` (16 bits, 2^-16 cycle). The
   quadrant ``q = (a + 0x2000)[15:14]`` is applied exactly as a multiplication by j^q,
   and the residual angle ``z = 4 * (((a + 0x2000) mod 2^14) - 0x2000)`` lies within
   +-1/8 cycle.
3. Iterations. Twelve rotation-mode iterations i = 0 to 11: for ``z >= 0`` we set
   ``x -= y >> i``, ``y += x >> i``, ``z -= atan_i``, and the opposite signs otherwise.
   The shifts are arithmetic. ``atan_i`` is atan(2^-i) in 2^-18 cycle, rounded:
   32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20.
4. Output. ``cl = sat14((x + 4) >> 3)``.

Two CORDIC blocks do the iterations. Each block has two iteration stages in series
and is used in all three cycles of a slot, so it covers six iterations a slot. The
prescale takes phase 0 and the quadrant phase 1 of slot t. The first block runs in
phase 2 of slot t and phases 0 and 1 of slot t+1, the second block in phase 2 of slot
t+1 and phases 0 and 1 of slot t+2, and the rounding in phase 2 of slot t+2. The
residual phase error after the last iteration is below atan(2^-11), which is 0.5 LSB
at radius 1024.

Phase accumulator
-----------------

At the end of every slot the phase word advances by the frequency word of that slot,
``phase(t+1) = phase(t) + F(t)`` modulo 2^24, and the frequency word is formed again
from the loop filter registers, ``F(t+1) = sat24((integrator + proportional + pilot) >> 8)``,
with the sum formed in 35 bits.
The accumulator runs in every slot, locked or not, so the derotation phase stays
continuous.

Detector
--------

The detector reads the loop's own ``cl`` output. In each slot it rounds the symbol to
8 bits (``w = clamp((cl + 8) >> 4, -127, 127)``) and removes the known modulation by
multiplying with j^-REF. The common pi/4 of the known symbols cancels in the product
below, so it is not removed. Over a known field (KNOWN set, ending with FIELD_LAST) it
sums

``D = sum Im(w(k) * conj(w(k-1))) = sum (w_q(k) w_i(k-1) - w_i(k) w_q(k-1))``

over the 25 pairs of an SOF field or the 35 pairs of a pilot field. The first symbol of
a field is the first KNOWN symbol after a symbol that was not KNOWN or was FIELD_LAST.
One 8 by 8 multiplier forms the two products in phases 1 and 2.

At a nominal radius of 64, a pilot field gives ``D = 35 * 4096 * sin(2 pi f)``, about
0.054 per unit of the frequency word for small f, and an SOF field 0.038.

Loop filter
-----------

When the last symbol of a field has LOCKED set, the filter runs in the next slot with
the error ``e = D << 12``:

* proportional term ``P = e >> (kp + 4)``, replacing the previous one;
* integrator ``I = sat32(I + (e >> ki) + C)``, where C is a pending fine correction
  shifted left by 4, or 0. The integrator holds 8 bits below the frequency word, so C moves
  the word by a sixteenth of the correction. While the pilot frequency term is armed the
  ``e >> ki`` part is left out (section Pilot frequency term).

With a pilot field the integral path then moves the word by about 0.86 * 2^-ki of the
measured error, per field, and the proportional path by about 0.86 * 2^-(kp + 4). The
reset values (6 and 10) track slowly, and the fine estimator does most of the correction.
The proportional term takes the further sixteenth because it is held over the whole span
up to the next known field, so all of its detector noise turns the phase of that span.
At the reset kp of 6 without it, the loop left phase steps past the pilot phase
estimator's unwrap range at 5 dB Es/N0 (see the figures after the table below).

Smaller shifts pull in faster and are noisier. At 20 dB, with shifts of 2 and 5
(CARRIER_GAIN 0x0502), QPSK short frames with pilots came out right after 2 fine
estimates from an offset of 1e-3 cycle per symbol and after 5 from 6e-3, where the reset
values take 14 and 45 (``python3 scripts/carrier_acquisition.py --pilots on --offsets
1e-3,6e-3 --carrier-gain 0x0502``). At 12 dB the same shifts leave 132 of 1,740 steps over
half a cycle between known fields (``python3 scripts/carrier_loop_noise.py --es-n0 12
--carrier-gain 0x0502``), and shifts of 3 and 8 none, with the largest at 0.23 cycle.

Before lock the detector still sums, but the loop holds its state. The frame at which lock is
declared carries LOCKED only from header symbol 64, once its header check has passed (frame
synchronizer document, section Header check). Its SOF therefore gives no update, and no SOF
candidate whose check fails moves the loop. The first update comes from the frame's first
pilot field, or from the next SOF in a frame without pilots. A header whose SOF was missed and
bridged by the frame synchronizer carries no KNOWN flag, so the detector does not sum over it
and the loop takes no step there. The next pilot field, or the next header that was found,
gives the next update.

Fine correction
---------------

The estimator's correction is latched in the slot in which ``fe_strobe`` is seen and is
added to the integrator at the next loop filter update, that is, in the slot after the
next locked known field ends. The frequency word then changes at the end of that slot,
directly after a known field, where the pilot phase estimator sees the change of slope
at the start of a segment instead of in the middle of it. A newer correction that
arrives before the update replaces the pending one. The estimator skips the field that
carries the correction, as its own document describes.

Since a correction enters at a sixteenth of its value, the estimator and the integrator
form a first-order frequency-locked loop of gain 1/16. We take only that part because a
single estimate is noisy. At 8 lags and 16 fields it jitters by about 2,800 word units rms
at 11 dB Es/N0, with single values beyond 7,000, while the pilot phase estimator unwraps
the phase between neighbouring fields only when the loop leaves less than half a cycle
between their middles. The longest such span, from a header's SOF to the first pilot field,
is 1,535 symbols, so the range is 5,465 units. Taken whole, such an estimate would carry the loop
past that range, and every segment up to the next estimate would turn by a whole cycle. At
gain 1/16 the estimate's noise reaches the word at about sqrt(1/31) of its rms.

The table gives what the loop leaves at the reset gains with FREQ_AVERAGE at 16, from the
carrier loop and estimator models alone (so without the pilot frequency term) on ideal QPSK
short frames with pilots and no offset, over 300 frames a point, counted from the eleventh
frame. The step is the phase
that the loop's frequency word adds between the middles of neighbouring known fields, which
the pilot phase estimator must unwrap.

======== ================== ================== ==========================
Es/N0    frequency error    largest step       steps over half a cycle
======== ================== ================== ==========================
11 dB    572 units rms      0.11 cycle         0 of 1,740
8 dB     828 units rms      0.16 cycle         0 of 1,740
5 dB     1,273 units rms    0.26 cycle         0 of 1,740
2 dB     2,136 units rms    0.44 cycle         0 of 1,740
0 dB     3,266 units rms    0.71 cycle         85 of 1,740
======== ================== ================== ==========================

The figures come from ``python3 scripts/carrier_loop_noise.py --es-n0 11,8,5,2,0`` (seed
31). With the proportional path at the integral path's scale (``--proportional-shift 0``)
the same runs leave 725, 1,142 and 1,919 units rms at 11, 8 and 5 dB, and at 5 dB 3 steps
pass half a cycle, the largest 0.64 cycle. With both shifts at 15 (CARRIER_GAIN 0x0F0F),
which leaves little more than the estimator's share, they leave 474, 672 and 956 units, so at
the reset gains most of the error down to 5 dB comes from the estimator.

Below 5 dB the error grows quickly. At -2.35 dB the reset gains leave 5,165 units rms and
458 steps over half a cycle. With shifts of 15 that falls to 1,707 units at 0 dB with no step
over half a cycle, and to 2,466 units at -2.35 dB with 17. The frame synchronizer seldom
locks below 2 dB anyway (interface specification, Operating range).

The price of the small gain is pull-in. Every estimate removes about a sixteenth of the
error that is left, and the integrator's own path adds a little. The symbols come out
right once the error is well inside the unwrap range, and the frames before are decided
wrong, although the block reports lock. With QPSK short frames with pilots at 20 dB, the
reset gains and FREQ_AVERAGE at 16, an estimate comes every 17 pilot fields (about 28,000
symbols, or 0.63 ms at 45 Mbaud). The interface specification (Frame synchronization,
Carrier acquisition) gives the estimates that each offset needs and the run that measured
them.

Pilot frequency term
--------------------

The delay and multiply detector and the fine estimator leave the loop's frequency wandering
by up to about 3e-4 cycle per symbol at low Es/N0. That is close to the pilot phase
estimator's unwrap range, about 3.3e-4 cycle per symbol over the longest span (5,465 units of
the word, see Fine correction). The phase step that the pilot phase estimator measures across
a segment is the mean residual frequency over it, with far less noise (about 2e-5 cycle per
symbol rms at -2.35 dB). A third term of the frequency word, the pilot frequency term, takes
those steps and holds the residual near zero. The detector and the fine corrections work as
before.

The pilot phase estimator strobes ``pp_step`` for one slot, one slot after the estimate of a
field whose segment had pilots, held no missed SOF and did not saturate its data count at
2,047. Both fields then belong to one stretch of pilot frames (pilot phase document, section
Phase step to the carrier loop). The step is a signed 26-bit value in 2^-26 cycle per symbol.
``pp_step_header`` comes with it and is set when the step's segment ends at a header's SOF,
which we call a header step below.

The term follows the flags of the loop's own ``cl_flags``. A one-bit register ``bridged``
marks a frame started on a missed SOF, whose header is not known. The SOF symbol decides it in
its own slot: ``bridged_now`` is ``!KNOWN`` on a symbol with SOF and ``bridged`` on every
other symbol. A second one-bit register, ``armed``, allows the term to follow the steps, a
third, ``estimated``, shows that a fine estimate has come since lock, and a fourth,
``stepped``, that a step between pilot fields has come since lock. The step in use is the
strobed one, or the lock step (below) in the first locked slot without a strobe. In slot
phase 1 the term loads as follows:

* If ``cl_flags`` do not carry both LOCKED and PILOTS_ON, the term, ``bridged``, ``armed``,
  ``estimated``, ``stepped`` and the vote count clear. This happens in every such slot, strobe
  or not. A strobed header step inside 22,733 either way is kept as the lock step, and an SOF
  drops a lock step kept earlier.
* Otherwise ``bridged`` takes ``bridged_now`` and the lock step is dropped. A header step of
  22,733 or more either way, with ``bridged_now`` clear, clears the term. If ``|step - last_step|`` lies between 34,100 and
  56,832, both included, and either ``estimated`` is clear or ``|4 * correction - step|`` is
  11,366 or less, ``step_correction`` becomes ``pilot + (step << 6)``, formed in 33 bits, and
  ``step_pending`` and ``armed`` set. Otherwise ``armed`` clears.
* Otherwise, with a header step inside 22,733 either way, ``bridged_now`` clear, ``stepped``
  set, and ``|step - last_step|`` between 39,783 and 51,149, both included,
  ``step_correction`` becomes ``pilot + (step << 6)``, ``step_pending`` and ``armed`` set, and
  the term clears. This holds whether ``armed`` was set before or not.
* Otherwise, with a step, ``bridged_now`` clear, and either ``armed`` set or a header step that
  lies within 5,683 of ``last_step``, ``armed`` sets and the term becomes
  ``clamp(pilot + (step << 4), -2^20, 2^20)``, formed in 31 bits. The shift by 4 takes the
  step into the integrator's 2^-32 cycle per symbol, which is a quarter of the step.
* Otherwise the term holds.
* Then, at ``fe_strobe`` with ``stepped`` set, the fine estimate is held against
  ``last_step`` (below). It can arm the term, and while the term is not armed it can vote for
  an alias and move one into the integrator, which overrides the loads above.

In the same phase every strobed step with ``pp_step_header`` clear loads ``last_step``, locked
or not, with pilots or without, and in a bridged frame too, and sets ``stepped`` when locked
with pilots. The loads above read ``stepped`` as it was before the slot, so a step does not
count in the slot that sets it. In slot phase 2 every ``fe_strobe`` sets ``estimated``. While
``armed`` is set, the loop filter's integrator takes no detector update (the ``e >> ki`` part),
since the term then holds the frequency and the detector only adds noise.

The middles of neighbouring pilot fields lie 1,476 symbols apart, so a step between them is
right only while the residual stays below 1 / (2 x 1,476) cycle per symbol, which is 22,733 in
the step's units (3.4e-4 cycle per symbol). The span from the middle of a frame's last pilot
field to the middle of the next SOF is shorter in most formats, so a header step is right
further out:

============== ================================ ==============================
frame          last pilot field to SOF          header step right below
============== ================================ ==============================
QPSK short     931 symbols                      36,041 (5.4e-4 cycle/symbol)
QPSK normal    751                              44,679 (6.7e-4)
8PSK short     1,111                            30,202 (4.5e-4)
8PSK normal    1,471                            22,810 (3.4e-4)
16APSK short   1,201                            27,938 (4.2e-4)
16APSK normal  391                              85,816 (1.3e-3)
============== ================================ ==============================

In 8PSK normal frames the two ranges nearly agree, so a header step aliases just as the steps
between pilot fields do. The pilot phase estimator therefore marks no header step where the
segment holds 1,440 data symbols or more (pilot phase document, section Phase step to the
carrier loop), and in that format every step is an ordinary one.

While the residual lies inside a header step's own range and the header step lies inside
22,733, the header step and the steps between pilot fields read the same residual. An unarmed
term therefore starts to follow the steps at a header step inside the range that also lies
within an eighth of a period (5,683) of the last step between pilot fields. A header step that is
an alias of its own, as at 1e-3 cycle per symbol in QPSK short frames, where it reads about
-5,000 while the steps read 21,600, does not arm the term. The bound is an eighth of a period
because in 16APSK short frames the header span's alias period (55,876) is only about 10,400
longer than the pilot spacing's, so at 5e-4 cycle per symbol the aliases of a header step and of
a pilot step lie about 10,000 apart, and a quarter period let them arm the term on aliases. At
low Es/N0 a header step and a step between pilot fields each carry about 1,500 of noise, well
inside the bound. A header step beyond the range
clears the term. Unless it is a correction (below), it also stops the term until it is armed
again. Without these rules a lock at a residual beyond the range let the term follow aliased
steps to its bound, which slowed pull-in from 5e-4 cycle per symbol to 7 fine estimates in QPSK
short frames and to 10 or 11 in 8PSK normal frames.

The frame at which lock is declared carries LOCKED only from header symbol 64, and its header
step reaches the loop about four slots before that. That step is kept as the lock step, when it
lies inside the range, and taken as a header step once the frame counts as locked. The term can
therefore follow the steps from the lock frame on. Before this rule the term waited a whole
frame for the next header step, and at 1 dB in QPSK normal frames the detector's noise walked
the integrator by some 2,000 units a frame in the meantime, far enough to take the residual
beyond the range before the next header.

At a verify count of 0 the frame that locks has no header step before it, so there is no lock
step, and the term stays unarmed while the detector's noise walks the integrator. By the next
header the residual can sit at the edge of the unwrap range, where the steps between pilot fields
alias and the header step, whose span is shorter, does not. A header step inside 22,733 that lies
one alias period (45,466) from the last step between pilot fields, within an eighth of a period
(5,683), is therefore taken as the residual. That is a distance of 39,783 to 51,149. The step
moves into the integrator with the term, as a correction does (below), and the term is armed,
whether it was armed before or not. The move waits for a step between pilot fields since lock
(``stepped``), because before it ``last_step`` and the lock step can both be aliases far out
whose difference falls in that window. Without the wait, QPSK normal frames from 2.32e-3 to
2.37e-3 cycle per symbol had a wrong alias moved into the integrator there, which slowed pull-in
by two frames.

A header step beyond the range tells us more than that the steps alias. A step between pilot
fields reads the residual less a whole number of alias periods of the pilot spacing, and one
period is 1 / 1,476 cycle per symbol, 45,466 in the step's units. While the residual lies
inside a header step's own range, the header step reads the residual itself. So when the header
step differs from the last step between pilot fields by one period, within a quarter of it
(11,366), we take the header step as the residual. It was measured with the whole word in
place, term included, so the term goes with it into ``step_correction``, and the shift by 6
takes the whole step into the integrator's 2^-32 cycle per symbol. The residual is then small,
so ``armed`` stays set and the term follows the next steps. A header step outside that window
may be an alias of its own, and it only clears the term and ``armed``. The correction does not
fire in a bridged frame, but ``last_step`` does not look at ``bridged``, so a step that the term
ignores in a bridged frame still becomes the last step. A header step comes in a bridged frame
only from a held SOF that the pilot phase estimator took (pilot phase estimator document,
section Held SOF), and the term ignores it as it ignores the frame's other steps.

The window alone can still take a wrong step. Two spans fix the residual only up to their
joint aliases, so a header step that is an alias of its own can lie one period from the last
step between pilot fields as well. With the window alone, QPSK short frames at 20 dB were
corrected wrongly every few frames and never came right from 2.7e-3 to 4e-3 cycle per symbol
within 130 frames. Once a fine estimate has come since lock, the header step must therefore
also agree with it. The check uses ``correction``, the estimate latched at the last
``fe_strobe`` (see Fine correction). It is in units of the word, so four times it is in the
step's units, and the header step must lie within the same quarter period (11,366) of four
times it. For example, a header step of 28,634 agrees with an estimate of 10,000, and one of
28,633 does not. Before the first estimate since lock the window alone decides, which keeps
pull-in from 4e-4 and 5e-4 cycle per symbol at no fine estimate.

The fine estimate fixes the residual without aliases, but it is noisy below about 10 dB (see
Fine correction), so it only decides between the aliases of the last step between pilot
fields, and only once such a step has come since lock. Four times the estimate, less
``last_step``, gives an error in the step's units:

* An error of 11,366 or less either way, with ``last_step`` inside 17,050 either way, arms the
  term. The steps are then right with an eighth of a period to spare, and the term follows them
  from the next one. Nearer the range's edge the next step may already alias, so there the
  estimate does not arm.
* While the term is not armed, an error between 34,100 and 56,832 votes for one period up, and
  one between -56,832 and -34,100 for one period down. A vote continues the row when it goes
  the same way as the one before and its error lies within 11,366 of that one's. Any other
  error, or an armed term, ends the row. At three votes in a row, ``step_correction`` becomes
  ``pilot + ((last_step +- 45,466) << 6)``, ``step_pending`` and ``armed`` set, the term
  clears and the count starts again.

At 20 dB the estimates lie within about 1,500 units of the residual, so three in a row vote the
same way, and in 8PSK normal frames from 5e-4 cycle per symbol the first right frame comes after
3 estimates (model test, acquisition check). At 1 dB in QPSK their error is several thousand
units rms, and a single one lies in a vote window often (design review AB3), so a row also
needs its errors to agree with each other. Votes are taken only while the term is not armed,
and at such Es/N0 the lock step usually arms it at lock. The estimate does not arm or vote
before a step since lock, because ``last_step`` may then be a stale value from before the
lock, or the reset value of 0.

The correction enters the integrator at the edge that ends slot phase 2 of the strobe slot
(see the transfer below). The word formed at that edge already lacks the term and does not yet
hold the correction, which reaches the word at the end of the next slot. In the reference
model's QPSK 1/2 short frames with pilots at 20 dB (seed 60), the first right frame comes after
the following number of fine estimates:

============================== =====================
offset (cycle per symbol)      fine estimates
============================== =====================
3e-4 and 5e-4 either way, 4e-4 0
7e-4                           3
1e-3 either way                3
1.65e-3                        14
2e-3                           12
2.7e-3                         22
3e-3                           18
4e-3                           23
============================== =====================

The run is ``python3 scripts/carrier_acquisition.py --pilots on --offsets
3e-4,-3e-4,4e-4,5e-4,-5e-4,7e-4,1e-3,-1e-3,1.65e-3,2e-3,2.7e-3,3e-3,4e-3``.

The frequency word takes a new term at the end of the strobe slot, with the integral and
proportional terms. The bound of 2^20 is 4,096 units of the frequency word, 2.4e-4 cycle per
symbol, inside the unwrap range. The steps are right only inside that range, and beyond it they
alias. Held to the bound, the term cannot hold such an alias against the fine corrections, and
a relock after the term has cleared starts inside the range. A bound of 2^21 let the term hold
aliases during pull-in and after a dummy PLFRAME.

The steps of a bridged frame are ignored because its fields may not lie where the frame
synchronizer expects them. After a dummy PLFRAME, for example, the pilot fields of the bridged
frames fall on other symbols.

At every fine estimate whose magnitude is below 2,800 units (1.7e-4 cycle per symbol), that is
``fe_strobe`` with ``-2800 < fe_correction < 2800``, the term moves whole into the integrator.
We call this a transfer. At the edge that ends slot phase 2 the integrator becomes

``sat32(integrator + (transfer ? pilot : 0) + (step_pending ? step_correction : 0))``

with the sum formed in 35 bits. The term clears at a transfer, and ``step_pending`` clears in
every slot. The frequency word is formed at the same edge from the values before, and a
transfer leaves the sum of integrator and term as it was, so the word does not step. An
estimate that small shows that the term holds no alias. Once moved, the offset stays in the
integrator through a relock, where the term clears. The estimate's own sixteenth enters at the
next loop filter update as before.

A header step of 22,733 or more, like one that moves into the integrator from inside 22,733,
has already cleared the term in phase 1 of its slot, so a transfer in the same slot moves 0.
With a correction or such a move the term still reaches the integrator through
``step_correction``. Without either the term is lost, in the RTL and the reference model alike.

Frames without pilots give no step and clear the term, ``armed``, ``estimated``, ``stepped``
and the vote count, so a stream without pilots runs with the term at zero and the integrator
takes every detector update, as release 4.3 did.

Latency
-------

======================================================== =========
path                                                     slots
======================================================== =========
``fs`` to ``cl``                                         3
last field symbol at ``cl`` to loop update               1
loop update to new ``frequency_word``                    1
new frequency word to first symbol it rotates            1 (into the phase), then 3 to ``cl``
last field symbol at ``cl`` to ``pp_step_strobe``        37
``pp_step_strobe`` to new ``frequency_word``             1
``pp_step_strobe`` of a correction to ``frequency_word`` 2 (the term leaves it after 1)
======================================================== =========

The loop delay is therefore short against the 1,476 symbols between pilot fields, and
a field never sees a frequency change in its own symbols.

Unit test
---------

``tests/units/carrier/run.sh`` builds the carrier loop and the frequency estimator (16
lags) wired as in the top, and compares their outputs with the two slot models in every
slot: ``cl_i``, ``cl_q``, ``cl_flags``, the frequency word (whose top eight bits must repeat
its sign), ``fe_correction`` and ``fe_strobe``. The testbench holds the core clock low
between slots now and then, as the slot gate does. The stimulus
(``tests/units/carrier/stream.py``) is a stream of frames of 90 data slots at radius 256,
with pilots unless a run leaves them out, and with the flags that the frame synchronizer gives
them. A missed SOF in this
stream carries no KNOWN, FIELD_LAST or REF, as the frame synchronizer bridges every missed
SOF. The generator fails unless the frequency word holds from that header
until the first pilot field of its frame has updated it (1,569 slots). Each run is generated
with its own settings:

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - what it shows
   * - ``pull_in``, 16 frames, 133,920 slots
     - kp 2, ki 5, 6 fields, 1e-3 cycle a symbol, 20 dB, frames 0 and 4 unlocked
     - pull-in over ten fine corrections, each taken at a sixteenth, to within 15% of the
       offset in the last frame, and a window in progress discarded by the unlocked frame 4
   * - ``reset_gains``, 4 frames, 33,480 slots
     - kp 3, ki 8, single-field windows, -6e-4 cycle a symbol, SOF of frame 2 missed
     - windows that wait for an SOF, a negative offset, and a word held over the bridged
       header
   * - ``saturated``, 3 frames, 25,110 slots
     - kp 0, ki 0, 0.05 cycle a symbol, 3 dB, radius 1,500, all frames locked
     - every saturation on the path
   * - ``slow_gains``, 4 frames, 33,480 slots
     - kp 12, ki 10, 6e-3 cycle a symbol, 12 dB
     - a proportional shift of 16
   * - ``slowest_gains``, 3 frames, 25,110 slots
     - kp 15, ki 15, -2e-2 cycle a symbol, 12 dB, SOF of frame 1 missed
     - a proportional shift of 19, and a word held over the bridged header
   * - ``pilot_steps``, 24 frames, 200,340 slots
     - kp 2, ki 5, 2 fields, 2e-4 cycle a symbol, 20 dB, frames 0, 4, 10, 16 and 22 unlocked,
       SOF of frame 2 missed, frames 7, 13 and 19 without pilots, phase step strobes, seed 109
     - the pilot frequency term at both of its bounds, armed by header steps near the last
       step, cleared by header steps beyond the alias limit, cleared and disarmed while
       unlocked and with pilots off, frozen in the bridged frame, moved into the integrator or
       kept at fine estimates on both sides of the transfer limit, the integrator's detector
       updates held while the term is armed, header step corrections at and just outside the
       window's edges, header steps taken or refused by the last fine estimate at and just
       beyond the agreement limit, and header steps inside the limit that move into the
       integrator at 39,783 and 51,149 from the last step, or not one beyond or before a step
       since lock
   * - ``transfer``, 3,769 slots
     - kp 2, ki 5, 2 fields, a constant symbol, phase steps and fine estimates driven
       directly (``+direct``)
     - 36 directed strobes that arm, clear and disarm the term around the alias limit and the
       arming bound of 5,683, fine estimates on both sides of each transfer bound, 44 header
       steps that correct the integrator or only clear the term, 20 header steps inside the
       limit one period from the last step that move into the integrator or not, three pilot
       fields with and without an armed term for the detector gate, 11 lock steps, 11 fine
       estimates at the arming bounds and 23 vote cases at every window edge, for the closeness
       bound, a row broken by an armed term, an unlock or a move, and each direction

In ``pilot_steps`` the generator also drives ``pp_step``, ``pp_step_strobe`` and
``pp_step_header``: strobes at random slots and in bursts around every change of LOCKED or
PILOTS_ON, header steps beyond the limit, one period from the last step or at the agreement
edges of the last fine estimate, and half of the others within 5,683 of the last step. About
one in sixteen of the header steps inside the limit lies one period from the last step, at
39,783 or 51,149 from it, one beyond, or nearer the period, and every other one keeps out of
that range. The generator counts what the run holds, prints the counts on eleven lines, and
fails unless every count that the run is meant to reach is above zero
(``tests/units/carrier/run.sh`` gives the list). At seed 109 four header steps inside the limit
move into the integrator, two of them with the term unarmed before, and three more lie one
period from the last step before a step since lock and do not move. The random run reaches the
fine-estimate rules only in passing (one vote and no move at seed 109), so those are left to the
directed run.

The ``transfer`` run comes from ``tests/units/carrier/make_transfer_vectors.py``. Every case is
a row of a table in that script with the outcome it was designed for, and the generator fails
unless the model gives that outcome, so the table states the rule that each case tests. The
tables hold the arming strobes (header steps at 22,732, 22,733 and 45,465 of either sign, and
5,683 and 5,684 from the last step), the transfer estimates of -2,801 to 2,801, the
corrections at both edges of the window and into both bounds of the integrator, the agreement
cases at 11,366 and 11,367, the moves by a header step inside the limit (at 39,782, 39,783,
51,149 and 51,150 from the last step for header steps of either sign, armed before or not, in a
bridged frame, kept while unlocked or with pilots off and taken at the relock, and sent after a
relock before any step since lock, where only an armed term takes them), the detector gate, the
lock steps (kept, beyond the limit, dropped at an SOF, taken at lock, replaced by a strobe in
the first locked slot), the fine-estimate arming at 11,366 and 17,050 and before a step since
lock, and the votes.

From kp 12 on, the proportional shift ``kp + 4`` needs the fifth bit of the shifter. The
large offsets of ``slow_gains`` and ``slowest_gains`` keep the proportional term at a unit
of the word or more even at kp 15, so the RTL with a shift one too short or too long fails
both runs as well as the one with a four-bit shifter, which wraps kp 12 and 15 to shifts of
0 and 3. The other runs pass with the four-bit shifter. Mismatching slots of the two
runs against the model, each change made by hand to a copy of the RTL (not part of
``run.sh``):

======================= ================= =================
RTL                     ``slow_gains``    ``slowest_gains``
======================= ================= =================
four-bit shifter        25,081 of 33,480  15,171 of 25,110
shift ``kp + 3``        25,081            15,057
shift ``kp + 5``        22,016            7,116
======================= ================= =================

After the seven runs the script checks that the testbench fails where it must. It flips the
lowest bit of the frequency word in the middle expected slot of ``pull_in``, which must give a
mismatching slot. It then builds 82 copies of ``rtl/carrier_loop_filter.sv`` with one line
changed each, and runs ``transfer`` against every one and ``pilot_steps`` against the 44 that
its random steps reach. The copies cover the term's bound, clears and bridged frames, the
transfer, the arming and its bound of 5,683, the alias clear, the corrections and their window,
the moves by a header step inside the limit (never, each edge one off either way, without the
term, not arming, in a bridged frame, the step shifted by 5, and before a step since lock), the
agreement with the last fine estimate, the detector gate, the lock step, the fine-estimate
arming and its ``stepped`` condition, and the votes (window edges, closeness, count, reset, sign
and move). The comments in ``tests/units/carrier/run.sh`` give each one's change. Two changes
asked of the votes have no copy, because they do not change the design: leaving the term out of a move (the term is always
0 while unarmed, and votes count only then) and dropping the direction test (two opposite votes
lie at least 68,200 apart, which the closeness test already refuses). The script fails if it
cannot make a copy, because the line it edits has changed, and it fails if any of these runs
passes or reports no mismatching slot. It ends with ``134 passed, 0 failed``.
