Worst paths of the final layout
===============================

These tables come from the sign-off timer's reports of run 10, ``make signoff`` in a fresh
clone of commit 3b3d6c3, read by ``scripts/worst_paths.py build/signoff/full``. Setup is at the
slow corner (1.08 V, 125 C) in the functional mode, and hold at the fast corner (1.32 V,
-40 C) in both modes. Levels count the cells between the launching register or macro and the
endpoint, buffers included.

Setup of CCLK
-------------

=====  =======================================  ====================================================  ======  ==========
group  startpoint                               endpoint                                              levels  slack (ns)
=====  =======================================  ====================================================  ======  ==========
CCLK   u_pilot_phase.u_buffer.u_strip3.u_macro  u_pilot_phase.u_buffer.strip_data[3][9]$_DFFE_PP0P_   1       +1.007
CCLK   u_pilot_phase.u_buffer.u_strip3.u_macro  u_pilot_phase.u_buffer.strip_data[3][17]$_DFFE_PP0P_  1       +1.062
CCLK   u_pilot_phase.u_buffer.u_strip5.u_macro  u_pilot_phase.u_buffer.strip_data[5][6]$_DFFE_PP0P_   1       +1.063
CCLK   u_pilot_phase.u_buffer.u_strip3.u_macro  u_pilot_phase.u_buffer.strip_data[3][12]$_DFFE_PP0P_  1       +1.069
CCLK   u_pilot_phase.u_buffer.u_strip3.u_macro  u_pilot_phase.u_buffer.strip_data[3][16]$_DFFE_PP0P_  1       +1.071
=====  =======================================  ====================================================  ======  ==========

The five worst paths are reads of the pilot buffer SRAMs. The macro's clock-to-output is
about 5.4 ns at the slow corner, and one buffer to the capture register leaves about 1.0 ns.
Only a faster macro or an earlier SRAM clock would gain here, and an earlier SRAM clock would
take from the 0.15 ns of hold at its inputs. Next come the iterations of the serial vectoring
CORDICs in the fine frequency estimator (20 bits, +1.228 ns) and the pilot phase estimator
(24 bits, +1.284 ns), which set the clock in run 9 with 37 and 31 levels. There the iteration
counter selects the shift, a barrel shifter of AND-OR cells feeds an add or subtract that
ripples through alternating NAND cells, and a multiplexer loads the result. We would next
shift the operand one cycle ahead from a registered shift count, which takes the barrel
shifter off the path, or give the adder a carry-select split.

Setup of the other clocks
-------------------------

=====  ============================  ============================================  ======  ==========
group  startpoint                    endpoint                                      levels  slack (ns)
=====  ============================  ============================================  ======  ==========
SCLK   smp_q[4]                      u_sample_capture.quadrature_pin[4]$_DFF_PP0_  19      +5.033
DCLK   u_output_fifo.u_sram.u_macro  u_output_fifo.read_data[0]$_DFF_PP0_          0       +1.927
PCLK   apb_paddr[7]                  u_apb_registers.apb_prdata[10]$_DFFE_PP0P_    28      +5.180
=====  ============================  ============================================  ======  ==========

The sample and register bus paths start at ports whose input delays take most of their budget,
and meet with 5 ns to spare. DCLK's worst path is the output FIFO's SRAM read into its output
register, the same macro delay with an 8 ns period.

Hold in the functional mode
---------------------------

=====  ===========================================================  ==============================================  ======  ==========
group  startpoint                                                   endpoint                                        levels  slack (ns)
=====  ===========================================================  ==============================================  ======  ==========
SCLK   u_sample_capture.write_data[13]$_DFF_PP0_                    u_input_fifo.u_sram.u_macro                     2       +0.111
CCLK   u_symbol_writer.write_data[20]$_DFFE_PP0P_                   u_output_fifo.u_sram.u_macro                    2       +0.119
CCLK   u_symbol_writer.write_data[21]$_DFFE_PP0P_                   u_output_fifo.u_sram.u_macro                    2       +0.124
SCLK   u_input_fifo.g_read_pointer_sync[8].u_sync.stage1$_DFF_PP0_  u_input_fifo.write_gray[6]$_DFF_PP0_            1       +0.130
CCLK   u_carrier_loop.u_derotator.cl_i[13]$_DFFE_PP0P_              u_carrier_loop.u_derotator.cl_i[6]$_DFFE_PP0P_  1       +0.131
=====  ===========================================================  ==============================================  ======  ==========

