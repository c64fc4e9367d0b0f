read_db $::env(TOP_ODB)
write_def $::env(TOP_DEF)
