Carrier loop
============

The carrier loop removes the carrier frequency offset from the descrambled symbol
stream. A phase accumulator advances by the frequency word once a slot, and a
pipelined CORDIC rotator turns every symbol by minus that phase. A delay and multiply
detector measures what is left of the offset over each known field, and a
proportional and integral loop filter updates the frequency word at the end of the
field. The fine frequency estimator adds a sixteenth of each correction to the same
integrator, and a third term of the frequency word takes a quarter of each phase step that
the pilot phase estimator measures between neighbouring pilot fields. A step into a header that
shows those steps aliased moves whole into the integrator. The detector follows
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
  the word by a sixteenth of the correction.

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
other symbol. A second one-bit register, ``armed``, allows the term to follow the steps, and a
third, ``estimated``, shows that a fine estimate has come since lock. In slot phase 1 the term
loads as follows:

* If ``cl_flags`` do not carry both LOCKED and PILOTS_ON, the term, ``bridged``, ``armed`` and
  ``estimated`` clear. This happens in every such slot, strobe or not.
* Otherwise ``bridged`` takes ``bridged_now``. A strobed header step of 22,733 or more either
  way clears the term. If ``|pp_step - last_step|`` lies between 34,100 and 56,832, both
  included, and either ``estimated`` is clear or ``|4 * correction - pp_step|`` is 11,366 or
  less, ``step_correction`` becomes ``pilot + (pp_step << 6)``, formed in 33 bits, and
  ``step_pending`` and ``armed`` set. Otherwise ``armed`` clears.
* Otherwise, with ``pp_step_strobe`` set, ``bridged_now`` clear and ``armed`` or
  ``pp_step_header`` set, ``armed`` sets and the term becomes
  ``clamp(pilot + (pp_step << 4), -2^20, 2^20)``, formed in 31 bits. The shift by 4 takes the
  step into the integrator's 2^-32 cycle per symbol, which is a quarter of the step.
* Otherwise the term holds.

In the same phase every strobed step with ``pp_step_header`` clear loads ``last_step``, locked
or not, with pilots or without, and in a bridged frame too. In slot phase 2 every ``fe_strobe``
sets ``estimated``.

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

While the residual lies inside a header step's own range, a header step inside 22,733 shows
that the steps between pilot fields are right, and one beyond it shows that they alias. In 8PSK
normal frames the two ranges nearly agree, so there the rule adds little. The term therefore
starts to follow the steps only at a header step inside the range, and a header step beyond it
clears the term. Unless it is a correction (below), it also stops the term until the next
header step inside. Without the rule, a lock at a residual beyond the range let the term follow
aliased steps to its bound, and pull-in from 5e-4 cycle per symbol took 7 fine estimates
instead of 5. The model test's acquisition check (``python3 model/test_model.py``) asks for at
most 5 from 5e-4 either way, with QPSK short frames with pilots at 20 dB.

A header step beyond the range tells us more than that the steps alias. A step between pilot
fields reads the residual less a whole number of alias periods of the pilot spacing, and one
period is 1 / 1,476 cycle per symbol, 45,466 in the step's units. While the residual lies
inside a header step's own range, the header step reads the residual itself. So when the header
step differs from the last step between pilot fields by one period, within a quarter of it
(11,366), we take the header step as the residual. It was measured with the whole word in
place, term included, so the term goes with it into ``step_correction``, and the shift by 6
takes the whole step into the integrator's 2^-32 cycle per symbol. The residual is then small,
so ``armed`` stays set and the term follows the next steps. A header step outside that window
may be an alias of its own, and it only clears the term and ``armed``. Neither the correction
nor ``last_step`` looks at ``bridged``, so a step that the term ignores in a bridged frame still
becomes the last step.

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

The correction enters the integrator at the edge that ends slot phase 2 of the strobe slot
(see the transfer below). The word formed at that edge already lacks the term and does not yet
hold the correction, which reaches the word at the end of the next slot. Without the
correction, the header step would only clear the term, and the fine estimates would pull the
loop in at a sixteenth each. With the correction and the agreement check, in the reference
model's QPSK 1/2 short frames with pilots at 20 dB (seed 60), the first right frame comes after
the following number of fine estimates:

============================== =====================
offset (cycle per symbol)      fine estimates
============================== =====================
3e-4 and 5e-4 either way, 4e-4 0
7e-4                           4
1e-3 either way                7
1.65e-3                        17
2e-3                           15
2.7e-3                         23
3e-3                           21
4e-3                           26
============================== =====================

