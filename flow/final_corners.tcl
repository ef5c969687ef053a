# Final timing by corner

# Read the extracted parasitics into each corner on its own, since one read for
# all corners leaves the fast corner's hold a few ps off.
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] corner_report.tcl]
