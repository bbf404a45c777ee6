# Metal edits of release 1.3 on the routed layout of release 1.2
#
# net NAME                    a new net
# connect CELL PIN NET        a spare pin leaves its cluster's tie (inputs)
#                             or starts to drive (outputs)
# move CELL PIN FROM TO       a laid-out pin moves from one net to another
# rename CELL NAME            a spare that becomes an RTL register takes its
#                             name, so that equivalence pairs the two
#
# Pins of a used spare that no line names stay on the cluster's TIELO net.
# Inputs are taken from the nets nearest each cluster whose wires run on M4
# or below, and only clusters whose tie net does too are used (not cluster
# 33, beside the read data gate). Address bit 5 and the pending flag have no
# such net, so net150 and _017384_ are rerouted from M5. Bit 7 is taken at
# the flop's own output (_000297_, also on M5): its nets on M4 lie three
# repeaters later, and the clear path missed setup by 39 ps from there.
# a<n> is cfg_addr[n], s<n> cfg_space[n].
#
# Source nets
#   a0 net5612     !a1 _000291_   a2 net127     !a3 _000293_   a3 net10255
#   a4 net137      a5 net150      a6 eco_net_54 !a7 _000297_   a8 net180
#   !a9 _000299_   !a10 net184    !a11 _000301_ a12 net6882
#   s0 _027515_    !s0 _000303_   !s1 net190    s2 _027517_    !s2 _000305_
#   !cfg_req _017058_   !cfg_write _000306_   cfg_write net192
#   !pending _017384_   rst _027320_   !rst _017383_   cfg_wdata[0] net26

# ADDRESS BITS 6 AND 4
net eco13_nor64
net eco13_xor64
net eco13_nand64
connect spare_c092_nor2_1 A eco_net_54
connect spare_c092_nor2_1 B net137
connect spare_c092_nor2_1 Y eco13_nor64
connect spare_c092_xor2_1 A eco_net_54
connect spare_c092_xor2_1 B net137
connect spare_c092_xor2_1 Y eco13_xor64
connect spare_c092_nand2_1 A eco_net_54
connect spare_c092_nand2_1 B net137
connect spare_c092_nand2_1 Y eco13_nand64

# ADDRESS BITS 7 AND 5
net eco13_a7
net eco13_not_a5
net eco13_and75
net eco13_xor75
net eco13_nor75
connect spare_c097_inv_1 A _000297_
connect spare_c097_inv_1 Y eco13_a7
connect spare_c097_inv_2 A net150
connect spare_c097_inv_2 Y eco13_not_a5
connect spare_c097_nor2_1 A _000297_
connect spare_c097_nor2_1 B eco13_not_a5
connect spare_c097_nor2_1 Y eco13_and75
connect spare_c097_xor2_1 A _000297_
connect spare_c097_xor2_1 B eco13_not_a5
connect spare_c097_xor2_1 Y eco13_xor75
connect spare_c097_nor2_2 A eco13_a7
connect spare_c097_nor2_2 B net150
connect spare_c097_nor2_2 Y eco13_nor75

# LOW NIBBLE 4 (a3..a0 = 0100)
# The OAI22 is a NAND2. The first NAND2 of cluster 32 is left tied: the
# router found no legal access to its pins beside the held wires.
net eco13_l32n
net eco13_not_a0
net eco13_l10n
net eco13_low4
connect spare_c097_oai22_1 A1 _000293_
connect spare_c097_oai22_1 A2 _000293_
connect spare_c097_oai22_1 B1 net127
connect spare_c097_oai22_1 B2 net127
connect spare_c097_oai22_1 Y eco13_l32n
connect spare_c032_inv_1 A net5612
connect spare_c032_inv_1 Y eco13_not_a0
connect spare_c032_nand2_2 A _000291_
connect spare_c032_nand2_2 B eco13_not_a0
connect spare_c032_nand2_2 Y eco13_l10n
connect spare_c032_nor2_1 A eco13_l32n
connect spare_c032_nor2_1 B eco13_l10n
connect spare_c032_nor2_1 Y eco13_low4

# LOW BYTE 0xF4
# hit74 = a7 & a6 & a5 & a4 & low nibble 4
net eco13_hb
net eco13_low_f4
connect spare_c097_nand2_1 A eco13_and75
connect spare_c097_nand2_1 B eco13_low4
connect spare_c097_nand2_1 Y eco13_hb
connect spare_c032_nor2_2 A eco13_hb
connect spare_c032_nor2_2 B eco13_nand64
connect spare_c032_nor2_2 Y eco13_low_f4

