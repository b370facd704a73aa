Maloja-SYNC interface
=====================

Maloja-SYNC takes the front end's matched-filtered samples of a DVB-S2 CCM carrier at two
complex samples per symbol and hands the FEC decoder one corrected symbol at a time, with the
frame start and the pilot symbols marked. It has four clock inputs that are asynchronous to each
other, one chip reset, an APB3 register port and the scan ports. This document gives everything
that is seen at those ports, so that the block can be verified from it. The units inside are
described in the specification.

Ports
-----

Budgets are input or output delays from the clock's mean arrival at the port registers. Every
input is driven by ``sg13g2_buf_4`` and every output carries 20 fF. All registers use the
rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - budget
     - meaning
   * - ``sclk``
     - in
     - 1
     - west
     -
     - 10.0 ns
     - sample clock, stopped by the front end in standby
   * - ``smp_valid``
     - in
     - 1
     - west
     - SCLK
     - input 4.4 ns
     - a sample is offered in this cycle, no back-pressure
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - west
     - SCLK
     - input 4.4 ns
     - sample, two's complement
   * - ``dclk``
     - in
     - 1
     - east
     -
     - 8.0 ns
     - decoder clock
   * - ``sym_valid``
     - out
     - 1
     - east
     - DCLK
     - output 3.6 ns
     - a symbol is offered
   * - ``sym_ready``
     - in
     - 1
     - east
     - DCLK
     - input 3.6 ns
     - the decoder takes the symbol
   * - ``sym_i``, ``sym_q``
     - out
     - 10 each
     - east
     - DCLK
     - output 3.6 ns
     - symbol, two's complement
   * - ``sym_sof``, ``sym_pilot``
     - out
     - 1 each
     - east
     - DCLK
     - output 3.6 ns
     - first header symbol of a frame, pilot symbol
   * - ``cclk``
     - in
     - 1
     - south
     -
     - 6.667 ns
     - core clock, 150 MHz
   * - ``pclk``
     - in
     - 1
     - south
     -
     - 20.0 ns
     - register clock, never stopped
   * - ``rst_n``
     - in
     - 1
     - south
     - none
     - asynchronous
     - chip reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - south
     - PCLK
     - input 10 ns
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - PCLK
     - input 10 ns
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - PCLK
     - input 10 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - PCLK
     - output 10 ns
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - south
     - PCLK
     - output 10 ns
     - ``apb_pready`` 0 while the register file is in reset, else 1; ``apb_pslverr`` always 0
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - south
     - SHIFT_CLK
     - input 10 ns in shift
     - test mode, shift enable
   * - ``scan_in``
     - in
     - 8
     - south
     - SHIFT_CLK
     - input 10 ns in shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - SHIFT_CLK
     - output 10 ns in shift
     - chain outputs, held at 0 outside scan mode

The port order in the module header is the order of this table.

Samples
-------

A sample is taken at every rising ``sclk`` edge at which ``smp_valid`` is 1. Samples arrive at
two per symbol, at any spacing, and nominal signal level is a radius of 64. There is no
back-pressure, so every sample that the block cannot store is lost (see `Overflow`_). With
``INPUT_CONFIG[0]`` set, ``smp_q`` is negated at capture (spectral inversion), and a saturated
-128 becomes +127.

The SOF correlator's metric grows with the square of the signal level against an absolute
SOF_THRESHOLD, so at the reset threshold the front end must hold the level within 0.95 to 1.05
of the nominal radius (61 to 67). At 0.9 of the level up to a third of clean SOFs (369 to 437 at
radius 64) are missed in search and verify, and with a verify count of 0 false locks appear from
1.1 of the level in 8PSK at 5.5 dB Es/N0 and from 1.2 at 20 dB. In lock, where three quarters
of the threshold keep an SOF, every clean SOF peak reached that bound down to 0.85 of the level
(lowest 267), and some fell short at 0.8 (lowest 236). For another radius r, SOF_THRESHOLD is
set to 320 (r/64)², which held from r = 32 to 90 at 20 dB and from 45 to 77 in 8PSK at 5.5 dB
and 16APSK at 9 dB. The figures come from the reference model
(``python3 scripts/input_level_range.py``) on short frames with pilots in QPSK, 8PSK and 16APSK
at 20 dB, where the level alone moves the metric, and at the two low points, the lowest at which
a verify count of 0 is safe at the nominal level.

The front end must hold ``smp_valid`` at 0 from before it asks for an SCLK stop until the
restart has taken effect (``CLOCK_STATUS[0]`` reads 0). Samples offered while the SCLK gate is
closed are dropped and set ``STICKY[1]``, which is an error case that forces reacquisition.

Symbols
-------

The symbol port is a valid/ready interface on DCLK. A symbol is transferred at a rising
``dclk`` edge at which ``sym_valid`` and ``sym_ready`` are both 1. The rules are:

* Once ``sym_valid`` is 1 it stays 1, and ``sym_i``, ``sym_q``, ``sym_sof`` and ``sym_pilot``
  stay unchanged, until the symbol is transferred. This holds through a DCLK stop request too.
* ``sym_ready`` may be 0 for any number of cycles, and it may depend on ``sym_valid``.
  ``sym_valid`` never waits for ``sym_ready``.
* The port takes at most two symbols in every three DCLK cycles, so DCLK must run at more than
  1.5 times the symbol rate. At the rated 8 ns period that is 83 Msym/s, so the core (50 Msym/s
  at most) stays the narrower side.
* No output is unknown after the reset of its domain has ended. After ``rst_n``, ``sym_valid``,
  ``sym_i``, ``sym_q``, ``sym_sof`` and ``sym_pilot`` are 0 until the first symbol is offered.

Symbols have a nominal radius of 256, so unit energy maps to 256. ``sym_sof`` marks the first of
the 90 header symbols and ``sym_pilot`` marks each of the 36 symbols of a pilot block. With
``OUTPUT_CONFIG[0]`` set, pilot symbols are not presented and the frame is 36 symbols shorter for
each pilot block.

Symbols reach the port only once the frame synchronizer has declared lock (see `Frame
synchronization`_), starting with the first frame that starts after lock, and every symbol of
a frame is presented in order (header,
data and pilot symbols). A frame is cut short only by a flush, a reset or an overflow, and the
next symbol presented after a cut is always a ``sym_sof``. The decoder can therefore treat every
``sym_sof`` as a new frame and drop a frame whose length is short. The frame lengths at the port
are those of the DVB-S2 physical layer:

