# cells that placement repair added join the grid's supply nets
global_connect
write_db $::env(OUTPUT_DB)
