# Trigger edge change on the routed top of release 1.3, in spare cells
# Instance and net names are those of the routed netlist and DEF of release
# 1.3. Group spare_g20 stands beside the input registers and the trigger
# NAND in the west region, group spare_g29 beside the read path of
# u_regs.core_rdata[18], and the buffer of spare_g26 halfway between them.
# Every other spare input stays on its tie net.

# Hold the cycle start of each valid sample in cs_last (spare_g20_sdfrtp_1_0)
net cycle_start_last_next
connect spare_g20_mux2_2_0 A0 spare_g20_sdfrtp_1_0_scan_q
connect spare_g20_mux2_2_0 A1 net7445
connect spare_g20_mux2_2_0 S net8043
connect spare_g20_mux2_2_0 X cycle_start_last_next
connect spare_g20_sdfrtp_1_0 D cycle_start_last_next
connect spare_g20_sdfrtp_1_0 RESET_B net12951

# Feed the trigger NAND with the rising edge, leaving the scan link on net7445
net cycle_start_inverted
net cycle_start_edge
connect spare_g20_inv_2_0 A net7445
connect spare_g20_inv_2_0 Y cycle_start_inverted
connect spare_g20_nor2_2_0 A cycle_start_inverted
connect spare_g20_nor2_2_0 B spare_g20_sdfrtp_1_0_scan_q
connect spare_g20_nor2_2_0 Y cycle_start_edge
connect _03858_ A cycle_start_edge

# Set START_HELD (spare_g20_sdfrtp_1_1) on a held level, clear it on start
# net3565 is a copy of the sequencer's start with a strong driver (inv_4); the
# nearer copy net14236 hangs on an inv_1, which the extra wire would take past
# the 0.5 ns slew limit.
net valid_cycle_start_last
net start_held_or_set_n
net start_held_next
connect spare_g20_and2_2_0 A net8043
connect spare_g20_and2_2_0 B spare_g20_sdfrtp_1_0_scan_q
connect spare_g20_and2_2_0 X valid_cycle_start_last
connect spare_g20_a21oi_2_0 A1 valid_cycle_start_last
connect spare_g20_a21oi_2_0 A2 net7445
connect spare_g20_a21oi_2_0 B1 spare_g20_sdfrtp_1_1_scan_q
connect spare_g20_a21oi_2_0 Y start_held_or_set_n
connect spare_g20_nor2_2_1 A net3565
connect spare_g20_nor2_2_1 B start_held_or_set_n
connect spare_g20_nor2_2_1 Y start_held_next
connect spare_g20_sdfrtp_1_1 D start_held_next
connect spare_g20_sdfrtp_1_1 RESET_B net12951

# Drive START_HELD to the read path, about 840 um north-east
# One buffer alone reached a slew of 0.65 ns on the placement estimate, so a
# second one in spare_g26 splits the way into two runs of about 400 um.
net start_held_west
net start_held_read
connect spare_g20_buf_4_0 A spare_g20_sdfrtp_1_1_scan_q
connect spare_g20_buf_4_0 X start_held_west
connect spare_g26_buf_4_0 A start_held_west
connect spare_g26_buf_4_0 X start_held_read

# Add START_HELD to bit 18 of the read value at address 0xA05
# net12086 decodes 0xA05 and net14966 is return_valid, which keeps bit 18 of
# a returned table word. net6534 is the inverted 1.3 value, which rebuffer6535
# inverts again on its way to the flop, so the new term is put in between.
net start_held_selected_n
net seq_status_bit18_n
net core_rdata18_next_n
connect spare_g29_nand2_2_0 A net12086
connect spare_g29_nand2_2_0 B start_held_read
connect spare_g29_nand2_2_0 Y start_held_selected_n
connect spare_g29_or2_2_0 A start_held_selected_n
connect spare_g29_or2_2_0 B net14966
connect spare_g29_or2_2_0 X seq_status_bit18_n
connect spare_g29_and2_2_0 A net6534
connect spare_g29_and2_2_0 B seq_status_bit18_n
connect spare_g29_and2_2_0 X core_rdata18_next_n
connect rebuffer6535 A core_rdata18_next_n