# LISTED LOW BYTES OTHER THAN 0xF4
# Ports 0x00-0x1F, weights 0x20-0x23, entries 0x40-0x4F, stop thresholds
# 0x80-0x83 and profiles 0xA0-0xAF. With a6 and a4 low: a7 == a5 gives
# 0x00 or 0xA0 (any low nibble), otherwise 0x20 or 0x80 need a3 = a2 = 0.
# With a7 and a5 low, a6 != a4 gives 0x10 or 0x40.
# The OAI22 is a NAND2 of xor75 and (a3 | a2).
net eco13_any_a75
net eco13_not_listed
connect spare_c032_oai22_1 A1 eco13_xor75
connect spare_c032_oai22_1 A2 eco13_xor75
connect spare_c032_oai22_1 B1 net10255
connect spare_c032_oai22_1 B2 net127
connect spare_c032_oai22_1 Y eco13_any_a75
connect spare_c032_aoi22_1 A1 eco13_nor64
connect spare_c032_aoi22_1 A2 eco13_any_a75
connect spare_c032_aoi22_1 B1 eco13_nor75
connect spare_c032_aoi22_1 B2 eco13_xor64
connect spare_c032_aoi22_1 Y eco13_not_listed

# HIGH ADDRESS BITS
# zero9 = a12..a9 all low, zero8 = zero9 & !a8
net eco13_not_a12
net eco13_or12_10
net eco13_or11_9
net eco13_zero9
net eco13_not_zero9
net eco13_zero8
connect spare_c100_inv_1 A net6882
connect spare_c100_inv_1 Y eco13_not_a12
connect spare_c100_nand2_1 A eco13_not_a12
connect spare_c100_nand2_1 B net184
connect spare_c100_nand2_1 Y eco13_or12_10
connect spare_c100_nand2_2 A _000301_
connect spare_c100_nand2_2 B _000299_
connect spare_c100_nand2_2 Y eco13_or11_9
connect spare_c100_nor2_1 A eco13_or12_10
connect spare_c100_nor2_1 B eco13_or11_9
connect spare_c100_nor2_1 Y eco13_zero9
connect spare_c100_inv_2 A eco13_zero9
connect spare_c100_inv_2 Y eco13_not_zero9
connect spare_c100_nor2_2 A eco13_not_zero9
connect spare_c100_nor2_2 B net180
connect spare_c100_nor2_2 Y eco13_zero8

# STATUS ADDRESS 0x0F4
# The OAI22 is a NAND2.
net eco13_not_hit_status
connect spare_c100_oai22_1 A1 eco13_zero8
connect spare_c100_oai22_1 A2 eco13_zero8
connect spare_c100_oai22_1 B1 eco13_low_f4
connect spare_c100_oai22_1 B2 eco13_low_f4
connect spare_c100_oai22_1 Y eco13_not_hit_status

# WRITABLE ADDRESS
# writable = !s1 & zero9 & (s0 ? !s2 : !a8 & (listed | 0xF4 | s2))
# The AOI22 is a NOR2, the AO22 an AND2 and the OAI22 a NAND2.
net eco13_nor_f4_s2
net eco13_space0_any
net eco13_s0_not_s2
net eco13_not_s0_a8
net eco13_space0_hit
net eco13_space_ok
net eco13_zero9_s1
connect spare_c081_nor2_1 A eco13_low_f4
connect spare_c081_nor2_1 B _027517_
connect spare_c081_nor2_1 Y eco13_nor_f4_s2
connect spare_c081_nand2_1 A eco13_not_listed
connect spare_c081_nand2_1 B eco13_nor_f4_s2
connect spare_c081_nand2_1 Y eco13_space0_any
connect spare_c097_nand2_2 A _027515_
connect spare_c097_nand2_2 B _000305_
connect spare_c097_nand2_2 Y eco13_s0_not_s2
connect spare_c100_aoi22_1 A1 _027515_
connect spare_c100_aoi22_1 A2 _027515_
connect spare_c100_aoi22_1 B1 net180
connect spare_c100_aoi22_1 B2 net180
connect spare_c100_aoi22_1 Y eco13_not_s0_a8
connect spare_c081_nand2_2 A eco13_not_s0_a8
connect spare_c081_nand2_2 B eco13_space0_any
connect spare_c081_nand2_2 Y eco13_space0_hit
connect spare_c081_oai22_1 A1 eco13_s0_not_s2
connect spare_c081_oai22_1 A2 eco13_s0_not_s2
connect spare_c081_oai22_1 B1 eco13_space0_hit
connect spare_c081_oai22_1 B2 eco13_space0_hit
connect spare_c081_oai22_1 Y eco13_space_ok
connect spare_c100_ao22_1 A1 eco13_zero9
connect spare_c100_ao22_1 A2 net190
connect spare_c100_ao22_1 Y eco13_zero9_s1

# IGNORED WRITE
# The AOI22 and the OAI22 are NAND2s.
net eco13_strobe_write
net eco13_not_writable
net eco13_not_ignored
connect spare_c040_nor2_1 A _017058_
connect spare_c040_nor2_1 B _000306_
connect spare_c040_nor2_1 Y eco13_strobe_write
connect spare_c040_aoi22_1 A1 eco13_zero9_s1
connect spare_c040_aoi22_1 A2 eco13_space_ok
connect spare_c040_aoi22_1 Y eco13_not_writable
connect spare_c040_oai22_1 A1 eco13_strobe_write
connect spare_c040_oai22_1 A2 eco13_strobe_write
connect spare_c040_oai22_1 B1 eco13_not_writable
connect spare_c040_oai22_1 B2 eco13_not_writable
connect spare_c040_oai22_1 Y eco13_not_ignored

