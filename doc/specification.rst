Maloja-SYNC specification
=========================

Maloja-SYNC is the carrier and symbol synchronizer of our DVB-S2 demodulator. It recovers symbol
timing, frame position, carrier frequency and carrier phase for CCM carriers in QPSK, 8PSK and
16APSK up to 50 Mbaud, from the front end's matched-filtered samples at two complex samples per
symbol, and hands the FEC decoder one corrected symbol at a time. It is one flat block in IHP
SG13G2 with about 34,000 synthesized cells and eight SRAM macros, closed at 150 MHz at the slow
corner (1.08 V, 125 C). Releases 1.0 to 2.0 were closed at 135 MHz (45 Mbaud), and a block
closed at 150 MHz serves that grade too. What is seen at the ports and registers is in the interface document,
and each unit's algorithm and fixed-point format is in its own unit document (``doc/units``).

Data flow
---------

Samples enter on SCLK at the west edge, two to a 32-bit word, and are written into the input
FIFO. The core on CCLK reads them, recovers the symbols and writes them into the output FIFO,
and the output stage on DCLK at the east edge hands them to the decoder. The core works in slots
of three CCLK cycles, and every stage produces exactly one symbol a slot::

   smp_* > capture > input FIFO > feeder > timing_loop > frame_sync > carrier_loop --+
                                                                      ^  ^           |
                                                                      |  +-- frequency_estimator
                                                                      |              |
   sym_* < skid < output FIFO < pilot_phase and pilot buffer <--------|--------------+
                                     |                                |
                                     +---------- pp_step -------------+

A slot starts only when the feeder holds at least three unconsumed samples and the output FIFO
has room for every symbol still in flight. Otherwise the core's clock gate stays closed for the
whole slot and every unit holds. A stall, a stop or a starved input therefore never changes the
output, which is a fixed function of the samples and the registers. That is what lets the
bit-exact model check the block symbol by symbol.

Every signal between units is a register that changes only at the edge that ends slot phase 2,
so a unit sees its producers' outputs of the previous slot. The one exception is the feeder,
which presents the next three samples and pops the one, two or three that the timing loop
consumed. Inside a unit the hardware is shared over the three cycles of a slot, and no path is a
multicycle path.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
     - plan estimate
   * - symbol-timing loop
     - ``timing_loop``
     - 4-tap, 32-phase polyphase interpolator with a coefficient ROM, Gardner detector,
       second-order loop filter and timing NCO, closing within 9 CCLK cycles
     - 5,500 cells
   * - frame synchronizer
     - ``frame_sync``
     - differential correlator on the 26-symbol SOF with a threshold, header check on the PLS
       code's symbol pairs (release 3.1), search, verify and lock, frame, slot and pilot
       counters, PL descrambler
     - 3,500 cells
   * - carrier loop
     - ``carrier_loop``
     - delay-and-multiply detector over pilot fields and headers, second-order loop filter,
       pilot frequency term from the pilot phase estimator's phase steps, phase accumulator,
       pipelined CORDIC derotator
     - 4,500 cells
   * - fine frequency estimator
     - ``frequency_estimator``
     - modified Luise and Reggiannini estimator over ``LAGS`` lags, on pilots rounded to 8 bits,
       one multiplier a lag used three times a slot
     - 11,000 cells at 16 lags
   * - pilot phase estimator
     - ``pilot_phase``
     - phase and amplitude of each known field, unwrapping, linear interpolation across each
       segment, phase step to the carrier loop, decision-directed phase tracker for frames
       without pilots and the bridged stretches of the section Known fields, CORDIC rotation
       and gain scaling to 10 bits
     - 4,000 cells
   * - infrastructure
     - ``maloja_sync`` and others
     - capture, FIFOs, feeder, core sequencer, APB registers, configuration crossings, clock and
       reset control
     - 2,000 cells

