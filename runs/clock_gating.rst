Clock gates inferred below the root gates
=========================================

Until this run the block had only its four instantiated gates: the SCLK, CCLK and DCLK
root gates and the core gate below the CCLK root. Every other register enable was built
as a multiplexer in front of the flop, which kept 5,307 flops clocked on every edge and
cost about 1,200 cells in the pilot phase unit alone. The specification asks for clock
gating throughout, and the plan puts fine-grained gates below the root gates, each
forced open in scan mode.

Change
------

Synthesis now turns every enable shared by four register bits or more into a
``sg13g2_slgcp_1`` gate, the kit's latch gate with a test enable. The kit's library marks
that cell don't-use, and naming it as the gate cell frees it for inference. The synthesis
script and its notes are in ``tools/``.

The first build with gating on gave gates to the register bus alone (21 gates, 102
bits). Synthesis gates an enable only where the registers' asynchronous clear is timed to
their clock, and here every domain's clear also carries ``rst_n`` through the scan
bypass of the reset synchronizers. The functional constraints leave ``rst_n`` unclocked
under a 5 ns bound, so no clear counted as timed. The register bus enables were gated
all the same because they come straight from the bus ports, not from registers.

We now give synthesis a second constraint file, ``constraints/synthesis.sdc``, which
drops that bound and times ``rst_n`` to CCLK. Layout and sign-off read only the
functional and shift constraints, so ``rst_n`` stays asynchronous there. Timed to one
clock, ``rst_n`` frees that clock's enables. Timed to all four at once it freed none, so
the SCLK and DCLK domains keep their multiplexers.

The inferred gates come out of synthesis with their test enable on a tie cell. The scan
stitch after the first global placement now joins each one to the nearest branch of the
``scan_en`` buffer tree that has fewer than 8 loads. The gates instantiated in the RTL
keep their own test enables (``scan_mode``, and ``scan_en | scan_mode`` at the core
gate). The stitch log reads:

.. code-block:: text

   scan: 0 scan enables tied to scan_en
   scan: 408 clock gate test enables joined to scan_en

The flow check (``flow/check.tcl``) and the floorplan check
(``scripts/check_floorplan.py``) both fail on a clock gate whose test enable is floating
or comes from a tie cell, through buffers or not. On the placed database before the
stitch the flow check fails all 408 inferred gates, and the floorplan check's self-test
moves one gate's test enable onto the tie net and catches it:

.. code-block:: text

   CHECK FAIL clock gate clockgate$_1 has its test enable tied off by _52928_
   self-test clock gate test enable tied off  caught: clock gate clockgate$_1 has its test enable tied off by _52928_

With the inferred gates' test enables put back on the tie net, the scan shift
simulation of the placed netlist fails with 620 mismatches, and it passes on the stitched
netlist.

Results
-------

The build before the change is commit 16a1515, rebuilt in the same way. Left to itself,
synthesis put at most six flops behind a gate, so the 3,136 gated bits, which hang on
only 67 distinct enables, needed 548 gates, and the core clock tree doubled its buffers
to balance them. We then capped a gate at eight flops, the kit's fanout limit, so that a
gate drives a leaf cluster of the tree itself. That build is the one committed.

Slacks are the flow's own reports: the placed design (``make report``) and the routed
design on extracted parasitics (``make final-report``). Skew and insertion come from the
clock tree report on the routed database at the slow corner. Power is the sign-off power
check on the bench's workload run.

=========================================  =================  =================  =================
figure                                     before             up to 6 flops      up to 8 flops
=========================================  =================  =================  =================
synthesized cells                          37,421             32,005             31,809
synthesized cell area, SRAMs aside (um2)   558,384            523,620            520,355
registers                                  5,307              5,307              5,307
inferred gates CCLK / SCLK / DCLK / PCLK   0 / 0 / 0 / 0      527 / 0 / 0 / 21   394 / 0 / 0 / 14
register bits behind an inferred gate      0                  3,136              3,136
placed cells                               41,735             36,276             36,141
placed cell area (um2)                     666,206            632,924            629,034
die (um)                                   1756.32 x 1179.36  1728.96 x 1160.46  1726.56 x 1160.46
utilization                                57.5 %             57.7 %             57.6 %
placed setup WNS CCLK / DCLK (ns)          +0.498 / +1.443    +0.536 / +1.112    +0.644 / +0.966
routed setup WNS CCLK / DCLK, slow (ns)    +0.719 / +0.811    +0.615 / +1.333    +0.746 / +1.255
routed hold WNS, both modes and corners    +0.010             +0.034             +0.021
routed cells, fill and diodes aside        43,045             38,662             37,768
CCLK tree buffers, levels                  767, 13            1,561, 15          1,070, 14
skew CCLK / SCLK (ns)                      0.112 / 0.046      0.131 / 0.053      0.102 / 0.052
skew DCLK / PCLK (ns)                      0.036 / 0.025      0.107 / 0.043      0.024 / 0.062
largest insertion delay (ns)               1.747 (DCLK)       2.057 (SCLK)       2.038 (SCLK)
power (mW)                                 61.06              45.46              45.64
=========================================  =================  =================  =================

The gated bits are 3,034 in CCLK and 102 in PCLK. Every clock meets setup and hold in
both modes at both corners after routing, and skew and insertion stay well inside 0.6 ns
and 2.7 ns. The outline shrank with the synthesized area, since the floorplan derives it
from the cell area at 56 % utilization.

Power fell by a quarter, and the cap on the gates changed it by less than 0.2 mW. Split
by the check's per-instance figures (clock buffers are the cells whose name holds
``clk``):

======================  ======  =============  =============
power (mW)              before  up to 6 flops  up to 8 flops
======================  ======  =============  =============
flops                   31.79   21.20          21.28
clock buffers           11.55   7.64           8.41
clock gates             0.02    2.12           1.64
other logic             13.58   10.39          10.21
SRAMs                   4.10    4.11           4.11
======================  ======  =============  =============

Both builds with gates passed the same checks: the flow check and the floorplan check
with its self-test (8 of 8), the equivalence check of the placed netlist with the RTL,
the scan shift simulation on the placed and the routed netlist, the four-state reset
simulation and the clock-stop gate check on the routed netlist, and the sign-off checks
gatesim, equiv, rtl, crossings, structure and power. The committed build also passed the
early sign-off checks on the placed DEF. In rtl, 388 of 17,522 compare points rest on
random cycles rather than a proof, the products and sums of the frequency estimator's
lags, the correlator, the loops' detectors and the interpolators among them.

Open
----

- The SCLK and DCLK domains have no inferred gates (about 250 flops), because synthesis
  can time ``rst_n`` to one clock only. Gating them needs a reset structure in which
  each domain's clear no longer sees ``rst_n`` directly, which is a change of the reset
  synchronizer and of the plan's scan bypass.
- With ``rst_n`` timed to CCLK, the synthesis estimate also times its path into the
  register bus reset synchronizer against PCLK and reports it 0.25 ns short. The layout
  does not time that path, and it met its 5 ns bound after routing.
- The whole sign-off run (slack, clocks, electrical, DRC, LVS, antennas, IR drop) was not
  run on this build.
