# DEF of a database, for the scripts that read placement and wiring as text
read_db $::env(DEF_DB)
write_def $::env(DEF_FILE)
puts "write def: $::env(DEF_FILE) from $::env(DEF_DB)"
