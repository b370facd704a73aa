Release build
=============

Run 10 is the build of release 1.0. It was ``make signoff`` in a fresh clone of commit 3b3d6c3
with an empty build folder, on the RTL with the CONFIG_BUSY fix (design review V1) and the
testbench that passes the mutant check. The synthesized netlist and the routed DEF came out
byte for byte equal to the build of the same commit in the working tree, and the run ended
``SIGNOFF PASS`` with nothing pending:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2769 s
   PASS  lvs          11 of 11 items passed, 909 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS maloja_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ==============  ==============
figure (sign-off)                          run 9           run 10
=========================================  ==============  ==============
synthesized cells                          33,596          33,618
placed cells (without fill and decaps)     40,666          40,878
cell area (um2)                            689,109         691,083
setup slack, func slow (ns)                +1.011          +1.007
hold slack, fast (ns)                      +0.126          +0.111
mutants caught, all / control              25 / 19         26 / 19
lines / branches covered (%)               97.0 / 96.4     97.5 / 96.9
power on the workload (mW)                 46.4            46.7
static drop, worst rail (%)                0.071           0.070
=========================================  ==============  ==============

The project's own checks passed on run 10's routed netlist: the scan shift through all eight
chains (5,479 flops), the four-state reset simulation on the RTL and the netlist, the
clock-stop gate phases (12-cycle restart, no gated phase under 50 % of its period) and the
clock tree report (insertion at most 2.06 ns at the slow corner, skew at most 0.16 ns).
``make handoff`` in the same clone wrote and read back every view, and ``make
handoff-self-test`` saw the check fail on each of its three broken copies.

Run 11 was ``signoff run signoff/maloja_sync.toml --release`` on run 10's build. Its record
check compared the main figures with run 10's and found them equal, and it ended with the
release bars met:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS maloja_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Two things stay open on this build. The hand-off port tables find ``scan_en``'s hold at the
fast corner 0.112 ns short when the chip's launch is counted from the block's earliest
register, which sign-off does not time because it holds ``scan_en`` constant in both modes
(see the integration notes). Design review findings G1 and V2 remain open.
