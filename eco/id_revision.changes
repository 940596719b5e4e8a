# ==============================================================================
# id_revision.changes : ID revision 0x01 to 0x02 in the APB read data
# ==============================================================================

# Read word 0 decode, from the address input buffers. Rerouting the read
# multiplexer's shared address inverters moved wires of the APB clock root,
# so the decode takes net2163 (paddr[4]), net2162 (paddr[3]) and the
# single-load net305 (inverted paddr[2]) of the routed database.
net eco_address_low
net eco_word_other
connect spare_regs_0_nor2_a  A net2163
connect spare_regs_0_nor2_a  B net2162
connect spare_regs_0_nor2_a  Y eco_address_low
connect spare_regs_0_nand2_a A eco_address_low
connect spare_regs_0_nand2_a B net305
connect spare_regs_0_nand2_a Y eco_word_other

# Bit 1 reads one in word 0
net eco_read_one_low
net eco_read_one
connect spare_regs_0_inv_a   A _00948_
connect spare_regs_0_inv_a   Y eco_read_one_low
connect spare_regs_0_nand2_b A eco_read_one_low
connect spare_regs_0_nand2_b B eco_word_other
connect spare_regs_0_nand2_b Y eco_read_one
connect _19506_ A2 eco_read_one

# Bit 0 reads zero in word 0
net eco_read_zero
connect spare_regs_0_mux2 A1 _00941_
connect spare_regs_0_mux2 S  eco_word_other
connect spare_regs_0_mux2 X  eco_read_zero
connect _19499_ A2 eco_read_zero
