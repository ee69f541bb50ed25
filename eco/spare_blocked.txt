# Spare cells left out of the map: with every other net held, the router
# found no way into a pin of theirs (DRT-0074 of route_changed.tcl)
spare_set05_a22oi_1_0
spare_set05_nor2_1_0
spare_set09_buf_2_0
spare_set11_buf_2_0
spare_set14_buf_2_0
spare_set17_inv_2_0
spare_set19_inv_2_1
spare_set19_mux2_1_0
spare_set20_o21ai_1_0
spare_set22_mux2_1_0
spare_set26_mux2_1_0
