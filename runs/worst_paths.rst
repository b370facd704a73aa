Worst paths of run 9
====================

These tables come from the sign-off timer's reports of run 9 (layout of commit a1e7c39), read
by ``scripts/worst_paths.py build/signoff/full``. Setup is at the slow corner (1.08 V, 125 C)
in the functional mode, and hold at the fast corner (1.32 V, -40 C) in both modes. Levels
count the cells between the launching register or macro and the endpoint, buffers included.

Setup of CCLK
-------------

=====  ====================================================  ====================================================  ======  ==========
group  startpoint                                            endpoint                                              levels  slack (ns)
=====  ====================================================  ====================================================  ======  ==========
CCLK   u_pilot_phase.u_buffer.u_strip3.u_macro               u_pilot_phase.u_buffer.strip_data[3][8]$_DFFE_PP0P_   1       +1.012
CCLK   u_pilot_phase.u_estimator.cycle[2]$_DFFE_PP0P_        u_pilot_phase.u_estimator.x[23]$_DFFE_PP0P_           31      +1.016
CCLK   u_pilot_phase.u_buffer.u_strip0.u_macro               u_pilot_phase.u_buffer.strip_data[0][0]$_DFFE_PP0P_   1       +1.036
CCLK   u_pilot_phase.u_buffer.u_strip0.u_macro               u_pilot_phase.u_buffer.strip_data[0][13]$_DFFE_PP0P_  1       +1.040
CCLK   u_frequency_estimator.u_vectoring.cycle[0]$_DFF_PP0_  u_frequency_estimator.u_vectoring.x[19]$_DFFE_PP0P_   37      +1.063
=====  ====================================================  ====================================================  ======  ==========

Two kinds of path set the core clock. The first is the read of a pilot buffer SRAM: the
macro's clock-to-output is 5.43 ns at the slow corner, and one buffer to the capture register
leaves 1.01 ns. Only a faster macro or an earlier SRAM clock would gain here, and an earlier
SRAM clock would take from the 0.13 ns of hold at its inputs. The second is one iteration of
the serial vectoring CORDICs in the pilot phase estimator (24 bits) and in the fine
frequency estimator (20 bits). The iteration counter selects the shift, a barrel shifter of
AND-OR cells feeds an add or subtract that ripples through alternating NAND cells, and a
multiplexer loads the result (31 and 37 levels). We would next shift the operand one cycle ahead, from a
registered shift count, which takes the barrel shifter off the path, or give the adder a
carry-select split.

Setup of the other clocks
-------------------------

=====  ============================  ==========================================  ======  ==========
group  startpoint                    endpoint                                    levels  slack (ns)
=====  ============================  ==========================================  ======  ==========
SCLK   smp_i[2]                      u_sample_capture.in_phase_pin[2]$_DFF_PP0_  19      +4.989
DCLK   u_output_fifo.u_sram.u_macro  u_output_fifo.read_data[0]$_DFF_PP0_        0       +1.912
PCLK   apb_paddr[4]                  u_apb_registers.apb_prdata[2]$_DFFE_PP0P_   29      +5.492
=====  ============================  ==========================================  ======  ==========

The sample and register bus paths start at ports whose input delays take most of their budget,
and meet with 5 ns to spare. DCLK's worst path is the output FIFO's SRAM read into its output
register, the same macro delay with an 8 ns period.

Hold in the functional mode
---------------------------

=====  ==============================================  ==================================================  ======  ==========
group  startpoint                                      endpoint                                            levels  slack (ns)
=====  ==============================================  ==================================================  ======  ==========
CCLK   u_input_fifo.read_binary[3]$_DFF_PP0_           u_input_fifo.u_sram.u_macro                         1       +0.126
CCLK   u_output_fifo.write_binary[0]$_DFF_PP0_         u_output_fifo.u_sram.u_macro                        1       +0.126
CCLK   u_output_fifo.write_binary[1]$_DFF_PP0_         u_output_fifo.u_sram.u_macro                        1       +0.128
DCLK   u_output_fifo.read_clear_acknowledge$_DFF_PP0_  u_output_fifo.u_read_block_sync.data_out$_DFF_PP0_  1       +0.130
SCLK   u_sample_capture.write_data[6]$_DFF_PP0_        u_input_fifo.u_sram.u_macro                         2       +0.133
=====  ==============================================  ==================================================  ======  ==========

