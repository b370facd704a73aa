# simulator commands of the scan shift, reset and clock-stop checks; a file list and top follow
# Poppy runs in four states from X. The kit's cell models and the netlists carry no
# timescale, so one is given here.
SIMULATE_RTL := poppy sim --timescale 1ns/10ps
SIMULATE_NETLIST := poppy sim --timescale 1ns/10ps -nospecify

# Timed simulation of a routed netlist with the kit's cell models and their specify blocks.
# timed_delays gives the SDF files $(3) at scope $(2), each value taken at $(1) (min or
# max), and writes every timing check violation to $(4). A violation is only reported and
# leaves the flop's state alone. The SRAMs' functional models have no specify block, so
# they are timed at their pins.
SIMULATE_TIMED := poppy sim --timescale 1ns/10ps --threads 4 \
	-sdf_macro RM_IHPSG13_1P_256x32_c2_bm_bist,RM_IHPSG13_2P_256x32_c2_bm_bist
timed_delays = $(foreach file,$(3),-sdf $(1):$(2)=$(file)) -tchk_report $(4)
# the log line of an SDF file annotated in full, and the timing check report's columns (ps)
TIMED_ANNOTATED := ^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\).*, 0 unresolved\).* parse errors 0;
TIMED_CHECK_COLUMNS := time instance cell check reference event limit short
# a self-test run that is meant to fail ends at its 100th error
TIMED_STOP_EARLY := --stop-after-errors 100
