# DEF of a saved layout database: DEF_DB, DEF_OUT
read_db $env(DEF_DB)
write_def $env(DEF_OUT)