The timing loop follows the interpolator and Gardner detector of "Efficient Non-Data-Aided
Carrier and Clock Recovery for Satellite DVB at Very Low Signal-to-Noise Ratios" (section III.A,
Clock Synchronization). The carrier loop is the delay-and-multiply feedback loop, and the fine
estimator the modified Luise and Reggiannini estimator that averages pilot autocorrelations over
several pilot fields, both from "Algorithms for carrier frequency recovery in DVB-S2 receivers"
(sections "Block diagram of DVB-S2 demodulator" and "Mathematical description of studied
algorithms"). The pilot phase estimator follows section III.C (Carrier Phase Estimation) of the
first paper. The carrier loop's pilot frequency term is our own addition. It takes the phase
steps that the pilot phase estimator unwraps between neighbouring pilot fields. The unit
documents give the fixed-point details.

The plan set ``LAGS`` to 16. With the 8-bit operands that review R9 called for, the estimator
still costs about 700 cells a lag, and the first synthesis of the block came to 43,800 cells at
16 lags. Eight lags bring the block nearest the planned 30,000 cells and cost only some accuracy
of the fine estimate, so the block instantiates the estimator with ``LAGS`` = 8.

The fine estimate is a signed 16-bit correction in 2^-24 cycle per symbol, and it saturates
at +32,767 and -32,768, about 2e-3 cycle per symbol either way. The estimator turns a summed
autocorrelation with a negative real part by a quarter turn before the vectoring, so the angle
of such a sum is beyond a quarter turn, which is about 30 times the limit. A sum in the left half
plane therefore always gives the limit itself, which is +32,767 when its imaginary part is 0 or
more and -32,768 when it is negative. A residual frequency beyond 1/(4 mbar) either way puts the
sum there, which is 0.058 cycle per symbol at 8 lags (the frequency estimator document derives
the mean lag mbar = 4.33).

Every signal between units is listed below. The configuration inputs are the applied copies that
``config_cclk`` holds, except for the frame synchronizer's, which are the landed shadows, and
``cfg_modulation`` of the pilot phase estimator, which keeps its own applied copy by
``cfg_apply``. A CCLK set lands in the shadows only at the edge that ends slot phase 2, or while
no slot runs, so no unit sees it change within a slot.

.. list-table::
   :header-rows: 1

   * - module
     - inputs
     - outputs
   * - ``timing_loop``
     - ``head_i0`` .. ``head_q2``, ``cfg_kp_shift``, ``cfg_ki_shift`` (TIMING_GAIN)
     - ``consume``, ``tl_i``, ``tl_q``
   * - ``frame_sync``
     - ``tl_i``, ``tl_q``, ``restart_search``, ``cfg_modulation``, ``cfg_short``,
       ``cfg_pilots``, ``cfg_scrambling``, ``cfg_sof_threshold``, ``cfg_verify_count``,
       ``cfg_miss_limit``
     - ``fs_i``, ``fs_q``, ``fs_flags``, ``cfg_apply``, ``sync_state``, ``frame_count``
   * - ``carrier_loop``
     - ``fs_i``, ``fs_q``, ``fs_flags``, ``cfg_kp_shift``, ``cfg_ki_shift`` (CARRIER_GAIN),
       ``fe_correction``, ``fe_strobe``, ``pp_step``, ``pp_step_strobe``
     - ``cl_i``, ``cl_q``, ``cl_flags``, ``frequency_word``
   * - ``frequency_estimator``
     - ``cl_i``, ``cl_q``, ``cl_flags``, ``cfg_fields`` (FREQ_AVERAGE)
     - ``fe_correction``, ``fe_strobe``
   * - ``pilot_phase``
     - ``cl_i``, ``cl_q``, ``cl_flags``, ``cfg_modulation`` (landed FRAME_CONFIG modulation),
       ``cfg_apply``
     - ``pp_i``, ``pp_q``, ``pp_valid``, ``pp_sof``, ``pp_pilot``, ``pp_step``,
       ``pp_step_strobe``

Known fields
~~~~~~~~~~~~

The carrier loop, the fine estimator and the pilot phase estimator learn only from known fields:
the 26 SOF symbols of a header and the 36-symbol pilot blocks. The frame synchronizer marks their
symbols KNOWN, the last one FIELD_LAST, and gives each the quadrant REF of its known symbol.

The pilot phase estimator takes one phase and one gain from each known field. The phase stands
for the middle of the field's known symbols, which in a header is the middle of its SOF, 76.5
symbols before the header's last symbol. The phase of a data symbol is interpolated linearly
between the middles of the fields on both sides of it, so a constant residual frequency leaves
no error at the ends of a segment. The header and pilot symbols keep their own field's phase.
The gain steps linearly from the end of one field to the start of the next.

The phase step that the pilot phase estimator measures between neighbouring fields is the mean
residual frequency of the segment between them. When both fields belong to one stretch of pilot
frames, the estimator hands that step to the carrier loop, which adds a quarter of it to a
bounded pilot frequency term of its frequency word. At low Es/N0 the delay-and-multiply detector
and the fine estimator alone let the loop's frequency wander close to the pilot phase
estimator's unwrap range, and the steps, which are far less noisy, hold the residual near zero.
A step is right only while the residual lies inside that range, 1 / (2 x 1,476) cycle a symbol
for neighbouring pilot fields. The segment from the last pilot field of a frame to the next
frame's SOF is shorter in every format but 8PSK normal frames and unwraps right further out, so
the term follows the steps once such a header step has come out inside the pilot spacing's
range and close to the last step between pilot fields. The header step of the frame that locks
counts too, although it arrives a few symbols before the frame counts as locked. A fine estimate
that agrees with a step well inside the range arms the term as well, which is how it arms in 8PSK
normal frames. A header step beyond the range clears the term. Such a header step is the
residual itself when it differs from the last step between pilot fields by one alias period of
the pilot spacing and, once a fine estimate has come since lock, agrees with four times that
estimate, and it then moves into the loop's integrator and the term stays armed. Once a step
between pilot fields has come since lock, a header step inside the range that lies one alias
period from the last such step shows that this step aliased at the edge of the range, where the
shorter header span still unwraps right, so it moves into the integrator as the residual in the
same way. This happens after a lock at a verify count of 0, whose locking frame has no header
step before it. Before such a step, the last step and the lock frame's header step can both be
aliases from far out, whose difference falls in that window at some offsets. While the term
is not armed, three fine estimates in a row that each lie one alias period from the last step,
the same way, move that step plus the period into the integrator as the residual. Otherwise the
fine estimates pull the loop in at a sixteenth each, as they did before the term existed. While
the term is armed, the integrator takes no detector update, whose noise at low Es/N0 would walk
the frequency past what the bounded term can hold. A fine estimate small enough to show that the
term holds no alias moves the term into the loop's integrator, which keeps the offset through a
relock. Frames without pilots give no step, and the carrier loop ignores the steps of a frame
started on a missed SOF. The carrier loop document gives the term's bound and rules and their
reasons.

With pilots off the header is the only known field. The loops then use it alone, and the pilot
phase estimator starts every frame from its header's estimate and follows the phase of the data
symbols with a first-order decision-directed tracker, which keeps long frames free of the drift
that a held phase would show (design review D1). In 16APSK the outer ring repeats every 30
degrees, so a wrong-lock check over each 1,024 data symbols looks at the inner ring, which
repeats every 90 degrees, and turns the tracker back by 30 degrees when it has slipped
(design review G2). Hard decisions limit the tracker at low Es/N0. A floating-point estimate of
the tracker over 200 normal frames a point (not the bit-exact model) slipped 1.5% of QPSK frames
at 2.2 dB, 13% of 8PSK frames at 7.9 dB and 1.5% of 16APSK frames at 11.6 dB, and almost every
frame at each modulation's lowest DVB-S2 threshold. Carriers below those points need pilots, and
a slip carries on across a bridged header (design review G1).

In verify and in lock only the expected SOF, one frame after the last, is tested, and it counts
as found when its correlator metric reaches three quarters of SOF_THRESHOLD. In verify a
confirmation at the whole threshold failed often enough at low Es/N0 that the frame synchronizer
seldom locked. Every SOF confirmed in verify must still pass the header check, and a frame that
locks on its check counts as locked for the loops only from the check's end, so that no
candidate whose check fails moves the carrier loop. In lock an SOF below the bound counts as
missed, and its header is bridged. It keeps its framing and its SOF, HEADER and VALID flags, so
the frame reaches the port as usual.

A bridged SOF carries no KNOWN, and the carrier loop takes nothing from it, since the symbols in
its place may be anything: random bits in the place of a lost SOF reach the lock bound often
enough to give the loops a false header phase and gain. A true SOF falls below the bound in a
few percent of frames at DVB-S2's QPSK 1/2 and 8PSK 3/5 points, though. In frames with pilots
every bridged SOF is therefore held: its symbols go to the pilot phase estimator with their
known symbols, and it takes the SOF's phase, with the last field's gain, only when the SOF's sum
reaches half the amplitude of the last field and its phase lies within a quarter turn of the
phase that the last step carries on to it, or within 45 degrees while the sum is below two
thirds of that amplitude. Random pi/2-BPSK bits in the place of the pattern sum to a real
multiple of the carrier phasor, so their phase is the carrier's or opposite it. The phase bound
refuses the opposite ones and the others carry the right phase. The amplitude floor and the
narrower bound for a small sum keep noise from deciding the phase. A held SOF that is taken is a known
header for the pilot phase estimator from there on. The pilot phase estimator cannot interpolate across
any other bridged header, because the field that
closes the stretch can lie further ahead than its buffer reaches (up to 2,970 symbols in 8PSK
normal frames with pilots). From the last field before the missed SOF to the next field that was found, it
carries the phase on with the step of the last segment and holds the gain (design review T1),
and the decision-directed tracker follows the data on top of that phase, in frames with pilots
too (design review G3). No slope taken before the missed SOF can know the carrier loop's
frequency steps after it, and inside the stretch the data are the only phase reference. The
tracker decides with the modulation of the frame before the missed SOF up to it, and with the
bridged frame's own modulation after it, which the estimator's writer keeps at the missed SOF
(design review G5). The last pilot field before a loss of lock starts the tracker in the same
way. Below the points of design review G1 the tracker can slip inside such a stretch, and the
slip lasts until the next field.

Clocks and modes
----------------

The four functional clocks are asynchronous to each other, and every register uses the rising
edge. There are no divided or generated clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - setup / hold uncertainty
     - logic
   * - CCLK
     - ``cclk``
     - 6.667 ns
     - 0.2222 / 0.05 ns
     - the five units, the feeder and sequencer, input FIFO read side, output FIFO write side,
       pilot buffer
   * - SCLK
     - ``sclk``
     - 10.000 ns
     - 0.3333 / 0.05 ns
     - sample capture and packing, input FIFO write side
   * - DCLK
     - ``dclk``
     - 8.000 ns
     - 0.24 / 0.05 ns
     - output FIFO read side, skid buffer
   * - PCLK
     - ``pclk``
     - 20.000 ns
     - 0.6 / 0.05 ns
     - APB slave, registers, clock-stop and soft-reset control
   * - SHIFT_CLK
     - all four
     - 40.000 ns
     - 1.2 / 0.05 ns
     - every scan chain, in ``shift`` only

``func`` holds ``scan_mode`` and ``scan_en`` at 0 by case analysis and ``shift`` holds both at
1. SCLK, CCLK and DCLK each have one root clock gate next to the clock pin, enabled from a
two-stage synchronizer on the ungated clock. Below the CCLK root gate a second gate forms
``core_clk``, which runs only for whole slots. Below the core gate a third gate in the
frequency estimator forms the lags' clock, which runs only for the slots that add a pilot
product or shift the readout (about 2% of the core's cycles on the workload), since the lags
hold their sums in every other slot.

Fine-grained gates sit below the root gates. In the CCLK and PCLK domains synthesis infers them,
one gate for each enable shared by four register bits or more, with at most eight flops a gate.
Synthesis gates an enable only where it can time the registers' asynchronous clear to their
clock, and the synthesis constraints time the chip reset to CCLK, so it infers none in the
SCLK and DCLK domains. Those have ``clock_gate`` instances in the RTL below their root gates, on
the sample capture, the FIFO pointers and read data, the skid register and the symbol port
registers, which the infrastructure document lists. Nine single-bit registers there (such as
``sym_valid`` and the configuration shadows with their acknowledges) keep an enable multiplexer.

Every gate is the kit's latch-based gate with a test enable. The root gates take ``scan_mode``,
the core gate the OR of ``scan_en`` and ``scan_mode``, and the lag gate and every fine gate ``scan_en``: the instantiated
ones in the RTL, and the inferred ones at the scan stitch, which joins each to the nearest branch
of the ``scan_en`` tree. Every gate is therefore open while the chains shift.

Resets
------

``rst_n`` is the one chip reset and the only reset asserted asynchronously. Each domain has its
own ``reset_sync`` and its own buffered reset tree, deasserted on its own clock. In ``func``
``rst_n`` reaches only the synchronizers. In ``shift`` the synchronizers are bypassed by
``scan_mode`` and ``rst_n`` has a 10 ns input delay against SHIFT_CLK, so recovery and removal
are timed in both modes.

Soft resets of SCLK, CCLK and DCLK come from the SOFT_RESET register. Each request crosses into
every domain and FIFO side that it affects through a two-stage synchronizer on the ungated
clock, and is asserted there on a clock edge, never in the middle of a running cycle. A soft
reset flushes every FIFO that its domain touches, on both sides. Configuration shadows are
reset by ``rst_n`` alone, so a domain leaves a soft reset with the programmed settings. The
interface document gives what each reset does at the ports.

A flush runs in two steps, so that neither side sees the other's pointer jump while it still
transfers: both sides block and acknowledge, then both clear their pointers and acknowledge, and
then both are released. A soft reset never resets a pointer. The flush and pointer synchronizers
run on the ungated clocks, so a side that restarts after a stop is blocked from its first gated
edge. Each flush carries a generation bit, and a side's block and clear count only with the
current generation, so a side that stops again before it has seen a flush end never lends its
old acknowledges to the next flush, and that flush starts without waiting for it. The symbol writer discards from the moment a flush blocks its side up to the next frame
start (after an input flush, up to the first frame after the new lock), so the first word after
any flush is a frame start and no symbol of a cut frame reaches the port after the flush. Once
the output FIFO's write side has cleared, the core runs and discards while the DCLK side has not,
so a long DCLK soft reset neither overflows the input FIFO nor forces reacquisition.

Restart latency
~~~~~~~~~~~~~~~

The requirements allow 32 CCLK cycles from a CCLK restart to the first new symbol at the port.
The worst case is a core that was starved when it stopped, because the feeder must then read
before a slot can start. The steps below are upper bounds.

.. list-table::
   :header-rows: 1

   * - step
     - CCLK cycles
   * - stop synchronizer (two stages, up to one cycle of phase) and root gate
     - 4
   * - feeder refill after a starved stop (up to two word reads, pin register, heads)
     - 5
   * - slot start and a whole slot, new symbol from the pilot phase estimator
     - 4
   * - symbol register, FIFO write and Gray pointer
     - 3
   * - pointer synchronizer on DCLK (two stages and phase, 8 ns each)
     - 3.3
   * - read, pin register and port register (three DCLK cycles)
     - 3.3
   * - phase of the APB write and of DCLK at the port
     - 2
   * - total
     - about 25

That leaves a margin of about 7 cycles. The bound holds only while the block is locked, no
discard is pending, the next symbol the core forms is one that the port presents, DCLK runs,
``sym_ready`` is 1 and samples are waiting. With pilot symbols skipped at the port, a restart
just before a pilot block shows nothing for 36 slots. The clock-stop run measures 12 to 13
cycles over its seeds.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - input and output FIFO pointers
     - Gray-coded pointers through two-stage synchronizers both ways, data inside the two-port
       SRAM
   * - configuration, PCLK to SCLK, CCLK or DCLK
     - request/acknowledge into a shadow, from a hold register stable until the acknowledge,
       with a dirty mark for writes made meanwhile
   * - status and sticky flags to PCLK
     - handshake or toggle synchronizer
   * - clock-stop requests and gate state
     - two-stage synchronizers on the ungated destination clock, and back
   * - soft resets and flushes
     - two-stage synchronizers on each affected ungated clock, a two-step request/acknowledge
       for flushes
   * - ``rst_n``
     - ``reset_sync`` per domain, asynchronous assertion

Every crossing has a ``set_max_delay -ignore_clock_latency`` bound with
``set_false_path -hold``, never a clock group, and no scan chain ends on a synchronizer's first
stage.

Memories
--------

Every SRAM sits behind a wrapper (``sram_1p_256x32``, ``sram_2p_256x32``) that ties the BIST
inputs off and the delay inputs to 1.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - use
   * - input FIFO
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - 702.83 x 136.97
     - written on SCLK, read on CCLK, two samples a word, so 256 symbols
   * - output FIFO
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
     - 702.83 x 136.97
     - written on CCLK, read on DCLK, one 22-bit symbol a word
   * - pilot buffer
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 6
     - 416.64 x 118.78
     - 1,536 words, one derotated symbol a word (14-bit I and Q, four flags)

The pilot buffer is a fixed delay line of one pilot period (1,476 symbols) plus the estimate's
latency, at most 1,536 symbols. A data symbol is read back once the known fields on both sides of
it have been estimated, and a header is estimated from its 26 SOF symbols alone. The longest span
from a data symbol to the end of its closing field is 1,476 symbols (16 slots and a pilot block),
so up to 60 symbols (180 cycles) remain for the estimate. Each slot uses one cycle for the write
and another for the read, so a single-port strip never sees both at once. A read takes about
5.4 ns at the slow corner, which leaves about 0.6 ns of the 6.667 ns period, so each strip's read
data is registered next to its pins and the six-way multiplexer is the next stage. The FIFOs
register their read data in the same way, except that the read data bits whose pins face a north
strip are registered below the strip's halo, 64 to 180 um from their pins, with +0.57 ns or more
of setup at the grade.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at the slow corner
   * - core register to register
     - 6.667 ns less uncertainty, the flops' own delays and the 5% derate, about 5.4 ns of
       cells and wire
   * - SRAM read to register
     - about 0.6 ns after the macro's 5.4 to 5.6 ns, so the register is at the pins
   * - sample input
     - 10.0 ns less 4.4 ns and 0.333 ns, about 5.3 ns to the capture register
   * - symbol output and ready
     - 8.0 ns less 3.6 ns and 0.24 ns, about 4.1 ns
   * - APB
     - 20 ns less 10 ns and 0.6 ns, about 9.4 ns
   * - clock trees
     - insertion delay at most 2.7 ns, skew at most 0.6 ns in each domain
   * - resets
     - recovery at the slow corner, removal at the fast corner, on every asynchronous reset pin
       in both modes
   * - IR drop
     - at most 3% of the supply on each rail

Hold is met at the fast corner as well. An 8 by 8 multiply takes about 2.5 ns, so a 16 by 16
multiply with an add is split over two stages. Port budgets count from the mean clock arrival at
the port registers, which is how the locked limits and sign-off take them.

Floorplan
---------

Releases 1.0 to 3.1 share one outline, derived at the first RTL freeze from the cell estimate at
a starting utilization of 56%: a die of 1,740.00 x 1,168.02 um (2,032,355 um2). Release 3.1's
standard cells take 707,591 um2 of the 1,480,344 um2 that the SRAMs leave in its core, 48%, and
its layout has empty stretches in the upper middle and on both sides of the lower half (room
record of release 3.1). The compact derivative keeps release 3.1's function, ports, memories and
clocks at the 150 MHz grade on a die of at most 1,750,000 um2, about 14% smaller.

The outline is derived from the frozen netlist. Its scan netlist's cells take 642,212 um2, with
every flop counted at the size of its scan twin, the spare set (section Spare cells) takes
13,730 um2, and the eight SRAMs 6 times 49,488 plus 2 times 96,267, which is 489,464 um2.
Together they take 1,145,406 um2. The requirements' starting utilization of 56% gave
releases 1.0 to 3.1 their outline, and the derivative's die limit asks
for more, so it starts at 67.8%, counted as cell and macro area over core area, and the core is
1,145,406 / 0.678, about 1,689,000 um2. A 1.5:1 outline would be 1,592 by 1,061 um, but the
north row sets the width. It holds the two turned FIFOs (137 um each) and three strips
(417 um each) 10 um apart, and needs a channel of about 45 um beside each FIFO (see below), so
the core must be about 1,635 um wide. The width must also put the output FIFO on the input
FIFO's phase of the 75 um supply strap pitch. 1,637.28 um does so within 0.31 um, and the height
follows from the area as 273 rows.

.. list-table::
   :header-rows: 1

   * - outline of the derivative
     - size
   * - core
     - 1,637.28 x 1,031.94 um (3,411 sites, 273 rows)
   * - die
     - 1,657.44 x 1,054.62 um, 1,747,970 um2, 1.57:1
   * - starting utilization
     - 67.8% (67.0% without the spares)

The core is a whole number of sites (0.48 um) wide and of rows (3.78 um) high, and the margins to
the die edge are whole sites and rows (10.08 and 11.34 um), as before. The layout grows past the
scan netlist: in the routed layout of run 44 the logic cells take 715,619 um2, the spares
13,730 um2 and the decoupling cells 201,917 um2, 84% of the free rows outside the macros and
halos, where release 3.1 filled 71%. The ECO stage still finds room for its cells, but a later
fix that adds cells has less room than release 3.1's had. Release 4.5's RTL places at 71.6% (cells and macros over
the core), so the floorplan check holds the placed utilization within 5 points of the start,
where it held 4 before. A smaller die at this width would be
more than 1.6 times wider than tall, and a narrower one would close the channels
beside the FIFOs, so the derived outline is the one we build.

::

   +--------+-----------------------------------------------+--------+
   | input  |   strip 3         strip 4         strip 5     | output |
   | FIFO   |  (pins facing south, 10 um apart)             | FIFO   |
   | turned,| 47 um                                   47 um | turned,|
   | pins   |  timing    frame sync    frequency    pilot   | pins   |
   | east   |  loop      carrier loop  estimator    phase   | west   |
   +--------+                                               +--------+
   smp pins  SCLK logic                            DCLK logic  sym pins
   | APB, registers, |  strip 0        strip 1        strip 2       |
   | clock and reset |  (pins facing north, 10 um apart)            |
   +-----------------+----------------------------------------------+
     south pins: APB, scan, rst_n, cclk, pclk

The data flows west to east, in the arrangement of the earlier releases. The input FIFO stands
at the north end of the west edge, turned so that its pins face the core, with the sample pins
and the SCLK logic below it, and the output FIFO mirrors it at the east edge with the symbol pins
and the DCLK logic. Each turned FIFO takes 137 um of width and 703 um of height. The six pilot
strips form two rows of three along the north and south edges with their pins facing the core,
so the middle stays one open region for the logic and for the CCLK clock and reset trees, and
the pilot phase estimator and the strips' bank-muxed read registers sit in it between the two
rows. The south row stands against the east edge, its strips 10 um apart, and starts 377 um from
the west edge, which leaves the south-west corner to the APB registers, the clock and reset control and
the south pins.

The channels follow from the pins that they carry. A FIFO has 372 signal pins spread evenly
along its 703 um pin edge. The north strips and their 20 um pin-side halo cover the top 139 um
of that edge, so about 74 of the FIFO's pins face the row and must leave through the channel
between the FIFO and the row's end strip. 74 wires take 36 um of one vertical layer at the
0.48 um pitch, and Metal2 and Metal4 together carry them in 18 um. The channel is 46.6 um
wide, which after the FIFO's 20 um pin-side halo and the strip's 10 um side halo leaves 16.6 um
of rows. Most of those pins, 54 at each FIFO, are inputs that the design ties, and their tie
cells fill those rows. The 8 driven inputs and 15 outputs route down the channel. No wire needs
to pass between two strips of a row, since their pins face the core and the core edge lies behind them, so the north strips
and the south strips stand only their halos apart. The strips' pin-side halos of 20 um are the channels along each
row. There the 186 read and write pins of each strip leave for their bank registers, and the
CCLK tree's gated branches and the reset buffers of the pilot buffer reach the registers beside
the strips. The CCLK tree is rooted at its gate next to the ``cclk`` pin in the south-west corner
and has its leaves in the middle region, which the two rows bound to 755 um of height, 113 um less
than before.

Every pin keeps its side, its order and its spacing from release 3.1. The sample pins and
``sclk`` stay 30 um below the input FIFO, the symbol pins and ``dclk`` as far below the output
FIFO, and both groups move down by 113.40 um with the FIFOs. The south pins east of x = 150 um
move 42.72 um west with the south row's west end, and the unread write data bits and the scan
inputs keep their places at the corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span
   * - west
     - ``sclk``, ``smp_*``
     - y = 242.3 to 310.4 um
   * - east
     - ``dclk``, ``sym_*``
     - y = 286.9 to 310.4 um
   * - south
     - ``cclk``, ``pclk``, ``rst_n``, ``apb_*``, ``scan_*``
     - x = 40.8 to 61.0 um and 238.1 to 337.0 um

The power grid uses Metal5 horizontally and TopMetal1 vertically, and the block's supply pins are
TopMetal1 straps. Each SRAM has its supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) as Metal4
stripes across its short side, and ``VDDARRAY!`` joins VDD. On the six unturned strips the
stripes run vertically and Metal5 straps, 2 um wide at a 16 um pitch, cross both the ``VDD!``
and the ``VDDARRAY!`` band. On the two turned FIFOs the stripes run horizontally, parallel to
Metal5, so the core's TopMetal1 straps reach them by via stacks, and the VDD straps 29 um and
104 um into each FIFO cross its two VDD bands in either turn. The core has TopMetal1 straps 4 um wide at a
75 um pitch, 22 of VDD and 21 of VSS over the new width, and the cell rails reach them by via
stacks. The grid generator adds three short VDD and two short VSS straps over row islands that
the macros enclose, which the rails join to the rest. The block draws about 40 mW at 1.2 V,
33 mA, and with at most 37.5 um from a rail to its nearest strap the static drop stays far below
the 3% limit, as release 3.1's grid of the same pitch did with 0.10%. Signals route on Metal1 to Metal5, and TopMetal2 is left to the
chip, whose straps are assumed every 250 um for the drop analysis's feed points.

Decoupling cells fill part of the free rows before detailed routing. At the grade the block
draws about 40 mW at 1.2 V with the SRAMs counted, so about 185 pF switch in a CCLK cycle
(P / V^2 f at 150 MHz). We place 750 pF, about four times that, counting each ``sg13g2_decap_8``
as 48 fF and each ``sg13g2_decap_4`` as 24 fF, the gate oxide of their transistors from the
kit's models. That takes about 200,000 um2, and leaves the rest of the free rows for the hold
buffers of the ECO stage and for fill. Placed before the router, the cells are routed around
and stay clean against the Metal1 spacing rule, which they break when added later as fill.

After detailed routing an ECO stage times the extracted routes at the slow and fast corners,
repairs setup, then hold with 0.1 ns of margin in the functional mode and 0.05 ns in shift
mode, the margins of the clock tree and global route stages, and routes the touched nets again.
Global routing underestimates short nets, and the tightest hold endpoints on the extracted
routes are the SRAM inputs, which need 0.32 ns of hold at the fast corner.

Spare cells
-----------

The derivative carries a spare cell set, so that a small fix to its routed database can be made
in metal alone. The set is sized from release 3.1's functional ECO, whose patch needed 610 cells
before repair: 52 scan flops, 7 clock gates and 7 clock buffers, and 544 gates, chiefly
``o21ai_1`` (70), ``inv_1`` (73), ``nor2_1`` (67), ``xnor2_1`` (58), ``a21oi_1`` (52),
``nand2_1`` (47), ``a22oi_1`` (45), ``xor2_1`` (18), ``nor3_1`` (17), ``nand2b_1`` (15) and
``a221oi_1`` (14). Its repair then added 330 cells, most of them ``buf_1`` for hold. A group
holds 23 gates in the patch's proportions, buffers and delay cells for drive and hold, a clock
gate, a clock buffer and three scan flops:

.. list-table::
   :header-rows: 1

   * - cell
     - per group
   * - ``sg13g2_inv_1``, ``sg13g2_nor2_1``, ``sg13g2_o21ai_1``
     - 3 each
   * - ``sg13g2_nand2_1``, ``sg13g2_xnor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 2 each
   * - ``sg13g2_nand2b_1``, ``sg13g2_xor2_1``, ``sg13g2_nor3_1``, ``sg13g2_a221oi_1``
     - 1 each
   * - ``sg13g2_buf_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_4``
     - 4, 2 and 1
   * - ``sg13g2_sdfrbpq_1`` (scan flop)
     - 3
   * - ``sg13g2_slgcp_1`` (clock gate), ``sg13g2_buf_8`` (clock buffer)
     - 1 each
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 10 and 1

There are 23 groups, 759 logic cells and 253 tie cells in 13,730 um2. The logic cells are 1.8%
of the 42,911 logic cells of run 44's routed layout, which the size figures count apart from the
spares. Each group stands in two abutted rows, 79.68 by 7.56 um. Twenty groups stand on a grid
of five columns by four rows over the core, each moved to the nearest free rows at least 30 um
from the macro halos, because the rows along the strips' and FIFOs' pin sides hold their read
registers, on the tightest setup paths. Three more serve the small domains: one beside the
input FIFO's pin side at its south end for SCLK, one beside the output FIFO's for DCLK, and one
in the south-west corner above the APB pins for PCLK. The grid's groups are CCLK's. Every group
keeps 20 um from the core edge and 40 um from any block pin. Every point of the free rows lies
within 275 um of a group along x and y, and the farthest, in the middle of the core, lies
249 um from one.

The groups are created and placed FIXED in the floorplan stage, before the logic is placed, and
their logic cells and tie nets are dont_touch, so port buffering, repair, the clock tree and fill
leave them alone. Every input is tied through a tie cell, the flops' active-low reset high and
every other input low, with at most 8 inputs on a tie cell, the kit's fanout limit, and every
output is left open. The spare flops' and clock gates' clock pins are tied too, rather than hung
on their domain's tree. That costs no clock power and leaves the trees as they are. The timer
lists the 69 spare flops' tied clock pins as unclocked, with no path to or from them, and the
flow's own check counts them apart. The sign-off command's timing audit marks them tied and
reports no register clock pin without a clock. The scan chains leave the spare flops out, and
the spare gates' test enables stay tied. Every spare instance and tie net is named
``spare_<domain>_<group>_<cell>_<index>`` (for example ``spare_cclk_r2c3_o21ai_1_0`` and the
net ``spare_cclk_r2c3_low_1``), so that a ``[frozen]`` table can except them by name.

A group covers a fix of about 25 gates and three flops in its region, about 4% of release 3.1's
patch, and one unit's region reaches one or two groups. A fix of release 3.1's size would need
new cells and a placement ECO, as release 3.1 had. A metal-only fix keeps every cell where it is,
fill and decoupling cells included, and inserts nothing. It rewires a used flop's clock pin to a
leaf of its domain's tree with room (a leaf drives at most 8 sinks), its reset pin to a reset
leaf and, if the flop must be scanned, its scan pins into a chain of its domain, and it closes
hold with the group's buffers and delay cells and the wire. Its sign-off configuration holds the
layout with a ``[frozen]`` table that keeps the placement and the base layers and excepts the
used spares by name.

Scan
----

Every flop is a scan flop and every clock gate has a test enable. There are eight chains, each
within one domain: five in CCLK and one each in SCLK, DCLK and PCLK, balanced within the domain
once the flops are counted. Flops are swapped after the floorplan, and the chains are stitched
by location after the first global placement. ``scan_out`` is gated by ``scan_mode``, so it is
constant in ``func``.

Power
-----

Release 1.1 draws 46.65 mW at the typical corner on the bench's workload run, and release 2.0
must draw at most 37.3 mW on the same run, 20% less, with every other target kept. The
workload keeps the core busy: the core gate is open in 91% of the CCLK cycles, and the pipeline
moves one symbol every three of them.

The analysis of release 1.1 (the power records in ``runs/``) splits the 46.65 mW into
15.1 mW of flops clocked in every core cycle, 6.5 mW of gated flops, 8.9 mW of clock buffers,
1.8 mW of clock gates, 10.3 mW of combinational logic and 4.1 mW of SRAMs. Of the flops'
power, half comes from their clock pins. The gates that synthesis infers are leaves of the
clock tree, so the buffers above them toggle at the core's rate whatever the enables do. The
9.35 mW to recover therefore lie where whole groups of flops are clocked far more often than
their value changes:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1
     - measure
     - expected
     - measured
   * - frequency estimator lags: 720 ring flops, their adders and clock buffers
     - 6.55 mW flops, 2.67 mW logic, about 1.6 mW clock
     - the lags get a clock gate of their own, open only in slots that add a pilot product
       or shift the readout
     - 10.5 mW
     - 9.45 mW
   * - frame sync correlator window: 324 flops
     - 2.87 mW flops
     - the window shifts once a slot and is read by slot phase
     - 2.0 mW
     - 2.49 mW
   * - idle pilot buffer strips
     - about 0.2 mW
     - read and write enables low while a strip is not selected
     - 0.2 mW
     - about 0.2 mW
   * - frame sync delay line: 720 flops
     - 2.13 mW flops
     - a ring of 30 words with a pointer instead of a shift register
     - 1.4 mW
     - 1.51 mW

A ring of the estimator turns once round in a slot without products and ends where it began,
and both terms of the lag gate's enable change only at the end of phase 2, so the gate stops
whole slots and every sum is the same at each slot's end as before. The correlator's adders
read the same nine products in each phase as before, and the delay line's tap register holds
the word written 30 slots before, as the end of the shift register did. The locked testbench
passes on every change, and release 1.1's units are checked against release 2.0's in
simulation and, for the correlator window, by a proof (the design review, findings P1 to P4).

The sign-off power check weighs each enable state of an SRAM by the product of the enables'
duties, as if they were independent. Our enables are correlated, so the check reads the macros
low: the FIFOs by 2.8 mW in both releases, and the pilot buffer strips by 2.3 mW once their
enables are low outside an access. ``scripts/sram_power.py`` counts each access from the duty
of its enable instead, corrects the check's total and holds it to the goal. With the four
measures the check reads 30.8 mW and the corrected total is 35.8 mW (run 20), against 49.9 mW
for release 1.1 counted the same way.

The CORDIC stages of the carrier loop and pilot phase unit iterate in every cycle and have no
enable to give. The configuration and status transfers (1.0 mW), a gate above the pilot phase
estimator, smaller clock buffers and gates in the SCLK and DCLK domains were weighed and left
out, as the power records explain.

Releases 1.1 to 3.1 placed 1 nF of decoupling cells. The derivative places 750 pF, as the
section Floorplan derives.

150 MHz speed grade
-------------------

Release 3.0 is a faster speed grade of the same block: CCLK at 150 MHz and SCLK at 100 MHz,
so 50 Mbaud at three core cycles a symbol, with DCLK, PCLK and scan shift as they are. It keeps
release 2.0's RTL, die, pins and macro placement, so that the chip can take it in place of
release 2.0, and every release 2.0 target. A block signed off at 150 MHz serves the 135 MHz
grade too. This section was written to plan the grade before anything was changed for it, and
the build that followed is described at its end.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - setup uncertainty of the period
   * - CCLK
     - 6.667 ns (150 MHz)
     - 0.2222 / 0.05 ns
     - 3.3%
   * - SCLK
     - 10.000 ns (100 MHz)
     - 0.3333 / 0.05 ns
     - 3.3%
   * - DCLK
     - 8.000 ns, as before
     - 0.24 / 0.05 ns
     - 3%
   * - PCLK
     - 20.000 ns, as before
     - 0.6 / 0.05 ns
     - 3%
   * - SHIFT_CLK
     - 40.000 ns, as before
     - 1.2 / 0.05 ns
     - 3%

The locked limits give each functional clock its longest period and its least uncertainty, so
the grade's constraints keep release 2.0's uncertainty in nanoseconds, which is more than 3% of
the new periods. Port budgets stay in nanoseconds as well: 4.4 ns of input delay on the sample
port, 3.6 ns on the symbol port, 10 ns on the register bus, and on the scan ports in the
functional mode a quarter of release 2.0's period of their clock (1.852 ns on CCLK), which is
more than the quarter of the new period that the limits ask at least. The crossings keep their
5 ns bound, under the shortest period. At the grade a core path has 6.667 ns less 0.222 ns of
uncertainty, the launching flop's clock-to-output and the capture flop's setup (about 0.4 and
0.35 ns at the slow corner) and the 5% derate, about 5.4 ns of cells and wire, or about 30 of
the cells that the core's paths use. An SRAM read leaves about 0.6 ns after the macro's
clock-to-output (5.4 to 5.6 ns), and the sample input 10.0 ns less 4.4 ns and 0.333 ns, about
5.3 ns.

Release 2.0 at the grade
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's routed layout, timed at the grade's clocks by the sign-off command's timing checks
(run 23, the speed grade record in ``runs/``), passes every timing check in both modes at every
corner: setup +0.147 ns at the slow corner, hold +0.119 ns at the fast corner in both modes,
recovery +0.947 ns at the slow corner and removal +0.268 ns at the fast corner (functional
mode; +0.165 ns in shift mode), and every port table row within its budget at the new periods, with 3.775 ns of the sample
port's setup left to the chip. The bench's workload gives ``symbol_cycles`` 3.000 at the
grade's clocks, and its clock-stop run restarts within 14 cycles with every gated phase at 50%
of its period, on the RTL and on the routed netlist. The margin is thin, though: 18 classes of
setup paths, from one unit to another, have less than 0.3 ns. Three causes lie behind them:

- The pilot buffer reads. The macro's clock-to-output is 5.42 ns at the slow corner, and its
  output drives the capture register through a one-drive buffer (0.37 ns), whose slow edge
  asks 0.43 ns of setup. The macro's clock arrives 0.06 ns after the register's.
- Core logic of 24 to 43 cells, mostly 0.1 to 0.3 ns each: the serial CORDIC iterations of the
  fine frequency and pilot phase estimators, the carrier derotator's stages behind the slot
  phase select, the pilot phase interpolator's accumulators, the lag rings' adders, the timing
  loop's phase select into the interpolator and the loop filter's gain. Seven of these classes
  start at the slot phase register, whose fan-out tree adds 0.1 to 1.4 ns of buffers, and on
  three the hold repair's delay cells (0.4 to 0.5 ns) sit on a net shared with a setup path.
- The flow times with the kit's own Liberty views (revision 0.1.4) and sign-off with the flow
  platform's (0.1.3). On these paths the flow's figure is 0.2 to 0.4 ns worse, and release
  2.0's repair, aimed at 7.407 ns, stopped where sign-off reads 0.887 ns of slack, which is
  0.147 ns at 6.667 ns. The difference is margin that the flow keeps, and every figure here is
  sign-off's.

The correlator (+0.978 ns), the NCO into the interpolator (+0.377 ns), the input FIFO read on
CCLK (+0.462 ns), the output FIFO read on DCLK (+1.90 ns), the sample input on SCLK (+3.78 ns)
and the register bus (+5.82 ns) have room.

Measures
~~~~~~~~

The first measure is to build the block at the grade's constraints, so that synthesis maps and
the flow repairs for 6.667 ns. A trial from the RTL through routing with only the clocks
changed (run 24) passed every timing check, with setup +0.542 ns and hold +0.113 ns, and each of
the 18 classes gained 0.42 to 1.09 ns:

.. list-table::
   :header-rows: 1

   * - class, from launch to capture
     - release 2.0 at 6.667 ns
     - trial
   * - pilot buffer SRAM read to its capture register
     - +0.147 ns, 1 buffer
     - +0.593 ns
   * - timing loop interpolator (I) phase select to its on-time sum
     - +0.156 ns, 28 levels
     - +0.920 ns
   * - slot phase to the carrier derotator's first stage
     - +0.184 ns, 35 levels
     - +0.813 ns
   * - carrier derotator to the pilot phase estimator
     - +0.191 ns, 35 levels
     - +0.711 ns
   * - carrier derotator to the pilot field sums
     - +0.215 ns, 34 levels
     - +0.766 ns
   * - frequency estimator operand to its vectoring CORDIC
     - +0.229 ns, 31 levels
     - +1.318 ns
   * - pilot phase tracker check to its phase
     - +0.234 ns, 32 levels
     - +0.749 ns
   * - slot phase to the estimator's lag rings
     - +0.238 ns, 34 levels
     - +0.795 ns
   * - slot phase to the pilot phase scaler
     - +0.257 ns, 34 levels
     - +0.801 ns
   * - fine frequency vectoring CORDIC iteration
     - +0.262 ns, 39 levels
     - +0.814 ns
   * - pilot phase interpolator's gain accumulator
     - +0.262 ns, 43 levels
     - +0.759 ns
   * - timing gain to the timing loop filter
     - +0.267 ns, 33 levels
     - +0.828 ns
   * - slot phase to the carrier phase detector
     - +0.268 ns, 33 levels
     - +0.852 ns
   * - slot phase to the pilot phase rotators
     - +0.269 ns, 35 levels
     - +0.707 ns
   * - carrier derotator to the frequency estimator operand
     - +0.271 ns, 24 levels
     - +0.695 ns
   * - pilot phase interpolator to the scaler
     - +0.274 ns, 29 levels
     - +0.838 ns
   * - slot phase to the carrier loop filter
     - +0.286 ns, 35 levels
     - +0.754 ns
   * - slot phase to the pilot phase products
     - +0.292 ns, 33 levels
     - +0.748 ns

At the SRAM reads the repair put an eight-drive buffer at the macro's output (0.13 ns for
0.37 ns), whose sharper edge also takes 0.12 ns off the register's setup. In the core the
repair sized the slot phase trees and the logic for the shorter period. The trial cost 397
synthesized cells (34,147 against 33,750) and 603 placed ones, and 0.2 mW.

