# Spare cell islands, the same at both levels

# One island: role, cell, level of its tie cell and row
# Flops are scan flops so that one can hold its value through SCD and SCE.
export SPARE_MIX = flop0:sg13g2_sdfrbpq_1:lo:0 flop1:sg13g2_sdfrbpq_1:lo:0 \
	nand2a:sg13g2_nand2_2:lo:0 nand2b:sg13g2_nand2_2:lo:0 \
	mux:sg13g2_mux2_2:lo:1 buf:sg13g2_buf_4:lo:1 inv0:sg13g2_inv_2:lo:1 inv1:sg13g2_inv_2:lo:1 \
	xor:sg13g2_xor2_1:lo:1 nand3:sg13g2_nand3_1:lo:1 \
	nor2a:sg13g2_nor2_2:hi:1 nor2b:sg13g2_nor2_2:hi:1 a21oi:sg13g2_a21oi_2:hi:1 o21ai:sg13g2_o21ai_1:hi:1
export SPARE_TIE_ROW = 1
export SPARE_PREFIX = spare_
export SPARE_PITCH = 150
# Points of a level's own islands beside the grid, x y in um; none by default
export SPARE_POINTS =
