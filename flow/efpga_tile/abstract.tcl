set results $::env(RESULTS_DIR)
read_db $results/3_2_detail_place.odb

write_abstract_lef -bloat_occupied_layers $results/efpga_tile.lef