# CLEAR BY WRITE ONE
# clear = strobe write & space 0 & address 0x0F4 & cfg_wdata[0]
# The AOI22 is a NAND2.
net eco13_space01
net eco13_space0
net eco13_not_clear_write
net eco13_clear_write
net eco13_not_clear
connect spare_c097_aoi22_1 A1 _000303_
connect spare_c097_aoi22_1 A2 net190
connect spare_c097_aoi22_1 Y eco13_space01
connect spare_c040_nor2_2 A eco13_space01
connect spare_c040_nor2_2 B _027517_
connect spare_c040_nor2_2 Y eco13_space0
connect spare_c081_aoi22_1 A1 eco13_space0
connect spare_c081_aoi22_1 A2 eco13_strobe_write
connect spare_c081_aoi22_1 Y eco13_not_clear_write
connect spare_c081_nor2_2 A eco13_not_clear_write
connect spare_c081_nor2_2 B eco13_not_hit_status
connect spare_c081_nor2_2 Y eco13_clear_write
connect spare_c095_nand2_1 A eco13_clear_write
connect spare_c095_nand2_1 B net26
connect spare_c095_nand2_1 Y eco13_not_clear

# STATUS REGISTER
# next = !rst & (ignored | status & !clear); the flop holds next and drives
# its complement. It takes the clock leaf, scan enable and chain place of
# the nearest register of the shortest chain, just ahead of it.
net eco13_status
net eco13_hold_n
net eco13_set_or_hold
net eco13_status_next
net eco13_status_n
connect spare_c040_inv_1 A eco13_status_n
connect spare_c040_inv_1 Y eco13_status
connect spare_c040_nand2_1 A eco13_status
connect spare_c040_nand2_1 B eco13_not_clear
connect spare_c040_nand2_1 Y eco13_hold_n
connect spare_c040_nand2_2 A eco13_not_ignored
connect spare_c040_nand2_2 B eco13_hold_n
connect spare_c040_nand2_2 Y eco13_set_or_hold
connect spare_c040_ao22_1 A1 _017383_
connect spare_c040_ao22_1 A2 eco13_set_or_hold
connect spare_c040_ao22_1 Y eco13_status_next
connect spare_c097_sdfh_1 D eco13_status_next
connect spare_c097_sdfh_1 CLK clknet_leaf_214_clk
connect spare_c097_sdfh_1 SE net4996
connect spare_c097_sdfh_1 SI _005672_
connect spare_c097_sdfh_1 QN eco13_status_n
move u_shaper.g_refill\[0\].u_class_refill.cfg_rdata\[10\]$_SDFF_PP0_ SI _005672_ eco13_status_n
rename spare_c097_sdfh_1 u_config_regs.status$_SDFFE_PP0P_

# READ DATA BIT 0
# read = pending & !cfg_write & !rst & address 0x0F4 & status, taken into
# the second input of the gate that drives cfg_rdata[0]. The AOI22 is a
# NOR2.
net eco13_idle_write_rst
net eco13_pending_hit
net eco13_not_read_hit
net eco13_read_status
net eco13_not_rdata_term
net eco13_rdata_term
connect spare_c095_nor2_1 A net192
connect spare_c095_nor2_1 B _027320_
connect spare_c095_nor2_1 Y eco13_idle_write_rst
connect spare_c095_nor2_2 A _017384_
connect spare_c095_nor2_2 B eco13_not_hit_status
connect spare_c095_nor2_2 Y eco13_pending_hit
connect spare_c095_nand2_2 A eco13_idle_write_rst
connect spare_c095_nand2_2 B eco13_pending_hit
connect spare_c095_nand2_2 Y eco13_not_read_hit
connect spare_c095_aoi22_1 A1 eco13_not_read_hit
connect spare_c095_aoi22_1 A2 eco13_not_read_hit
connect spare_c095_aoi22_1 B1 eco13_status_n
connect spare_c095_aoi22_1 B2 eco13_status_n
connect spare_c095_aoi22_1 Y eco13_read_status
connect spare_c096_inv_1 A eco_net_163
connect spare_c096_inv_1 Y eco13_not_rdata_term
connect spare_c096_nor2_1 A eco13_not_rdata_term
connect spare_c096_nor2_1 B eco13_read_status
connect spare_c096_nor2_1 Y eco13_rdata_term
move eco_cell_1 B eco_net_163 eco13_rdata_term

# IDENTIFICATION BIT 0
# 0x0EC5_0103: the input that 1.2 moved to a TIELO goes to the TIEHI that
# it left, whose output has been open since.
net eco13_id_one
connect u_config_regs.u_block_id.g_bit\[0\].g_one.u_tie H eco13_id_one
move eco_cell_157 A eco_net_3864 eco13_id_one