.. list-table::
   :header-rows: 1

   * - frame
     - slots
     - pilot blocks
     - symbols with pilots
     - symbols without pilots
   * - QPSK normal
     - 360
     - 22
     - 33,282
     - 32,490
   * - 8PSK normal
     - 240
     - 14
     - 22,194
     - 21,690
   * - 16APSK normal
     - 180
     - 11
     - 16,686
     - 16,290
   * - QPSK short
     - 90
     - 5
     - 8,370
     - 8,190
   * - 8PSK short
     - 60
     - 3
     - 5,598
     - 5,490
   * - 16APSK short
     - 45
     - 2
     - 4,212
     - 4,140

The symbols presented are a fixed function of the samples taken and of the registers, together
with the frame at which each CCLK setting was applied. Stalls, clock stops and back-pressure
never change them, which is what lets the reference model check the block symbol by symbol.

Frame synchronization
---------------------

The frame synchronizer searches the symbol stream for the 26-symbol SOF with a correlator, and a
slot whose correlator metric reaches SOF_THRESHOLD starts a frame. Every SOF that starts a frame
in search, and every SOF that confirms one at the expected place in verify, must then pass a
header check on the 64 PLS symbols that follow it. The PLS code sends each of its 32 bits twice,
the second time inverted when pilots are on, so after the PLS scrambling the product of each
pair of symbols has a sign that is the same for every MODCOD and frame size. The check sums the
32 pair products and passes when the sum's magnitude reaches SOF_THRESHOLD plus an eighth of
it, taken at the SOF. It needs no setting, and a wrong pilot setting does not change it.

While the check runs, for 64 symbols, STATUS[1:0] reads 1 (verify). A failed check sends the
frame synchronizer back to search at once. A passed one declares lock if the verify count has
been reached, that is at the first SOF with a verify count of 0 and at the last confirming SOF
otherwise, and else verify goes on. A verify count of 0 therefore declares lock 64 symbols
after the SOF, where release 3.0 declared it at the SOF and checked nothing. The first frame
after lock is never presented at the symbol port, so no symbol of a frame whose check fails
reaches it. A frame counts as locked for the loops only from the end of its passed check, so
the carrier loop takes nothing from the header of a candidate whose check fails, and the loop's
frequency word stays where it was through the search.

