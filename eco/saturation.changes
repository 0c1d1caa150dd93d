# Change list of eco/saturation.tcl, written by flow/metal_eco.tcl
retired _29711_ sg13g2_nand2_1 A=spare_40_low3 B=spare_40_low3 Y=(open)
retired _29752_ sg13g2_nand2_1 A=spare_40_low3 B=spare_40_low3 Y=(open)
rewired _29712_ sg13g2_nand2_1 A=_00397__strong B=net5381 Y=_00440_
rewired _33504_ sg13g2_a22oi_1 A1=u_control.param_capture\[4\] A2=net7407 B1=eco_status_group_select B2=eco_status_bit_4 Y=_03703_
rewired u_accumulator.accumulator_q\[4\]$_DFF_P_ sg13g2_sdfrbpq_1 CLK=clknet_3_0__leaf_u_accumulator.accumulator_clk D=u_accumulator.frame_q\[4\] Q=u_accumulator.accumulator_q\[4\] RESET_B=net1149 SCD=u_control.output_saturated_flag SCE=net8957
used spare_13_buf sg13g2_buf_8 A=eco_saturation_keep X=eco_saturation_keep_1
used spare_13_inv sg13g2_inv_1 A=eco_saturation_keep_low Y=eco_saturation_keep
used spare_13_mux2 sg13g2_mux2_1 A0=_03702_ A1=eco_saturation_flag_5 S=_04102_ X=eco_status_bit_4
used spare_13_nor2 sg13g2_nor2_1 A=_04080_ B=_04315_ Y=eco_status_group_select
used spare_13_oai21 sg13g2_o21ai_1 A1=_04057_ A2=_04024_ B1=eco_saturation_flag_5 Y=eco_saturation_keep_low
used spare_16_buf sg13g2_buf_8 A=eco_saturation_keep_1 X=eco_saturation_keep_2
used spare_19_buf sg13g2_buf_8 A=eco_saturation_flag_4 X=eco_saturation_flag_5
used spare_21_buf sg13g2_buf_8 A=u_accumulator.frame_last X=eco_frame_last_1
used spare_23_buf sg13g2_buf_8 A=eco_saturation_flag_3 X=eco_saturation_flag_4
used spare_25_buf sg13g2_buf_8 A=eco_saturation_keep_2 X=eco_saturation_keep_3
used spare_26_buf sg13g2_buf_8 A=eco_frame_last_1 X=eco_frame_last_2
used spare_28_buf sg13g2_buf_8 A=eco_saturation_flag_2 X=eco_saturation_flag_3
used spare_30_buf sg13g2_buf_8 A=eco_saturation_flag_1 X=eco_saturation_flag_2
used spare_31_buf sg13g2_buf_8 A=eco_saturation_keep_3 X=eco_saturation_keep_4
used spare_32_buf sg13g2_buf_8 A=eco_frame_last_2 X=eco_frame_last_3
used spare_33_buf sg13g2_buf_8 A=u_control.output_saturated_flag X=eco_saturation_flag_1
used spare_34_buf sg13g2_buf_8 A=eco_saturation_keep_4 X=eco_saturation_keep_5
used spare_35_aoi21 sg13g2_a21oi_1 A1=eco_q_nonzero_0 A2=eco_q_nonzero_0 B1=eco_q_nonzero_1 Y=eco_q_low_zero
used spare_35_buf sg13g2_buf_8 A=eco_q_low_zero X=eco_q_low_zero_strong
used spare_35_mux2 sg13g2_mux2_1 A0=eco_frame_last_3 A1=spare_35_low2 S=net8958 X=eco_saturation_framed
used spare_35_nand2 sg13g2_nand2_1 A=eco_q_zero_0_strong B=eco_q_zero_1 Y=eco_q_nonzero_0
used spare_35_nor2 sg13g2_nor2_1 A=u_accumulator.frame_q\[6\] B=u_accumulator.frame_q\[7\] Y=eco_q_zero_3
used spare_35_oai21 sg13g2_o21ai_1 A1=eco_q_zero_2 A2=spare_35_low1 B1=eco_q_zero_3 Y=eco_q_nonzero_1
used spare_37_aoi21 sg13g2_a21oi_1 A1=u_accumulator.frame_q\[4\] A2=u_accumulator.frame_q\[4\] B1=u_accumulator.frame_q\[5\] Y=eco_q_zero_2
used spare_37_buf sg13g2_buf_8 A=eco_i_nonzero_0 X=eco_i_nonzero_0_strong
used spare_37_diode0 sg13g2_antennanp A=eco_i_zero_1_strong
used spare_37_diode1 sg13g2_antennanp A=eco_i_zero_0
used spare_37_nor2 sg13g2_nor2_1 A=u_accumulator.frame_q\[2\] B=u_accumulator.frame_q\[3\] Y=eco_q_zero_1
used spare_37_oai21 sg13g2_o21ai_1 A1=eco_i_zero_0 A2=spare_37_low1 B1=eco_i_zero_1_strong Y=eco_i_nonzero_0
used spare_38_buf sg13g2_buf_8 A=eco_q_zero_0 X=eco_q_zero_0_strong
used spare_38_nor2 sg13g2_nor2_1 A=u_accumulator.frame_q\[0\] B=u_accumulator.frame_q\[1\] Y=eco_q_zero_0
used spare_40_aoi21 sg13g2_a21oi_1 A1=net5379 A2=u_accumulator.frame_q\[0\] B1=eco_q_negative_term Y=_00423_
used spare_40_buf sg13g2_buf_8 A=eco_q_late_zero_0 X=eco_q_late_zero_0_strong
used spare_40_flop sg13g2_dfrbpq_1 CLK=clock_slew_net9640 D=eco_saturation_next Q=u_control.output_saturated_flag RESET_B=net7637
used spare_40_mux2 sg13g2_mux2_1 A0=spare_40_low2 A1=eco_q_term S=u_accumulator.frame_q\[19\] X=eco_q_negative_term
used spare_40_nand2 sg13g2_nand2_1 A=eco_saturation_negative_low_strong B=eco_saturation_rest_low_strong Y=eco_saturation_next
used spare_40_nor2 sg13g2_nor2_1 A=u_accumulator.frame_q\[9\] B=u_accumulator.frame_q\[10\] Y=eco_q_late_zero_0
used spare_40_oai21 sg13g2_o21ai_1 A1=eco_q_nonzero_a A2=eco_q_nonzero_b B1=_00402_ Y=eco_q_term
used spare_41_aoi21 sg13g2_a21oi_1 A1=eco_i_nonzero_0_strong A2=eco_i_nonzero_0_strong B1=eco_i_nonzero_1 Y=eco_i_low_zero
used spare_41_buf sg13g2_buf_8 A=eco_i_late_zero_2 X=eco_i_late_zero_2_strong
used spare_41_diode1 sg13g2_antennanp A=eco_saturation_keep_5
used spare_41_mux2 sg13g2_mux2_1 A0=eco_saturation_keep_5 A1=u_accumulator.accumulator_q\[5\] S=net8958 X=eco_saturation_held
used spare_41_nor2 sg13g2_nor2_1 A=u_accumulator.frame_i\[13\] B=u_accumulator.frame_i\[14\] Y=eco_i_late_zero_2
used spare_41_oai21 sg13g2_o21ai_1 A1=eco_i_zero_2 A2=spare_41_low1 B1=eco_i_zero_3_strong Y=eco_i_nonzero_1
used spare_42_aoi21 sg13g2_a21oi_1 A1=eco_saturation_framed A2=eco_saturation_positive B1=eco_saturation_held Y=eco_saturation_rest_low
used spare_42_buf sg13g2_buf_8 A=eco_saturation_rest_low X=eco_saturation_rest_low_strong
used spare_42_diode1 sg13g2_antennanp A=eco_saturation_framed
used spare_44_aoi21 sg13g2_a21oi_1 A1=net5383 A2=u_accumulator.frame_i\[0\] B1=eco_i_negative_term Y=_00397_
used spare_44_buf sg13g2_buf_8 A=_00397_ X=_00397__strong
used spare_44_mux2 sg13g2_mux2_1 A0=spare_44_low2 A1=eco_i_term S=u_accumulator.frame_i\[19\] X=eco_i_negative_term
used spare_44_nand2 sg13g2_nand2_1 A=eco_i_late_zero_0 B=eco_i_late_zero_1 Y=eco_i_nonzero_a
used spare_44_nor2 sg13g2_nor2_1 A=u_accumulator.frame_q\[13\] B=u_accumulator.frame_q\[14\] Y=eco_q_late_zero_2
used spare_44_oai21 sg13g2_o21ai_1 A1=eco_i_nonzero_a A2=eco_i_nonzero_b_strong B1=_00372_ Y=eco_i_term
used spare_45_aoi21 sg13g2_a21oi_1 A1=u_accumulator.frame_i\[4\] A2=u_accumulator.frame_i\[4\] B1=u_accumulator.frame_i\[5\] Y=eco_i_zero_2
used spare_45_buf sg13g2_buf_8 A=eco_i_zero_3 X=eco_i_zero_3_strong
used spare_45_nor2 sg13g2_nor2_1 A=u_accumulator.frame_i\[6\] B=u_accumulator.frame_i\[7\] Y=eco_i_zero_3
used spare_45_oai21 sg13g2_o21ai_1 A1=_00381_ A2=spare_45_low1 B1=_00407_ Y=eco_saturation_positive
used spare_47_aoi21 sg13g2_a21oi_1 A1=eco_q_late_zero_2 A2=eco_q_early_zero B1=spare_47_low1 Y=eco_q_nonzero_b
used spare_47_buf sg13g2_buf_8 A=eco_saturation_negative_low X=eco_saturation_negative_low_strong
used spare_47_mux2 sg13g2_mux2_1 A0=eco_q_low_zero_strong A1=spare_47_low2 S=u_accumulator.frame_q\[8\] X=eco_q_early_zero
used spare_47_nand2 sg13g2_nand2_1 A=eco_q_late_zero_0_strong B=eco_q_late_zero_1 Y=eco_q_nonzero_a
used spare_47_nor2 sg13g2_nor2_1 A=u_accumulator.frame_q\[11\] B=u_accumulator.frame_q\[12\] Y=eco_q_late_zero_1
used spare_47_oai21 sg13g2_o21ai_1 A1=eco_i_negative_term A2=eco_q_negative_term B1=eco_saturation_framed Y=eco_saturation_negative_low
used spare_49_aoi21 sg13g2_a21oi_1 A1=u_accumulator.frame_i\[11\] A2=u_accumulator.frame_i\[11\] B1=u_accumulator.frame_i\[12\] Y=eco_i_late_zero_1
used spare_49_buf sg13g2_buf_8 A=eco_i_nonzero_b X=eco_i_nonzero_b_strong
used spare_49_mux2 sg13g2_mux2_1 A0=eco_i_low_zero A1=spare_49_low2 S=u_accumulator.frame_i\[8\] X=eco_i_early_zero
used spare_49_nand2 sg13g2_nand2_1 A=eco_i_late_zero_2_strong B=eco_i_early_zero Y=eco_i_nonzero_b
used spare_49_nor2 sg13g2_nor2_1 A=u_accumulator.frame_i\[9\] B=u_accumulator.frame_i\[10\] Y=eco_i_late_zero_0
used spare_51_aoi21 sg13g2_a21oi_1 A1=u_accumulator.frame_i\[2\] A2=u_accumulator.frame_i\[2\] B1=u_accumulator.frame_i\[3\] Y=eco_i_zero_1
used spare_51_buf sg13g2_buf_8 A=eco_i_zero_1 X=eco_i_zero_1_strong
used spare_51_diode0 sg13g2_antennanp A=u_accumulator.frame_i\[1\]
used spare_51_diode1 sg13g2_antennanp A=u_accumulator.frame_i\[0\]
used spare_51_nor2 sg13g2_nor2_1 A=u_accumulator.frame_i\[0\] B=u_accumulator.frame_i\[1\] Y=eco_i_zero_0
used spare_54_diode0 sg13g2_antennanp A=u_accumulator.frame_i\[3\]
