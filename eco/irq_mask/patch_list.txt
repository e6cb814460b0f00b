# Interrupt mask of release 1.3 on release 1.2's routed top, in spare cells alone. Each stream s takes a flop that
# holds configuration bit 5 from the apply strobe to the configuration event (u_status.config_value[s][5], which
# 1.2 does not keep) and a flop for the mask itself (u_status.irq_mask[s]), and the irq register's data input is
# rebuilt from the eight interrupt flops and the four masks. Spare flops have QN alone and hold the true value, as
# the design's other registers do, so every cone below takes QN and absorbs the inversion.
#
# The status registers stand at y 117 to 152 um in the spine, beside spare groups 7 to 9, so the flops come from
# groups 6 to 9 and the gates from groups 5 to 10 (y 87.7 to 167.7 um), next to their taps. The groups at the north
# end lie 230 um from this logic.
#
# Taps, each named by its driving pin, were found by random simulation of the 1.2 netlist against the patched RTL
# synthesized (scripts/eco_derive.py cut):
#   A     the stream's apply strobe, the enable of its configuration clock gate
#   E NE  the stream's egress queue empty, and its complement, which select the link stage's bypass
#   DS    bit 5 of the link stage's data, true polarity
#   P1 P2 the two halves of the queue's read multiplexer for bit 5, each low where a selected entry holds a one
#   NK1   config_event | rst, and NK2 ~config_event | rst, which the enables of 1.2 already use
#   RST   the north reset
# Byte 5 of the head item is head5 = E ? DS : ~(P1 & P2). In 1.2 that bit exists only merged with the packer's
# offset, so it is rebuilt from P1, P2, E and DS.

# stream 0: bit 5 hold and mask flops in group 8 beside the stream's status registers
take spare_8_flop0 u_status.config_value[0][5]
take spare_8_flop1 u_status.irq_mask[0]
take spare_5_aoi21
take spare_6_aoi21
take spare_8_inv0
take spare_8_aoi22
take spare_8_oai22
take spare_8_nand2
take spare_8_oai21
# ~((P1 & P2) | E), then ~head5 = ~((E & DS) | that)
net irq_mask_s0_fifo_n spare_5_aoi21/Y spare_6_aoi21/B
tap _27549_/Y spare_5_aoi21/A1
tap _27551_/Y spare_5_aoi21/A2
tap remap8726/Y spare_5_aoi21/B spare_6_aoi21/A1
tap _24819_/Y spare_6_aoi21/A2
net irq_mask_s0_byte5_n spare_6_aoi21/Y spare_8_aoi22/A2
# held bit: apply ? head5 : held. A spare flop's QN already drives the next flop of its scan chain, so
# its net is tapped
tap _22854_/Y spare_8_inv0/A spare_8_aoi22/A1
net irq_mask_s0_apply_n spare_8_inv0/Y spare_8_aoi22/B1
net irq_mask_s0_byte5_next spare_8_aoi22/Y spare_8_flop0/D
tap spare_8_flop0/QN spare_8_aoi22/B2 spare_8_oai22/A2
# mask: reset 0, else config_event ? held bit : mask
tap _24261_/Y spare_8_oai22/A1
tap _24260_/Y spare_8_oai22/B1
net irq_mask_s0_mask_next spare_8_oai22/Y spare_8_flop1/D
tap spare_8_flop1/QN spare_8_oai22/B2 spare_8_oai21/B
# pending and not masked, low active: ~((done | error) & ~mask); the OAI21's A2 stays on its low tie
tap u_status.done_interrupt\[0\]$_SDFF_PP0_/QN spare_8_nand2/A
tap u_status.error_interrupt\[0\]$_SDFF_PP0_/QN spare_8_nand2/B
net irq_mask_s0_pending spare_8_nand2/Y spare_8_oai21/A1
net irq_mask_s0_raise_n spare_8_oai21/Y spare_10_nand2/A

# stream 1: flops in group 9
take spare_9_flop0 u_status.config_value[1][5]
take spare_9_flop1 u_status.irq_mask[1]
take spare_8_aoi21
take spare_9_aoi21
take spare_9_inv0
take spare_9_aoi22
take spare_9_oai22
take spare_9_nand2
take spare_9_oai21
net irq_mask_s1_fifo_n spare_8_aoi21/Y spare_9_aoi21/B
tap _28665_/Y spare_8_aoi21/A1
tap _28667_/Y spare_8_aoi21/A2
tap _22802_/Y spare_8_aoi21/B spare_9_aoi21/A1
tap _24686_/Y spare_9_aoi21/A2
net irq_mask_s1_byte5_n spare_9_aoi21/Y spare_9_aoi22/A2
tap _22830_/Y spare_9_inv0/A spare_9_aoi22/A1
net irq_mask_s1_apply_n spare_9_inv0/Y spare_9_aoi22/B1
net irq_mask_s1_byte5_next spare_9_aoi22/Y spare_9_flop0/D
tap spare_9_flop0/QN spare_9_aoi22/B2 spare_9_oai22/A2
tap _24264_/Y spare_9_oai22/A1
tap _24263_/Y spare_9_oai22/B1
net irq_mask_s1_mask_next spare_9_oai22/Y spare_9_flop1/D
tap spare_9_flop1/QN spare_9_oai22/B2 spare_9_oai21/B
tap u_status.done_interrupt\[1\]$_SDFF_PP0_/QN spare_9_nand2/A
tap u_status.error_interrupt\[1\]$_SDFF_PP0_/QN spare_9_nand2/B
net irq_mask_s1_pending spare_9_nand2/Y spare_9_oai21/A1
net irq_mask_s1_raise_n spare_9_oai21/Y spare_10_nand2/B

