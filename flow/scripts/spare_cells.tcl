# contents of one spare island; eight islands hold 64 flops, 8 clock gates,
# 600 logic gates and 400 buffers
set spare_islands 8
set spare_flop_master sg13g2_sdfrbpq_1
set spare_flops_per_island 8
set spare_gate_master sg13g2_slgcp_1
set spare_logic_cells {
  sg13g2_inv_1 10 sg13g2_inv_2 4 sg13g2_nand2_1 10 sg13g2_nor2_1 10
  sg13g2_and2_1 6 sg13g2_or2_1 6 sg13g2_xor2_1 5 sg13g2_xnor2_1 5
  sg13g2_mux2_1 5 sg13g2_a21oi_1 5 sg13g2_o21ai_1 5 sg13g2_nand3_1 2
  sg13g2_nor3_1 2
}
set spare_buffer_cells {sg13g2_buf_1 30 sg13g2_buf_2 12 sg13g2_buf_4 8}
set spare_tie_fanout 8