In verify and in lock only the slot one frame length after the last SOF is looked at, and its
SOF counts as found when the metric reaches three quarters of SOF_THRESHOLD (240 at the reset
value). In verify this confirms the frame at low Es/N0, where a confirmation at the whole
threshold failed so often that the frame synchronizer seldom locked. In lock it keeps the header
a known field for the carrier loop and the pilot phase estimator in frames whose SOF falls just
short of the whole threshold. SOFs are not checked in lock. An SOF below three quarters of the
threshold is a miss. The frame is then bridged on its expected framing, unless the misses in a
row reach the miss limit, which sends the frame synchronizer back to search. A bridged frame
reaches the port as usual, and its SOF is no known field for the carrier loop. The lower bound
misses fewer true SOFs (5.2% against 16.4% at the whole threshold in QPSK at 4 dB, 3.6% against
11.3% in 8PSK at 5.5 dB). Random symbols reach it more often, in 4e-4 to 8e-4 of data windows at
20 dB and in 1.3e-2 in QPSK at 4 dB, so a frame whose SOF was lost with the framing intact takes a
false header phase when the symbols in its place pass the bound (design review N6 gives the
reviewer's figures).

In frames with pilots every bridged SOF is held. The pilot phase estimator takes its phase only
when the SOF's sum reaches half the amplitude of the last field and its phase lies within a
quarter turn of the phase that the last phase step carries on to it, or within 45 degrees while
the sum is below two thirds of that amplitude, and then uses the header as a known one, with the
last field's gain. At DVB-S2's QPSK 1/2 and 8PSK 3/5 points a true SOF
falls below the lock bound now and then, and the segment before it is then interpolated from its
phase instead of being left to the decision-directed tracker. Random pi/2-BPSK bits in the place
of a lost SOF sum to a real multiple of the carrier phasor, so their phase is the carrier's or
opposite it. The phase bound refuses the opposite ones, and those that pass carry the right
phase, up to the noise, which has more say in a small sum and so meets the narrower bound.
Lost SOFs with random bits in their place, one to five in a row at 30 dB in QPSK, 8PSK and 16APSK
short frames with pilots, left every frame right in 24 runs of ``python3
scripts/lost_sof_frames.py --runs 24``, and so did the SOF of every other frame from frame 4 on,
lost in 48 runs of 40 frames (``--every-other 40 --runs 48``). A held SOF that the estimator
refuses, and every bridged SOF without pilots, is carried across with the last phase step and the
tracker. At 1.00 dB in QPSK 1/2 short frames with every other SOF lost, 9 of 18 runs presented
bad frames, the same frames as on release 4.6 (``--every-other 40 --low --runs 18``). Those
runs were not analysed further, and after a relock the frame criteria can number frames wrongly
(design review AC10).

The reference model gives these figures at the nominal input level (sample radius 64 for unit
symbol energy), SOF_THRESHOLD at its reset value and random data. At every verify count,
including 0, no false lock was seen in a million or more search slots at 20 dB Es/N0 in each
modulation, at 5.5 dB in 8PSK and at 9 dB in 16APSK, where release 3.0 at a verify count of 0
locked falsely 73 times in 266,000 search slots of 8PSK at 5.5 dB. A false lock with a verify
count of 0 becomes possible again (estimated at more than one in 10 million search slots) with a
threshold below about 250 at 20 dB, 290 for 16APSK at 9 dB and 320 for 8PSK at 5.5 dB, and
already at 1.2 times the nominal level (+1.6 dB), where data passes SOF and check together in 1
to 40 windows in a million. The figures therefore rest on the front end's level control, whose
range `Samples`_ gives. Near QPSK's lowest DVB-S2 point (-2.35 dB) no threshold makes a verify
count of 0 safe, since the data reaches the SOF threshold in about one slot of a hundred there.
That needs a verify count of at least 1, which gave no false lock in 1.27 million search slots.
QPSK's points up to 2/3 (3.10 dB) need one too. In QPSK normal frames with pilots at 1.00 dB, 2
of the 7 runs at a verify count of 0 locked falsely before the true lock and presented frames of
wrong symbols, while the 9 runs at a verify count of 1 had none (``python3
scripts/normal_frame_points.py --runs 16 --frames 24``). At 2.23 dB 1 of 41 runs at a count of 0
locked falsely and at 3.10 dB 1 of 34, and none of the 53 runs at a count of 1 did (the same
runs and ``--points 2/3,3/5 --runs 48 --first-seed 3000 --frames 6``). The frames that a false
lock presented matched none that was sent.
The run record of the false-lock analysis has the tables. They were measured with verify
confirming at the whole threshold. Confirming from three quarters of it passes QPSK data 6 to 14
times as often at each confirmation, so near -2.35 dB a verify count of 1 lets through about
1.6e-7 false locks a search slot where the whole threshold let through 2.5e-8, and the reset
count of 2 about 1.7e-10 against 3.9e-12. In return lock comes three to four times sooner there
(82 frames against 293 at the reset count). These figures are products of the measured pass
rates on release 4.4's model (design review Y7).

The frame synchronizer places every SOF by the frame length that FRAME_CONFIG gives, so the
carrier must carry only frames of the configured type. A dummy PLFRAME (ETSI EN 302 307-1,
clause 5.5.1, 3,330 symbols) is taken in lock for the next frame, the bridged misses that follow
send the frame synchronizer back to search three frame lengths later, and by then three frames
of wrong symbols of the configured length have reached the port. The frames sent after the dummy
reach the port again from the fifth at a verify count of 0 and from the seventh at the reset
count of 2, so four or six frames are never presented. A fine estimate that closes on the
bridged frames' false pilot fields enters the carrier loop at a sixteenth and leaves the
frequency close enough, the pilot frequency term ignores the steps of a bridged frame, so no
wrong frame follows the relock, and every run gave exactly three wrong
frames. These figures come from the reference model (``python3 scripts/dummy_frame_effect.py``) at 20 dB Es/N0 with short and normal frames, with and without
pilots, and the dummy sent before each frame of one estimate period in turn.

Carrier acquisition
~~~~~~~~~~~~~~~~~~~

The frame synchronizer locked once at every carrier frequency offset tried, but the symbols are
right only once the carrier loop has pulled in, and the frames presented before are decided
wrong although STATUS reports lock. With pilots the residual is first measured by the phase
step from the last pilot field of a frame to the next SOF, which in most formats unwraps further
out than the steps between pilot fields. Where that step lies beyond what the pilot spacing can
unwrap and fits the steps between pilot fields, it moves into the loop at once. Once a step
between pilot fields has come since lock, so does a header step inside that range that lies one
alias period from the last such step, because that step has aliased at the edge of the range, as
after a lock at a verify count of 0, where no header step comes before the locking frame.
Otherwise the
fine frequency estimator does the pull-in. At the reset FREQ_AVERAGE of 16 it gives one estimate
every 17 pilot fields (about 28,000 symbols in QPSK short frames, 95,000 in 8PSK short frames
and 72,000 in 16APSK short frames), and three estimates in a row that show the steps aliased by
one period move the residual into the loop. Once the residual lies inside the pilot phase
estimator's unwrap range, the pilot frequency term takes up the rest within a few pilot fields.
Without pilots the header is the only known field, and the tracker follows what the loop
leaves.

How far the header step reaches depends on the frame format. In QPSK frames offsets up to 5e-4
cycle per symbol either way are right from the first frame presented, and in 8PSK and 16APSK
short frames up to 4e-4 (in 16APSK at +4e-4 the first frame presented was turned by 7 degrees
and had 1.8 times the error rate that the noise allows). The table gives the fine estimates after lock
and the symbols presented before the first right frame. In 8PSK normal frames the last pilot
field lies as far from the next SOF as the pilot spacing, so the header step gives nothing
there, and pull-in from 5e-4 either way took 3 estimates at 20 dB in the model test's two runs
(3 wrong frames each).

.. list-table::
   :header-rows: 1

   * - carrier offset (cycle per symbol)
     - QPSK 1/2 short, estimates (symbols)
     - 8PSK 3/5 short, estimates (symbols)
     - 16APSK 2/3 short, estimates (symbols)
   * - 3e-4 and 4e-4, either way where run
     - 0 (0)
     - 0 (0) at 4e-4 either way
     - 0 (0) at -3e-4 and -4e-4, 0 (4,212) at +4e-4
   * - 4.5e-4
     - not run
     - 0 (5,598)
     - 10 (349,596), see below
   * - 5e-4 either way
     - 0 (0)
     - 2 (61,578) and 1 (33,588) at -5e-4
     - 2 (67,392) and 2 (92,664) at -5e-4
   * - 7e-4
     - 3 (75,330)
     - 3 (89,568) either way
     - 3 (96,876) and 11 (374,868) at -7e-4, see below
   * - 1e-3 either way
     - 3 (75,330)
     - 3 (89,568)
     - 4 (130,572)
   * - 1.65e-3
     - 14 (385,020)
     - not run
     - not run
   * - 2e-3
     - 12 (326,430)
     - not run
     - not run
   * - 2.7e-3
     - 22 (611,010)
     - not run
     - not run
   * - 3e-3
     - 18 (493,830)
     - not run
     - not run
   * - 4e-3
     - 23 (636,120)
     - not run
     - not run

16APSK 2/3 at 20 dB lies close to its error-rate limit, and single frames long after pull-in
had 1.01 to 1.26 times the rate that the noise allows, with turns of 3 degrees or less (at 3e-4,
3.5e-4 and -4e-4 too). The table counts up to the last frame that is not right, so at +4.5e-4
and -7e-4 it counts such a frame (frame 85 and frame 91 of the run), while the loop had pulled
in after 11 and 23 wrong frames.

Without pilots, offsets up to 5e-4 cycle per symbol either way were right from the first frame
presented, and at 1e-3 the frames were right after 9 wrong frames (73,710 symbols). At 1.2e-3, 2e-3, 5e-3 and 1e-2 release 4.3's frames were still wrong at
the end of a run of 56 (these were not run again). A carrier without pilots must therefore be
brought within 1e-3 cycle per symbol by the front end.

The figures come from the reference model of release 4.7, which gave the same figures as
release 4.6's at every offset (``python3
scripts/carrier_acquisition.py --pilots on --offsets
3e-4,-3e-4,4e-4,5e-4,-5e-4,7e-4,1e-3,-1e-3,1.65e-3,2e-3,2.7e-3,3e-3,4e-3``, the same with
``--modulation 8psk`` and ``--modulation 16apsk`` and the offsets
4e-4,4.5e-4,5e-4,-5e-4,7e-4,-7e-4,1e-3,-1e-3, with -4e-4 and -4.5e-4 in 8PSK and
3e-4,-3e-4,3.5e-4,-4e-4 in 16APSK, and ``--pilots off``), with short frames at 20 dB
Es/N0, the reset register values, Wiener phase noise of 0.001 rad a symbol and a sample clock 40
ppm off, one seed a point, as listed in the run records of releases 4.6 and 4.7. After the first right
frame every frame up to the end of the run was right. The offsets between 1.5e-3 and 3e-3 do not
come in order, because a header step that is an alias of its own moves the loop before the
first fine estimate at some of them. Offsets from 5e-3 to 2e-2 cycle per symbol were not run on
release 4.6's or 4.7's model. In QPSK normal frames with pilots at 20 dB, 2 to 4 wrong frames were
presented at 8e-4, 9e-4, -8e-4 and 1e-3 on release 4.5's model (seed 60, design review AA2),
which was not run again, and at +2.35e-3 the frames were right from the fourteenth presented on
release 4.7's model, as on release 4.6's (design review AC3).

