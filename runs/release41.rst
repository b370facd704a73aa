Release 4.1: the port mends in a new layout (runs 40 to 42)
===========================================================

Release 4.0 showed four defects at its ports with legal input, and its bench's decision check
after a relock failed in two runs once its bound was restored to 1 + compared / 1000. Each was
mended at its cause in the RTL and the model, with a test that fails on release 4.0 and passes
now (the commit messages give the cases and figures):

- ``apb_pready`` was a constant 1, so a write in the register file's reset was taken and lost. It
  now follows the PCLK domain's reset (port unit test).
- Spectral inversion negated Q = -128 to -128. It now saturates to +127 (port unit test, all 256
  values).
- A flush waited for the acknowledge of a side whose clock gate was closed, so a soft reset with
  DCLK stopped held the core until the input FIFO overflowed. A closed side now counts as blocked
  and clears after its restart (infrastructure unit test, which also catches each side's block
  taken as given while it runs).
- A fine frequency estimate entered the carrier loop whole, and at 11 dB one could carry the loop
  past the pilot unwrap range and wreck three to five frames. It now enters at a sixteenth (model
  test, carrier unit test).
- The pilot phase interpolation held each estimate to its field's end, 76.5 symbols off the
  SOF's middle after a header, so a residual frequency of 2e-4 cycle a symbol turned the data
  after every header by 5.5 degrees. Estimates are now anchored at the field middles (model
  test, pilot phase unit test, bench).

The mends add logic, so the layout was built again from the RTL with the same floorplan script,
outline, pins and spare set. A first global route after the APB change left one Metal2 gcell
beside the PCLK clock chain one track over (capacity 7), and the stage failed::

   Metal2          124684         42409           34.01%             0 /  1 /  1
   Error: groute.tcl, 29 global route: 1 tracks of overflow, see build/flow/congestion.rpt

The chain's 14 buffers had been inserted on one spot, 20 um inside the core, beside the row of
APB port buffers and their pin wires. They now stand in a line running inward from the pin, each
after the one before, 5 um apart, and the same placement routed without overflow. That trial
and the ones before it were not kept as runs.

Run 40
------

Run 40 is ``make gds final-report handoff`` and then ``signoff run signoff/maloja_sync.toml -j 8
--out build/signoff/full --record`` in the working tree of commit ``1f47dc8``. The flow took 2
minutes from synthesis to the hand-off views, and the sign-off run 24 minutes::

   SIGNOFF PASS maloja_sync: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks then passed on the same build: scan shift (5,565 flops in 8 chains),
four-state reset, clock-stop gate phases, the clock tree report with the SRAM clock pins, the port
timing tables and the SRAM power count (40.261 mW against 41.4 mW). ``make timed-sim`` passed at
both corners (restart 13 and 14, shortest gated phase 47.4% and 49.0%).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run 37)
     - release 4.1 (run 40)
   * - setup slack, CCLK, slow corner (sign-off / flow)
     - +0.578 / +0.328 ns
     - +0.647 / +0.288 ns
   * - hold slack (sign-off)
     - +0.110 ns
     - +0.106 ns
   * - synthesized / routed logic cells
     - 34,979 / 42,551
     - 35,538 / 42,659
   * - first global route overflow, router violations
     - 0, 0
     - 0, 0
   * - clock skew, slow, worst domain
     - 0.12 ns (flops only)
     - 0.31 ns (CCLK, SRAM pins included, earliest 1.750 ns)
   * - power, check / SRAMs counted
     - 34.98 / 40.49 mW
     - 34.75 / 40.26 mW
   * - bench runs passing at the restored bound
     - 10 of 12
     - 12 of 12
   * - coverage, lines / branches
     - 97.6 / 97.0%
     - 97.5 / 96.9%
   * - mutants, all / control
     - 27 / 18 caught
     - 26 / 18 caught

The clock tree report at the slow corner, with the SRAMs' clock pins::

   domain corner   flops  srams    mean (ns)     max (ns)     min (ns) skew (ns)     sram max     sram min  result
   CCLK   slow      5003      8        1.983        2.064        1.750     0.314        1.907        1.750  pass
   SCLK   slow       127      1        2.104        2.128        1.942     0.186        1.942        1.942  pass
   DCLK   slow       123      1        2.134        2.163        1.947     0.215        1.947        1.947  pass
   PCLK   slow       312      0        2.142        2.169        2.121     0.047            -            -  pass

Coverage lost the saturating branch of the spectral inversion, which no bench case reaches
(no locked case carries a -128 Q sample with INPUT_CONFIG[0] set); the port unit test covers it.
The mutant check drew one new survivor, the input flush's write side taken as stopped
(``u_input_flush.write_stopped`` stuck at 1), which changes only the order in which the flush
steps cross and shows at no bench output. The bench is locked, so the infrastructure unit test
took a check of that order, which fails on this mutant and its three siblings; the sign-off
figure stays at 26 of 30.

Runs 41 and 42
--------------

Run 41 is ``make signoff`` in a fresh clone of commit ``498fd92`` with an empty build folder. It
took 25 minutes and rebuilt run 40's layout: every hand-off view came out byte for byte the same
but the GDS, whose headers hold the time of its merge and whose geometry KLayout's layout
comparison found equal. The sign-off run ended::

   SIGNOFF PASS maloja_sync: 31 passed; not applicable: frozen, rebuilt, levels

with the record check passing against run 40's figures, and every own check passed. Run 42 is
the sign-off command's release run (``--release``) on run 41's build. It took 20 minutes and
ended::

   SIGNOFF PASS maloja_sync: 31 passed; not applicable: frozen, rebuilt, levels

Its DRC left out the kit's extra rules, as the command's note says it does for a release of
over 10,000 cells.

Unchecked
---------

The bench's runs were not timed on this machine against the specification's 40 s. The
operating range, carrier acquisition and dummy frame figures come from the reference model, not
from the RTL. No metal-only fix was tried with the spare cells, and the locked limits of a
metal-only change on release 4.0 serve no configuration.
