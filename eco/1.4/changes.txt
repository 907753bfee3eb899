# Written by the release 1.4 ECO stage and copied here by make r14-record-eco: pins rewired
# pin                                    old net                                  new net
spare_refine_sdff_0/QN                   -                                        eco_kept_n[0]
spare_refine_sdff_1/QN                   -                                        eco_kept_n[1]
spare_refine_sdff_2/QN                   -                                        eco_kept_n[2]
spare_refine_sdff_3/QN                   -                                        eco_kept_n[3]
spare_refine_sdff_4/QN                   -                                        eco_kept_n[4]
spare_refine_sdff_5/QN                   -                                        eco_kept_n[5]
spare_refine_sdff_6/QN                   -                                        eco_kept_n[6]
spare_refine_sdff_7/QN                   -                                        eco_kept_n[7]
spare_refine_inv_0/A                     spare_refine_tie_3_net                   u_refine._0666_
spare_refine_inv_0/Y                     -                                        eco_trying
spare_refine_mux2_0/A1                   spare_refine_tie_4_net                   u_refine.u_best_gate._01_
spare_refine_mux2_0/A2                   spare_refine_tie_4_net                   eco_trying
spare_refine_mux2_0/B1                   spare_refine_tie_4_net                   net2552
spare_refine_tiehi_0/H                   -                                        eco_refine_high
spare_refine_mux2_0/B2                   spare_refine_tie_4_net                   eco_refine_high
spare_refine_mux2_0/Y                    -                                        eco_kept_enable
spare_refine_gate_0/CLK                  clknet_leaf_208_portbuf_core_clk_out     clknet_7_16__f_portbuf_core_clk_out
spare_refine_gate_0/ENA                  spare_refine_tie_1_net                   eco_kept_enable
spare_refine_gate_0/SE                   spare_refine_tie_1_net                   net726
spare_refine_gate_0/GCLK                 -                                        eco_kept_clock
spare_refine_inv_1/A                     spare_refine_tie_3_net                   eco_kept_n[0]
spare_refine_inv_1/Y                     -                                        eco_kept_carry[1]
spare_refine_nor2_0/A                    spare_refine_tie_2_net                   eco_kept_n[0]
spare_refine_nor2_0/B                    spare_refine_tie_2_net                   eco_kept_n[1]
spare_refine_nor2_0/Y                    -                                        eco_kept_carry[2]
spare_refine_inv_2/A                     spare_refine_tie_3_net                   eco_kept_carry[2]
spare_refine_inv_2/Y                     -                                        eco_kept_carry_n[2]
spare_refine_nor2_1/A                    spare_refine_tie_2_net                   eco_kept_carry_n[2]
spare_refine_nor2_1/B                    spare_refine_tie_2_net                   eco_kept_n[2]
spare_refine_nor2_1/Y                    -                                        eco_kept_carry[3]
spare_refine_inv_3/A                     spare_refine_tie_3_net                   eco_kept_carry[3]
spare_refine_inv_3/Y                     -                                        eco_kept_carry_n[3]
spare_refine_nor2_2/A                    spare_refine_tie_2_net                   eco_kept_carry_n[3]
spare_refine_nor2_2/B                    spare_refine_tie_2_net                   eco_kept_n[3]
spare_refine_nor2_2/Y                    -                                        eco_kept_carry[4]
spare_refine_inv_4/A                     spare_refine_tie_3_net                   eco_kept_carry[4]
spare_refine_inv_4/Y                     -                                        eco_kept_carry_n[4]
spare_refine_nor2_3/A                    spare_refine_tie_2_net                   eco_kept_carry_n[4]
spare_refine_nor2_3/B                    spare_refine_tie_2_net                   eco_kept_n[4]
spare_refine_nor2_3/Y                    -                                        eco_kept_carry[5]
spare_refine_inv_5/A                     spare_refine_tie_3_net                   eco_kept_carry[5]
spare_refine_inv_5/Y                     -                                        eco_kept_carry_n[5]
spare_refine_nor2_4/A                    spare_refine_tie_2_net                   eco_kept_carry_n[5]
spare_refine_nor2_4/B                    spare_refine_tie_2_net                   eco_kept_n[5]
spare_refine_nor2_4/Y                    -                                        eco_kept_carry[6]
spare_refine_inv_6/A                     spare_refine_tie_3_net                   eco_kept_carry[6]
spare_refine_inv_6/Y                     -                                        eco_kept_carry_n[6]
spare_refine_nor2_5/A                    spare_refine_tie_2_net                   eco_kept_carry_n[6]
spare_refine_nor2_5/B                    spare_refine_tie_2_net                   eco_kept_n[6]
spare_refine_nor2_5/Y                    -                                        eco_kept_carry[7]
spare_refine_nor2_6/A                    spare_refine_tie_2_net                   net2552
spare_refine_nor2_6/B                    spare_refine_tie_2_net                   eco_kept_carry[1]
spare_refine_nor2_6/Y                    -                                        eco_kept_next[0]
spare_refine_xor2_0/A                    spare_refine_tie_1_net                   eco_kept_n[1]
spare_refine_xor2_0/B                    spare_refine_tie_1_net                   eco_kept_carry[1]
spare_refine_xor2_0/Y                    -                                        eco_kept_toggle_n[1]
spare_refine_nor2_7/A                    spare_refine_tie_2_net                   net2552
spare_refine_nor2_7/B                    spare_refine_tie_2_net                   eco_kept_toggle_n[1]
spare_refine_nor2_7/Y                    -                                        eco_kept_next[1]
spare_refine_xor2_1/A                    spare_refine_tie_1_net                   eco_kept_n[2]
spare_refine_xor2_1/B                    spare_refine_tie_1_net                   eco_kept_carry[2]
spare_refine_xor2_1/Y                    -                                        eco_kept_toggle_n[2]
spare_refine_nor2_8/A                    spare_refine_tie_2_net                   net2552
spare_refine_nor2_8/B                    spare_refine_tie_2_net                   eco_kept_toggle_n[2]
spare_refine_nor2_8/Y                    -                                        eco_kept_next[2]
spare_refine_xor2_2/A                    spare_refine_tie_1_net                   eco_kept_n[3]
spare_refine_xor2_2/B                    spare_refine_tie_1_net                   eco_kept_carry[3]
spare_refine_xor2_2/Y                    -                                        eco_kept_toggle_n[3]
spare_refine_nor2_9/A                    spare_refine_tie_2_net                   net2552
spare_refine_nor2_9/B                    spare_refine_tie_2_net                   eco_kept_toggle_n[3]
spare_refine_nor2_9/Y                    -                                        eco_kept_next[3]
spare_refine_xor2_3/A                    spare_refine_tie_1_net                   eco_kept_n[4]
spare_refine_xor2_3/B                    spare_refine_tie_1_net                   eco_kept_carry[4]
spare_refine_xor2_3/Y                    -                                        eco_kept_toggle_n[4]
spare_refine_nor2_10/A                   spare_refine_tie_2_net                   net2552
spare_refine_nor2_10/B                   spare_refine_tie_2_net                   eco_kept_toggle_n[4]
spare_refine_nor2_10/Y                   -                                        eco_kept_next[4]
spare_refine_xor2_4/A                    spare_refine_tie_1_net                   eco_kept_n[5]
spare_refine_xor2_4/B                    spare_refine_tie_1_net                   eco_kept_carry[5]
spare_refine_xor2_4/Y                    -                                        eco_kept_toggle_n[5]
spare_refine_nor2_11/A                   spare_refine_tie_3_net                   net2552
spare_refine_nor2_11/B                   spare_refine_tie_3_net                   eco_kept_toggle_n[5]
spare_refine_nor2_11/Y                   -                                        eco_kept_next[5]
spare_refine_xor2_5/A                    spare_refine_tie_1_net                   eco_kept_n[6]
spare_refine_xor2_5/B                    spare_refine_tie_1_net                   eco_kept_carry[6]
spare_refine_xor2_5/Y                    -                                        eco_kept_toggle_n[6]
spare_refine_aoi22_0/A1                  spare_refine_tie_3_net                   net2552
spare_refine_aoi22_0/A2                  spare_refine_tie_3_net                   eco_refine_high
spare_refine_aoi22_0/B1                  spare_refine_tie_3_net                   eco_kept_toggle_n[6]
spare_refine_aoi22_0/B2                  spare_refine_tie_3_net                   eco_refine_high
spare_refine_aoi22_0/Y                   -                                        eco_kept_next[6]
spare_refine_xor2_6/A                    spare_refine_tie_1_net                   eco_kept_n[7]
spare_refine_xor2_6/B                    spare_refine_tie_1_net                   eco_kept_carry[7]
spare_refine_xor2_6/Y                    -                                        eco_kept_toggle_n[7]
spare_refine_aoi22_1/A1                  spare_refine_tie_3_net                   net2552
spare_refine_aoi22_1/A2                  spare_refine_tie_3_net                   eco_refine_high
spare_refine_aoi22_1/B1                  spare_refine_tie_3_net                   eco_kept_toggle_n[7]
spare_refine_aoi22_1/B2                  spare_refine_tie_3_net                   eco_refine_high
spare_refine_aoi22_1/Y                   -                                        eco_kept_next[7]
spare_refine_sdff_0/CLK                  clknet_leaf_208_portbuf_core_clk_out     eco_kept_clock
spare_refine_sdff_0/D                    spare_refine_tie_0_net                   eco_kept_next[0]
spare_refine_sdff_0/SE                   spare_refine_tie_0_net                   net7175
spare_refine_sdff_1/CLK                  clknet_leaf_209_portbuf_core_clk_out     eco_kept_clock
spare_refine_sdff_1/D                    spare_refine_tie_0_net                   eco_kept_next[1]
spare_refine_sdff_1/SE                   spare_refine_tie_0_net                   net7175
spare_refine_sdff_2/CLK                  clknet_leaf_208_portbuf_core_clk_out     eco_kept_clock
spare_refine_sdff_2/D                    spare_refine_tie_0_net                   eco_kept_next[2]
spare_refine_sdff_2/SE                   spare_refine_tie_0_net                   net7175
spare_refine_sdff_3/CLK                  clknet_leaf_208_portbuf_core_clk_out     eco_kept_clock
spare_refine_sdff_3/D                    spare_refine_tie_0_net                   eco_kept_next[3]
spare_refine_sdff_3/SE                   spare_refine_tie_0_net                   net7175
spare_refine_sdff_4/CLK                  clknet_leaf_208_portbuf_core_clk_out     eco_kept_clock
spare_refine_sdff_4/D                    spare_refine_tie_0_net                   eco_kept_next[4]
spare_refine_sdff_4/SE                   spare_refine_tie_0_net                   net7175
spare_refine_sdff_5/CLK                  clknet_leaf_209_portbuf_core_clk_out     eco_kept_clock
spare_refine_sdff_5/D                    spare_refine_tie_0_net                   eco_kept_next[5]
spare_refine_sdff_5/SE                   spare_refine_tie_0_net                   net7175
spare_refine_sdff_6/CLK                  clknet_leaf_208_portbuf_core_clk_out     eco_kept_clock
spare_refine_sdff_6/D                    spare_refine_tie_0_net                   eco_kept_next[6]
spare_refine_sdff_6/SE                   spare_refine_tie_0_net                   net7175
spare_refine_sdff_7/CLK                  clknet_leaf_209_portbuf_core_clk_out     eco_kept_clock
spare_refine_sdff_7/D                    spare_refine_tie_0_net                   eco_kept_next[7]
spare_refine_sdff_7/SE                   spare_refine_tie_0_net                   net7175
spare_refine_sdff_0/SI                   spare_refine_tie_0_net                   _1271_
spare_refine_sdff_1/SI                   spare_refine_tie_0_net                   eco_kept_n[0]
spare_refine_sdff_2/SI                   spare_refine_tie_0_net                   eco_kept_n[1]
spare_refine_sdff_3/SI                   spare_refine_tie_0_net                   eco_kept_n[2]
spare_refine_sdff_4/SI                   spare_refine_tie_0_net                   eco_kept_n[3]
spare_refine_sdff_5/SI                   spare_refine_tie_0_net                   eco_kept_n[4]
spare_refine_sdff_6/SI                   spare_refine_tie_0_net                   eco_kept_n[5]
spare_refine_sdff_7/SI                   spare_refine_tie_0_net                   eco_kept_n[6]
u_refine.start_model\[84\]$_DFF_P_/SI    _1271_                                   eco_kept_n[7]
spare_regs_nand2_0/A                     spare_regs_tie_1_net                     portbuf_axi_araddr_2_out
spare_regs_nand2_0/B                     spare_regs_tie_1_net                     portbuf_axi_araddr_3_out
spare_regs_nand2_0/Y                     -                                        eco_kept_word_a
spare_regs_nor2_0/A                      spare_regs_tie_2_net                     portbuf_axi_araddr_4_out
spare_regs_nor2_0/B                      spare_regs_tie_2_net                     portbuf_axi_araddr_6_out
spare_regs_nor2_0/Y                      -                                        eco_kept_word_b
spare_regs_nor2_1/A                      spare_regs_tie_2_net                     portbuf_axi_araddr_7_out
spare_regs_nor2_1/B                      spare_regs_tie_2_net                     portbuf_axi_araddr_8_out
spare_regs_nor2_1/Y                      -                                        eco_kept_word_c
spare_regs_nor2_2/A                      spare_regs_tie_2_net                     portbuf_axi_araddr_9_out
spare_regs_nor2_2/B                      spare_regs_tie_2_net                     portbuf_axi_araddr_10_out
spare_regs_nor2_2/Y                      -                                        eco_kept_word_d
spare_regs_nor2_3/A                      spare_regs_tie_2_net                     portbuf_axi_araddr_11_out
spare_regs_nor2_3/B                      spare_regs_tie_2_net                     eco_kept_word_a
spare_regs_nor2_3/Y                      -                                        eco_kept_word_e
spare_regs_nand2_1/A                     spare_regs_tie_1_net                     portbuf_axi_araddr_5_out
spare_regs_nand2_1/B                     spare_regs_tie_1_net                     eco_kept_word_b
spare_regs_nand2_1/Y                     -                                        eco_kept_word_f
spare_regs_nand2_2/A                     spare_regs_tie_1_net                     eco_kept_word_c
spare_regs_nand2_2/B                     spare_regs_tie_1_net                     eco_kept_word_d
spare_regs_nand2_2/Y                     -                                        eco_kept_word_g
spare_regs_nor2_4/A                      spare_regs_tie_2_net                     eco_kept_word_f
spare_regs_nor2_4/B                      spare_regs_tie_2_net                     eco_kept_word_g
spare_regs_nor2_4/Y                      -                                        eco_kept_word_h
spare_regs_nand2_3/A                     spare_regs_tie_2_net                     eco_kept_word_h
spare_regs_nand2_3/B                     spare_regs_tie_2_net                     eco_kept_word_e
spare_regs_nand2_3/Y                     -                                        eco_kept_selected_n
spare_refine_buf2_1/A                    spare_refine_tie_3_net                   eco_kept_n[0]
spare_refine_buf2_1/Y                    -                                        eco_kept_n_far[0]
spare_regs_nor2_5/A                      spare_regs_tie_2_net                     eco_kept_n_far[0]
spare_regs_nor2_5/B                      spare_regs_tie_2_net                     eco_kept_selected_n
spare_regs_nor2_5/Y                      -                                        eco_kept_read[0]
spare_regs_xor2_0/A                      spare_regs_tie_1_net                     u_axi._037_
spare_regs_xor2_0/B                      spare_regs_tie_1_net                     eco_kept_read[0]
spare_regs_xor2_0/Y                      -                                        eco_read_data[0]
u_axi._267_/B2                           u_axi._037_                              eco_read_data[0]
spare_refine_buf4_1/A                    spare_refine_tie_3_net                   eco_kept_n[1]
spare_refine_buf4_1/Y                    -                                        eco_kept_n_far[1]
spare_regs_nor2_6/A                      spare_regs_tie_2_net                     eco_kept_n_far[1]
spare_regs_nor2_6/B                      spare_regs_tie_2_net                     eco_kept_selected_n
spare_regs_nor2_6/Y                      -                                        eco_kept_read[1]
spare_regs_xor2_1/A                      spare_regs_tie_1_net                     u_axi._045_
spare_regs_xor2_1/B                      spare_regs_tie_1_net                     eco_kept_read[1]
spare_regs_xor2_1/Y                      -                                        eco_read_data[1]
u_axi._275_/A2                           u_axi._045_                              eco_read_data[1]
u_axi._275_/A3                           u_axi._045_                              eco_read_data[1]
spare_refine_buf2_0/A                    spare_refine_tie_3_net                   eco_kept_n[2]
spare_refine_buf2_0/Y                    -                                        eco_kept_n_far[2]
spare_regs_nor2_7/A                      spare_regs_tie_2_net                     eco_kept_n_far[2]
spare_regs_nor2_7/B                      spare_regs_tie_2_net                     eco_kept_selected_n
spare_regs_nor2_7/Y                      -                                        eco_kept_read[2]
spare_regs_xor2_2/A                      spare_regs_tie_1_net                     u_axi._051_
spare_regs_xor2_2/B                      spare_regs_tie_1_net                     eco_kept_read[2]
spare_regs_xor2_2/Y                      -                                        eco_read_data[2]
u_axi._281_/B2                           u_axi._051_                              eco_read_data[2]
spare_refine_buf4_0/A                    spare_refine_tie_3_net                   eco_kept_n[3]
spare_refine_buf4_0/Y                    -                                        eco_kept_n_far[3]
spare_regs_nor2_8/A                      spare_regs_tie_2_net                     eco_kept_n_far[3]
spare_regs_nor2_8/B                      spare_regs_tie_2_net                     eco_kept_selected_n
spare_regs_nor2_8/Y                      -                                        eco_kept_read[3]
spare_regs_xor2_3/A                      spare_regs_tie_1_net                     u_axi._057_
spare_regs_xor2_3/B                      spare_regs_tie_1_net                     eco_kept_read[3]
spare_regs_xor2_3/Y                      -                                        eco_read_data[3]
u_axi._287_/A2                           u_axi._057_                              eco_read_data[3]
u_axi._287_/A3                           u_axi._057_                              eco_read_data[3]
spare_d14_buf2_0/A                       spare_d14_tie_0_net                      eco_kept_n[4]
spare_d14_buf2_0/Y                       -                                        eco_kept_n_far[4]
spare_regs_nor2_9/A                      spare_regs_tie_2_net                     eco_kept_n_far[4]
spare_regs_nor2_9/B                      spare_regs_tie_2_net                     eco_kept_selected_n
spare_regs_nor2_9/Y                      -                                        eco_kept_read[4]
spare_regs_xor2_4/A                      spare_regs_tie_1_net                     u_axi._063_
spare_regs_xor2_4/B                      spare_regs_tie_1_net                     eco_kept_read[4]
spare_regs_xor2_4/Y                      -                                        eco_read_data[4]
u_axi._293_/B2                           u_axi._063_                              eco_read_data[4]
spare_d08_buf4_0/A                       spare_d08_tie_0_net                      eco_kept_n[5]
spare_d08_buf4_0/Y                       -                                        eco_kept_n_far[5]
spare_regs_nor2_10/A                     spare_regs_tie_2_net                     eco_kept_n_far[5]
spare_regs_nor2_10/B                     spare_regs_tie_2_net                     eco_kept_selected_n
spare_regs_nor2_10/Y                     -                                        eco_kept_read[5]
spare_regs_xor2_5/A                      spare_regs_tie_1_net                     u_axi._069_
spare_regs_xor2_5/B                      spare_regs_tie_1_net                     eco_kept_read[5]
spare_regs_xor2_5/Y                      -                                        eco_read_data[5]
u_axi._299_/B2                           u_axi._069_                              eco_read_data[5]
spare_d04_buf2_0/A                       spare_d04_tie_0_net                      eco_kept_n[6]
spare_d04_buf2_0/Y                       -                                        eco_kept_n_far[6]
spare_regs_nor2_11/A                     spare_regs_tie_3_net                     eco_kept_n_far[6]
spare_regs_nor2_11/B                     spare_regs_tie_3_net                     eco_kept_selected_n
spare_regs_nor2_11/Y                     -                                        eco_kept_read[6]
spare_regs_xor2_6/A                      spare_regs_tie_1_net                     u_axi._074_
spare_regs_xor2_6/B                      spare_regs_tie_1_net                     eco_kept_read[6]
spare_regs_xor2_6/Y                      -                                        eco_read_data[6]
u_axi._304_/B2                           u_axi._074_                              eco_read_data[6]
spare_d10_buf2_0/A                       spare_d10_tie_0_net                      eco_kept_n[7]
spare_d10_buf2_0/Y                       -                                        eco_kept_n_far[7]
spare_regs_aoi22_0/A1                    spare_regs_tie_3_net                     eco_kept_n_far[7]
spare_regs_tiehi_0/H                     -                                        eco_regs_high
spare_regs_aoi22_0/A2                    spare_regs_tie_3_net                     eco_regs_high
spare_regs_aoi22_0/B1                    spare_regs_tie_3_net                     eco_kept_selected_n
spare_regs_aoi22_0/B2                    spare_regs_tie_3_net                     eco_regs_high
spare_regs_aoi22_0/Y                     -                                        eco_kept_read[7]
spare_regs_xor2_7/A                      spare_regs_tie_1_net                     u_axi._080_
spare_regs_xor2_7/B                      spare_regs_tie_1_net                     eco_kept_read[7]
spare_regs_xor2_7/Y                      -                                        eco_read_data[7]
u_axi._310_/A2                           u_axi._080_                              eco_read_data[7]
u_axi._310_/A3                           u_axi._080_                              eco_read_data[7]
u_axi._265_/A1                           _4280_                                   u_regs.u_revision._02_