Rated symbol rate
-----------------

The core takes exactly three CCLK cycles for a symbol, so its capacity is CCLK/3, which is
50.000 Msym/s at 150 MHz (45.000 Msym/s on a chip that runs CCLK at 135 MHz). The input has no
back-pressure, so the rated symbol rate is at most CCLK/3 measured on the core clock, including
the offset between the sample clock's source and the core clock's source. A carrier at 50 Mbaud
with a sample source 100 ppm faster than the core clock gains 5,000 symbols a second in the
input FIFO, which overflows after about 51 ms.

Below the rated rate the two FIFOs absorb pauses of ``sym_ready``. The input FIFO holds 256
symbols (one word holds two samples) and the output FIFO 256 symbols. The pilot buffer is a
fixed delay line and adds nothing. During a pause of length P at symbol rate R the block stores
R times P symbols, so a pause is absorbed while that fits in 512 symbols. Afterwards the backlog
drains at the difference between CCLK/3 and R, because the symbol port takes up to two symbols
in three DCLK cycles (83 Msym/s at 8 ns) and the core is the narrower side. The table is for CCLK at 150 MHz.

.. list-table::
   :header-rows: 1

   * - symbol rate
     - longest pause absorbed
     - in DCLK cycles
     - drain time of a full backlog
   * - 50 Mbaud
     - 10.2 us
     - 1,280
     - never drains
   * - 45 Mbaud
     - 11.4 us
     - 1,422
     - 102.4 us
   * - 30 Mbaud
     - 17.1 us
     - 2,133
     - 25.6 us
   * - 10 Mbaud
     - 51.2 us
     - 6,400
     - 12.8 us

At exactly CCLK/3 a backlog stays, so at 50 Mbaud the pauses of the whole session must add up to
less than the table's figure. A CCLK stop leaves a backlog in the same way. The figures are upper
bounds, because the FIFO pointers cross through two-stage synchronizers and a few words of each
FIFO are in use in the steady state. A decoder should plan on 480 symbols.

Operating range
---------------

The table gives, for each modulation and pilot mode, the lowest Es/N0 from which every frame
keeps the symbol error rate that the noise gives, at the reset register values and rolloff
0.35. A frame counts as bad when its data symbol error rate is more than twice the AWGN rate of
a channel 1 dB worse, when a block of 256 of its data symbols is turned by half the angle between
neighbouring outer points or more (a slip that the error rate alone hides at low Es/N0), or when
it is not presented although a frame before it was. A point is served when it had no bad frame
on seeds 100 to 115 and on seeds 300 to 315. The point below is the highest one tried that had a
bad frame, with the bad frames and the runs that had any on the two seed sets. The DVB-S2
points are the ideal Es/N0 of each MODCOD in ETSI EN 302 307-1, table 13.

.. list-table::
   :header-rows: 1

   * - modulation
     - pilots
     - lowest Es/N0 served
     - point below (bad frames, runs with any)
     - DVB-S2 MODCODs below the lowest served
   * - QPSK
     - on
     - 0.5 dB
     - 0 dB (0 and 5, 0 and 2 of 16)
     - 1/4 (-2.35 dB), 1/3 (-1.24 dB), 2/5 (-0.30 dB)
   * - QPSK
     - off
     - 2.5 dB
     - 2 dB (1 and 4, 1 and 3 of 16)
     - 1/4 to 3/5 (2.23 dB)
   * - 8PSK
     - on
     - 5 dB, the lowest tried
     - none
     - none
   * - 8PSK
     - off
     - 9.5 dB
     - 9 dB (0 and 1, 0 and 1 of 16)
     - 3/5 (5.50 dB) to 5/6 (9.35 dB)
   * - 16APSK
     - on
     - 7 dB, the lowest tried
     - none
     - none
   * - 16APSK
     - off
     - 12 dB
     - 11.5 dB (1 and 3, 1 and 3 of 16)
     - 2/3 (8.97 dB) to 5/6 (11.61 dB)

With pilots, QPSK 1/2 and 3/5, every 8PSK point and every 16APSK point are served. A true SOF
falls below the lock state's bound in a few percent of frames at QPSK 1/2 and 8PSK 3/5, and its
frame is bridged. Its SOF is held, and the pilot phase estimator takes its phase when its
amplitude and phase show the pattern (Frame synchronization), so the segment before it is
interpolated and not left to the decision-directed tracker, which slips now and then at these
Es/N0 (design review Z1). In 640 runs of 24 QPSK 1/2 short frames at 1.00 dB from reset, each
with its own sign of a 2e-4 carrier offset and of a 40 ppm sample clock error, scrambling code,
carrier and timing phase and up to 2,500 symbols ahead of frame 0 (``python3
scripts/half_rate_runs.py --runs 640``), the pilot phase estimator took 881 of 884 held SOFs,
and no frame was presented turned. Two of these runs did not lock within 24 frames, and in two
others three true SOFs in a row fell below the lock bound, so the reset miss limit of 3 sent the
frame synchronizer back to search and five frames were never presented. A held SOF that the
estimator takes still counts as a miss (design review AB8).

