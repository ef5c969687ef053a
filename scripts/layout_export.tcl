# Layout netlist and estimated parasitics

read_db $::env(ODB_FILE)

# Leave out the tap, fill and decap cells, which have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# Estimate parasitics from the placement or the global routes, for timing before extraction
if {[info exists ::env(SPEF_FILE)]} {
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -$::env(PARASITICS) -spef_file $::env(SPEF_FILE)
}