We expect the grade's build to come out as the trial did, since it is the same flow on the same
RTL with the same constraints. The measures below are kept in reserve, each at its cause, for a
class that comes out under 0.3 ns in a later build:

- SRAM reads: the capture registers placed at the macros' output pins, with the buffer sized by
  the repair as in the trial (expected 0.25 ns), and the macros' clock taken from an earlier
  point of the tree, within the 0.6 ns skew limit, with hold at the macros' inputs repaired as
  it is now (0.2 to 0.3 ns). Such useful skew is written in the clock tree stage as a script
  that names each macro's clock pin and the reason, never as a blanket setting.
- Serial CORDIC iterations: the shift count registered one cycle ahead as a one-hot select, so
  that the barrel shifter's select comes from flops rather than from the iteration counter's
  decode (about three levels, 0.5 ns), and a carry-select split of the 20- to 24-bit adder
  (about 0.6 ns).
- Slot phase fan-out: a copy of the slot phase register in each unit, kept from merging in
  synthesis, which takes the 0.4 to 1.4 ns of buffer trees off the paths.
- Hold cells on shared nets: hold repair at the short path's own endpoint.

None of them adds a pipeline stage or moves latency, so none changes the architecture: the
timing loop stays within 9 CCLK cycles and the NCO with the phase select within one, as in
release 2.0. A measure that would add a stage or move latency goes first to one fresh reviewer,
who reads the requirements and the plan, and each finding goes into the design review with the
test or run that covers it.

