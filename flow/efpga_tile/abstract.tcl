set results $::env(RESULTS_DIR)
read_db $results/final.odb

write_abstract_lef -bloat_occupied_layers $results/efpga_tile.lef
