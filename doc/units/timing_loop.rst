Symbol-timing loop
==================

The timing loop (``timing_loop``) turns the matched-filtered stream at two samples a symbol into one symbol a slot, sampled at the symbol's centre. A 4-tap, 32-phase polyphase interpolator forms two interpolants in every slot, the on-time point and the mid-point half a symbol before it. A Gardner detector compares them, a proportional-integral loop filter smooths its output, and a timing NCO moves the sampling instant by about two samples a symbol. The NCO also decides how many input samples the slot uses (1, 2 or 3), and the feeder pops that many at the end of the slot.

The slot-synchronous rule holds at both edges of the unit: ``consume`` is a register that is valid from slot phase 1, and ``tl_i``/``tl_q`` change only at the edge that ends slot phase 2. The Python class ``TimingLoop`` in ``model/timing_loop.py`` reproduces every slot bit for bit.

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
   * - ``head_i0`` .. ``head_q2``
     - in
     - 8 each, signed
     - the next three unconsumed samples, stable for the slot
   * - ``cfg_kp_shift``, ``cfg_ki_shift``
     - in
     - 4 each
     - applied TIMING_GAIN shifts
   * - ``consume``
     - out
     - 2
     - samples used by this slot (1, 2 or 3)
   * - ``tl_i``, ``tl_q``
     - out
     - 12 each, signed
     - on-time symbol, unit radius 256

Formats
-------

Input samples have a unit symbol radius of 64. All shifts to the right are arithmetic (floor), and the interpolator rounds half up.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
   * - coefficient (taps 0 and 3)
     - signed 6
     - 256 is unity
   * - coefficient (taps 1 and 2)
     - signed 9
     - 256 is unity
   * - interpolant (mid-point and on-time)
     - signed 12
     - 256 is the unit radius
   * - detector mid-point ``m``
     - signed 9
     - interpolant >> 2
   * - detector difference ``d``
     - signed 9
     - (on-time >> 3) less the previous symbol's (on-time >> 3)
   * - timing error ``e``
     - signed 18
     - 2,048 is one unit squared
   * - integrator
     - signed 24
     - 2^24 is one sample a symbol
   * - loop word ``v``
     - signed 17
     - 2^16 is one sample
   * - NCO phase ``mu``
     - unsigned 16
     - 2^16 is one sample

Coefficient ROM
---------------

Tap ``k`` (0 to 3) multiplies the sample at offset ``k - 1`` from the basepoint, and phase ``p`` interpolates at ``(p + 0.5) / 32`` of a sample after the basepoint. Centring every phase on its interval means that selecting the phase by truncating ``mu`` carries no bias. The coefficients are the least-squares (Wiener) interpolator for a raised-cosine spectrum with rolloff 0.35 at two samples a symbol, with a noise floor of -30 dB and the constraint of unit DC gain. They are rounded to 1/256 and the residue of the rounding goes to the largest tap, so every phase sums to exactly 256. The largest sum of magnitudes is 344, below the 512 that the datapath widths assume.

``model/timing_coefficients.py`` computes the table and writes ``rtl/timing_loop_coefficients.sv``. The model imports the same function, so the values are defined in one place. Phase 0 is (1, 250, 8, -3) and phase 16 is (-22, 145, 155, -22). Phase ``31 - p`` is phase ``p`` reversed.

Interpolants
------------

The unit keeps the two most recently consumed samples, ``x[b-2]`` and ``x[b-1]``, and the feeder presents ``x[b]``, ``x[b+1]`` and ``x[b+2]``, where ``b`` is the basepoint of the slot. With taps ``c0`` to ``c3`` of the slot's phase and each rail on its own:

.. code-block:: text

   mid    = (c0 x[b-2] + c1 x[b-1] + c2 x[b]   + c3 x[b+1] + 32) >> 6
   ontime = (c0 x[b-1] + c1 x[b]   + c2 x[b+1] + c3 x[b+2] + 32) >> 6

The on-time point lies at ``b + mu`` and the mid-point one sample (half a symbol) earlier, so both use the same phase. The output ``tl_i``/``tl_q`` is the on-time interpolant. With 8-bit samples and the ROM above, every interpolant lies within +-688, so no saturation is needed.

Each rail has four multipliers, one per tap. They form the mid-point in slot phase 1 and the on-time point in slot phase 2, and the only difference between the two is which window of samples they take.

Gardner detector
----------------

For symbol ``k`` the detector uses the mid-point between symbols ``k-1`` and ``k``:

.. code-block:: text

   e = m_i d_i + m_q d_q
   m = mid >> 2
   d = (ontime[k] >> 3) - (ontime[k-1] >> 3)

A positive error means that the interpolants are late, and the loop then shortens the step. Near lock, ``e`` grows by about 1,100 per sample of timing error (about 0.53 unit squared) for QPSK with rolloff 0.35.

Loop filter and NCO
-------------------

The proportional and integral gains are powers of two taken from the TIMING_GAIN shifts (reset values 4 and 10). Both paths use the previous integrator value, so they can be computed side by side:

.. code-block:: text

   v          = sat17(((e << 2) >> kp_shift) + (integrator >> 8))
   integrator = sat24(integrator + ((e << 9) >> ki_shift))

``sat17`` and ``sat24`` saturate to the signed range of that width. The shifted errors are 20 and 27 bits wide, and the two sums are formed in 23 and 31 bits before they saturate. At the reset shifts the proportional path takes a quarter of the error, and the integral path half of it in the integrator's units of 2^-8 of the loop word. The NCO then advances by two samples less ``v``:

.. code-block:: text

   acc     = 2 * 2^16 + mu - v
   consume = acc >> 16
   mu      = acc mod 2^16