The grade's build
~~~~~~~~~~~~~~~~~

Release 3.0 is the first measure alone. The functional constraints run CCLK at 6.667 ns and
SCLK at 10.0 ns, and nothing else changed: the RTL is release 2.0's (frozen at 814b976), and
the floorplan, pins, macro placement, clock tree settings and every flow setting are as they
were. The build's synthesized netlist, routed DEF, routed netlist and parasitics came out byte
for byte equal to the trial's (run 24), so no reserve measure was needed and the design review
has no new finding. The sign-off run on the build (run 25) passed every check: setup +0.542 ns
at the slow corner, hold +0.113 ns at the fast corner, 34.26 mW by the power check and
39.78 mW with the SRAMs counted.

No class is under 0.54 ns. The nearest are the SRAM reads, the input FIFO's (+0.540 ns) and the
pilot buffer's (+0.593 ns), where the macro's 5.4 ns clock-to-output leaves one buffer and the
capture register's setup. Next come the core classes of 22 to 35 levels, from +0.695 ns (the
carrier derotator into the frequency estimator's operand) to +0.85 ns, seven of them from the
slot phase register. The reserve measures above stay at hand for a faster grade. The path
classes are read with sign-off's parasitics and the flow platform's Liberty views, the views
that sign-off reads.

The figures rest on two revisions of the cells' Liberty views. Sign-off's timing, the path
classes and the power check read the flow platform's views (revision 0.1.3). The flow's own
timing and repair, the hand-off timing models, the port timing tables that are read from them,
the clock tree report and the timed simulation's delays read the kit's views (revision 0.1.4),
which time the core's paths 0.2 to 0.4 ns slower. The SRAMs' views are the kit's in every case.
The flow's own worst setup slack is +0.352 ns where sign-off reads +0.542 ns.

