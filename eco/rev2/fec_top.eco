# Revision ID 0x02 in the register file, on spare groups 005 and 004
#
# instance            pin  net
# an ID read under way: read_go and ar_word_q == 0
spare_005_nand0       A    u_regs/_0103_
spare_005_nand0       B    u_regs/_0242_
spare_005_nand0       Y    eco_rev2_id_read_n
spare_005_inv0        A    eco_rev2_id_read_n
spare_005_inv0        Y    eco_rev2_id_read

# RDATA bit 9 set on an ID read
spare_005_nor0        A    u_regs/_0066_
spare_005_nor0        B    eco_rev2_id_read
spare_005_nor0        Y    eco_rev2_rdata_9_n
spare_004_inv0        A    eco_rev2_rdata_9_n
spare_004_inv0        Y    eco_rev2_rdata_9

# RDATA bit 8 cleared on an ID read
spare_004_nand0       A    u_regs/_0067_
spare_004_nand0       B    u_regs/_0067_
spare_004_nand0       Y    eco_rev2_rdata_8_n
spare_004_nor0        A    eco_rev2_rdata_8_n
spare_004_nor0        B    eco_rev2_id_read
spare_004_nor0        Y    eco_rev2_rdata_8

# the RDATA registers take the new bits
u_regs/s_axil_rdata\[9\]$_DFFE_PN0P_  D  eco_rev2_rdata_9
u_regs/s_axil_rdata\[8\]$_DFFE_PN0P_  D  eco_rev2_rdata_8

# Released wiring on Metal2 over the output pins of spare_005_nand0,
# spare_005_inv0 and spare_005_nor0 leaves them no access, so these three
# nets are routed again with the change
reroute               u_regs/_0610_
reroute               drop_count\[15\]
reroute               fanout_net_46

# New wiring keeps 2 um clear of the clock input nets' long wires: in the
# stage's first version, 260 um of eco_rev2_id_read ran on Metal5 on the
# second track beside the clk input trunk, added 6 fF to that net and took
# 9 ps of hold at fast from register paths that the change does not touch
clear                 clk
clear                 aclk
