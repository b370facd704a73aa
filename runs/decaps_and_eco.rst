Decoupling cells and the post-route ECO stage
=============================================

Until run 7 the detailed route stage placed fill cells only, because decoupling cells placed
as fill broke the Metal1 spacing rule (M1.b). Run 8 places them before the router instead:
``flow/droute.tcl`` analyzes the VDD grid at the slow corner, inserts ``sg13g2_decap_8`` and
``sg13g2_decap_4`` cells up to 1 nF where the drop is largest, and only then routes. The
router sees their Metal1 and routes around it, and fill follows the route as before. We
take each cell's capacitance as the gate oxide of its two transistors (24 and 48 fF, from
the kit's netlist and the oxide thickness of its models), so the figure is an upper bound.
The 1 nF target is about four times the capacitance that switches in one CCLK cycle, and
the cells take about a third of the free row area.

The same run added ``flow/eco.tcl`` as a stage on the routed database. It extracts the
routes, reads them at the slow and fast corners, repairs setup and then hold in the
functional mode (0.1 ns margin) and hold in shift mode (0.05 ns), routes every touched net
again, refills, and writes ``final.def`` and ``final.v``. Extraction, the reports, sign-off
and the hand-off views all read its result. Its log lists every cell it adds or resizes,
and says so when nothing changed. On the routes of run 7 the extracted hold at the fast
corner was 0.03 ns at an SRAM enable, under the flow's margin, because global routing
underestimates the short nets. The first version of the stage found no room for hold
buffers, since fill covered every free site, and the repair left 107 nets without wires
that it had touched and then restored. The stage now takes the fill out before the repair
and routes again every net that has lost its wires.

.. code-block:: text

   decoupling cells: 22575, 267756 um2
   [INFO DRT-0199]   Number of violations = 0.
   eco: 1016 cells added, 56 resized, 0 removed
   eco: 1984 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Run 8 built commit 7983741 (the RTL of run 6) and run 9 commit a1e7c39, after the pilot
phase fix for bridged SOFs (design review G3). Both ended ``SIGNOFF OPEN`` on the mutant
score alone. The decks found no marker, with the decoupling cells in place, and LVS
matched.

=========================================  ==============  ==============  ==============
figure (sign-off)                          run 7           run 8           run 9
=========================================  ==============  ==============  ==============
decoupling cells                           none            22,575          22,443
decoupling cell area (um2)                 0               267,756         267,517
cells added / resized by the ECO           n/a             1,016 / 56      882 / 50
placed cells (without fill and decaps)     39,816          40,832          40,666     
cell area (um2)                            681,300         688,882         689,109  
setup slack, func slow (ns)                +0.991          +0.991          +1.011    
hold slack, fast (ns)                      +0.052          +0.111          +0.126   
DRC markers / LVS                          0 / clean       0 / clean       0 / clean
power on the workload (mW)                 46.4            46.5            46.4      
static drop, worst rail (%)                0.075           0.075           0.071  
=========================================  ==============  ==============  ==============

The deck check took 43 minutes of run 8 and 48 of run 9, the longest part of a sign-off
run. Run 8 was started from a working tree that also held unfinished testbench edits, so its
bench, coverage and mutant results are not counted. Its layout figures are. The hold buffers
raised the cell area by 1.1 % and left setup as it was. Run 9 was started from a clean clone
of a1e7c39 with the same build folder, and the project's own checks passed on its routed
netlist (scan shift through all eight chains, the four-state reset simulation, the clock-stop
gate phases and the clock tree report).
