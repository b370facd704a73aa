Frozen outline and sign-off on the frozen RTL
=============================================

Until the RTL was frozen the floorplan took its outline from the synthesized area. At the
freeze (commit e32c5de) we fixed it to the outline of run 4: core 1,719.84 x 1,145.34 um and
die 1,740.00 x 1,168.02 um. The scan netlist with the SRAMs then filled 56.0 % of the core at
the floorplan. At the same commit the static drop analysis moved from feeding every TopMetal1
strap along its length to 115 points a net, where an assumed chip TopMetal2 grid at a 250 um
pitch crosses the straps (``scripts/power_sources.py``).

Run 5 built the frozen RTL from a clean build folder with ``make signoff``. A third review
then found faults in the pilot phase estimator's handling of frames without pilots and of
bridged SOFs (design review G2, G4, G5), whose fixes added about 600 cells, so run 6 rebuilt
the block (commit 3484df0). The floorplan then read 56.5 %. Both runs ended open on the mutant
score alone:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF OPEN maloja_sync (not signed off): 28 passed; open: mutants

================================  ==============  ==============
figure (sign-off)                 run 5           run 6
================================  ==============  ==============
synthesized cells                 32,848          33,641
cell area (um2)                   673,493         681,300
setup slack, func slow (ns)       +0.874          +0.991
hold slack, fast (ns)             +0.059          +0.052
power on the workload (mW)        46.0            46.4
static drop, worst rail (%)       n/a             0.075
================================  ==============  ==============

The project's own checks passed on run 6's routed netlist: the scan shift through all eight
chains (5,477 flops), the four-state reset simulation, the clock-stop gate phases (no phase
under 50 % of its period) and the clock tree report. The latest flop of any domain sees 1.97 ns
of insertion at the slow corner (PCLK) and 0.85 ns at the fast one, and the largest skew is
CCLK's, 0.14 ns slow and 0.10 ns fast. Run 5's static drop was not copied before run 6 replaced it.