In QPSK normal frames with pilots at DVB-S2's 2/3 (3.10 dB), 3/5 (2.23 dB) and 1/2 (1.00 dB)
points, with carrier offsets within 2e-4 cycle a symbol, levels of 0.95 to 1.1, sample clocks
within 50 ppm and a verify count of 0 or 1, 45 of 48 runs of 24 frames had no bad frame, and the
24 runs at a verify count of 1 had none (``python3 scripts/normal_frame_points.py --runs 16
--frames 24``). The three others ran at a verify count of 0: two false locks at 1.00 dB (Frame
synchronization) and one run at 1.00 dB in which two frames were never presented. A frame that
locks at a verify count of 0 has no header step before it, so the detector can walk the
frequency word to the edge of the unwrap range by the next header, and the header step then
moves the residual into the loop (Carrier acquisition).

Below 0.5 dB the frames that fail come from two places. Some runs lock late or not at all within
24 frames: at -2.35 dB only 12 and 2 frames were presented in all on the two seed sets, and 6
of the 12 were bad. The SOF correlator's 25 products are too few there, as the table below
shows. Others turn segments by up to 107 degrees (-1.24 dB: 10 and 9 runs of 16 with bad
frames, -0.30 dB: 1 and 3, 0 dB: 0 and 3). QPSK's lowest DVB-S2 points are therefore not served,
and no CARRIER_GAIN can change that, since the frame synchronizer works ahead of the carrier
loop.

At the reset threshold a header passes both the SOF test and the header check in 67% of frames
at 2 dB, 39% at 0 dB and 12% at -2.35 dB, while data windows reach the threshold in 0.2%, 0.4%
and 1.2% of slots and hold the search in header checks. A lower threshold locks sooner and lets
data through more often. The frames per lock in the table are one over the cube of the share of
headers that pass, and the false-lock rate is the cube of the share of data windows that pass
both tests, that is with verify confirming at the whole threshold (``python3
scripts/sof_bound.py``, 900,000 data windows and 4,000 headers a point, on release 4.3's model
and timing loop; they were not run again for release 4.4).

.. list-table::
   :header-rows: 1

   * - Es/N0
     - SOF_THRESHOLD
     - headers that pass
     - frames per lock, about
     - false locks per search slot
   * - 2 dB
     - 320
     - 67%
     - 3
     - 1e-17
   * - 0 dB
     - 320
     - 39%
     - 17
     - 2e-14
   * - 0 dB
     - 240
     - 71%
     - 3
     - 8e-9
   * - -2.35 dB
     - 320
     - 12%
     - 570
     - 2e-12
   * - -2.35 dB
     - 280
     - 22%
     - 95
     - 1e-9
   * - -2.35 dB
     - 240
     - 36%
     - 21
     - 3e-7

At -2.35 dB a threshold that locks within about 20 frames therefore lets a false lock through
every few million search slots, and one that keeps false locks near 1e-9 a slot needs about a
hundred frames. A detector that judged the SOF and the header's pair sum as one sum would pass
21% of headers at -2.35 dB where data reach its threshold in 1e-4 of windows, against 3.1% for
the SOF test alone, but that is a change of the frame synchronizer's design that this release
does not make.

Below about 8 dB the error rate limit for 16APSK comes close to 1 (0.97 at 7 dB), so there only
the block turn test judges the frames.

The runs with normal frames and at rolloffs 0.25 and 0.20 were not made again for release 4.4.
Release 4.3 had no bad frame in 8 runs of 8 normal frames with QPSK with pilots at 4 dB and
without pilots at 3 dB, and it needed 0.5 to 2 dB more at the lower rolloffs, since the timing
interpolator's coefficients are designed for rolloff 0.35:

.. list-table::
   :header-rows: 1

   * - modulation
     - pilots
     - rolloff 0.25 served from (point below)
     - rolloff 0.20 served from (point below)
   * - QPSK
     - on
     - 5 dB (4 dB: 13, 2 of 16)
     - 6 dB (5 dB: 3, 1 of 16)
   * - QPSK
     - off
     - 4 dB (3 dB: 6, 2 of 16)
     - 4 dB (3 dB: 42, 6 of 16)
   * - 8PSK
     - on
     - 5.5 dB
     - 5.5 dB
   * - 8PSK
     - off
     - 9.5 dB (9 dB: 2, 2 of 16)
     - 10 dB (9.5 dB: 1, 1 of 16)
   * - 16APSK
     - on
     - 8.5 dB, the only point run
     - 8.5 dB, the only point run
   * - 16APSK
     - off
     - 11.5 dB
     - 11.5 dB

Each point ran 16 seeds of 24 short frames with the lowest code rate of the modulation, a
carrier offset of 2e-4 cycle per symbol with pilots and 2e-5 without, Wiener phase noise of
0.001 rad a symbol, a timing offset of 0.3 symbol, a sample clock 40 ppm off and the signal at
the nominal level. The figures come from the reference model, ``python3
scripts/operating_range.py --configs NAME --es-n0 POINTS`` on both seed sets (``--first-seed
100`` and ``300``) at QPSK with pilots -2.35, -1.24, -0.30, 0, 0.5, 1 and 1.5 dB, without pilots
2, 2.5 and 3 dB, 8PSK with pilots 5 to 6.5 dB in steps of 0.5 dB, without pilots 9 and 9.5 dB,
and 16APSK with pilots 7, 8 and 9 dB, without pilots 11.5 and 12 dB, on release 4.6's model. The points
above those were not run again for release 4.6. Release 4.7's model ran QPSK with pilots at 0,
0.5 and 1 dB, 8PSK with pilots at 5 dB and 16APSK with pilots at 7 dB on both seed sets, and the
table gives its figures there. Its change acts only in frames with pilots, so the points without
pilots were not run again. 8PSK normal frames with pilots at 5.5 and 6 dB had no bad frame in 12
runs of 12 frames each on release 4.6's model (``--normal --runs 12 --frames 12``). Other
CARRIER_GAIN values were not run.

Overflow
--------

When the input FIFO is full at a sample word, the write side stops writing, sets ``STICKY[0]``
and requests a flush of the input FIFO on both sides. Whole words are lost, never half a word.
The frame synchronizer returns to search, and the search starts with the first word written
after the flush.

