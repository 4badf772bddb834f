# Layout export

read_db $::env(STAGE_DB)
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
