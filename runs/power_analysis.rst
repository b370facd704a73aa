Power of release 1.1 on the workload
=====================================

Release 1.1 draws 46.65 mW at the typical corner on the bench's workload run (run 13, the
sign-off power check of the release build from commit ``8d4bd8a``). Release 2.0 must draw at
most 37.3 mW on the same run, so 9.35 mW have to go. This record splits run 13's figure
before any RTL change, to find where those milliwatts come from.

The inputs are run 13's own files: the per-instance power table and the pin activity that
the power check annotated (516 us of workload, CCLK at 135 MHz), and the routed netlist of
the ECO's layout. ``scripts/power_analysis.py`` sorts every instance by unit and class, and
``scripts/flop_power_split.tcl`` recomputes the flops' power in the same timer setup with
the activity of one flop pin after the other set to zero:

.. code-block:: text

   python3 scripts/power_analysis.py --netlist build/eco1/final.v \
       --power build/signoff/full/power/instances.tsv \
       --activity build/signoff/full/activity/activity.tcl
   POWER_RUN=build/signoff/full openroad -no_init -exit scripts/flop_power_split.tcl

A flop counts as clocked in every cycle when no gate sits above it but the plan's root
gates (one a domain, and the core gate below the CCLK root). The core gate is open in
91.2% of the cycles of this run, while the output FIFO has room and the feeder holds
samples, so "every cycle" means every cycle in which the core runs. A gate or clock buffer
belongs to the unit that holds most of the flops below it, and a combinational cell to
the unit of the first register that its output reaches. The script stops on a line of
either file that it can't read; it failed so on the activity file's closing code and on
the fill cells that the netlist leaves out, before both were handled.

By class
--------

==================  =====  =====  =====
class               cells  mW     share
==================  =====  =====  =====
flops, every cycle  2,032  15.08  32.3%
flops, gated        3,447   6.50  13.9%
clock gates           443   1.80   3.9%
clock buffers       1,287   8.87  19.0%
combinational      32,490  10.29  22.0%
SRAMs                   8   4.11   8.8%
==================  =====  =====  =====

The flops' 21.58 mW split by pin as follows: 11.00 mW from the clock pin, 5.12 mW from the
data pin, 2.47 mW from the scan data pin, which follows the previous flop of its chain in
functional mode too, and 2.98 mW from the output, reset and leakage.

By unit
-------

=====================  ===========  =====  =====  ======  =====  =====  =====
unit                   every cycle  gated  gates  clock   comb.  SRAMs  total
=====================  ===========  =====  =====  ======  =====  =====  =====
frequency estimator           6.66   0.13   0.11    2.05   2.55      0  11.50
frame sync                    3.72   2.62   0.65    2.00   1.33      0  10.33
pilot phase                   1.54   1.38   0.47    1.22   2.50   2.61   9.73
carrier loop                  0.88   0.72   0.18    0.56   1.85      0   4.19
timing loop                   0.02   0.73   0.16    0.24   1.37      0   2.52
input FIFO                    0.23   0.17   0.03    0.23   0.03   1.04   1.72
output FIFO                   0.35   0.12   0.02    0.41   0.02   0.45   1.37
other                         1.68   0.63   0.20    2.16   0.64      0   5.30
=====================  ===========  =====  =====  ======  =====  =====  =====

Figures in mW. "Other" holds the sample feeder and capture, the configuration and status
transfers, the output stage, the resets and the clock buffers shared by several units
(1.00 mW).

Flops clocked in every cycle
----------------------------

========  =====  ===========  =====
domain    flops  every cycle  gated
========  =====  ===========  =====
CCLK      4,917        1,722  3,195
SCLK        127           61     66
DCLK        123           39     84
PCLK        312          210    102
========  =====  ===========  =====

Five groups hold 1,677 of the 2,032 flops that are clocked in every cycle, and 13.5 of
their 15.1 mW. The data column is the rate at which the flops' outputs toggle, as a share
of clock cycles.

==========================================  =====  =====  =====  =============================
group                                       flops  mW     data   value changes
==========================================  =====  =====  =====  =============================
frequency estimator, lag rings              720    6.55   49%    in pilot slots and readout
frame sync correlator, product window       324    2.87   46%    once a slot
pilot phase rotators, four CORDIC stages    188    1.45   21-52%  every cycle
carrier loop derotator, two CORDIC stages   106    0.88   25-50%  every cycle
configuration and status transfers          272    1.02   0%     on a register write or poll
==========================================  =====  =====  =====  =============================

