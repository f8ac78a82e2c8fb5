source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(TME_FINAL_DB)
write_abstract_lef -bloat_occupied_layers $::env(TME_VIEWS_DIR)/triangle_me.lef
