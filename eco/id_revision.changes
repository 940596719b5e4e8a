# ==============================================================================
# id_revision.changes : ID revision 0x01 to 0x02 in the APB read data
# ==============================================================================

# Read word 0 decode, from the address inverters of the read multiplexer
net eco_address_upper
net eco_word_zero
connect spare_regs_0_nand2_a A _00973_
connect spare_regs_0_nand2_a B _00968_
connect spare_regs_0_nand2_a Y eco_address_upper
connect spare_regs_0_nor2_a  A eco_address_upper
connect spare_regs_0_nor2_a  B _00969_
connect spare_regs_0_nor2_a  Y eco_word_zero

# Bit 1 reads one in word 0
net eco_read_one_low
net eco_read_one
connect spare_regs_0_nor2_b  A _00983_
connect spare_regs_0_nor2_b  B eco_word_zero
connect spare_regs_0_nor2_b  Y eco_read_one_low
connect spare_regs_0_inv_a   A eco_read_one_low
connect spare_regs_0_inv_a   Y eco_read_one
connect _19813_ A2 eco_read_one

# Bit 0 reads zero in word 0
net eco_read_zero
connect spare_regs_0_mux2 A0 _00976_
connect spare_regs_0_mux2 S  eco_word_zero
connect spare_regs_0_mux2 X  eco_read_zero
connect _19806_ B2 eco_read_zero
