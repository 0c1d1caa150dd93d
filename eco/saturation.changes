# Change list of eco/saturation.tcl, written by flow/metal_eco.tcl
retired _29711_ sg13g2_nand2_1 A=spare_40_low3 B=spare_40_low3 Y=(open)
retired _29752_ sg13g2_nand2_1 A=spare_40_low3 B=spare_40_low3 Y=(open)
rewired _33504_ sg13g2_a22oi_1 A1=u_control.param_capture\[4\] A2=net7407 B1=eco_status_group_select B2=eco_status_bit_4 Y=_03703_
rewired u_accumulator.composite_q\[8\]$_DFF_PN0_ sg13g2_sdfrbpq_1 CLK=clknet_3_0__leaf_u_accumulator.output_clk D=_00438_ Q=net5308 RESET_B=net7635 SCD=u_control.output_saturated_flag SCE=net8951
used spare_13_mux2 sg13g2_mux2_1 A0=_03702_ A1=eco_saturation_flag_3 S=_04102_ X=eco_status_bit_4
used spare_13_nor2 sg13g2_nor2_1 A=_04080_ B=_04315_ Y=eco_status_group_select
used spare_13_oai21 sg13g2_o21ai_1 A1=_04057_ A2=_04024_ B1=eco_saturation_flag_3 Y=eco_saturation_keep_low
used spare_16_buf sg13g2_buf_8 A=eco_saturation_keep_low X=eco_saturation_keep_1
used spare_19_buf sg13g2_buf_8 A=eco_saturation_flag_2 X=eco_saturation_flag_3
used spare_23_buf sg13g2_buf_8 A=eco_saturation_keep_1 X=eco_saturation_keep_2
used spare_25_buf sg13g2_buf_8 A=eco_saturation_flag_1 X=eco_saturation_flag_2
used spare_28_buf sg13g2_buf_8 A=u_accumulator.frame_last X=eco_frame_last_1
used spare_30_buf sg13g2_buf_8 A=u_control.output_saturated_flag X=eco_saturation_flag_1
used spare_33_aoi21 sg13g2_a21oi_1 A1=u_accumulator.frame_q\[2\] A2=u_accumulator.frame_q\[2\] B1=u_accumulator.frame_q\[3\] Y=eco_q_zero_1
used spare_33_buf sg13g2_buf_8 A=eco_saturation_keep_2 X=eco_saturation_keep_3
used spare_33_mux2 sg13g2_mux2_1 A0=eco_saturation_functional A1=net5296 S=net8952 X=eco_saturation_next
used spare_33_nor2 sg13g2_nor2_1 A=u_accumulator.frame_q\[4\] B=u_accumulator.frame_q\[5\] Y=eco_q_zero_2
used spare_35_aoi21 sg13g2_a21oi_1 A1=net5379 A2=u_accumulator.frame_q\[0\] B1=eco_q_negative_term Y=_00423_
used spare_35_buf sg13g2_buf_8 A=eco_frame_last_1 X=eco_frame_last_2
used spare_35_flop sg13g2_dfrbpq_1 CLK=clock_slew_net9640 D=eco_saturation_next Q=u_control.output_saturated_flag RESET_B=net7637
used spare_35_mux2 sg13g2_mux2_1 A0=u_accumulator.frame_q\[14\] A1=eco_q_low_nonzero S=eco_q_low_nonzero X=eco_q_nonzero
used spare_35_nand2 sg13g2_nand2_1 A=eco_q_zero_2 B=eco_q_zero_3 Y=eco_q_nonzero_1
used spare_35_nor2 sg13g2_nor2_1 A=eco_q_nonzero_0 B=eco_q_nonzero_1 Y=eco_q_low_zero
used spare_35_oai21 sg13g2_o21ai_1 A1=eco_q_zero_4 A2=spare_35_low1 B1=eco_q_zero_5 Y=eco_q_nonzero_2
used spare_37_aoi21 sg13g2_a21oi_1 A1=u_accumulator.frame_i\[4\] A2=u_accumulator.frame_i\[4\] B1=u_accumulator.frame_i\[5\] Y=eco_i_zero_2
used spare_37_diode1 sg13g2_antennanp A=u_accumulator.frame_i\[3\]
used spare_37_mux2 sg13g2_mux2_1 A0=eco_q_zero_6 A1=spare_37_low2 S=eco_q_nonzero_2 X=eco_q_middle_zero
used spare_37_nand2 sg13g2_nand2_1 A=eco_saturation_set_low B=eco_saturation_keep_3 Y=eco_saturation_functional
used spare_37_nor2 sg13g2_nor2_1 A=u_accumulator.frame_i\[2\] B=u_accumulator.frame_i\[3\] Y=eco_i_zero_1
used spare_38_nor2 sg13g2_nor2_1 A=u_accumulator.frame_q\[6\] B=u_accumulator.frame_q\[7\] Y=eco_q_zero_3
used spare_40_aoi21 sg13g2_a21oi_1 A1=net5383 A2=u_accumulator.frame_i\[0\] B1=eco_i_negative_term Y=_00397_
used spare_40_mux2 sg13g2_mux2_1 A0=u_accumulator.frame_i\[14\] A1=eco_i_low_nonzero S=eco_i_low_nonzero X=eco_i_nonzero
used spare_40_nand2 sg13g2_nand2_1 A=eco_q_low_zero B=eco_q_middle_zero Y=eco_q_low_nonzero
used spare_40_nor2 sg13g2_nor2_1 A=eco_i_nonzero_0 B=eco_i_nonzero_1 Y=eco_i_low_zero
used spare_40_oai21 sg13g2_o21ai_1 A1=eco_i_low_zero A2=spare_40_low1 B1=eco_i_middle_zero Y=eco_i_low_nonzero
used spare_41_aoi21 sg13g2_a21oi_1 A1=u_accumulator.frame_i\[6\] A2=u_accumulator.frame_i\[6\] B1=u_accumulator.frame_i\[7\] Y=eco_i_zero_3
used spare_41_nor2 sg13g2_nor2_1 A=u_accumulator.frame_i\[8\] B=u_accumulator.frame_i\[9\] Y=eco_i_zero_4
used spare_42_nor2 sg13g2_nor2_1 A=u_accumulator.frame_q\[0\] B=u_accumulator.frame_q\[1\] Y=eco_q_zero_0
used spare_44_aoi21 sg13g2_a21oi_1 A1=_00372_ A2=eco_i_nonzero B1=_00380_ Y=eco_i_negative_term
used spare_44_diode0 sg13g2_antennanp A=eco_i_zero_1
used spare_44_mux2 sg13g2_mux2_1 A0=eco_q_negative_term A1=eco_i_negative_term S=eco_i_negative_term X=eco_either_negative
used spare_44_nand2 sg13g2_nand2_1 A=eco_i_zero_4 B=eco_i_zero_5 Y=eco_i_nonzero_2
used spare_44_nor2 sg13g2_nor2_1 A=u_accumulator.frame_i\[10\] B=u_accumulator.frame_i\[11\] Y=eco_i_zero_5
used spare_44_oai21 sg13g2_o21ai_1 A1=eco_i_zero_0 A2=spare_44_low1 B1=eco_i_zero_1 Y=eco_i_nonzero_0
used spare_45_aoi21 sg13g2_a21oi_1 A1=u_accumulator.frame_q\[10\] A2=u_accumulator.frame_q\[10\] B1=u_accumulator.frame_q\[11\] Y=eco_q_zero_5
used spare_45_nor2 sg13g2_nor2_1 A=u_accumulator.frame_q\[12\] B=u_accumulator.frame_q\[13\] Y=eco_q_zero_6
used spare_47_aoi21 sg13g2_a21oi_1 A1=_00402_ A2=eco_q_nonzero B1=eco_q_sign_low Y=eco_q_negative_term
used spare_47_diode0 sg13g2_antennanp A=eco_i_zero_2
used spare_47_mux2 sg13g2_mux2_1 A0=eco_i_zero_6 A1=spare_47_low2 S=eco_i_nonzero_2 X=eco_i_middle_zero
used spare_47_nand2 sg13g2_nand2_1 A=eco_i_zero_2 B=eco_i_zero_3 Y=eco_i_nonzero_1
used spare_47_nor2 sg13g2_nor2_1 A=u_accumulator.frame_i\[12\] B=u_accumulator.frame_i\[13\] Y=eco_i_zero_6
used spare_47_oai21 sg13g2_o21ai_1 A1=eco_q_zero_0 A2=spare_47_low1 B1=eco_q_zero_1 Y=eco_q_nonzero_0
used spare_47_xnor2 sg13g2_xnor2_1 A=u_accumulator.frame_q\[19\] B=spare_47_low1 Y=eco_q_sign_low
used spare_49_aoi21 sg13g2_a21oi_1 A1=u_accumulator.frame_q\[8\] A2=u_accumulator.frame_q\[8\] B1=u_accumulator.frame_q\[9\] Y=eco_q_zero_4
used spare_49_nand2 sg13g2_nand2_1 A=_00381_ B=_00407_ Y=eco_either_positive
used spare_49_nor2 sg13g2_nor2_1 A=u_accumulator.frame_i\[0\] B=u_accumulator.frame_i\[1\] Y=eco_i_zero_0
used spare_49_oai21 sg13g2_o21ai_1 A1=eco_either_negative A2=eco_either_positive B1=eco_frame_last_2 Y=eco_saturation_set_low