The run is ``python3 scripts/carrier_acquisition.py --pilots on --offsets
3e-4,-3e-4,4e-4,5e-4,-5e-4,7e-4,1e-3,-1e-3,1.65e-3,2e-3,2.7e-3,3e-3,4e-3 --frames 130``. With
the arming rule alone, before the correction, the model needed 2 estimates at 4e-4, 5 at 5e-4
either way, 9 at 7e-4 and 12 to 13 at 1e-3 either way.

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

A header step of 22,733 or more has already cleared the term in phase 1 of its slot, so a
transfer in the same slot moves 0. With a correction the term still reaches the integrator
through ``step_correction``. Without one the term is lost, in the RTL and the reference model
alike.

Frames without pilots give no step and clear the term, ``armed`` and ``estimated``, so a
stream without pilots runs with the term at zero, as release 4.3 did.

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
       SOF of frame 2 missed, frames 7, 13 and 19 without pilots, phase step strobes, seed 20
     - the pilot frequency term at both of its bounds, armed by header steps, cleared by
       header steps beyond the alias limit, cleared and disarmed while unlocked and with
       pilots off, frozen in the bridged frame, and moved into the integrator or kept at fine
       estimates on both sides of the transfer limit, and header step corrections at and
       just outside the window's edges, some in the slot of a transfer, the last ones into
       a bound of the integrator, and header steps taken or refused by the last fine
       estimate at and just beyond the agreement limit, or taken before the first estimate
       after an unlock or pilotless frame
   * - ``transfer``, 1,597 slots
     - kp 2, ki 5, 2 fields, a constant symbol, phase steps and fine estimates driven
       directly (``+direct``)
     - 28 directed strobes that arm, clear and disarm the term around the alias limit, fine
       estimates on both sides of each transfer bound, then 31 header steps that correct the
       integrator or only clear the term, among them steps at and just outside both edges of
       the window and corrections into both bounds of the integrator, and 13 header steps
       inside the window at and just beyond the agreement limit of a fine estimate, or after
       an unlock or pilots off cleared it

In ``pilot_steps`` the generator also drives ``pp_step``, ``pp_step_strobe`` and
``pp_step_header``. A strobe comes at random slots, one in 300 on average, in every slot from
two slots before to seven after each change of LOCKED or PILOTS_ON at the loop's input, and in
slots 3 to 39 of the missed frame. None comes in its first three slots, because the loop sees
the missed SOF three slots after the input and would still take them. A strobe in a slot whose
last field to end was an SOF carries a header step, and these come four times as often. The
other steps push the term towards one bound, and once the term has sat there for three strobes
they turn to the other. Each lies between 16,384 and 32,768 (a quarter to half of the bound once
shifted by 4), and one in 16 is full scale (2^25 - 1 or -2^25).

In the first 600 slots after an SOF, one header step in four lies at 22,733 or beyond, of
either sign, one in 16 at full scale and the rest below 45,466. Such a step may also fall
inside the window. Another one in four lies one alias period from the last step where that is
allowed. Half of these take the window's edges and the distances just outside them in turn
(34,100, 56,832, 34,099 and 56,833), and the others lie inside the window, at the step that
brings the integrator nearest the offset. Such a step is sent only if its correction leaves the
integrator within 2^21 (4.9e-4 cycle a symbol) of the offset, so that the loop still meets
small fine estimates. The remaining header steps lie inside the alias limit, one in eight of
them at 22,732 and the rest from 11,366 up, so that every frame leaves its header segment
armed. In the 600 slots before the last header of the run every step between pilot fields is
at full scale, and half of that header's steps lie one period from the last step and drive the
integrator into a bound. That header follows the unlocked frame 22, so no fine estimate has
come since lock. Outside the bridged header, half of the fine estimates below the transfer
limit get a header step inside the window in their own slot, so that a correction and a
transfer meet.

Once a fine estimate has come since lock, the header steps placed one period from the last
step also lie within 11,366 of four times the last estimate, so that the window alone decides.
Three in four of them first try the next agreement edge in turn, a step inside the window where
four times the estimate less the step is 11,366, -11,366, 11,367 or -11,367, so that the
estimate alone takes or refuses it. One that is taken must also leave the integrator within
2^21 of the offset. So that the window allows such steps, the steps between pilot fields that
are not full scale lie one period from four times the estimate, on either side and give or
take 1 to 2,840, in the 600 slots before every header but the last. The frames after the
unlocked and pilotless frames give corrections before their first fine estimate, some of
which the estimate from before the clear would have refused.

