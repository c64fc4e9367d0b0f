read_db $::env(TILE_ODB)
write_def $::env(TILE_DEF)
