# maloja_sync synthesis additions, read after the functional constraints

# chip reset
# Synthesis turns an enable into a clock gate only where the registers' asynchronous clear
# is timed to their clock. The chip reset reaches every clear through the scan bypass of
# the reset synchronizers, so here it is an input of the core clock without the 5 ns
# bound. Layout and sign-off keep it asynchronous. A port is timed to one clock at most,
# so the sample and decoder domains get no inferred gates.
unset_path_exceptions -setup -from [get_ports rst_n]
set_input_delay -clock CCLK 0.0 [get_ports rst_n]
