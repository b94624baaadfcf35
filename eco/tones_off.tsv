# Metal fix of release 1.2: bit 1 of each line's ENABLE (tones_off) and the
# revision 0x32, on release 1.1's routed design.
#
# A cell row takes the unused spare of its type nearest to the cell in column
# "near" (a cell of the design, or an earlier patch cell) and connects the
# pins listed. A net is written by name, as INST/PIN for the net at that pin
# of the design, as +NAME for a new net, driven by the patch cell whose
# output names it, or by a query of the clock or reset tree at a pin:
# leaf:INST/PIN for the tree's leaf of the pin's polarity, parent:INST/PIN
# for a net of the level that drives the pin's leaf, each the one nearest to
# the cell that has a load to spare. Pins not listed keep their tie.
#
# A move row connects one input pin of the design to another net. A loads row
# moves every load of a net, patch cells aside, to another net.

# Settings flops, one a line, loaded like bit 0 of the same line. The
# settings branch of the clock and the core reset tree have no leaf with a
# load to spare near them, so a spare inverter and a spare buffer make a new
# leaf of each, driven from the level above the leaves of bit 0's flops.
cell  clock_leaf  inv_4     u_registers.enable_q[0]$_DFFE_PP0P_   A=parent:u_registers.enable_q[0]$_DFFE_PP0P_/CLK Y=+tones_off_clock
cell  reset_leaf  buf_4     u_registers.enable_q[0]$_DFFE_PP0P_   A=parent:u_registers.enable_q[0]$_DFFE_PP0P_/RESET_B X=+tones_off_reset_n
cell  off_0       sdfrbp_1  u_registers.enable_q[0]$_DFFE_PP0P_   D=+tones_off_next[0] CLK=+tones_off_clock RESET_B=+tones_off_reset_n Q=+u_registers.tones_off_q\[0\]
cell  off_1       sdfrbp_1  u_registers.enable_q[1]$_DFFE_PP0P_   D=+tones_off_next[1] CLK=+tones_off_clock RESET_B=+tones_off_reset_n Q=+u_registers.tones_off_q\[1\]
cell  off_2       sdfrbp_1  u_registers.enable_q[2]$_DFFE_PP0P_   D=+tones_off_next[2] CLK=+tones_off_clock RESET_B=+tones_off_reset_n Q=+u_registers.tones_off_q\[2\]
cell  off_3       sdfrbp_1  u_registers.enable_q[3]$_DFFE_PP0P_   D=+tones_off_next[3] CLK=+tones_off_clock RESET_B=+tones_off_reset_n Q=+u_registers.tones_off_q\[3\]

# Write: bit 1 of the write data where bit 0's select is low, else hold.
# The data bit is buffered beside its register for the long way to the flops.
cell  write_data  buf_4     u_axi_slave.write_data_q[1]$_DFFE_PP_  A=u_axi_slave.write_data_q[1] X=+tones_off_data
cell  write_0     mux2_1    off_0   A0=+tones_off_data A1=+u_registers.tones_off_q\[0\] S=_067720_/Y X=+tones_off_next[0]
cell  write_1     mux2_1    off_1   A0=+tones_off_data A1=+u_registers.tones_off_q\[1\] S=_062193_/Y X=+tones_off_next[1]
cell  write_2     mux2_1    off_2   A0=+tones_off_data A1=+u_registers.tones_off_q\[2\] S=_062196_/Y X=+tones_off_next[2]
cell  write_3     mux2_1    off_3   A0=+tones_off_data A1=+u_registers.tones_off_q\[3\] S=_062199_/Y X=+tones_off_next[3]

# Read: the addressed line's bit, where bit 0 selects its line's enable
cell  read_low    mux2_1    u_registers.read_data_q[1]$_DFFE_PP_  A0=+u_registers.tones_off_q\[0\] A1=+u_registers.tones_off_q\[1\] S=net3250 X=+tones_off_read_low
cell  read_high   mux2_1    u_registers.read_data_q[1]$_DFFE_PP_  A0=+u_registers.tones_off_q\[2\] A1=+u_registers.tones_off_q\[3\] S=net3250 X=+tones_off_read_high
cell  read_line   mux2_1    u_registers.read_data_q[1]$_DFFE_PP_  A0=+tones_off_read_low A1=+tones_off_read_high S=net3256 X=+tones_off_read
cell  read_select nor2_1    _062210_  A=_062210_/A B=_062210_/C Y=+enable_read
cell  read_term   a21oi_1   _077370_  A1=+enable_read A2=+tones_off_read B1=_077370_/Y Y=+read_bit1_n
cell  read_bit1   inv_1     _080001_  A=+read_bit1_n Y=+read_bit1
move  _080001_/A2  +read_bit1

# Tone request: the picked line's bit joins its pending flag
cell  pick_low    mux2_1    _080069_  A0=+u_registers.tones_off_q\[0\] A1=+u_registers.tones_off_q\[1\] S=_061805_/Y X=+tones_off_pick_low
cell  pick_high   mux2_1    _080069_  A0=+u_registers.tones_off_q\[2\] A1=+u_registers.tones_off_q\[3\] S=_061805_/Y X=+tones_off_pick_high
cell  pick_line   mux2_1    _080069_  A0=+tones_off_pick_low A1=+tones_off_pick_high S=fanout6785/X X=+tones_off_pick
cell  pick_any_n  nor2_1    _080069_  A=_080069_/Y B=+tones_off_pick Y=+tone_blocked_n
cell  pick_any    inv_1     _080069_  A=+tone_blocked_n Y=+tone_blocked
loads _080069_/Y  +tone_blocked

# Revision 0x32: bit 0 to its tie-low cell, bit 1 to its tie-high cell
move  _070898_/B1  u_registers.revision_bits[0].tie_pair.tie_low/L_LO
move  _075143_/A2  u_registers.revision_bits[1].tie_pair.tie_high/L_HI