The shortest hold margins are at the FIFO SRAMs' data inputs. Their hold requirement at the
fast corner is about 0.32 ns, against a register one or two cells away. The ECO stage padded
them to its 0.1 ns margin on its own extraction, and sign-off reads 0.111 ns. The other two
are flop to flop paths of one cell. A larger margin would cost more hold buffers at the SRAM
pins, which are all on the macros' bottom edges, and we see no need for it.

Hold in shift mode
------------------

=========  ===========================================================  ==============================================  ======  ==========
group      startpoint                                                   endpoint                                        levels  slack (ns)
=========  ===========================================================  ==============================================  ======  ==========
SHIFT_CLK  u_sample_capture.write_data[13]$_DFF_PP0_                    u_input_fifo.u_sram.u_macro                     2       +0.112
SHIFT_CLK  u_symbol_writer.write_data[20]$_DFFE_PP0P_                   u_output_fifo.u_sram.u_macro                    2       +0.119
SHIFT_CLK  u_symbol_writer.write_data[21]$_DFFE_PP0P_                   u_output_fifo.u_sram.u_macro                    2       +0.124
SHIFT_CLK  u_input_fifo.g_read_pointer_sync[8].u_sync.stage1$_DFF_PP0_  u_input_fifo.write_gray[6]$_DFF_PP0_            1       +0.130
SHIFT_CLK  u_carrier_loop.u_derotator.cl_i[13]$_DFFE_PP0P_              u_carrier_loop.u_derotator.cl_i[6]$_DFFE_PP0P_  1       +0.131
=========  ===========================================================  ==============================================  ======  ==========

One tester clock drives all four trees in shift mode, so the worst hold paths are the paths of
the functional mode, with the same slack. No path between two domains' trees is among the
five.

Hold at the SRAM inputs
-----------------------

The worst bit of each pin in the functional mode, the twelve tightest pins.

===============================  ======  ====================================================  ==========
SRAM                             pin     startpoint                                            slack (ns)
===============================  ======  ====================================================  ==========
u_input_fifo.u_sram              A_DIN   u_sample_capture.write_data[13]$_DFF_PP0_/Q           +0.111
u_output_fifo.u_sram             A_DIN   u_symbol_writer.write_data[20]$_DFFE_PP0P_/Q          +0.119
u_pilot_phase.u_buffer.u_strip5  A_ADDR  u_pilot_phase.u_buffer.pointer[0]$_DFFE_PP0P_/Q       +0.148
u_input_fifo.u_sram              A_ADDR  u_input_fifo.write_binary[4]$_DFF_PP0_/Q              +0.151
u_input_fifo.u_sram              B_ADDR  u_input_fifo.read_binary[7]$_DFF_PP0_/Q               +0.153
u_output_fifo.u_sram             A_ADDR  u_output_fifo.write_binary[0]$_DFF_PP0_/Q             +0.158
u_output_fifo.u_sram             B_ADDR  u_output_fifo.read_binary[0]$_DFF_PP0_/Q              +0.158
u_pilot_phase.u_buffer.u_strip2  A_ADDR  u_pilot_phase.u_buffer.pointer[0]$_DFFE_PP0P_/Q       +0.159
u_output_fifo.u_sram             A_MEN   u_symbol_writer.write_enable$_DFF_PP0_/Q              +0.172
u_output_fifo.u_sram             A_WEN   u_symbol_writer.write_enable$_DFF_PP0_/Q              +0.173
u_pilot_phase.u_buffer.u_strip0  A_ADDR  u_pilot_phase.u_buffer.pointer[7]$_DFFE_PP0P_/Q       +0.175
u_pilot_phase.u_buffer.u_strip2  A_MEN   u_pilot_phase.u_buffer.strip_enable[2]$_DFFE_PP0P_/Q  +0.180
===============================  ======  ====================================================  ==========

Every SRAM input meets hold with at least 0.111 ns.