The generator counts what the run holds on seven lines and fails unless every count is above
zero. The second line, the pilot term rules, counts nonzero strobes that an armed term ignores
in the bridged frame, slots that clear the term with pilots off, transfers of a nonzero term and
fine estimates at or above the limit that keep a nonzero term. The third counts header steps that
arm the term, other steps taken while armed, nonzero steps ignored while unarmed, header steps
at or beyond the alias limit that clear a nonzero term and how many of them lie below twice
the limit, and slots that disarm the term on an unlock or with pilots off. The fourth counts
corrections by positive and by negative header steps, corrections with a nonzero term, with a
transfer in the same slot and at a bound of the integrator, other steps taken after a
correction, and header steps beyond the alias limit outside the window. The fifth counts
header steps beyond the alias limit that the estimate does not refuse, at distances of 34,100,
56,832, 34,099 and 56,833. The sixth counts positive and negative header steps inside the window
that the last fine estimate refuses, those taken with an agreeing estimate, those taken before
any estimate since lock, and how many of the latter come after an unlock or pilots off cleared
an estimate that would have refused them. The seventh counts header steps inside the window at
each agreement edge. With the committed seed it prints::

    pilot steps: 1432 strobes, 130 clamped at +1048576 and 124 at -1048576, 264 while unlocked, 4 slots clearing the term
    pilot term rules: 61 strobes ignored in a bridged frame, 3 slots clearing the term with pilots off, 13 transfers of a nonzero term, 16 fine estimates at or above 2800 that keep a nonzero term
    pilot term arming: 20 header steps arming the term, 405 other steps taken while armed, 25 ignored while unarmed, 21 header steps at or beyond 22733 clearing a nonzero term, 14 of them below 45466, 7 slots disarming on an unlock or with pilots off
    pilot term corrections: 5 by positive and 13 by negative header steps, 9 with a nonzero term, 2 with a transfer in the same slot, 2 saturating the integrator, 48 steps taken after one, 25 header steps beyond the limit outside the window
    pilot term window edges: 3 at a distance of 34100, 4 at a distance of 56832, 2 at a distance of 34099, 1 at a distance of 56833
    pilot term agreement: 1 positive and 3 negative header steps inside the window refused by the last fine estimate, 4 taken with an agreeing one, 14 taken before any since lock, 11 of them after an unlock and 1 after pilots off cleared a disagreeing one
    pilot term agreement edges: 1 at +11366, 1 at -11366, 3 at +11367, 1 at -11367

The ``transfer`` run comes from ``tests/units/carrier/make_transfer_vectors.py``. It first sends
28 strobes three slots apart to a term that starts unarmed: header and other steps, among them
header steps at 22,732, 22,733 and 45,465 of either sign, with pilots, without, unlocked, and
after an SOF that was missed or found. The generator prints the term after each strobe and
fails unless the model's term equals the value listed for it. Each transfer case then sets up
a term of 20 times its step size with three strobes, the first a header step, sends a fine
estimate of -2,801, -2,800, -2,799, -1, 0, 2,799, 2,800 or 2,801, and clears PILOTS_ON, so
that the word after the clear shows whether the term moved into the integrator. The generator
fails unless it moves exactly at the four estimates inside the limit.

The 31 correction cases follow. Each arms the term with a header step of 1,000, sends a
last step with pilots, without, unlocked or in a bridged frame, and then the header step, three
slots apart. A step of 500 follows, which the term takes only if the header step left it armed,
and PILOTS_ON then clears. The header steps lie at both edges of the window and one outside
each, for differences and header steps of either sign. One header step inside the alias limit,
one period from the last step, only arms and adds to the term, and in one case a header step
comes between the last step and the one that corrects, which must not become the last step.
Fine estimates of 100 and -2,800 come in the slot of a correction, and one of 100 in the slot of
a header step outside the window, whose term is then lost. The last six cases, at full scale,
drive the integrator into each bound and back, two of them with a sum beyond 33 bits.

The 13 agreement cases come last. Each arms the term with a header step of 1,000, sends a fine
estimate of 10,000 or -10,000, and then a last step with pilots and a header step inside the
window. In eight cases four times the estimate less the header step is 11,366 or 11,367 either
way, for header steps of either sign, and in one the header step of 40,000 agrees exactly. In
the last four the estimate would refuse the header step, but an unlock or pilots off follows
it and a header step of 1,000 arms the term again, so the header step is taken. The flags
column of these four gives what cleared the estimate.

