read_db $::env(VIEWS_ODB)

# Each rules file of the kit holds one model.
define_process_corner -ext_model_index 0 $::env(VIEWS_RC_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
