False SOF locks: analysis for release 3.1
==========================================

Design review V2 left one functional fault in release 3.0. With a verify count of 0 the frame
synchronizer declares lock at the first slot whose correlator metric reaches SOF_THRESHOLD, and
random data reaches the reset threshold of 320 away from the SOFs. Once locked, the unit bridges
the missed SOFs that follow, up to the miss limit, in frames flagged VALID, so the decoder gets
frames of wrong symbols. This record measures how often that happens and what each candidate fix
would cost, and gives the choice. Every figure here rests on the reference model (channel,
bit-exact timing loop and frame synchronizer), not on the RTL or a netlist, and was made by
``scripts/false_lock_analysis.py`` on the commit that adds this record.

Set-up
------

Each point is a modulation at 20 dB Es/N0 and at its lowest DVB-S2 threshold that the
specification names (QPSK -2.35 dB, 8PSK 5.5 dB, 16APSK 9 dB). The channel is the cases' channel
(roll-off 0.2, frequency offset 2e-4 cycles a symbol, phase noise, timing offset 0.3 symbol, 40 ppm
sample clock offset) at the nominal level, a sample radius of 64 for unit symbol energy, and the
timing loop model at the reset gains turns the samples into the symbols that the correlator sees.

* Data windows: a million symbols of random data of the modulation a point, every slot's
  correlator window, and the header check's pair metric of the 63 symbols after it.
* True SOFs: 3,000 headers a point (the default MODCOD, short frames, pilots on), each between
  270 symbols of data, and the metrics of the window that ends at each SOF.
* Search runs: both releases' frame synchronizer models (release 3.0's ``model/`` and the
  patched copy's) on the same symbols, with the search restarted at fixed intervals, on a million
  or more slots of data a point (3.5 million for QPSK at -2.35 dB, 1.3 million for 8PSK at 5.5 dB
  and 1.1 million for 16APSK at 9 dB, so that release 3.1 spends at least a million slots in
  search), and on 300 short frames
  with pilots a point. A lock counts as false when its frame did not start within two slots of
  an SOF's, which is how closely the timing loop's sample positions place each SOF.

Commands (each writes a JSON file and prints one line a point)::

   python3 scripts/false_lock_analysis.py --windows 1000000 --headers 3000 --output nominal.json
   python3 scripts/false_lock_analysis.py --windows 1000000 --headers 3000 --levels 51,77,83,90 --output levels.json
   python3 scripts/false_lock_analysis.py --machine --release 3.0=model --release 3.1=COPY/model --output data.json
   python3 scripts/false_lock_analysis.py --machine --frames 300 --release 3.0=model --release 3.1=COPY/model --output frames.json

Release 3.0's correlator
------------------------

.. list-table:: Correlator metric on a million data windows and at 3,000 true SOFs a point
   :header-rows: 1

   * - point
     - data windows at 320 or more
     - highest data metric
     - mean SOF metric
     - SOFs at 320 or more
   * - QPSK 20 dB
     - 0
     - 309
     - 401
     - 2,993 (99.8%)
   * - QPSK -2.35 dB
     - 12,288
     - 558
     - 244
     - 774 (25.8%)
   * - 8PSK 20 dB
     - 2
     - 323
     - 401
     - 2,991 (99.7%)
   * - 8PSK 5.5 dB
     - 282
     - 443
     - 383
     - 2,634 (87.8%)
   * - 16APSK 20 dB
     - 2
     - 334
     - 401
     - 2,991 (99.7%)
   * - 16APSK 9 dB
     - 50
     - 398
     - 395
     - 2,893 (96.4%)

The 7 to 9 SOFs of 3,000 below 320 at 20 dB read metrics of 2 to 53, which points to the
measurement's slot alignment at a slip of the timing loop rather than to the correlator. They
were not examined further and count as missed for both releases alike. At the low points noise lifts the data's metric and, through the 6-bit cut of the symbols and
products, lowers the SOF's. In search runs on data with a verify count of 0, release 3.0 locked
falsely 73 times in 266,000 search slots of 8PSK at 5.5 dB, 36 times in 700,000 search slots of
16APSK at 9 dB, once in about a million slots at 20 dB in 8PSK and in
16APSK, and 173 times in 16,800 search slots of QPSK at -2.35 dB. Each false lock passed one or
two bridged frames flagged VALID. With a verify count of 1 or more, release 3.0 locked falsely
only at QPSK -2.35 dB (4 times in 40,000 search slots at 1, none at 2), but every false start
held the search in verify for a whole frame, in which the true SOFs went by unseen.

Candidates
----------

