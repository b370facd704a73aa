First routed layout and sign-off
================================

The first complete build (commit d8a9493) reached a routed, filled GDS with no router
violation, and every clock of the functional mode met setup and hold at both corners on
extracted parasitics. The whole sign-off run on it failed:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 10 ports meet logic with no buffer or pad between:
                      scan_in[0], scan_in[6], scan_out[0], scan_out[1], scan_out[2] and 5 more
   FAIL  slack        fail hold/shift/slow_1p08V_125C: -0.53511 ns, u_status_snapshot.request
                      to u_status_snapshot.u_request_sync.stage1; 96 of 10966 endpoints miss
                      fail output_hold/shift/slow_1p08V_125C: -0.43203 ns,
                      u_apb_registers.apb_prdata[28] to apb_prdata[28]; 50 of 63 endpoints miss
   FAIL  structure    constant outputs and unread inputs not listed
   FAIL  crossings    222 crossings with no [[crossing]] entry
   FAIL  mutants      20 of 30 caught (at least 85 %)
   ERROR record       runs/signoff.csv has no row for maloja_sync
   PASS  drc, lvs, antenna, routing, ir, power, clocks, equiv, rtl, gatesim and the rest
   SIGNOFF FAIL

Structure, crossings and mutants belong to the configuration and the testbench, and the
record needs a run with ``--record``. The two layout faults were ours.

Shift mode clocks all four trees from one tester clock, so paths between the domains,
which the functional constraints bound with a maximum delay and no hold check, are timed
there like any other path. The core tree (1.6 ns at the slow corner) was more than twice
as deep as the sample, decoder and register bus trees (0.6 to 0.9 ns). A register bus
flop launching into a core synchronizer then missed hold by the difference, and the bus
outputs, whose hold budget counts from the mean arrival of all shift registers, left
0.5 ns early. The flow repaired hold in the functional mode only, so nothing caught it.

The port buffers were lost because the chains are stitched after placement buffered the
ports, and the stitch wired the scan ports straight to the first flops and to the gates
that hold ``scan_out`` low.

The fixes were a chain of buffers after each of the three shallow trees' clock ports,
which brings their mean arrival to the core tree's, a hold repair in shift mode after the
clock tree and at global route, and a buffer on each scan port after the stitch.

================================  ===========  ===========
figure (routed, extracted)        before       after
================================  ===========  ===========
shift hold, slow corner (ns)      -0.698       +0.181
shift hold, fast corner (ns)      -0.320       +0.029
shift hold endpoints failing      153          0
mean arrival SCLK / CCLK (ns) *   0.74 / 1.59  2.07 / 1.89
functional setup, CCLK slow (ns)  +0.596       +0.668
functional hold, fast (ns)        +0.022       +0.029
================================  ===========  ===========

The row marked * is measured after the clock tree, at the slow corner. Slack figures in
the table are the flow's own report (``make final-report``), which extracts with the kit's
nominal rules and scales capacitance by 1.12 and 0.88 for the slow and fast corners as
sign-off does. The typical corner, which sign-off also times, is not in the flow's report.