Power
~~~~~

The grade's power target is at most 41.4 mW on the workload at 150 MHz, release 2.0's 37.3 mW
at 45 Mbaud scaled to 50 Mbaud, by the sign-off power check and by the SRAM count. Release
2.0's layout draws 34.06 mW on the workload at the grade's clocks by the check and 39.57 mW with
the SRAMs counted (run 23), and the trial 34.26 mW and 39.78 mW (run 24). Both meet the target,
with 1.6 mW left on the counted figure.

The grade's sign-off configuration holds ``period_ns`` (CCLK's) to at most 6.667 ns and
``power_mw`` to at most 41.4 mW as goals of its own, and ``make signoff`` holds the total with
the SRAMs counted to 41.4 mW as well. The bench sets each clock's period per run (``+period_ns``
for CCLK, ``+sclk_ns``, ``+dclk_ns`` and ``+pclk_ns``). Every run in the design description
gives SCLK 10.0 ns, apart from two that derive it from CCLK: the workload runs SCLK at 1.5 CCLK
periods (10.0005 ns), so that a sample comes in every SCLK cycle at exactly one symbol per three
core cycles, and the resets run runs SCLK at CCLK's period and PCLK at 2.7 of them, so that its
releases and stops fall at fixed phases of CCLK, which its watchdog counts on. The power
workload is the workload run as it stands, so its SCLK is 0.0005 ns longer than the 10.0 ns of
runs 23 and 24. Release 3.0 draws 34.26 mW by the check and 39.78 mW with the SRAMs counted
(run 25), the trial's figures to the hundredth of a milliwatt.

