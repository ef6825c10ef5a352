# Hogfish final views

read_db $::env(DB_IN)
set results $::env(RESULTS_DIR)

write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/final.v
write_db $results/final.odb