- Each lag of the frequency estimator keeps its three sums in a ring that turns in every
  cycle, so that the adder always meets the sum of the current slot phase. The sums change
  only in the slots that carry a product of two pilot symbols, and in the readout slots
  that shift them to the vectoring stage. In every other slot the ring turns once round
  and ends where it began, with a zero product. The natural enable is "this slot has
  products or is a readout slot". Its adders and readout multiplexers draw another
  2.67 mW of combinational power, all from the turning ring. In this run the estimator's
  gated history registers, whose enable is the accepted pilot, are clocked in 1.6% of the
  cycles.
- The correlator's window of differential products is turned by 9 of its 27 places in
  every cycle, so that the adders of each slot phase read places 0 to 8. Its contents
  change once a slot, when the newest product enters. Shifted once a slot and read
  through a multiplexer by slot phase, the window needs a third of its clock edges, and
  its two places that always hold zeros need no register. The turning costs another
  0.62 mW of combinational power.
- The CORDIC stages iterate once a cycle, so their value changes in every cycle by
  design. They have no natural enable.
- The configuration shadow and status capture registers already have their enable in the
  RTL (a landed transfer or a capture), but synthesis kept them as multiplexers. Their
  values did not change at all in this run.

Gated flops
-----------

==========================  =====  ===========  ===========
unit                        gates  flops below  clock duty
==========================  =====  ===========  ===========
pilot phase                   134          990        16.0%
frame sync                    122          946        31.0%
frequency estimator            52          405         1.6%
carrier loop                   41          319        22.6%
timing loop                    28          213        33.3%
sample feeder                  22          176        16.2%
others                         39          398   0.0 to 79%
==========================  =====  ===========  ===========

The gated flops already run at a third of the core's rate or less, and their gates are
leaves of the clock tree. The 8.87 mW of clock buffers therefore toggle at nearly the full
rate, whatever the gates below them do, and fall only where a gate sits above a whole
subtree.

SRAMs
-----

The six pilot buffer strips draw 2.61 mW and the two FIFO macros 1.49 mW. Each access
costs 26 pJ for a read and 33 pJ for a write, and the pilot buffer makes one of each a
slot, which is 2.4 mW at this run's slot rate. The strips select only on an access, but an
idle strip still sees its read enable high and its write enable toggle, which costs 0.3 to
0.5 pJ an edge in the macro's model, about 0.2 mW over the five idle strips. The FIFO
macros hold every control low when idle.

Measures
--------

==  ===========================================================  ==========
    measure                                                      expected
==  ===========================================================  ==========
1   frequency estimator lags behind a gate of their own, open     -10.5 mW
    in product and readout slots (flops 6.3, logic 2.6,
    clock buffers 1.6)
2   correlator window shifted once a slot, read by phase           -2.0 mW
3   idle pilot buffer strips with read and write enables low       -0.2 mW
==  ===========================================================  ==========

Together they are expected to bring the block to about 34 mW. These were considered and
not taken, because the analysis shows that they pay little or carry a risk that the saving
does not justify:

- The CORDIC stages of the pilot phase unit and the carrier loop work in every cycle.
  Unfolding them would add area and change their timing for no saving of edges.
- The configuration and status transfers (1.0 mW) could get instantiated gates. Synthesis
  did not gate them, an instantiated gate needs its test enable brought through four
  modules, and they are qualified crossings whose sign-off entries would change. The other
  measures leave enough margin without them.
- A gate threshold below 4 bits: synthesis left 47 bits ungated in small sets, about
  0.3 mW in all, and each gate costs about 4 uW and a leaf of the tree.
- Gates in the SCLK and DCLK domains, which need a new reset structure (an architecture
  change) for 100 flops and about 0.4 mW.
- A gate above the pilot phase estimator: its flops are already gated at 16%, and the
  whole unit's share of the clock buffers is 1.2 mW. It is kept in reserve, should the
  measured result fall short.
- Operand isolation: the estimator's multipliers already see a zero operand outside pilot
  slots, and the correlator's multipliers work in two of three cycles.
