Frequency estimator
===================

The frequency estimator is the modified Luise and Reggiannini estimator of
"Algorithms for carrier frequency recovery in DVB-S2 receivers" (Laskov, Jordanova),
section "Mathematical description of studied algorithms". It works on the derotated
pilot symbols, so it measures the frequency that the carrier loop has left. For every
lag m = 1 to LAGS it sums the autocorrelation ``R(m) = sum z(k) conj(z(k-m))`` over the
pairs inside each pilot field and over ``cfg_fields`` pilot fields (FREQ_AVERAGE, 0 acts
as 1). At the end of the window the argument of ``sum R(m)`` gives the correction, which
is handed to the carrier loop with ``fe_strobe`` for one slot.

Ports
-----

===================== ====== ======= ======================================================
port                  dir    width   meaning
===================== ====== ======= ======================================================
``cl_i``, ``cl_q``    in     s14     derotated symbol, unit radius 1024
``cl_flags``          in     10      symbol flags
``cfg_fields``        in     8       applied FREQ_AVERAGE
``fe_correction``     out    s16     frequency correction, 2^-24 cycle per symbol
``fe_strobe``         out    1       high for one slot with a new correction
===================== ====== ======= ======================================================

Estimate
--------

A pilot symbol is one with PILOT, KNOWN and LOCKED set. All pilots carry the same
known symbol, (1+j)/sqrt(2), so the modulation cancels in every product and the
estimator uses the symbols as they are. Each is rounded to 8 bits at the input,
``z = clamp((cl + 8) >> 4, -127, 127)`` for I and Q, which is radius 64.

We do not divide ``R(m)`` by its number of pairs (36 - m). The angle of the sum is then
``2 pi f mbar`` for a small offset f, with the weighted mean lag

``mbar = sum m (36 - m) / sum (36 - m)``, over m = 1 to LAGS,

in place of the (M+1)/2 of the paper. For 8 lags mbar is 1092/252 = 4.33, and for 16
lags 3400/440 = 7.73. The correction is ``fe = f * 2^24 = angle / (2 pi) * 2^24 / mbar``. It
saturates at +-32767, about +-2e-3 cycle per symbol, and over that range the linear relation
holds to better than 1% at either lag count.

Per lag
-------

Each lag holds one history entry and one multiplier. The history is a shift register
of the last LAGS pilot symbols, pushed once a pilot symbol has been used. An entry
holds ``c = z_i``, ``c - d`` and ``-(c + d)`` with ``d = z_q``, and a valid bit that the
first symbol of a field clears in the entries behind it, so pairs never span two
fields. With the current symbol ``a + jb`` and the entry ``c + jd``, the product
``(a + jb)(c - jd)`` is formed from three real products, one a cycle:

===== ======================= ========================
phase product                 accumulates into
===== ======================= ========================
0     ``k1 = c (a + b)``      A1
1     ``k2 = a (-(c + d))``   A2
2     ``k3 = b (c - d)``      A3
===== ======================= ========================

so that ``Re = A1 - A3`` and ``Im = A1 + A2``. The operands ``a + b``, ``a`` and ``b`` are
formed once and broadcast to every lag. Each product is at most 127 * 254 in size
(s16). The three sums of a lag circulate in a ring of three s30 registers through one
adder. At most 35 pairs a field over 255 fields gives 2.9e8, inside s30.

The lags run on a clock of their own, behind a gate that opens only for the slots that add
products (a pilot accepted in the slot before) or shift the readout. In any other slot all
three operands are zero, so a ring would turn once round and end where it began. Both terms
of the gate's enable are registers that change at the end of phase 2, so the gate passes or
stops whole slots, and every sum is the same at the end of each slot as if the ring had
turned. On the workload the lags' clock runs in 1.7% of the core's cycles. The gate's
test enable is ``scan_en``.

At the end of the window the rings of all lags form one shift chain towards lag 1.
In 3 * LAGS cycles it empties into the two s36 registers of the vectoring stage (A1 is
added to both, A2 to the imaginary part, and A3 is subtracted from the real part) and
is left cleared for the next window.

Vectoring
---------

The final step takes 54 cycles (18 slots):

1. 36 cycles of normalization: ``Re`` and ``Im`` are shifted left by one while both lie
   in [-2^34, 2^34).
2. The upper 18 bits of each start a vectoring CORDIC. If the real part is negative
   the vector is first turned by 90 degrees towards the right half plane.
3. 16 iterations i = 0 to 15: for ``y >= 0`` we set ``x += y >> i``, ``y -= x >> i``,
   ``z += c_i``, and the opposite signs otherwise.
4. ``fe = sat16((z + 8) >> 4)``.

The angle steps already carry the scale to the frequency word:
``c_i = (T_i * W + 8 * N) div (16 * N)``, with ``T_i`` = atan(2^-i) in 2^-32 cycle
(536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838, 5340245,
2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861), the quarter turn
``T = 2^30``, ``W = sum (36 - m)`` and ``N = sum m (36 - m)``. The RTL forms them from
LAGS when it is elaborated.

Window and timing
-----------------

The window counts pilot fields that end with FIELD_LAST. When the count reaches
``max(cfg_fields, 1)`` the sums of the last symbol are completed in the next slot, the
chain is emptied in the LAGS slots after it, and the vectoring takes 18 slots. If the
last pilot symbol of the window is at the input in slot s, ``fe_strobe`` is high in slot
s + LAGS + 20 (slot s + 28 in the block).

The carrier loop adds a sixteenth of the correction at the end of the next known field
(see the carrier loop document, Fine correction). The symbols
of that field were rotated with the old frequency, so the estimator waits, from the
slot in which its strobe is seen, for the end of a locked known field (SOF or pilot)
and then starts the next window with the next pilot field. With pilot fields 1,476
symbols apart, a window of n fields gives a correction every n + 1 pilot fields.

Special cases
-------------

* With pilots off no symbol has PILOT set, and the estimator does nothing.
* If a symbol without LOCKED arrives while a window holds any sum, or a non-pilot
  symbol arrives inside a pilot field, the window is discarded. The chain is emptied
  in LAGS slots, and the estimator then waits for the next pilot field.
* A change of ``cfg_fields`` takes effect at the next field end, so a window already
  longer than the new value ends there.

Size
----

Everything except the vectoring and the control is per lag: the 9 by 9 multiplier,
the ring of three s30 registers with its adder, the readout multiplexer, the 26-bit
history entry and the operand selection. Synthesis against the slow library at 7.407 ns gives
about 700 cells a lag, so LAGS sets the size of the unit. It was synthesized alone at the
planned 16 lags and at 18:

============ ============ ===========
lags         cells        registers
============ ============ ===========
16           13,942       2,068
18           15,342       2,300
============ ============ ===========

The vectoring stage and the control take about 2,700 of these at any lag count. The
accuracy gained by a further lag falls as the lag count grows, since the paper's figure 5
shows the influence of the number of auto-correlators to be small once many fields are
averaged. The block uses 8 lags, about 5,600 cells fewer than 16, which brings it nearest
the planned 30,000 cells (review R9, and the specification's section "Data flow").
