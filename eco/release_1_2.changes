# Change list of eco/release_1_2.tcl, written by flow/metal_eco.tcl
retired fanout5438 sg13g2_buf_1 A=spare_20_low3 X=(open)
retired fanout7684 sg13g2_buf_1 A=spare_14_low3 X=(open)
retired fanout7830 sg13g2_buf_1 A=spare_20_low0 X=(open)
used spare_14_buf sg13g2_buf_8 A=net7684 X=net7683
used spare_20_buf sg13g2_buf_8 A=net7830 X=net7829
used spare_24_buf sg13g2_buf_8 A=_03379_ X=net5437
