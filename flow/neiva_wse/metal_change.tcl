# RELEASE 1.3: COUNT FRAMING AND ID, ON SPARE CELLS
# Count framing (CONFIG bit 1) and the ID's minor revision, mapped by hand onto release 1.2's
# spare clusters. The loader's framing select sits on its tile count's critical path, so it
# takes spare_10, the cluster beside the loader's control logic, as does the read data's bit 0.
# The gates of the register file's CONFIG bit and of read data bit 1, whose paths had over
# 3 ns to spare in 1.2, take spare_2, about 300 um west and 160 um north, and the loader's
# framing register's next state two muxes of spare_1, about 200 um west and 140 um north. The
# CONFIG bit's flop stays in spare_10 beside its clock leaf, so the bit crosses between the
# clusters three times, and its next state keeps 0.78 ns of setup at the slow corner in the
# layout tool's timing (1.09 ns in sign-off's). (spare_9, east of the register file, left wires that the
# router could not place among the held ones.) Each line joins an input of a spare to a
# net of 1.2's netlist, whose role there is given beside it; the nets were found by the cones of
# the registers named. The new flops keep the RTL's register names as their output nets.

# REGISTER FILE: CONFIG BIT 1
# config_line_scan's next state is wr ? transfer_wdata[0] : itself, with wr on _11088_ and
# its complement on _11087_. Bit 1 is the same with transfer_wdata[1], as three NANDs; the
# NAND3 has two inputs on one net. The flop is spare_10's, 95 um from its clock leaf's nearest
# flop: in spare_2 its clock came 570 um from the leaf with a 212 ps edge at the typical
# corner, over sign-off's 150 ps. A buffer in spare_2 drives it to the loader's framing
# register.
spare u_csr.config_count_framing  spare_10_142
spare framing_write_1             spare_2_29
spare framing_hold_1              spare_2_30
spare framing_next_1              spare_2_31
spare framing_scan_1              spare_2_36
spare framing_copy_1              spare_2_37
join_pin framing_write_1 A _11088_
join_pin framing_write_1 B u_csr.transfer_wdata\[1\]
join_pin framing_hold_1 A _11087_
join_pin framing_hold_1 B =u_csr.config_count_framing
join_pin framing_next_1 A =framing_write_1
join_pin framing_next_1 B =framing_hold_1
join_pin framing_next_1 C =framing_hold_1
join_pin framing_scan_1 A0 =framing_next_1
join_pin u_csr.config_count_framing D =framing_scan_1
join_pin framing_copy_1 A =u_csr.config_count_framing
branch u_csr.config_count_framing CLK u_csr.config_line_scan\$_DFFE_PP0P_ CLK
branch u_csr.config_count_framing RESET_B u_csr.config_line_scan\$_DFFE_PP0P_ RESET_B
chain framing_scan_1 u_csr.config_count_framing u_csr.config_line_scan\$_DFFE_PP0P_

# REGISTER FILE: READ DATA
# cross_rdata[b] takes the read value from _06690_ (bit 0) and _06704_ (bit 1), the OR of
# every other register's term. _06765_ decodes ID's address and _06678_ CONFIG's. Bit 0 gains
# ID's 1, as ~NOR(old, id), beside the read mux in spare_10. Bit 1 gains CONFIG's bit 1 and
# ID's 1, as NAND(~old, ~(config & bit1 | id)) in spare_2, with its old value sent there by
# spare_10's 8x buffer: the read mux's NAND4 alone would drive the 800 um to spare_2 with a
# 2.3 ns edge. The O21AI is a NAND2 with both A inputs on one net.
spare read_bit0_n                 spare_10_137
spare read_bit0                   spare_10_132
join_pin read_bit0_n A _06690_
join_pin read_bit0_n B _06765_
join_pin read_bit0 A =read_bit0_n
move_pin _16336_ B2 =read_bit0

spare read_bit1_old               spare_10_141
spare read_bit1_term              spare_2_34
spare read_bit1_old_n             spare_2_26
spare read_bit1                   spare_2_35
join_pin read_bit1_old A _06704_
join_pin read_bit1_term A1 _06678_
join_pin read_bit1_term A2 =u_csr.config_count_framing
join_pin read_bit1_term B1 _06765_
join_pin read_bit1_old_n A =read_bit1_old
join_pin read_bit1 A1 =read_bit1_old_n
join_pin read_bit1 A2 =read_bit1_old_n
join_pin read_bit1 B1 =read_bit1_term
move_pin _16350_ B2 =read_bit1

# LOADER: FRAMING OF THE TILE BEING COUNTED
# count_framing takes CONFIG bit 1 on a taken first beat (_11091_, which also loads
# count_line_scan) and holds otherwise. Its flop is spare_1's, beside its two muxes and 190 um
# from the nearest flop of its clock leaf.
spare u_loader.count_framing      spare_1_25
spare framing_next_2              spare_1_23
spare framing_scan_2              spare_1_22
join_pin framing_next_2 S _11091_
join_pin framing_next_2 A0 =u_loader.count_framing
join_pin framing_next_2 A1 =framing_copy_1
join_pin framing_scan_2 A0 =framing_next_2
join_pin u_loader.count_framing D =framing_scan_2
branch u_loader.count_framing CLK u_loader.count_line_scan\$_DFFE_PP0P_ CLK
branch u_loader.count_framing RESET_B u_loader.count_line_scan\$_DFFE_PP0P_ RESET_B
chain framing_scan_2 u_loader.count_framing u_loader.count_line_scan\$_DFFE_PP0P_

# LOADER: THE COUNT MARKS THE LAST BEAT
# framing_now is first ? CONFIG bit 1 : count_framing, with the first beat on _01579_.
# last_mark takes the count's last beat (_05016_) in place of last_in wherever last_in is read,
# as NAND(NAND(framing, last beat), NAND(~framing, last_in)); the O21AI is a NAND2 with both A
# inputs on one net. The buffered copies net29000 and eco_repeater_27_net of last_in feed every
# gate that reads it.
spare framing_now                 spare_10_140
spare framing_now_n               spare_10_131
spare last_mark_count             spare_10_133
spare last_mark_stream            spare_10_134
spare last_mark                   spare_10_139
join_pin framing_now S _01579_
join_pin framing_now A0 =u_loader.count_framing
join_pin framing_now A1 =u_csr.config_count_framing
join_pin framing_now_n A =framing_now
join_pin last_mark_count A =framing_now
join_pin last_mark_count B _05016_
join_pin last_mark_stream A =framing_now_n
join_pin last_mark_stream B net29000
join_pin last_mark A1 =last_mark_count
join_pin last_mark A2 =last_mark_count
join_pin last_mark B1 =last_mark_stream
move_pin _14655_ B =last_mark
move_pin _14662_ A =last_mark
move_pin _20740_ B =last_mark
move_pin eco_cell_52 B =last_mark
move_pin eco_cell_62 A =last_mark

# LOADER: COUNT FRAMING ENDS A DISCARD
# discard's next state (_11097_) is held low while framing_now is high.
spare discard_next_n              spare_10_130
spare discard_next                spare_10_136
join_pin discard_next_n A _11097_
join_pin discard_next A =framing_now
join_pin discard_next B =discard_next_n
move_pin u_loader.discard\$_DFF_PP0_ D =discard_next
