Release notes
=============

Release 1.0
-----------

Release 1.0 is the block as it goes to chip integration: the RTL, its testbench and reference
model, the constraints of both modes, the layout flow from synthesis to a routed and filled GDS
with its ECO stage, the sign-off configuration, and the hand-off views. The release commit is
4204f0a, tagged ``v1.0``. The views below were built by ``make signoff`` and ``make handoff`` in
a fresh clone of commit 3b3d6c3 with an empty build folder (run 10). The release commit adds
only the documents and run records of that build.

The sign-off command's verdict on that build was ``SIGNOFF PASS`` with the project's own
bars, and ``SIGNOFF PASS`` with the release bars (``--release``, run 11, 30 checks passed).

Contents
~~~~~~~~

- RTL of ``maloja_sync`` (one module per file in ``rtl/``), frozen for layout at commit e32c5de,
  with the later changes that ``doc/design_review.rst`` gives reasons for (G2 to G5, T1, G3's
  tracker across bridged SOFs, V1).
- Testbench (``tb/``, twelve runs) and the bit-exact reference model with its generated cases
  (``model/``, ``tests/cases/``).
- Constraints for the functional and shift modes (``constraints/``), and the constraints from
  which the timing models are written.
- Layout scripts (``flow/``): floorplan on the outline fixed at RTL freeze, pins, scan flops,
  power grid, placement, scan stitch, clock trees, global route, decoupling cells and detailed
  route, the post-route ECO stage, extraction and reports.
- The hand-off views, written by ``make handoff`` and read back by its check.

Views
~~~~~

The checksums are those of ``build/handoff/check.txt`` of run 10. The GDS holds the time of
its merge in its library and cell headers, so its checksum changes with every build; its
geometry compared equal with that of the working tree's build of the same commit. Every other
view came out byte for byte the same in both builds.

.. code-block:: text

   clock to sym_valid, func models: slow 3.112 ns, typ 1.935 ns, fast 1.291 ns
   clock to scan_out[0], shift models: slow 3.057 ns, typ 1.887 ns, fast 1.254 ns
   handoff: PASS views
   handoff: PASS func
   handoff: PASS shift
   handoff: PASS model_func
   handoff: PASS model_shift
   325e84a7ec03a58fa4e3d01789606306aa439298147c0ebb395a7fa37dd4eb19  maloja_sync.gds
   fdc01604f5db71efcaffb00c74cab237151da46023c1184f08c5c91da43b2e27  maloja_sync.lef
   3a3a452e83e478a3e32bad127cc4e9fbeeac1acab246e94a5d4679692568697e  maloja_sync.v
   c45b5eea6e6fd1a34c524ff9b585b9c0a2372c1e4bd06aa4989cef0755ae771b  maloja_sync_slow.spef
   211695486ae73615b0fd2d41ce79fa0f997f26c0dba55ccd1aeb228153a90c8e  maloja_sync_fast.spef
   12dbb9dc4fe31a7353d04df49196f2fb157cbd46caa2963cc0b7ef84706a6eb9  maloja_sync_slow.lib
   367810aac1bf1ddbc7453d9e7a070bdf283a8bec5db2b74fa580f9f5077b2211  maloja_sync_typ.lib
   0b5bcd189319b5544424961c65aa78cedeb2fa67fe494c73373b7867d89b06a0  maloja_sync_fast.lib
   6247fc2d64ec2e9869a75153ae86032c86918d68b4680aff23b6e446c0a35dc5  maloja_sync_shift_slow.lib
   e799201f88f6f3717691fb7303eef399575c3a11c285f1bf909d3c16e3d14452  maloja_sync_shift_typ.lib
   64d2c9a071a607df90d2a8d00a4709473b4cd76e3aeca9fc114830a1885e8548  maloja_sync_shift_fast.lib
   4d25f33af17577c97a8f8381446692deb15333f40c96bfa5664a393a53feaa99  maloja_sync_func.sdc
   82f0eb5147ab7f64e3a7ff542e26accbc23062b5cb2fa5b39f95a01a6eebde9d  maloja_sync_shift.sdc

Known limitations
~~~~~~~~~~~~~~~~~

- Frames without pilots rely on a decision-directed tracker, which slips at low Es/N0. A
  floating-point estimate over 200 normal frames a point slipped 1.5 % of QPSK frames at
  2.2 dB, 13 % of 8PSK frames at 7.9 dB and 1.5 % of 16APSK frames at 11.6 dB. Carriers below
  those points need pilots (design review G1).
- With a verify count of 0, 16APSK data at the reset SOF threshold can reach the threshold away
  from the SOFs, so a search can lock at a false SOF (design review V2). The reset verify count
  of 2 ends such a hit in verify.
- Four of the mutant check's 30 mutants survive, and one of its 20 in control logic. They are
  lost resets of ``symbol_writer.fresh``, of the output FIFO's ``read_binary_seen_q`` and of the
  second CORDIC stage's ``out_z``, which are rewritten before anything reads them, and an
  inverted bit 13 in the fine estimator's left-half-plane branch, whose output saturates with
  or without it (the largest offset tried was 0.45 cycle per symbol). The control survivor
  holds the pilot phase divider's iterate condition at 1. The check passes its bars (26 of
  30, and 19 of 20).
- Sign-off holds ``scan_en`` constant in both modes, so only the shift-mode timing models time
  its change. At the fast corner they ask for 0.73 ns of hold against ``cclk``, which leaves
  about 0.09 ns when the chip's launch is counted from CCLK's mean register arrival and misses
  by 0.112 ns when it is counted from the earliest register. ``scripts/port_timing_table.py``
  fails on that row.
- The static drop figures assume a chip TopMetal2 grid crossing the block's straps at 250 um
  (and 500 um for the estimate). The chip's own grid will set the real feed.
- The netlist simulations (scan shift, reset, clock stop) run without cell delays.