.. list-table:: Candidate fixes
   :header-rows: 1

   * - candidate
     - cost
     - false lock at verify count 0
     - true SOFs taken
   * - a verify count of 0 treated as 1
     - a few gates
     - per slot about the square of the data hit rate: 1.5e-4 at QPSK -2.35 dB, 8e-8 at 8PSK 5.5 dB
     - unchanged, but lock one frame later, and every case of the bench with a verify count of 0
       loses its first presented frame
   * - a higher reset threshold (380)
     - none
     - 0 at 20 dB; 16 data hits in a million windows at 8PSK 5.5 dB
     - 96% at 20 dB, 58.4% at 8PSK 5.5 dB, 68.5% at 16APSK 9 dB
   * - header check on the PLS pairs (chosen)
     - 52 flip-flops and their logic; lock 64 slots later
     - see below
     - unchanged within the sample above -2.35 dB
   * - the check's pair sum added to the SOF sum, bound 720
     - 74 flip-flops (the SOF sums kept as well)
     - 23 in a million windows at QPSK -2.35 dB, 0 elsewhere
     - 12.1% at QPSK -2.35 dB, otherwise as the header check
   * - decoding the PLS code against the MODCOD
     - a code-rate register, which release 3.0's software does not write, and a 64-symbol
       correlator
     - not modelled
     - not modelled

The check uses the PLS code's own structure (EN 302 307-1, clause 5.5.2.4). Each of the 32 bits
of the code word is sent twice, the copy inverted when pilots are on, before the fixed PLS
scrambling, so the product of each pair of header symbols has a known sign for every MODCOD, up
to a sign that the pilot bit turns on all 32 alike. The summed pair products of a true header
give a pair metric of about 520, against about 400 for the SOF, and the check passes at the SOF
threshold plus an eighth (360 at the reset value). The coherent sum of SOF and pairs separated no
better at -2.35 dB and costs 22 more flip-flops. A higher threshold alone loses a third of the
SOFs at the low points. Treating 0 as 1 changes what every verify-count-0 user sees and still
fails at -2.35 dB.

The header check
----------------

.. list-table:: The pair check on the same windows and SOFs (bound 360)
   :header-rows: 1

   * - point
     - data windows with a pair metric of 360 or more
     - data windows with an SOF hit and a passing check
     - estimate from the two independent tails
     - SOFs found and passed
   * - QPSK 20 dB
     - 0
     - 0
     - below 1e-12
     - 2,993 (99.8%)
   * - QPSK -2.35 dB
     - 11,946
     - 125
     - 1.5e-4
     - 342 (11.4%)
   * - 8PSK 20 dB
     - 1
     - 0
     - 2e-12
     - 2,991 (99.7%)
   * - 8PSK 5.5 dB
     - 170
     - 0
     - 4.8e-8
     - 2,632 (87.7%)
   * - 16APSK 20 dB
     - 0
     - 0
     - below 1e-12
     - 2,991 (99.7%)
   * - 16APSK 9 dB
     - 22
     - 0
     - 1.1e-9
     - 2,893 (96.4%)

A count of 0 in a million windows only bounds a rate below about 3e-6 (95% confidence). The
estimates below that multiply the rates of the two tails, which is valid because the SOF window
(header symbols 0 to 25) and the pair products (symbols 26 to 89) share no symbol of random
data. A pilot block inside the pair span adds a fixed term of up to 80 to the sum, which these
data windows do not contain.

.. list-table:: Search runs on data: false locks and slots in search
   :header-rows: 1

   * - point
     - verify count
     - release 3.0
     - release 3.1
   * - QPSK 20 dB
     - 0, 1, 2
     - 0 in 1,000,199
     - 0 in 1,000,199
   * - QPSK -2.35 dB
     - 0
     - 173 in 16,798
     - 108 in 834,158
   * - QPSK -2.35 dB
     - 1
     - 4 in 39,995
     - 0 in 1,271,249
   * - QPSK -2.35 dB
     - 2
     - 0 in 40,281
     - 0 in 1,271,249
   * - 8PSK 20 dB
     - 0
     - 1 in 983,843
     - 0 in 1,000,135
   * - 8PSK 20 dB
     - 1, 2
     - 0 in 994,601
     - 0 in 1,000,135
   * - 8PSK 5.5 dB
     - 0
     - 73 in 265,998
     - 0 in 1,277,799
   * - 8PSK 5.5 dB
     - 1, 2
     - 0 in 545,854
     - 0 in 1,277,799
   * - 16APSK 20 dB
     - 0
     - 1 in 987,563
     - 0 in 1,000,135
   * - 16APSK 20 dB
     - 1, 2
     - 0 in 995,987
     - 0 in 1,000,135
   * - 16APSK 9 dB
     - 0
     - 36 in 699,775
     - 0 in 1,096,807
   * - 16APSK 9 dB
     - 1, 2
     - 0 in 917,992
     - 0 in 1,096,807

Release 3.0 spends fewer slots in search than release 3.1 on the same symbols, because each false
start holds it in lock or verify.

