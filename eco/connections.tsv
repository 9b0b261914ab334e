# instance	pin	net	driver of an existing net
spare_7_nand2_1_0	A	_07748_	_24093_
spare_7_nand2_1_0	B	entry_data\[41\]	u_config_decoder.link_word\[9\]$_DFF_P_
spare_7_nand2_1_0	Y	eco2_set_n	new
spare_7_inv_1_0	A	eco2_head_override	-
spare_7_inv_1_0	Y	eco2_head_override_n	new
spare_7_o21ai_1_0	A1	_07752_	_24097_
spare_7_o21ai_1_0	A2	eco2_set_n	-
spare_7_o21ai_1_0	B1	eco2_head_override_n	-
spare_7_o21ai_1_0	Y	eco2_head_override_d	new
spare_7_sdfrbpq_1_0	D	eco2_head_override_d	-
spare_7_sdfrbpq_1_0	CLK	clknet_leaf_12_clk_west_regs	clkbuf_leaf_12_clk_west_regs
spare_7_sdfrbpq_1_0	RESET_B	net9815	place9815
spare_7_sdfrbpq_1_0	Q	eco2_head_override	new
spare_7_nor2_1_0	A	_03689_	_19890_
spare_7_nor2_1_0	B	eco2_head_override	-
spare_7_nor2_1_0	Y	eco2_head_mode_n	new
spare_7_inv_1_1	A	eco2_head_mode_n	-
spare_7_inv_1_1	Y	eco2_head_mode	new
_19891_	A	eco2_head_mode	-
_25330_	A2	eco2_head_mode	-
