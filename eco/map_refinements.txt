# ============================================================================
# map_refinements.txt : spare map moves kept from routing trials
# ============================================================================
# Moves that routing trials kept on the annealed map of the seed in
# eco/eco.mk (trial E22, the search that eco/refine_map.py runs). Each was
# laid out and lowered the transition excess that the flow measured. They
# are applied in order after the annealing.
move r24_n spare_set26_nand2_1_1
move d27   spare_set20_mux2_1_0
move s_any spare_set05_nand2_1_0
move n89   spare_set05_nor2_1_1
term 1 muxn vs vsn
