# Placed design as DEF

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
puts "def: wrote $::env(DEF_FILE)"
