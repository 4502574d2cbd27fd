read_db $::env(MBC_DATABASE)
write_def $::env(MBC_DEF)