Changes after release
---------------------

Release 1.1 is release 1.0's routed layout with one ECO, and it still builds from its tag.
Release 2.0 is built from the RTL with the whole flow, so the ECO's fix now comes from the flow
stage where its cause lies, and the ECO script and its configuration are gone. Release 3.0 is
release 2.0's RTL built at the 150 MHz grade's constraints, and release 2.0 builds from its
tag with its own configuration.

Release 3.1 is release 3.0's routed layout with a functional ECO in the frame synchronizer,
which closes design review V2. Every SOF that the unit finds in search or verify must pass a
header check on the PLS code's symbol pairs before the state machine acts on it, so that data
that reaches the SOF threshold no longer locks the unit at a verify count of 0 (frame
synchronizer unit, section Header check, and the interface specification, section Frame
synchronization). Release 3.1 built its RTL, model, unit test, bench and case changes as
patches that ``make`` applied to a copy of the project, took the changed registers' fan-in cones
into release 3.0's routed database, and signed the result off with a configuration of its own.
Both releases build from their tags.

The compact derivative starts from release 3.1's function. Its patches are applied to the
project's own files, the seven cases of design review V2 are generated by the patched case
generator and committed, and the one sign-off configuration runs the bench with them and plants
release 3.0's frame synchronizer as three faults, each of which a run carrying V2's cases must
catch. This is the derivative's RTL freeze, with design review V2 as its reason. From here on an
RTL change needs a reason from a report, a review or a failing test. Release 4.0 is the derivative,
built by the whole flow on the outline of the section Floorplan with the spare set of the
section Spare cells.