The output FIFO is not flushed, so the words already in it are still delivered, but the core
discards every symbol it forms from the moment the flush reaches it up to the first frame that
starts after the new lock. The frame that was in progress is therefore cut short, even where the
pilot buffer still held up to 1,536 of its symbols. At most 259 symbols follow the overflow (the
256 words of the output FIFO and three symbols in the output stage), and the next symbol after
them is the ``sym_sof`` of the first frame after relock. The same holds after an SCLK soft reset.

Registers
---------

The register port is an APB3 slave with a 12-bit byte address and 32-bit registers. Out of reset
every access completes with ``apb_pready`` at 1 in its access phase, so there are no wait states,
and ``apb_pslverr`` is always 0. While the register file is in reset, up to the second ``pclk``
edge after ``rst_n`` rises, ``apb_pready`` is 0 and an access waits in its access phase. A write
then completes and takes effect at the third edge. A read whose setup phase ended before that
edge returns 0, because ``apb_prdata`` loads only at the end of a setup phase, and must be
repeated. Unmapped addresses read 0 and ignore writes. Writes to read-only registers have no
effect. Bits that a register does not define read 0. The registers themselves
sit in the PCLK domain and are reset by ``rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D530100
     - block and revision
   * - 0x004
     - SOFT_RESET
     - RW
     - 0
     - [0] SCLK domain, [1] CCLK domain, [2] DCLK domain. A 1 holds the domain in reset.
   * - 0x008
     - CLOCK_STOP
     - RW
     - 0
     - [0] SCLK, [1] CCLK, [2] DCLK. A 1 requests the stop and a 0 the restart.
   * - 0x00C
     - CLOCK_STATUS
     - RO
     - 0
     - [2:0] gate closed, per domain as above. [6:4] domain in reset. [8] DCLK stop pending.
       [9] input FIFO flush pending. [10] output FIFO flush pending.
   * - 0x010
     - FRAME_CONFIG
     - RW, CCLK
     - 0
     - [1:0] modulation (0 QPSK, 1 8PSK, 2 16APSK, 3 treated as 16APSK). [2] short frames.
       [3] pilots on.
   * - 0x014
     - SCRAMBLING
     - RW, CCLK
     - 0
     - [17:0] scrambling code number n, 0 to 262,141
   * - 0x018
     - TIMING_GAIN
     - RW, CCLK
     - 0x00000A04
     - [3:0] proportional shift, [11:8] integral shift. The proportional path takes the
       detector output times 4 and the integral path times 512, each shifted right by its
       field, so the reset value gives a quarter and a half of it. Only the reset value is
       supported, and other values are the user's risk.
   * - 0x01C
     - CARRIER_GAIN
     - RW, CCLK
     - 0x00000A06
     - [3:0] proportional shift, [11:8] integral shift. The integral path's gain is 2 to the
       minus its shift, and the proportional path's 2 to the minus (shift + 4). In frames with
       pilots the integral path rests while the pilot frequency term follows the pilot phase
       steps. Only the reset value is supported (see `Operating range`_), and other values are
       the user's risk.
   * - 0x020
     - SOF_THRESHOLD
     - RW, CCLK
     - 0x00000140
     - [15:0] correlator peak threshold. In verify and in lock the SOF at the expected slot
       counts from three quarters of it, and in lock with pilots an SOF from half of it is held
       (see `Frame synchronization`_). The reset value (320) is for the nominal sample radius of 64 and
       scales with the square of the radius (see `Samples`_).
   * - 0x024
     - SYNC_CONFIG
     - RW, CCLK
     - 0x00000302
     - [3:0] verify count, the SOFs confirmed one frame apart after the first before lock is
       declared (see `Frame synchronization`_). [11:8] misses before the return to search.
   * - 0x028
     - FREQ_AVERAGE
     - RW, CCLK
     - 0x00000010
     - [7:0] pilot fields averaged by the frequency estimator, 1 to 255 (0 acts as 1). Only
       the reset value is supported (see `Carrier acquisition`_), and other values are the
       user's risk.
   * - 0x02C
     - INPUT_CONFIG
     - RW, SCLK
     - 0
     - [0] spectral inversion
   * - 0x030
     - OUTPUT_CONFIG
     - RW, DCLK
     - 0
     - [0] skip pilot symbols at the symbol port
   * - 0x034
     - STATUS
     - RO
     - 0
     - [1:0] frame sync state (0 search, 1 verify or header check, 2 lock). [8] CONFIG_BUSY.
   * - 0x038
     - STICKY
     - R/W1C
     - 0
     - [0] input FIFO overflow. [1] sample dropped while SCLK was gated.
   * - 0x03C
     - APPLIED_FRAME
     - RO
     - 0
     - [15:0] locked-frame count at which the last CCLK configuration was applied
   * - 0x040
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames started since lock, wrapping
   * - 0x044
     - FREQUENCY
     - RO
     - 0
     - carrier loop frequency word, sign-extended

The requirements ask for MODCOD and pilot mode from registers. FRAME_CONFIG holds the modulation
part of the MODCOD with the frame size and the pilot mode. The code rate changes nothing that the
synchronizer computes, so it has no field.

Status bits read as follows:

* ``CLOCK_STATUS[8]`` is 1 from a DCLK stop write until the closed gate is seen, and
  ``CLOCK_STATUS[2]`` is 1 from then until the gate has opened again after the restart write.
  The two are never 1 together. A restart written while the stop waits clears bit 8 at once.
  Bits 0 and 1 are 1 while the SCLK or CCLK gate is closed.
* ``CLOCK_STATUS[6:4]`` show a domain's reset as seen on its ungated clock, so a soft reset of a
  stopped domain shows there too, as long as its clock pin toggles.
* ``CLOCK_STATUS[10:9]`` are 1 from the flush request until both sides have cleared and have
  seen the flush end. A flush that involves a stopped side reads 1 until that side has
  restarted and cleared, although the other side clears at once (see Flushes). A flush that
  ends while one side is stopped reads 1 until that side restarts.
* STATUS[1:0], FRAME_COUNT, APPLIED_FRAME and FREQUENCY are sampled on CCLK, so while CCLK is
  stopped they hold the values from before the stop. ``STATUS[8]`` stays 1 while a write to a
  stopped domain waits to land.
* FRAME_COUNT is 0 after ``rst_n`` or a CCLK soft reset. It is set to 0 when lock is declared,
  at the end of the header check of the frame that locks, and counts every frame start while
  locked, so the first frame presented reads 1. Through verify and search it holds its last
  value until the next lock. Release 3.0 set it to 0 at the first symbol of that frame.
