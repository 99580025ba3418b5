# LEF abstract of the routed block, before its obstructions are cut to the outline

read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_BOX_LEF)