Release 4.1 changes the RTL for four defects seen at release 4.0's ports and for the wrong
decisions after a relock, each with a test that fails on release 4.0 and passes on release 4.1
(the APB response in reset, the saturation of an inverted -128 sample, a flush with one side's
clock gate closed, the fine correction's gain and the pilot interpolation's anchor points). The
mends add logic, so release 4.1 is built again by the whole flow on the same outline, pins and
spare set, not by a metal-only change.

Release 4.2 changes the RTL for design review M8, the carrier loop's slips at the reset gains
at low Es/N0, which the operating range runs of the reference model showed: the proportional
path takes a further sixteenth, and in lock an SOF counts from three quarters of the threshold.
The model test's ``operating_points`` check fails without either half, and the bench case
``faded_sofs`` without the second. Release 4.2 is built again by the whole flow in the same way.

Release 4.3 changes the RTL for design review M5, a flush held back by the acknowledges that a
side left at 1 when it stopped again right after a restart: each flush carries a generation, and
a new one starts without waiting for a stopped side. The infrastructure unit test's ``restop``
case fails on release 4.2's RTL in all six of its trials. Release 4.3 is built again by the
whole flow in the same way. Its global route stage accepts up to four tracks of overflow where
the router reports real tracks left, and its detailed route stage fails on any violation.

Release 4.4 changes the RTL to serve QPSK with pilots at low Es/N0: the timing loop's gains are a
quarter and an eighth of release 4.3's, the carrier loop's pilot frequency term holds the
residual frequency inside the pilot phase estimator's unwrap range, verify confirms from the lock
state's bound, and a bridged pilot frame keeps its header from half the threshold, a rule that
release 4.5 removes.
The eleventh to thirteenth reviews (W, X and Y rows of the design review) covered its three
forms, and the first two forms were changed on their findings. The model test's
``operating_points`` check fails without the pilot frequency term, with release 4.3's timing
gains or with the proportional path at full gain. Release 4.4 is built again by the whole flow in
the same way.

Release 4.5 changes the RTL so that carrier acquisition no longer depends on what the search
met and a lost SOF no longer gives a frame a false header. A frame counts as locked for the
loops only once its header check has passed, so at a verify count of 0 no rejected SOF candidate
moves the carrier loop. The pilot frequency term follows the pilot phase steps only once a step
into a header has shown the residual inside the pilot spacing's unwrap range, and a header step
beyond that range that is one alias period from the last step between pilot fields, and agrees
with the last fine estimate where one has come since lock, moves into the integrator as the
residual itself. A bridged SOF is never a known field. The fourteenth and fifteenth reviews (Z
and AA rows of the design review) covered the change, and the second one's findings changed the
correction before it was built. The model test's ``acquisition`` check fails on release 4.4 in
each of its eight runs. Release 4.5 is built again by the whole flow in the same way.

Release 4.6 changes the RTL so that DVB-S2's QPSK 1/2 and 8PSK 3/5 points with pilots are served
again and pull-in in 8PSK normal frames is no slower than release 4.2 stated. An SOF in lock
between half and three quarters of the threshold is held, and the pilot phase estimator takes
its phase when its amplitude shows the pattern. The pilot frequency term arms at the lock frame's
header step, at a header step that agrees with the steps between pilot fields or at a fine
estimate that agrees with them, the integrator takes no detector update while the term is armed,
a segment as long as the pilot spacing gives no header step, and three fine estimates in a row
that show the steps aliased by one period move the residual into the integrator. The
sixteenth review (AB rows of the design review) covered the change. The model test's
``acquisition`` check holds a run for each of the three defects, and each fails on release
4.5's model. Release 4.6 is built again by the whole flow in the same way.

Release 4.7 changes the RTL so that no frame is presented turned at the served points for the
two causes that release 4.6 left: a header step at the edge of the unwrap range after a lock at
a verify count of 0, and a true SOF below the lock bound left to the tracker at QPSK 1/2. Once a
step between pilot fields has come since lock, a header step inside the range that lies one
alias period from the last such step moves into the integrator. Every bridged SOF in frames with
pilots is held, and the pilot phase estimator takes it at half the last field's amplitude within
a quarter turn, or within 45 degrees below two thirds of that amplitude. The seventeenth review
(AC rows of the design review) covered a first form, and its findings added the 45-degree bound
and the step since lock. The model test's ``acquisition`` check holds runs that fail on release
4.6's model for each cause. Release 4.7 is built again by the whole flow with a placement target
density of 0.70 and a post-route setup repair to 0.1 ns.

The first ECO fixed the hold of ``scan_en`` at the block's port. Sign-off holds ``scan_en``
constant in both modes, so no layout stage timed or repaired its change. The port timing tables
of the integration notes count a port from a chip register balanced to the block's earliest
register, and on that rule ``scan_en`` missed its hold at the fast corner by 0.112 ns. The port
net drove two scan flops and two small buffers within a few microns of the south-edge pin, so
those branches saw almost no delay from the port while their clocks arrived up to 0.15 ns after
the earliest register. The ECO put one ``sg13g2_dlygate4sd3_1`` between the pin and every
branch, about 23 um from the pin, which delays them all alike. Those loads come onto the port
net in the clock tree stage's setup repair, so that stage now inserts the same cell right after
its setup repair and before hold repair, next to the pin, and keeps the cell and the port net
from every later repair. ``scan_mode`` has the same cause, since both modes hold it constant
too. On the first layout of release 2.0 its row missed its hold by 0.018 ns at the fast corner
(it had 0.156 ns in release 1.1), so it gets the same cell.