Because ``v`` lies in [-1, 1) of a sample and ``mu`` in [0, 1), ``acc`` lies in [1, 4), so ``consume`` is always 1, 2 or 3. It is 2 nominally and 1 or 3 when the fraction under- or overflows. The phase select for the coefficient ROM is ``mu[15:11]``, taken in the same cycle as the accumulate.

At the defaults (shifts 4 and 10), the proportional gain is about 0.0042 per symbol and the integral gain about 3.3e-5, so the damping is about 0.37 (Kp / (2 sqrt(Ki))).

Release 4.3 took the error times 16 and times 4,096, so at every setting of TIMING_GAIN the proportional gain is now a quarter and the integral gain an eighth of what it was. The wider loop slipped the symbol timing by whole symbols at low Es/N0, and its jitter lowered the peaks of the frame synchronizer's SOF correlator. The reset value of TIMING_GAIN stays 0x0A04.

Slot schedule
-------------

Every register below changes only at the edge that ends the named slot phase.

.. list-table::
   :header-rows: 1

   * - phase
     - operations
   * - 0
     - Coefficients of phase ``mu[15:11]`` are loaded from the ROM. The NCO accumulates ``mu - v`` and loads ``consume`` and the new ``mu``. The detector forms ``d`` from the on-time output of the previous slot and keeps that output's ``>> 3`` for the next slot.
   * - 1
     - The mid-point interpolant is formed. The detector multiplies the previous slot's mid-point by ``d`` and loads ``e``.
   * - 2
     - The on-time interpolant is formed and loaded into ``tl_i``/``tl_q``. The loop filter loads ``v`` and the integrator. The sample history moves on by ``consume``: the new ``x[b-1]`` is ``x[b+consume-1]`` and the new ``x[b-2]`` is ``x[b+consume-2]``.

The loop delay follows from this schedule. The symbol of slot ``t`` reaches the detector in slot ``t+1``, and its error sets ``v`` at the end of that slot. The NCO of slot ``t+2`` uses ``v`` and sets the phase of slot ``t+3``. The loop therefore closes in three slots (9 CCLK cycles), from the mid-point interpolant of slot ``t`` to that of slot ``t+3``. From the on-time register to the NCO phase register it takes 4 cycles.

``consume`` of slot ``t`` comes from the NCO in phase 0 of that slot, so it is valid from phase 1, and the feeder pops that many samples at the edge that ends phase 2.

Reset
-----

Every register resets to 0 except ``consume``, which resets to 2. The first slot after reset therefore takes phase 0 and a loop word of 0, and its mid-point uses zero history samples. Since the loop word is 0 for the first two slots, they both consume 2 samples.

Unit test
---------

``tests/units/timing_loop/run.sh`` checks the RTL against the model in the simulator, slot by slot, comparing ``consume``, ``tl_i`` and ``tl_q``. The testbench acts as the feeder and holds the core clock low between slots now and then, as the slot gate does. The script first regenerates the coefficient ROM and fails if ``rtl/timing_loop_coefficients.sv`` differs. It then runs three cases, each of which must pass:

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - what it shows
   * - reset gains
     - 6,000 slots of RRC-shaped QPSK at two samples a symbol, radius 64, a 0.3 symbol initial offset, a 100 ppm sample clock offset and an Es/N0 of 12 dB, shifts 4 and 10
     - acquisition and tracking at the reset gains
   * - saturated
     - 2,000 slots at shifts of 0, with the input overdriven to radius 160
     - the loop word and the integrator at both of their bounds
   * - slowest
     - 2,000 slots at shifts of 15
     - the largest shifts, where the proportional path keeps only the sign of most errors

Extra arguments to the script change the first case (``--ppm``, ``--offset``, ``--snr``, ``--seed``, ``--kp-shift``, ``--ki-shift``, ``--slots``). In the saturated case the generator counts the slots in which the loop word and the integrator sit at each bound, and it fails unless all four counts are above zero. At the nominal radius of 64 none is reached. The committed stimulus gives::

    slots at a bound: loop word high 34, loop word low 9, integrator high 75, integrator low 64

The script then checks that the testbench fails where it must. The first case with the ``tl_i`` of its middle slot changed must fail, and so must the first case against two copies of ``rtl/timing_loop_filter.sv``, each with one path at the gain of release 4.3. The script fails if it cannot make a copy, because the line it edits has changed, and it fails if any of these runs passes.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - mismatching slots of 6,000
   * - wrong value
     - one expected ``tl_i`` changed
     - 1
   * - ``proportional_gain``
     - the error shifted left by 4 instead of 2 before the proportional shift
     - 5,238
   * - ``integral_gain``
     - the error shifted left by 12 instead of 9 before the integral shift
     - 4,011

The script closes with ``6 passed, 0 failed``. The build goes to ``build/units/timing_loop/``.

The first case prints the loop's convergence in blocks of 500 slots, with the Gardner error in units squared and the cluster spread as the RMS distance from the nearest QPSK point over the RMS radius. The spread expected from the noise alone is 0.251. The figures below come from the model through ``python3 tests/units/timing_loop/make_vectors.py --output DIR`` with its defaults (the first case, seed 1), which ``run.sh`` runs and prints.

.. list-table::
   :header-rows: 1

   * - slots
     - mean error
     - RMS error
     - cluster spread
   * - 0 to 499
     - 0.0519
     - 0.578
     - 0.339
   * - 500 to 999
     - -0.0688
     - 0.477
     - 0.272
   * - 1,000 to 1,499
     - 0.0319
     - 0.430
     - 0.255
   * - 1,500 to 1,999
     - -0.0098
     - 0.391
     - 0.237
   * - 5,500 to 5,999
     - 0.0000
     - 0.418
     - 0.253

At the reset gains the spread comes down to that of the noise within about 1,500 slots.
