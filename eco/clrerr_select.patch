# Release 1.6: CLRERR clears bit k of status_error only when imm[k] (head_word[k], net
# cfg_word[k]) is 1. In release 1.5 each bit's next-state gate takes the clear as
# head_decode[10] AND cfg_consume on its inputs A1 and A2. Input A1 of each gate is moved from
# head_decode[10] to head_decode[10] AND head_word[k], built from spare group 9, 52 um north of
# the gates: its mux2 with A0 left on the tie net for bit 0, and a nand2 and inverter each for
# bits 1 and 2. head_decode[10] comes from an sedfxtp_1, which cannot drive the three spare inputs
# at the group within the 0.5 ns slew limit at ss, so the group's buf_4 takes it there first.

# head_decode[10] at the group
net clrerr_decode
connect spare_9_buf_0 A u_op_issue/head_decode[10]
connect spare_9_buf_0 X clrerr_decode

# bit 0: u_op_issue/_1295_ (a211oi)
net clrerr_select_0
connect spare_9_mux2_0 S cfg_word[0]
connect spare_9_mux2_0 A1 clrerr_decode
connect spare_9_mux2_0 X clrerr_select_0
disconnect u_op_issue/_1295_ A1
connect u_op_issue/_1295_ A1 clrerr_select_0

# bit 1: u_op_issue/_1293_ (a311oi)
net clrerr_select_1_n
net clrerr_select_1
connect spare_9_nand2_0 A clrerr_decode
connect spare_9_nand2_0 B cfg_word[1]
connect spare_9_nand2_0 Y clrerr_select_1_n
connect spare_9_inv_0 A clrerr_select_1_n
connect spare_9_inv_0 Y clrerr_select_1
disconnect u_op_issue/_1293_ A1
connect u_op_issue/_1293_ A1 clrerr_select_1

# bit 2: u_op_issue/_1270_ (a211oi)
net clrerr_select_2_n
net clrerr_select_2
connect spare_9_nand2_1 A clrerr_decode
connect spare_9_nand2_1 B cfg_word[2]
connect spare_9_nand2_1 Y clrerr_select_2_n
connect spare_9_inv_1 A clrerr_select_2_n
connect spare_9_inv_1 Y clrerr_select_2
disconnect u_op_issue/_1270_ A1
connect u_op_issue/_1270_ A1 clrerr_select_2
