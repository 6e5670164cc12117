# SPARE CELLS
# Clusters by unit, found by their registers' names: the loader, the register port, the
# sequencer and the crossbar's ports to the partitions.
set spare_units {u_loader 6 u_csr 5 u_sequencer 4 u_xbar 9}
set spare_mix {
  {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand3_1
   sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_8 sg13g2_dfrbpq_1}
  {sg13g2_inv_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor3_1
   sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_dfrbpq_1}
}
