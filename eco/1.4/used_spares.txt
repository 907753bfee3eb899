# Written by the release 1.4 ECO stage and copied here by make r14-record-eco: spare cells used
spare_d04_buf2_0
spare_d08_buf4_0
spare_d10_buf2_0
spare_d14_buf2_0
spare_refine_aoi22_0
spare_refine_aoi22_1
spare_refine_buf2_0
spare_refine_buf2_1
spare_refine_buf4_0
spare_refine_buf4_1
spare_refine_gate_0
spare_refine_inv_0
spare_refine_inv_1
spare_refine_inv_2
spare_refine_inv_3
spare_refine_inv_4
spare_refine_inv_5
spare_refine_inv_6
spare_refine_mux2_0
spare_refine_nor2_0
spare_refine_nor2_1
spare_refine_nor2_10
spare_refine_nor2_11
spare_refine_nor2_2
spare_refine_nor2_3
spare_refine_nor2_4
spare_refine_nor2_5
spare_refine_nor2_6
spare_refine_nor2_7
spare_refine_nor2_8
spare_refine_nor2_9
spare_refine_sdff_0
spare_refine_sdff_1
spare_refine_sdff_2
spare_refine_sdff_3
spare_refine_sdff_4
spare_refine_sdff_5
spare_refine_sdff_6
spare_refine_sdff_7
spare_refine_tiehi_0
spare_refine_xor2_0
spare_refine_xor2_1
spare_refine_xor2_2
spare_refine_xor2_3
spare_refine_xor2_4
spare_refine_xor2_5
spare_refine_xor2_6
spare_regs_aoi22_0
spare_regs_nand2_0
spare_regs_nand2_1
spare_regs_nand2_2
spare_regs_nand2_3
spare_regs_nor2_0
spare_regs_nor2_1
spare_regs_nor2_10
spare_regs_nor2_11
spare_regs_nor2_2
spare_regs_nor2_3
spare_regs_nor2_4
spare_regs_nor2_5
spare_regs_nor2_6
spare_regs_nor2_7
spare_regs_nor2_8
spare_regs_nor2_9
spare_regs_tiehi_0
spare_regs_xor2_0
spare_regs_xor2_1
spare_regs_xor2_2
spare_regs_xor2_3
spare_regs_xor2_4
spare_regs_xor2_5
spare_regs_xor2_6
spare_regs_xor2_7