We ask for 0.1 ns of hold on ``scan_en`` in the tables beyond the 0.05 ns hold uncertainty at
every corner. That is 0.05 ns, the shift-mode hold margin that the layout's repair leaves every
internal path, plus 0.05 ns for the difference between the ECO's own timing and the hand-off
models, which read the arcs at a 0.1 ns edge. On the 1.0 layout that difference was 0.026 ns
(-0.086 ns in the ECO's timing against -0.112 ns in the table). Setup on ``scan_en`` had 22 ns
to spare, so the delay cell costs nothing that matters.

Verification
------------

The reference model (``model/``) is bit exact at the symbol port. It composes one Python class
per unit, each stepped once a slot with its producers' outputs of the previous slot, exactly as
the RTL is wired. Its own tests compare each unit with a floating-point version of the
algorithm, so an error that model and RTL share still shows as a phase or frequency error. A
generator writes DVB-S2 frames with timing offset, clock offset, frequency offset, phase noise
and noise, and each case in ``tests/cases`` holds the samples, the register settings, the
model's expected symbols and the transmitted reference symbols.

The self-checking testbench (``tb/``) is written from the interface document alone. It drives
the four clocks at their periods, an APB master, a sample source and a decoder model with
``sym_ready`` patterns, compares every output symbol with the model, and runs a port monitor on
the valid/ready rules and on unknown outputs throughout. After every chip reset the monitor also
checks that the symbol outputs stay at 0 in every cycle until the first symbol is offered, and a
second checker follows every output in every cycle, valid or not, through and after resets, as
the interface document states it. Where
a run breaks the stream on purpose (soft resets of SCLK and CCLK, overflow), it checks whole
frames after relock against the hard decisions of the transmitted symbols instead. These runs
and the resets run search again in mid-stream with a verify count of 0, which in release 3.0
locks at the first slot that reaches the SOF threshold, so the correlator of their cases must
reach it only at the SOFs. The case generator checks this on a model run from reset, and the
design review (finding V2) gives the seeds that fail it and a bench run that fails on such a
seed. In release 3.1's copy the overflow run and the SCLK and CCLK soft reset runs go on, each
after a chip reset, to the V2 cases made without that screen (the overflow case at generator
seeds 4, 11, 14 and 56 and the resets case at 17, 20 and 21), with the break placed so that the
search after it meets the slot where the data reaches the threshold (``+then``). They fail on
release 3.0's RTL at a false frame and pass on release 3.1's. Every run has a
watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``. All runs together take less than 40 s
in the simulator (about 42 s in release 3.1's copy, whose three runs go on to the V2 cases),
and ``make bench`` builds and runs them all.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - sustained 50 Mbaud with SCLK at 1.5 CCLK periods and a sample in every SCLK cycle, output
       equal to the model, figure ``symbol_cycles`` (CCLK cycles per output symbol in the steady
       state, at most 3.0), activity for power
   * - ``test=qpsk``
     - QPSK frames, output equal to the model, then after a chip reset the ``left_half_plane``
       case, whose fine estimates all come from the left half plane and saturate, output equal
       to the model
   * - ``test=psk8_normal``
     - an 8PSK normal frame with pilots, whose last segment runs into the next header (R1)
   * - ``test=apsk16``
     - 16APSK frames with pilots and the verify state, then after a chip reset the ``lock_loss``
       case: a faded SOF still found, two lost SOFs bridged, three lost SOFs in a row sending the
       frame synchronizer back to search, FRAME_COUNT held through the search, output equal to
       the model
   * - ``test=pilots_off``
     - frames without pilots
   * - ``test=overflow``
     - ``sym_ready`` held low until the input FIFO overflows within the first pilot period of a
       frame, the sticky flag, at most 259 symbols before the next ``sym_sof``, reacquisition and
       decisions of the frames after it
   * - ``test=soft_reset_sclk``, ``test=soft_reset_cclk``, ``test=soft_reset_dclk``
     - each domain's soft reset alone in mid-traffic at a random phase, with an APB access in
       the first cycle after the reset ends. DCLK output resumes at a frame start equal to the
       model. SCLK and CCLK give whole frames after relock with correct decisions. Each run adds
       a directed case: an input flush that ends while CCLK is stopped stays pending until the
       restart, with a second SCLK soft reset meanwhile (SCLK); a CCLK soft reset with DCLK
       stopped and words queued, after which the first symbol is a ``sym_sof`` (CCLK); a DCLK
       soft reset held 20 us at 30 Mbaud with no overflow and no loss of lock (DCLK).
   * - ``test=registers``
     - reset values, read and write behaviour, posted writes and the busy bit, last write wins,
       a chip reset in mid-traffic, a configuration write during a CCLK stop applied after the
       restart, a CCLK soft reset after lock relocking with the programmed settings, and gains
       changed in mid-frame still matching the model
   * - ``test=clock_stop``
     - 200 stop and restart events under 100 cycles each across the three domains at 30 Mbaud
       within 50,000 CCLK cycles, output equal to the model, drop flag clear. A DCLK stop counts
       only once CLOCK_STATUS shows its gate closed, and stops requested while a symbol waits
       with ``sym_ready`` low must complete once it rises. Figure ``restart_cycles`` (at most 32)
       counts the restarts for which the bound is stated.
   * - ``test=resets``
     - the chip reset and each soft reset in mid-traffic with every clock running, and a CCLK
       soft reset made and released while CCLK is stopped, each with a register access in the
       first PCLK cycle after it, and after the chip reset the first sample in the first SCLK
       cycle. After the CCLK soft resets and the chip reset the output equals the model from
       reset, after the DCLK one it resumes at a frame start equal to the model, and after the
       SCLK one at most 259 queued symbols come before whole frames with correct decisions.
       Then about 15 searches, each after a chip reset and all but the first with CCLK stopped,
       sweep a set of the SOF threshold and the verify count, written during a CCLK stop, across
       the slot in which the SOF is found, and that slot never runs on the old threshold with the
       new verify count. SCLK has the CCLK period and PCLK 2.7 of it in this run, so every search
       repeats the same slots

Each TIMING_GAIN write of the bench is made in the same CCLK stop as another CCLK configuration
write, or followed by one before any output or busy read depends on it, so no bench run fails
when a write of TIMING_GAIN alone starts no transfer.
The port unit test (``tests/units/ports``) therefore writes each of the nine configuration
registers alone, with a new value and then with its reset value, on the top with stub core
units, and requires CONFIG_BUSY to read 1 in the access right behind each write and 0 once the
set has landed; the sign-off configuration plants that TIMING_GAIN fault and requires this test
to fail on it. ``make bench`` also runs the registers run on the ``timing_gain`` case, whose
TIMING_GAIN write in mid-frame is alone in its CCLK stop, so its output equals the model only if
that write carries the new gains to the timing loop; on the fault it fails at the busy bit,
APPLIED_FRAME and output symbol 4,254. The bench allows twelve runs, which the
design description fills, so the sign-off command and CI do not run this thirteenth one.

The project's own scripts add a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, the clock-stop run on the routed
netlist with a monitor that fails on any gated clock phase shorter than 45% of its period, the
clock skew and insertion delay of each domain, and a CI check of the floorplan and scan targets.

The sign-off command's mutant check plants 30 mutants over all modules and 20 in control logic,
and the testbench catches 26 and 19 of them. None of the remaining five can change an output.
The lost resets of the symbol writer's ``fresh`` and of the output FIFO's
``read_binary_seen_q`` are rewritten at the first core clock edge before anything reads them,
and the lost reset of the second CORDIC stage's ``out_z`` only rotates the vector (0, 0), which
the same reset clears, before z is reloaded. An inverted bit 13 in the fine estimator's
left-half-plane branch cannot change the sign of y, so the estimate saturates with or without
it (the ``left_half_plane`` case reaches the branch, and offsets up to 0.45 cycle per symbol
gave the same output in the model).

The fifth survivor is in control logic. It holds the pilot phase divider's quotient update at 1,
so the quotient shifts on in every cycle in which the divider neither loads nor iterates, while
its remainder holds. The field estimator never reads the quotient after such a cycle. Counted
from the first cycle after the quarter-turn step as cycle 0, its schedule loads the divider in
cycles 16, 46 and 75, iterates in every cycle from 17 to 103 but those two later loads, and
reads the quotient in cycles 45, 75 and 104, each time right after the 28th iteration since the
load (the iteration in cycle 45 is overwritten by the load in 46). The cycles without load or
iteration (the quarter-turn step, the 16 CORDIC cycles, cycles 104 to 106 and every idle cycle)
are always followed by a load before the next read, and a CCLK stop or soft reset stops or
clears the estimator and its divider together. No output can change, and every bench run gives
the same log with this mutant. The divider test in the pilot phase unit test, which leaves idle
cycles among and after the iterations, fails on it, but the mutant check runs only the bench, so
it stays a survivor there.

Release 3.1's RTL changes the draw. On release 3.1's bench the check catches 27 of the 30 and 18
of the 20 (run 31). The survivors are the lost resets of ``read_binary_seen_q`` and ``out_z``,
the fine estimator's bit 13 and the divider's quotient update above, and one new mutant in
control logic, which inverts the pilot phase output register's slot-phase condition in the logic
of ``pp_valid``. The flag then loads at the edges that end slot phases 0 and 1 and holds through
phase 2, where release 3.0's loads at the edge that ends phase 2. The last rotator's flags change
only at the edge that ends phase 2, so each load takes the flag of the same symbol, and the
symbol writer, the flag's only reader, reads it only in the cycle after the slot's end, when both
hold that value. A reset clears both, and a clock stop only takes edges away, so the phases keep
their order. No output can change; this is reasoned from the RTL, the sign-off command did not
prove it, and the mutant stays a survivor. Run 29's draw also kept the CCLK configuration
transfer's landing enable held at 1, which lets a set land between a slot's SOF decision and the
edge that stores the header check's bound; the resets run's landing sweep now fails when the
state goes back to search within the check, and catches it.