The generator prints a line for each case and fails unless the model's integrator moves by the
term plus 64 times the header step, saturated, exactly at the corrections listed, and takes the
step of 500 exactly where the header step arms. It also fails if a header step among the first
28 strobes moves the integrator, or if a count on the last four lines is zero::

    corrections: 16 positive, 14 negative, 13 outside, 28 with term, 1 with transfer, 2 high, 2 low, 2 beyond 33 bits, 30 taken after
    window edges: 4 at 34100, 4 at 56832, 4 at 34099, 4 at 56833
    agreement: 2 refused positive, 2 refused negative, 5 agreeing, 25 unestimated, 3 after unlock, 3 after pilots off
    agreement edges: 1 at +11366 for positive steps, 1 at +11366 for negative steps, 1 at -11366 for positive steps, 1 at -11366 for negative steps, 1 at +11367 for positive steps, 1 at +11367 for negative steps, 1 at -11367 for positive steps, 1 at -11367 for negative steps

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
lowest bit of the frequency word in the middle expected slot of ``pull_in``, which gives 1
mismatching slot of 133,920. It then builds 37 copies of ``rtl/carrier_loop_filter.sv`` with
one line changed each, runs ``pilot_steps`` against 30 of them and ``transfer`` against all
37. The random steps of ``pilot_steps`` never give a step other than a header step right after
an alias clear without a correction, nor a correction one period from a step taken while
unlocked or without pilots. Their corrections drive the integrator into its lower bound only,
and never with a sum beyond 33 bits. So ``alias_armed``, ``last_step_locked``,
``correction_wrap_high`` and ``correction_narrow`` are left to the directed run, as are the
transfer bounds one step off. The script fails if it cannot make a copy, because the line it
edits has changed, and it fails if any of these runs passes or reports no mismatching slot.

=============================== ========================================================= ============= ==========
variant                         change                                                    pilot_steps   transfer
=============================== ========================================================= ============= ==========
``pilot_limit``                 the term bounded at 2^19 instead of 2^20                  191,642       1,575
``pilot_unlocked``              a strobe loads the term while unlocked or without pilots  200,181       19
``pilot_hold``                  the term holds instead of clearing while unlocked         166,857       1,538
``pilot_bridged``               strobes taken in the bridged frame                        183,596       1,445
``pilot_pilots_off``            the term clears only when unlocked, not without pilots    141,747       1,538
``transfer_limit``              the transfer limit at 5,600 instead of 2,800              173,163       1,431
``transfer_never``              no transfer                                               188,681       1,365
``pilot_unarmed``               steps taken whether armed or not                          191,967       1,587
``header_not_arming``           a header step does not arm the term                       190,142       1,582
``alias_limit``                 the alias limit at 45,466 instead of 22,733               191,431       1,574
``alias_bound``                 a header step of exactly 22,733 taken, not cleared        191,431       1,574
``alias_keep``                  a header step beyond the limit keeps the term             191,431       1,574
``alias_armed``                 a header step beyond the limit keeps ``armed`` as it was  not run       1,099
``alias_any_step``              any step beyond the limit clears, not only a header step  189,687       1,577
``armed_hold``                  ``armed`` kept while unlocked or without pilots           158,487       1,527
``correction_never``            no correction                                             191,430       1,180
``correction_repeated``         ``step_pending`` never clears, so the correction repeats  191,429       1,179
``window_low``                  the window's low edge at 34,101                           158,361       1,180
``window_high``                 the window's high edge at 56,831                          155,409       988
``window_one_sided``            the signed difference compared, not its magnitude         191,430       1,132
``correction_shift``            the header step shifted by 5 instead of 6                 191,430       1,180
``correction_no_term``          the correction without the term                           191,430       1,180
``last_step_header``            ``last_step`` loaded by header steps as well              158,361       1,555
``last_step_locked``            ``last_step`` loaded only while locked with pilots        not run       737
``correction_disarms``          a correction clears ``armed``                             155,170       871
``correction_lost_on_transfer`` a correction dropped when a transfer comes in its slot    155,409       619
``correction_wrap_high``        no saturation at the integrator's upper bound in phase 2  not run       547
``correction_wrap_low``         no saturation at the integrator's lower bound in phase 2  7,839         475
``correction_narrow``           the phase 2 sum formed in 33 bits                         not run       75
``agreement_ignored``           a header step in the window taken whatever the estimate   149,595       373
``estimated_never_set``         ``estimated`` never set, so the window alone decides      149,595       373
``estimated_never_cleared``     ``estimated`` kept while unlocked or without pilots       158,401       1,180
``agreement_limit``             the agreement limit at 11,365 instead of 11,366           150,025       400
``agreement_unscaled``          the estimate compared once instead of four times          150,025       400
``transfer_low_equal``          a transfer at -2,800 as well                              not run       1,398
``transfer_high_equal``         a transfer at 2,800 as well                               not run       1,233
``transfer_low_bit``            the low bound compared with bit 0 of the estimate at 0,   not run       1,365
                                which differs only at -2,799
=============================== ========================================================= ============= ==========

The last two columns give the mismatching slots, of 200,340 in ``pilot_steps`` and of 1,597 in
``transfer``. The script closes with ``75 passed, 0 failed``.
