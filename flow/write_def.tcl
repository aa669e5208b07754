# Placed design as DEF

read_db $::env(JADE_DB)
write_def $::env(JADE_DEF)