The shortest hold margins are at the FIFO SRAMs' address and data inputs. Their hold
requirement at the fast corner is 0.32 ns, against a register one or two cells away. The
ECO stage padded them to its 0.1 ns margin on extracted wires, so sign-off reads 0.126 ns.
The next one, the output FIFO's read-side synchronizer, is a flop to flop path of one cell.
A larger margin would cost more hold buffers at the SRAM pins, which are all on the macros'
bottom edge, and we see no need for it.

Hold in shift mode
------------------

=========  ==============================================  ==================================================  ======  ==========
group      startpoint                                      endpoint                                            levels  slack (ns)
=========  ==============================================  ==================================================  ======  ==========
SHIFT_CLK  u_input_fifo.read_binary[3]$_DFF_PP0_           u_input_fifo.u_sram.u_macro                         1       +0.126
SHIFT_CLK  u_output_fifo.write_binary[0]$_DFF_PP0_         u_output_fifo.u_sram.u_macro                        1       +0.126
SHIFT_CLK  u_output_fifo.write_binary[1]$_DFF_PP0_         u_output_fifo.u_sram.u_macro                        1       +0.128
SHIFT_CLK  u_output_fifo.read_clear_acknowledge$_DFF_PP0_  u_output_fifo.u_read_block_sync.data_out$_DFF_PP0_  1       +0.130
SHIFT_CLK  u_sample_capture.write_data[6]$_DFF_PP0_        u_input_fifo.u_sram.u_macro                         2       +0.133
=========  ==============================================  ==================================================  ======  ==========

One tester clock drives all four trees in shift mode, so the worst hold paths are the same
paths as in the functional mode, with the same slack. No path between two domains' trees is
among the five.

Hold at the SRAM inputs
-----------------------

The worst bit of each pin in the functional mode, the twelve tightest pins.

===============================  ======  ====================================================  ==========
SRAM                             pin     startpoint                                            slack (ns)
===============================  ======  ====================================================  ==========
u_input_fifo.u_sram              B_ADDR  u_input_fifo.read_binary[3]$_DFF_PP0_/Q               +0.126
u_output_fifo.u_sram             A_ADDR  u_output_fifo.write_binary[0]$_DFF_PP0_/Q             +0.126
u_input_fifo.u_sram              A_DIN   u_sample_capture.write_data[6]$_DFF_PP0_/Q            +0.133
u_output_fifo.u_sram             A_DIN   u_symbol_writer.write_data[12]$_DFFE_PP0P_/Q          +0.145
u_input_fifo.u_sram              A_ADDR  u_input_fifo.write_binary[4]$_DFF_PP0_/Q              +0.163
u_pilot_phase.u_buffer.u_strip1  A_DIN   u_carrier_loop.u_derotator.cl_i[5]$_DFFE_PP0P_/Q      +0.163
u_pilot_phase.u_buffer.u_strip0  A_DIN   u_carrier_loop.u_derotator.cl_i[5]$_DFFE_PP0P_/Q      +0.166
u_pilot_phase.u_buffer.u_strip1  A_MEN   u_pilot_phase.u_buffer.strip_enable[1]$_DFFE_PP0P_/Q  +0.173
u_input_fifo.u_sram              B_REN   u_sample_feeder.sample_count[3]$_DFF_PP0_/Q           +0.176
u_pilot_phase.u_buffer.u_strip2  A_DIN   u_carrier_loop.u_derotator.cl_i[6]$_DFFE_PP0P_/Q      +0.181
u_pilot_phase.u_buffer.u_strip4  A_MEN   u_pilot_phase.u_buffer.strip_enable[4]$_DFFE_PP0P_/Q  +0.181
u_output_fifo.u_sram             B_ADDR  u_output_fifo.read_binary[3]$_DFF_PP0_/Q              +0.182
===============================  ======  ====================================================  ==========

Every SRAM input meets hold with at least 0.126 ns, and all of them are within the
pins that the ECO stage repaired to its 0.1 ns margin on extracted wires.
