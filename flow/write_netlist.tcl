# Placed design as Verilog

read_db $::env(ODB_FILE)

# Leave out cells without a logic view
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(VERILOG_FILE)
puts "netlist: wrote $::env(VERILOG_FILE)"
