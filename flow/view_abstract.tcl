# Abstract view

read_db $::env(RESULTS_DIR)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/acm_backend.lef