* APPLIED_FRAME is reset by ``rst_n`` alone. While the frame synchronizer searches, a set
  applies at once and APPLIED_FRAME records the FRAME_COUNT held at that time, so it is
  meaningful only for sets applied while locked. A set that applies at the start of the frame
  that locks records the count held from before the lock (release 3.0 recorded 0 there).

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The registers marked CCLK, SCLK or DCLK are configuration registers. A write updates the APB
register at once and is posted, so the access never waits for the destination domain, even when
that domain is stopped or in reset. A request/acknowledge handshake then carries the domain's
whole register set into a shadow copy in that domain. The data crosses from a hold register that
stays stable until the acknowledge returns. A write made while a transfer to the same domain is
pending marks the set dirty, and the set is sent again after the acknowledge. The last write
therefore always wins, and intermediate values may never reach the domain. ``STATUS[8]``
(CONFIG_BUSY) is 1 from the write until nothing remains to be sent to any domain. A transfer to
a stopped domain stays pending until the restart and completes then.

The shadows are reset by ``rst_n`` alone. A soft reset keeps them, so a domain comes out of a
soft reset with the programmed settings.

Every CCLK setting takes effect at the next frame start, or at once while the frame synchronizer
is searching. APPLIED_FRAME then holds the FRAME_COUNT value of the frame at which it was
applied. The core works in slots of three CCLK cycles, and a CCLK set lands only between them:
at the edge that ends a slot, or at once while no slot runs. A set that arrives during a slot
therefore lands at its end, and every slot runs wholly on the old or wholly on the new set. While
the frame synchronizer searches, the slot in which it finds an SOF uses the threshold and the
verify count of the set that had landed before that slot began. The SCLK setting (spectral
inversion) applies from the first sample word packed after it lands, and the DCLK setting (pilot
skipping) from the first symbol read from the output FIFO after it lands.

Requests that meet
~~~~~~~~~~~~~~~~~~

There is one APB master, so register accesses never collide with each other. The cases where a
register access meets an event inside the block have these outcomes:

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two configuration writes to one domain, the second while the first is pending
     - the last value lands, CONFIG_BUSY stays 1 until it has
   * - writes to two domains
     - independent transfers, the order in which they land is free
   * - a CCLK setting that arrives during the slot of a frame start
     - it lands at the end of that slot and applies at the next frame start. The slot cannot be
       seen at the ports, so the model's cases write at least 256 symbols away from a frame
       start, or while searching
   * - writes to two CCLK registers made on either side of a frame start
     - each set applies at the next frame start after it lands, so one frame may run with the
       first write applied and the second not. Writes that must take effect together are made
       while the frame synchronizer searches (for example with ``SOFT_RESET[1]`` held), or
       checked with APPLIED_FRAME. During a CCLK stop, writes made after a first one land as one
       set after the restart, because the first transfer stays pending until then
   * - a write of 1 to a STICKY bit in the cycle that the flag is set again
     - the flag stays set
   * - a read of CLOCK_STATUS, STATUS, STICKY, FRAME_COUNT, APPLIED_FRAME or FREQUENCY while the
       value changes
     - the old or the new value, never a mix of bits (each is carried by a handshake)
   * - a DCLK stop requested while ``sym_valid`` is 1 and ``sym_ready`` is held 0
     - the stop waits with ``CLOCK_STATUS[8]`` at 1 and completes after the symbol is accepted.
       It never completes while ``sym_ready`` stays 0
   * - a CLOCK_STOP restart written while a DCLK stop is still pending
     - the stop is withdrawn, the gate never closes and the symbol stream goes on
   * - an overflow or a soft reset while a flush of the same FIFO is still closing
     - the event is kept, and a new flush starts once every running side has seen the previous
       one end. A side that stopped before it saw the end does not hold the new flush back
   * - CLOCK_STOP cleared and set again for a domain in back-to-back accesses, just as a flush
       that waited for that domain ends
     - the domain clears its side in the short restart, and a soft reset during the new stop
       flushes at once, the running side clearing and the stopped side after its next restart
       (infrastructure unit test, case ``restop``)
   * - SOFT_RESET and CLOCK_STOP set for one domain
     - the reset acts while the domain's clock pin toggles, because it is synchronized on the
       ungated clock. The domain leaves reset on that clock once SOFT_RESET is cleared, and
       ``CLOCK_STATUS[6:4]`` clears then. The other side of each FIFO that the reset flushes
       clears at once, and the domain runs again and clears its own side once CLOCK_STOP is
       cleared. In between, ``CLOCK_STATUS`` reads 0x201 for SCLK, 0x602 for CCLK and 0x404 for
       DCLK, with the flushes pending (infrastructure unit test, case ``stop_and_reset``)
   * - a flush request and a sample word written in the same SCLK cycle
     - the word is dropped
   * - a flush request and a slot that is ready to start
     - the flush is applied first and the slot waits for the flushed FIFO

Resets
------

``rst_n`` is asserted asynchronously and resets everything: registers, shadows, FIFOs, the core
and the output stage. Each domain leaves reset on the second rising edge of its own clock after
``rst_n`` rises. The first APB access may start (setup phase) in the cycle that follows that edge
of ``pclk``.

A soft reset holds one domain in reset while ``SOFT_RESET`` holds its bit at 1. The request is
synchronized on the domain's ungated clock and is asserted and released on its edges, so it
takes effect two or three of that clock's cycles after the write. ``CLOCK_STATUS[6:4]`` shows
which domains are in reset. No port accepts a transfer while the logic behind it is in reset:
``smp_valid`` is ignored, ``sym_valid`` stays 0, ``sym_ready`` is ignored and ``apb_pready`` is
0. Soft resets leave the register file running, so APB accesses work through them.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what the decoder sees
   * - ``rst_n``
     - everything, including registers and shadows
     - ``sym_valid`` at 0 until lock with the new settings
   * - SCLK soft reset
     - sample capture and packing, and the input FIFO on both sides. The frame synchronizer
       returns to search.
     - at most 259 symbols already in the output FIFO and the output stage still arrive, and
       output resumes at a ``sym_sof`` after relock
   * - CCLK soft reset
     - the core (loops, frame synchronizer back to search, pilot buffer contents) and both
       FIFOs on both sides
     - a symbol already offered on ``sym_*`` stays until it is accepted. Words read from the
       output FIFO before a DCLK stop are dropped if the flush is still pending at the DCLK
       restart. Nothing else formed before the reset reaches the port, and output resumes at a
       ``sym_sof`` after relock.
   * - DCLK soft reset
     - the output FIFO on both sides and the output skid buffer. ``sym_valid`` falls on a
       ``dclk`` edge.
     - output resumes at the first frame start that the core forms after the flush has ended,
       and from that ``sym_sof`` on the symbols are the same as without the reset. The core keeps
       running meanwhile, also while DCLK is stopped, so a long DCLK soft reset neither
       overflows the input FIFO nor makes the frame synchronizer search again

