# Database to DEF
read_db $::env(RWF_IN)
write_def $::env(RWF_OUT)
