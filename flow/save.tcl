write_db $::env(ODB_OUT)
write_def [file rootname $::env(ODB_OUT)].def
write_verilog [file rootname $::env(ODB_OUT)].v
