# simulator commands of the scan shift, reset and clock-stop checks; a file list and top follow
# Poppy runs in four states from X. The kit's cell models and the netlists carry no
# timescale, so one is given here.
SIMULATE_RTL := poppy sim --timescale 1ns/10ps
SIMULATE_NETLIST := poppy sim --timescale 1ns/10ps -nospecify
