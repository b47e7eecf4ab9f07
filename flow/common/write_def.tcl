# -----------------------------------------------------------------
# write_def.tcl  Write a saved layout database as DEF
# -----------------------------------------------------------------
# The other tools can't read this database, so they get the layout as DEF

read_db $::env(IN)
write_def $::env(OUT)