.. list-table:: Search runs on 300 short frames a point: true locks of all searches, false locks, mean slots from the restart to a true lock
   :header-rows: 1

   * - point
     - verify count
     - release 3.0
     - release 3.1
   * - QPSK 20 dB
     - 0 / 1 / 2
     - 96, 0, 4,303 / 96, 0, 12,673 / 95, 0, 21,051 of 96
     - 96, 0, 4,367 / 96, 0, 12,737 / 95, 0, 21,115 of 96
   * - QPSK -2.35 dB
     - 0 / 1 / 2
     - 1, 187 / 0, 5 / 0, 0 of 96
     - 13, 74, 7,697 / 0, 0 / 0, 0 of 96
   * - 8PSK 20 dB
     - 0 / 1 / 2
     - 94, 0, 2,880 / 94, 0, 8,478 / 93, 0, 14,072 of 94
     - 94, 0, 2,944 / 94, 0, 8,542 / 93, 0, 14,136 of 94
   * - 8PSK 5.5 dB
     - 0 / 1 / 2
     - 51, 48, 1,993 / 61, 0, 9,970 / 36, 0, 13,174 of 94
     - 94, 0, 3,599 / 85, 0, 9,410 / 66, 0, 14,122 of 94
   * - 16APSK 20 dB
     - 0 / 1 / 2
     - 90, 2, 2,090 / 92, 0, 6,403 / 90, 0, 10,514 of 92
     - 92, 0, 2,164 / 92, 0, 6,376 / 92, 0, 10,588 of 92
   * - 16APSK 9 dB
     - 0 / 1 / 2
     - 82, 12, 2,036 / 91, 0, 6,801 / 82, 0, 10,533 of 92
     - 92, 0, 2,164 / 92, 0, 6,376 / 92, 0, 10,588 of 92

Each search ran for three frames and 1,111 slots before the next restart. At 20 dB release 3.1
locks 64 slots later than release 3.0, the length of the check. At the low points it locks more
often, because a false start costs it 64 slots where it cost release 3.0 a frame in verify, or
the whole search at a verify count of 0. Its mean time to a true lock at 8PSK 5.5 dB and a verify
count of 0 is longer only because release 3.0's mean counts just the searches that did not lock
falsely first.

Input level
-----------

The metric grows with the square of the input level and the threshold is absolute, so every
figure above holds at the nominal level only. The same statistics at four other levels:

.. list-table:: Data windows with an SOF hit and a passing check, in a million, and true SOFs found and passed, of 3,000
   :header-rows: 1

   * - point
     - 0.8 (51)
     - 1.0 (64)
     - 1.2 (77)
     - 1.3 (83)
     - 1.4 (90)
   * - QPSK 20 dB
     - 0 / 0
     - 0 / 2,993
     - 2 / 2,996
     - 73 / 2,992
     - 546 / 2,995
   * - QPSK -2.35 dB
     - 4 / 72
     - 125 / 342
     - 904 / 530
     - 1,417 / 602
     - 2,136 / 623
   * - 8PSK 20 dB
     - 0 / 0
     - 0 / 2,991
     - 1 / 2,999
     - 84 / 2,995
     - 750 / 2,994
   * - 8PSK 5.5 dB
     - 0 / 39
     - 0 / 2,632
     - 40 / 2,885
     - 211 / 2,870
     - 699 / 2,885
   * - 16APSK 20 dB
     - 0 / 0
     - 0 / 2,991
     - 2 / 2,995
     - 43 / 2,997
     - 176 / 2,991
   * - 16APSK 9 dB
     - 0 / 7
     - 0 / 2,893
     - 8 / 2,949
     - 48 / 2,931
     - 240 / 2,952

The level is given as a factor of the nominal sample radius, with the radius in parentheses.
At 1.2 times the level (+1.6 dB) data passes SOF and check together in 1 to 40 windows in a
million, so a verify count of 0 can lock falsely again. With a verify count of 1 a false lock
needs two such windows one frame apart, about 2e-9 a slot at that level. At 0.8 times the level
(-1.9 dB) the reset threshold finds no SOF at 20 dB in either release, since a clean SOF's metric
falls to about 256. The figures of this record therefore hold at the nominal level and no
longer at 1.6 dB above it or 1.9 dB below it. Levels in between were not run. The front end's
level control must keep the level, as the frame synchronizer document has always required.

Choice and what stays open
--------------------------

The header check is the fix. It needs no register, leaves every output of a search that finds a
true SOF as release 3.0 gave it apart from when lock is declared, costs 52 flip-flops, and
at every point but one gave no false lock at any verify count in a million or more search slots
of data, where release 3.0 locked falsely at a verify count of 0 at every point except QPSK at
20 dB.

Two targets stay unmet at QPSK -2.35 dB. With a verify count of 0 release 3.1 still locks
falsely, 108 times in 834,158 search slots (release 3.0: 173 in 16,798), because the data
reaches the SOF threshold in 1.2% of windows there and passes the check in 1.2%, and no single
90-symbol header separates the two at that level. A verify count of 1 or more gave no false
lock there. And the check takes 342 of the 3,000 true SOFs where the correlator alone took 774,
so SOF detection there is measurably below release 3.0's. The interface specification says that
QPSK near its lowest point needs a verify count of at least 1.
