# ==============================================================================
# id_revision.changes : ID revision 0x01 to 0x02 in the APB read data
# ==============================================================================

# Names of the routed release 3.1 layout. The read word 0 decode comes from
# the address input buffers, net2107 (paddr[4]) and net2106 (paddr[3]), and
# net339 (inverted paddr[2]), the output of an inv_2 with six loads.
net eco_address_low
net eco_word_other
connect spare_regs_0_nor2_a  A net2107
connect spare_regs_0_nor2_a  B net2106
connect spare_regs_0_nor2_a  Y eco_address_low
connect spare_regs_0_nand2_a A eco_address_low
connect spare_regs_0_nand2_a B net339
connect spare_regs_0_nand2_a Y eco_word_other

# Bit 1 reads one in word 0: _01027_ is read data bit 1 into the a22o
# ahead of prdata_q[1]
net eco_read_one_low
net eco_read_one
connect spare_regs_0_inv_a   A _01027_
connect spare_regs_0_inv_a   Y eco_read_one_low
connect spare_regs_0_nand2_b A eco_read_one_low
connect spare_regs_0_nand2_b B eco_word_other
connect spare_regs_0_nand2_b Y eco_read_one
connect _21280_ A2 eco_read_one

# Bit 0 reads zero in word 0: _01020_ is read data bit 0 into the a22o
# ahead of prdata_q[0]; the multiplexer's A0 stays on the tie net
net eco_read_zero
connect spare_regs_0_mux2 A1 _01020_
connect spare_regs_0_mux2 S  eco_word_other
connect spare_regs_0_mux2 X  eco_read_zero
connect _21273_ B1 eco_read_zero
