# Routed timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the layout as the sign-off command does, with OpenROAD's extraction of the
# layout's DEF under the same rules and via resistances, and time it from that. On
# the third development build of run r15 the layout tool's own extraction gave the
# strip's trunk nets 3 to 10% less capacitance than OpenROAD's, and put the strip's
# mean register 15.9 ps earlier at SS, while the feeds, mostly cells, moved less.
proc extract_open {} {
    set def $::env(RESULTS_DIR)/5_4_eco.def
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    set script $::env(RESULTS_DIR)/5_4_eco_extraction.tcl
    write_def $def
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            lappend cuts [$layer getName] [$layer getResistance]
        }
    }
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [lsort -unique $::env(ADDITIONAL_LEFS)]]
    set out [open $script w]
    puts $out [list foreach lef $lefs {read_lef $lef}]
    puts $out [list read_def $def]
    puts $out [list dict for {layer ohms} $cuts {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
    puts $out [list define_process_corner -ext_model_index 0 X]
    puts $out [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    puts $out [list write_spef $spef]
    close $out
    exec openroad -no_splash -no_init -threads 4 -exit $script > $::env(LOG_DIR)/5_4_eco_extraction.log
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
}

# Time the routed layout from extraction, each corner reading the same rules: at a
# level that sets ECO_EXTRACTION=open from OpenROAD's as above, else from the layout
# tool's own. A layout that cannot be extracted is timed on its global routes.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
    set open [expr {[info exists ::env(ECO_EXTRACTION)] && $::env(ECO_EXTRACTION) eq "open"}]
    if {$open} {
        set failed [catch {extract_open} message]
    } else {
        set failed [catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]
    }
    if {$failed} {
        puts "eco: no extraction ($message), timing on the global routes"
        estimate_parasitics -global_routing
        return 0
    }
    if {!$open} {
        set spef $::env(RESULTS_DIR)/5_4_eco.spef
        write_spef $spef
        foreach corner [sta::corners] {
            read_spef -corner [$corner name] $spef
        }
    }
    return 1
}
set extracted [extract_routed]

# On the sign-off command's extraction, aim the partitions' registers at the strip's
# mean register itself (the tree and its feeds were aimed 6 ps late on the estimate)
if {[info exists ::env(ECO_EXTRACTION)] && $::env(ECO_EXTRACTION) eq "open"} {
    set ::env(FEED_AIM) {slow 0 fast 0}
}

# Note each net's pins, their cells and places, to find the nets that the edits touch
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}

# Size the partitions' feed buffers again on the routed clock tree
set balanced {}
if {[info exists ::env(PARTITION_LATENCY)]} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    set balanced [size_feeds $::balance_masters]
    puts "eco: [llength $balanced] partition clock buffers changed"

    # Count the port budgets from the balanced tree, then read the parasitics again,
    # since a load set after them is timed wrongly
    read_sdc $::env(TREE_SDC_FILE)
    if {$extracted} {
        foreach corner [sta::corners] {
            read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_4_eco.spef
        }
    }
    report_partition_balance
}

# Note the nets that the router left with violations, to route them again
proc violation_nets {report} {
    set nets {}
    if {[file exists $report]} {
        set source [open $report]
        foreach name [regexp -all -inline {net:(\S+)} [read $source]] {
            if {![string match net:* $name] && $name ni {VDD VSS}} {
                lappend nets $name
            }
        }
        close $source
    }
    return [lsort -unique $nets]
}
set violated [violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "eco: [llength $violated] nets with router violations"

# Mend to the repair margins, since sign-off's extraction reads a few ps worse than the
# flow's, then trim the feed buffers on the mended layout's extraction. At the top a
# second pass mends what the trim, or the register nearest the mean on the mended tree,
# from which the port budgets count, left short.
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set passes [expr {[info exists ::env(PARTITION_LATENCY)] ? 2 : 1}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    # Count the misses that an ECO can mend
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "eco: pass %d, worst setup %.1f ps, worst hold %.1f ps, %d slew or load misses" \
        $pass [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $limit_misses]
    set routed 0
    if {[sta::time_sta_ui $setup] >= $setup_margin && [sta::time_sta_ui $hold] >= $hold_margin && !$limit_misses
        && ![llength $balanced] && ![llength $violated]} {
        puts "eco: nothing to mend, the routed layout stands"
        if {$pass > 1} {
            break
        }
    } else {
        # Mend slew, load, setup and hold in the free room of the rows
        remove_fillers
        global_route -start_incremental
        set_dont_use $::env(DONT_USE_CELLS)
        repair_design_helper
        repair_timing_helper
        detailed_placement
        check_placement -verbose

        # Destroy the wires of every net whose pins changed or moved, and route those nets again
        set touched 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                continue
            }
            set name [$net getName]
            if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] || $name in $violated} {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                incr touched
            }
        }
        puts "eco: $touched nets touched"
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

        # Route the nets that still have violations again, with their wires destroyed
        for {set round 1} {$round <= 3} {incr round} {
            set violated [violation_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
            if {![llength $violated]} {
                break
            }
            puts "eco: round $round, [llength $violated] nets with router violations"
            global_route -start_incremental
            foreach name $violated {
                set wire [[$block findNet $name] getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
            global_route -end_incremental
            detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
        }

        # Fill the rows again and extract the mended layout
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement
        set extracted [extract_routed]
        set routed 1
    }

    # Trim the feed buffers on the mended layout's extraction, in the first pass only
    if {[info exists ::env(PARTITION_LATENCY)]} {
        read_sdc $::env(TREE_SDC_FILE)
        if {$extracted} {
            foreach corner [sta::corners] {
                read_spef -corner [$corner name] $::env(RESULTS_DIR)/5_4_eco.spef
            }
        }
        if {$pass == 1} {
            puts "eco: [llength [trim_feeds]] feed buffers trimmed"
        }
        report_partition_balance
    }

    # Note the nets as they now stand, and those that the router left with violations
    set balanced {}
    set before {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before [$net getName] [net_pins $net]
        }
    }
    set violated [expr {$routed ? [violation_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt] : {}}]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
