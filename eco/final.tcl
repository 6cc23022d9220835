read_db $::env(ECO_FINAL_INPUT)
write_db $::env(ECO_FINAL_ODB)
write_def $::env(ECO_FINAL_DEF)
