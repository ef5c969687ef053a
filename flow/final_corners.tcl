# Final timing by corner

# Read the constraints again, since the port budgets count from the register nearest
# the mean clock arrival of the final tree, and the saved stage holds an older one.
# The parasitics follow, since a load set after them is timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

# Read the extracted parasitics into each corner on its own, since one read for
# all corners leaves the fast corner's hold a few ps off.
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] corner_report.tcl]
