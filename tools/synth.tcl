# Synthesis script

set design $::env(DESIGN_NAME)
set output $::env(NETLIST)
set reports [file dirname $output]

set_thread_count $::env(THREADS)

# Read the kit
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Keep each unit's cells apart for a count by unit, optimized across the units' borders
if {[info exists ::env(UNIT_REPORT)]} {
    set_keep_hierarchy -all -across
}

# Read the RTL
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    set boxes $::env(BLACKBOXES)
}
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build and write
synthesize
write_netlist $output
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
if {[info exists ::env(UNIT_REPORT)]} {
    report_cell_usage > $reports/unit_cells.txt
}
report_checks -path_count 10 > $reports/synth_paths.txt
puts "synthesis of $design done: [file tail $output]"