# stream 2: flops in group 6; its head bit is built in group 5, beside the queue's read multiplexer, as
# E ? DS : ~(P1 & P2) in a NAND2 and an OAI22, since groups 5 and 6 have one AOI21 each
take spare_6_flop0 u_status.config_value[2][5]
take spare_6_flop1 u_status.irq_mask[2]
take spare_5_nand2
take spare_5_oai22
take spare_6_inv0
take spare_6_aoi22
take spare_6_oai22
take spare_6_nand2
take spare_6_oai21
tap _29792_/Y spare_5_nand2/A
tap _29794_/Y spare_5_nand2/B
net irq_mask_s2_fifo spare_5_nand2/Y spare_5_oai22/B2
tap rebuffer5398/Y spare_5_oai22/A1
tap _24554_/Y spare_5_oai22/A2
tap rebuffer2226/Y spare_5_oai22/B1
net irq_mask_s2_byte5_n spare_5_oai22/Y spare_6_aoi22/A2
tap _22799_/Y spare_6_inv0/A spare_6_aoi22/A1
net irq_mask_s2_apply_n spare_6_inv0/Y spare_6_aoi22/B1
net irq_mask_s2_byte5_next spare_6_aoi22/Y spare_6_flop0/D
tap spare_6_flop0/QN spare_6_aoi22/B2 spare_6_oai22/A2
tap _24267_/Y spare_6_oai22/A1
tap _24266_/Y spare_6_oai22/B1
net irq_mask_s2_mask_next spare_6_oai22/Y spare_6_flop1/D
tap spare_6_flop1/QN spare_6_oai22/B2 spare_6_oai21/B
tap u_status.done_interrupt\[2\]$_SDFF_PP0_/QN spare_6_nand2/A
tap u_status.error_interrupt\[2\]$_SDFF_PP0_/QN spare_6_nand2/B
net irq_mask_s2_pending spare_6_nand2/Y spare_6_oai21/A1
net irq_mask_s2_raise_n spare_6_oai21/Y spare_10_oai21/A1

# stream 3: flops in group 7
take spare_7_flop0 u_status.config_value[3][5]
take spare_7_flop1 u_status.irq_mask[3]
take spare_7_aoi21
take spare_10_aoi21
take spare_7_inv0
take spare_7_aoi22
take spare_7_oai22
take spare_7_nand2
take spare_7_oai21
net irq_mask_s3_fifo_n spare_7_aoi21/Y spare_10_aoi21/B
tap _30919_/Y spare_7_aoi21/A1
tap _30921_/Y spare_7_aoi21/A2
tap rebuffer2170/Y spare_7_aoi21/B spare_10_aoi21/A1
tap _24421_/Y spare_10_aoi21/A2
net irq_mask_s3_byte5_n spare_10_aoi21/Y spare_7_aoi22/A2
tap _22747_/Y spare_7_inv0/A spare_7_aoi22/A1
net irq_mask_s3_apply_n spare_7_inv0/Y spare_7_aoi22/B1
net irq_mask_s3_byte5_next spare_7_aoi22/Y spare_7_flop0/D
tap spare_7_flop0/QN spare_7_aoi22/B2 spare_7_oai22/A2
tap _24269_/Y spare_7_oai22/A1
tap _24270_/Y spare_7_oai22/B1
net irq_mask_s3_mask_next spare_7_oai22/Y spare_7_flop1/D
tap spare_7_flop1/QN spare_7_oai22/B2 spare_7_oai21/B
tap u_status.done_interrupt\[3\]$_SDFF_PP0_/QN spare_7_nand2/A
tap u_status.error_interrupt\[3\]$_SDFF_PP0_/QN spare_7_nand2/B
net irq_mask_s3_pending spare_7_nand2/Y spare_7_oai21/A1
net irq_mask_s3_raise_n spare_7_oai21/Y spare_10_oai21/B

# irq: ~rst & (raise0 | raise1 | raise2 | raise3) into the irq register, whose 1.2 cone is left without a load;
# the OAI21 serves as a NAND2 with A2 on its low tie
take spare_10_nand2
take spare_10_oai21
take spare_10_nor2
take spare_9_nor2
net irq_mask_raise_01 spare_10_nand2/Y spare_10_nor2/A
net irq_mask_raise_23 spare_10_oai21/Y spare_10_nor2/B
net irq_mask_quiet spare_10_nor2/Y spare_9_nor2/B
tap rebuffer126/Y spare_9_nor2/A
net irq_mask_irq_next spare_9_nor2/Y u_status.irq$_SDFF_PP0_/D