Samples offered during an SCLK soft reset are ignored and do not set ``STICKY[1]``.

The outputs show the following in every cycle, valid or not, through and after any reset:

* While ``rst_n`` is low, ``sym_valid``, ``sym_i``, ``sym_q``, ``sym_sof``, ``sym_pilot`` and
  ``apb_prdata`` are 0. A DCLK soft reset clears the symbol outputs on the ``dclk`` edge at which
  it acts, and they stay 0 while it lasts.
* ``sym_i``, ``sym_q``, ``sym_sof`` and ``sym_pilot`` change only when a symbol is offered. While
  ``sym_valid`` is 0 they show the last symbol offered, or 0 when none has been offered since the
  last reset of the DCLK domain.
* ``apb_prdata`` changes only at the ``pclk`` edge that starts the access phase of a read, and
  holds the data read until the next read.
* ``apb_pready`` is 0 while ``rst_n`` is low and up to the second ``pclk`` edge after it rises, and
  1 from then on. ``apb_pslverr`` and ``scan_out`` are 0 throughout.

Flushes
~~~~~~~

A FIFO flush is a request/acknowledge exchange with both sides of the FIFO, in two steps. First
both sides block and acknowledge: the write side drops words (input FIFO) or discards symbols
(output FIFO), and the read side presents nothing new. Then both sides clear their pointers and
acknowledge again, and both are released together. Neither side therefore sees the other's
pointer jump while it still transfers. Pointers change only through a flush or ``rst_n``, never
through a soft reset.

The flush and pointer synchronizers run on each side's ungated clock. A side whose gate is closed
counts as blocked, so the other side clears without it, whether the stopped side's clock pin
toggles or its source is stopped. The stopped side is blocked from its first gated edge after the
restart and clears its pointer before any transfer, and until then the flush stays pending in
``CLOCK_STATUS[10:9]``. No word written before a flush is ever read after it.

Each flush toggles a generation bit, and each side reports the generation of the last block and
of the last clear it made. Only a block or clear of the current generation counts. A side whose
gate closes again before it has seen a flush end keeps its acknowledges at 1 until its next
restart, and these never count for the next flush. An overflow or soft reset that arrives while
a flush is still closing is kept, and starts a new flush once every running side has seen the
previous one end. A stopped side does not hold it back, so the running side of the new flush
blocks and clears at once. ``CLOCK_STATUS[10:9]`` still reads 1 until the stopped side has
restarted.

After every input FIFO flush (SCLK or CCLK soft reset, or overflow) the frame synchronizer
returns to search. The core discards its symbols from the moment a flush of either FIFO blocks
its side, up to the next frame start, and after an input flush up to the first frame that starts
after the new lock. The first word written after any flush is therefore a frame start, and the
decoder never gets a frame without its start. Once the output FIFO's write side has cleared,
the core runs and discards even while the DCLK side has not yet cleared, and output resumes at
the first frame start after the flush ends. A DCLK or CCLK soft reset during a DCLK stop
therefore never overflows the input FIFO, however long DCLK stays stopped.

Clock stop and restart
----------------------

The power manager stops and restarts SCLK, CCLK and DCLK independently through ``CLOCK_STOP``.
Each domain has one root clock gate next to its clock pin, enabled through a two-stage
synchronizer on the ungated clock, so a stopped domain can always be restarted. ``CLOCK_STATUS``
bits [2:0] show when a gate has closed or opened. PCLK is never stopped. A stop keeps the FIFO
pointers and every loop's state, and a restart continues without reacquisition, so the symbol
stream is the same as without the stop.

.. list-table::
   :header-rows: 1

   * - domain
     - rule
   * - SCLK
     - may be stopped only while the front end holds ``smp_valid`` at 0 (standby). Samples
       offered while the gate is closed are dropped and set ``STICKY[1]``.
   * - CCLK
     - may be stopped at any time, but the input FIFO alone fills meanwhile at the symbol rate.
       The symbols that arrive during the stop, with any backlog already in the input FIFO,
       must fit in its 256 (about 5 us at 50 Mbaud), or the block overflows. After the restart write, the
       first new symbol appears at the symbol port within 32 CCLK cycles, counted from the
       ``pclk`` edge that completes the write, when all of these hold: the frame synchronizer is
       locked, no discard is pending, the next symbol that the core forms is one that the port
       presents (not a skipped pilot symbol), DCLK runs, ``sym_ready`` is 1 and samples are
       waiting.
   * - DCLK
     - the stop is graceful. A symbol already offered stays offered with its data until it is
       accepted, then no new symbol is offered and the gate closes. ``CLOCK_STATUS[8]`` is 1
       while the stop waits for that transfer. The stop completes only after the offered symbol
       is accepted, so a power manager that stops DCLK must let the decoder take it, or withdraw
       the stop. After the restart the stream continues with the next symbol. A DCLK or CCLK
       soft reset during the stop leaves the core running (see Flushes).

No gated clock phase is shorter than 45% of its period, because the gates are latch-based cells
that switch only while the clock is low.

Scan
----

The block has full scan with eight chains, each confined to one clock domain. In scan mode
(``scan_mode`` at 1) the root clock gates are open, every reset synchronizer is bypassed so that
the reset pins follow ``rst_n``, and one shift clock of 40 ns (25 MHz) drives all four clock
ports. ``scan_en`` selects shift and opens every other clock gate, so every gate is open while
the chains shift. Outside scan mode ``scan_out`` is held at 0 and the scan inputs are ignored. In
functional use ``scan_mode`` and ``scan_en`` must be tied to 0.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - CCLK 6.667 ns, SCLK 10.0 ns, DCLK 8.0 ns, PCLK 20.0 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - SHIFT_CLK 40 ns on every clock port
