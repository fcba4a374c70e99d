# instance	pin	net	was	role
spare_g61_nand0	A	_017703_	spare_g61_low	request toggle differs from the acknowledge
spare_g61_nand0	B	_010144_	spare_g61_low	handshake out of reset (handshake_reset_c, QN)
spare_g61_nand0	Y	eco_pending_n	-	a request is pending, low
spare_g52_nand0	A	_017561_	spare_g52_low	request_kind[0]
spare_g52_nand0	B	_010148_	spare_g52_low	fabric out of reset (fabric_reset, QN)
spare_g52_nand0	Y	eco_kind0_n	-	request_kind[0] outside fabric reset, low
spare_g52_nor0	A	_010200_	spare_g52_low	request_write, low (QN)
spare_g52_nor0	B	_017562_	spare_g52_low	request_kind[1]
spare_g52_nor0	Y	eco_write_low	-	a write of kind 0 or 1
spare_g52_nor1	A	eco_pending_n	spare_g52_low	
spare_g52_nor1	B	eco_kind0_n	spare_g52_low	
spare_g52_nor1	Y	eco_pending_kind0	-	a pending request of kind 1 or 3
spare_g52_nand1	A	eco_pending_kind0	spare_g52_low	
spare_g52_nand1	B	eco_write_low	spare_g52_low	
spare_g52_nand1	Y	eco_clear_n	-	BUNDLES clear, low
spare_g52_buf	A	eco_clear_n	spare_g52_low	
spare_g52_buf	Y	eco_clear_n_gate	-	BUNDLES clear, low, to the result clock gate
spare_g57_buf	A	eco_clear_n	spare_g57_low	
spare_g57_buf	Y	eco_clear_n_high	-	BUNDLES clear, low, to counter bits 8 to 15
spare_g47_buf	A	eco_clear_n	spare_g47_low	
spare_g47_buf	Y	eco_clear_n_low	-	BUNDLES clear, low, to counter bits 0 to 7
spare_g19_ao21	A1	_043476_	spare_g19_low	an input of the enable AND5 (_107170_)
spare_g19_ao21	A2	eco_clear_n_gate	spare_g19_low	
spare_g19_ao21	Y	eco_result_enable_a	-	the AND5 input, low during a clear
_107170_	A	eco_result_enable_a	_043476_	result clock gate enable: NAND2(AND5, x) opens on the clear
spare_g52_ao21	A1	_016137_	spare_g52_low	bundles[0]
spare_g52_ao21	A2	eco_clear_n_low	spare_g52_low	
spare_g52_ao21	Y	eco_bundles_hold0	-	bundles[0] held, low during a clear
_123855_	B1	eco_bundles_hold0	_016137_	bundles[0] D, hold term
spare_g52_oa21	A1	_000049_	spare_g52_low	bundles[0], low (QN)
spare_g52_oa21	B	eco_clear_n_low	spare_g52_low	
spare_g52_oa21	Y	eco_bundles_step0	-	bundles[0] step term input, low during a clear
_123855_	A3	eco_bundles_step0	_000049_	bundles[0] D, step term
spare_g52_mux	A1	net4897	spare_g52_low	bundles[1]
spare_g52_mux	A2	eco_clear_n_low	spare_g52_low	
spare_g52_mux	Y	eco_bundles_hold1	-	bundles[1] held, low during a clear
_123856_	B1	eco_bundles_hold1	net4897	bundles[1] D, hold term
_123856_	A3	eco_clear_n_low	_029797_	bundles[1] D, step term (A3 repeated A2)
spare_g47_ao21	A1	_017887_	spare_g47_low	bundles[2]
spare_g47_ao21	A2	eco_clear_n_low	spare_g47_low	
spare_g47_ao21	Y	eco_bundles_hold2	-	bundles[2] held, low during a clear
_123986_	B1	eco_bundles_hold2	_017887_	bundles[2] D, hold term
_123986_	A3	eco_clear_n_low	_041797_	bundles[2] D, step term (A3 repeated A2)
spare_g47_oa21	A1	_016656_	spare_g47_low	bundles[3]
spare_g47_oa21	B	eco_clear_n_low	spare_g47_low	
spare_g47_oa21	Y	eco_bundles_hold3	-	bundles[3] held, low during a clear
_123857_	B1	eco_bundles_hold3	_016656_	bundles[3] D, hold term
_123857_	A3	eco_clear_n_low	_047219_	bundles[3] D, step term (A3 repeated A2)
spare_g47_mux	A1	_016657_	spare_g47_low	bundles[4]
spare_g47_mux	A2	eco_clear_n_low	spare_g47_low	
spare_g47_mux	Y	eco_bundles_hold4	-	bundles[4] held, low during a clear
_123858_	B1	eco_bundles_hold4	_016657_	bundles[4] D, hold term
_123858_	A3	eco_clear_n_low	_047220_	bundles[4] D, step term (A3 repeated A2)
spare_g43_ao21	A1	_016658_	spare_g43_low	bundles[5]
spare_g43_ao21	A2	eco_clear_n_low	spare_g43_low	
spare_g43_ao21	Y	eco_bundles_hold5	-	bundles[5] held, low during a clear
_123859_	B1	eco_bundles_hold5	_016658_	bundles[5] D, hold term
_123859_	A3	eco_clear_n_low	_047221_	bundles[5] D, step term (A3 repeated A2)
spare_g43_oa21	A1	_016659_	spare_g43_low	bundles[6]
spare_g43_oa21	B	eco_clear_n_low	spare_g43_low	
spare_g43_oa21	Y	eco_bundles_hold6	-	bundles[6] held, low during a clear
_123860_	B1	eco_bundles_hold6	_016659_	bundles[6] D, hold term
_123860_	A3	eco_clear_n_low	_047222_	bundles[6] D, step term (A3 repeated A2)
spare_g43_mux	A1	_016660_	spare_g43_low	bundles[7]
spare_g43_mux	A2	eco_clear_n_low	spare_g43_low	
spare_g43_mux	Y	eco_bundles_hold7	-	bundles[7] held, low during a clear
_123861_	B1	eco_bundles_hold7	_016660_	bundles[7] D, hold term
_123861_	A3	eco_clear_n_low	_047223_	bundles[7] D, step term (A3 repeated A2)
spare_g57_ao21	A1	_016661_	spare_g57_low	bundles[8]
spare_g57_ao21	A2	eco_clear_n_high	spare_g57_low	
spare_g57_ao21	Y	eco_bundles_hold8	-	bundles[8] held, low during a clear
_123862_	B1	eco_bundles_hold8	_016661_	bundles[8] D, hold term
_123862_	A3	eco_clear_n_high	_047224_	bundles[8] D, step term (A3 repeated A2)
spare_g57_mux	A1	_016662_	spare_g57_low	bundles[9]
spare_g57_mux	A2	eco_clear_n_high	spare_g57_low	
spare_g57_mux	Y	eco_bundles_hold9	-	bundles[9] held, low during a clear
_123863_	B1	eco_bundles_hold9	_016662_	bundles[9] D, hold term
_123863_	A3	eco_clear_n_high	_047225_	bundles[9] D, step term (A3 repeated A2)
spare_g61_ao21	A1	_016663_	spare_g61_low	bundles[10]
spare_g61_ao21	A2	eco_clear_n_high	spare_g61_low	
spare_g61_ao21	Y	eco_bundles_hold10	-	bundles[10] held, low during a clear
_123864_	B1	eco_bundles_hold10	_016663_	bundles[10] D, hold term
_123864_	A3	eco_clear_n_high	_047226_	bundles[10] D, step term (A3 repeated A2)
spare_g61_oa21	A1	_016664_	spare_g61_low	bundles[11]
spare_g61_oa21	B	eco_clear_n_high	spare_g61_low	
spare_g61_oa21	Y	eco_bundles_hold11	-	bundles[11] held, low during a clear
_123865_	B1	eco_bundles_hold11	_016664_	bundles[11] D, hold term
_123865_	A3	eco_clear_n_high	_047227_	bundles[11] D, step term (A3 repeated A2)
spare_g61_mux	A1	_016665_	spare_g61_low	bundles[12]
spare_g61_mux	A2	eco_clear_n_high	spare_g61_low	
spare_g61_mux	Y	eco_bundles_hold12	-	bundles[12] held, low during a clear
_123866_	B1	eco_bundles_hold12	_016665_	bundles[12] D, hold term
_123866_	A3	eco_clear_n_high	_047228_	bundles[12] D, step term (A3 repeated A2)
spare_g68_ao21	A1	_016666_	spare_g68_low	bundles[13]
spare_g68_ao21	A2	eco_clear_n_high	spare_g68_low	
spare_g68_ao21	Y	eco_bundles_hold13	-	bundles[13] held, low during a clear
_123867_	B1	eco_bundles_hold13	_016666_	bundles[13] D, hold term
_123867_	A3	eco_clear_n_high	_047229_	bundles[13] D, step term (A3 repeated A2)
spare_g68_oa21	A1	_016667_	spare_g68_low	bundles[14]
spare_g68_oa21	B	eco_clear_n_high	spare_g68_low	
spare_g68_oa21	Y	eco_bundles_hold14	-	bundles[14] held, low during a clear
_123868_	B1	eco_bundles_hold14	_016667_	bundles[14] D, hold term
_123868_	A3	eco_clear_n_high	_047230_	bundles[14] D, step term (A3 repeated A2)
spare_g68_mux	A1	_016668_	spare_g68_low	bundles[15]
spare_g68_mux	A2	eco_clear_n_high	spare_g68_low	
spare_g68_mux	Y	eco_bundles_hold15	-	bundles[15] held, low during a clear
_123869_	B1	eco_bundles_hold15	_016668_	bundles[15] D, hold term
spare_g57_oa21	A1	_040852_	spare_g57_low	bundles[15] step, upper bits
spare_g57_oa21	B	eco_clear_n_high	spare_g57_low	
spare_g57_oa21	Y	eco_bundles_step15	-	bundles[15] step term input, low during a clear
_123869_	A1	eco_bundles_step15	_040852_	bundles[15] D, step term
u_regs.g_revision[0].u_bit.u_drive	A	_014941_	_017713_	revision bit 0 from its TIEHI to its TIELO
u_regs.g_revision[1].u_bit.u_drive	A	_024495_	_017718_	revision bit 1 from its TIELO to its TIEHI
