# Port spend at the top

source [file join [file dirname [info script]] corner_sessions.tcl]
set check_name port_spend

# Outside the timer, time the partition alone and then flat, once per corner
if {[info commands report_checks] eq ""} {
    run_sessions $check_name [info script] {bcp_group bcp_top} {SS FF}
}

set partitions {u_group0 u_group1 u_group2 u_group3 u_group4 u_group5 u_group6 u_group7}
set interfaces {
    mac_inputs     {mac_rx_valid* mac_rx_data* mac_rx_sof* mac_rx_eof* mac_rx_bytes* mac_rx_err* mac_link_req*}
    mac_outputs    {mac_rx_ready* mac_link_ready* mac_rrdy*}
    switch_inputs  {sw_req_valid* sw_req_port* sw_row_ready*}
    switch_outputs {sw_cred_* sw_req_ready* sw_row_valid* sw_row_data* sw_row_sof* sw_row_eof* sw_row_bytes* sw_row_port*}
    strip_inputs   {cfg_* lend_*}
    strip_outputs  {stat_*}
}
set check [expr {$corner eq "SS" ? "max" : "min"}]
set sign [expr {$check eq "max" ? -1 : 1}]

# Check the inputs
set libraries $::env(LIBS_$corner)
set top_spef [string map [list CORNER $corner] $::env(TOP_SPEF)]
set group_spef [string map [list CORNER $corner] $::env(GROUP_SPEF)]
set partition_sdc $::env(PARTITION_SDC)
set out_dir $::env(PORT_SPEND_DIR)
set partition_table [file join $out_dir partition_$corner.tsv]
if {$level eq "bcp_group"} {
    set inputs [concat $::env(GROUP_NETLIST) $group_spef $partition_sdc $libraries]
} else {
    set inputs [concat $::env(TOP_NETLIST) $::env(GROUP_NETLIST) $top_spef $group_spef $::env(SDC_FILE) $partition_sdc \
        $partition_table $libraries]
}
if {![inputs_present $inputs]} {
    finish
}
file mkdir $out_dir

# Read the partition's port budgets
# The SDC is evaluated with every design command stubbed out, so that each
# set_input_delay and set_output_delay leaves its value and port patterns. Files that
# it sources are read too, all but the sign-off command's helper.
proc partition_budgets {path} {
    set sdc [interp create]
    $sdc eval {
        set budgets {}
        proc unknown {args} { return {} }
        rename source source_file
        proc source {path} {
            if {![string match /opt/signoff/* $path]} {
                uplevel #0 [list source_file $path]
            }
        }
        proc at_mean_arrival {clock} { list -clock $clock }
        proc get_ports {patterns} { list ports $patterns }
        proc record {kind arguments} {
            set ports [lindex $arguments end]
            set sides [lmap side {max min} { if {"-$side" ni $arguments} continue; set side }]
            set values [lmap argument [lrange $arguments 0 end-1] { if {![string is double -strict $argument]} continue; set argument }]
            if {[lindex $ports 0] ne "ports" || [llength $values] != 1} {
                error "unread $kind delay: $arguments"
            }
            foreach side [expr {[llength $sides] ? $sides : {max min}}] {
                lappend ::budgets [list $kind $side [lindex $values 0] [lindex $ports 1]]
            }
        }
        proc set_input_delay {args} { record input $args }
        proc set_output_delay {args} { record output $args }
    }
    set failed [catch {
        set file [open $path]
        set text [read $file]
        close $file
        $sdc eval $text
    } message]
    set budgets [expr {$failed ? {} : [$sdc eval {set budgets}]}]
    interp delete $sdc
    if {$failed} {
        error $message
    }
    return $budgets
}

# The last delay that names a port, as in SDC
proc budget_of {budgets kind side port} {
    set found ""
    foreach entry $budgets {
        lassign $entry entry_kind entry_side value patterns
        if {$entry_kind ne $kind || $entry_side ne $side} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set found $value
            }
        }
    }
    return $found
}

if {![item [expr {![catch {partition_budgets $partition_sdc} budgets]}] "partition budgets read from $partition_sdc"]} {
    puts $budgets
    finish
}

# Read the cells and memories of this corner
foreach library $libraries {
    read_liberty $library
}

# Link the partition alone, or the top with the partition's netlist in each instance
read_verilog $::env(GROUP_NETLIST)
if {$level eq "bcp_top"} {
    read_verilog $::env(TOP_NETLIST)
}
if {![item [expr {![catch {link_design $level} message]}] "$level linked"]} {
    puts $message
    finish
}
if {$level eq "bcp_top"} {
    set found [lmap instance $partitions { if {![llength [get_cells -quiet $instance]]} continue; set instance }]
    if {![item [expr {[llength $found] == 8}] "[llength $found] partition instances"]} {
        finish
    }
}

# Read the parasitics, the partition's once per instance in the top
if {$level eq "bcp_group"} {
    set spef_failed [catch {read_spef $group_spef} message]
} else {
    set spef_failed [catch {read_spef $top_spef} message]
    foreach instance $partitions {
        if {!$spef_failed} {
            set spef_failed [catch {read_spef -path $instance $group_spef} message]
        }
    }
}
if {![item [expr {!$spef_failed}] "parasitics read"]} {
    puts $message
    finish
}

# Constrain on the built clock tree, the partition with its own SDC and the top
# as flat timing does
set clock_tree_built 1
if {$level eq "bcp_group"} {
    read_sdc $partition_sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}

set unannotated [unannotated_loads]
if {![item [expr {![llength $unannotated]}] "every loaded net has parasitics\
        ([llength $unannotated] without[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : {}}])"]} {
    finish
}

# Find the clock arrival that the port budgets count from
# Setup launches on the late arrival at the reference register and hold on the early one.
set reference_pin [lindex [at_mean_arrival clk] end]
set reference [get_property $reference_pin arrival_${check}_rise]
puts "port_spend: $session budgets count from [format %.1f $reference] ps, the $check clock arrival at [get_full_name $reference_pin]"

# Split the top's part of a path into its port buffers, hold cells, other cells and wire.
# Each point is {name arrival direction}.
proc split_spend {points} {
    set parts [dict create port_buffer 0.0 hold 0.0 cells 0.0 wire 0.0 hold_cells 0]
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] - before
        lassign [lindex $points $index] name arrival direction
        set delay [expr {$arrival - $before}]
        set cell [file tail [file dirname $name]]
        if {$direction ne "output" || [string first / $name] < 0} {
            set part wire
        } elseif {[regexp {^(input|output)[0-9]+$} $cell]} {
            set part port_buffer
        } elseif {[regexp {^hold[0-9]+$} $cell]} {
            set part hold
            dict incr parts hold_cells
        } else {
            set part cells
        }
        dict set parts $part [expr {[dict get $parts $part] + $delay}]
    }
    return $parts
}

# Pins of the interfaces, each as {instance port pin interface}
set pins {}
set unread {}
foreach instance [expr {$level eq "bcp_group" ? {{}} : $partitions}] {
    set objects [expr {$level eq "bcp_group" ? [get_ports *] : [get_pins $instance/*]}]
    foreach pin $objects {
        set port [get_property $pin name]
        set interface ""
        foreach {name patterns} $interfaces {
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set interface $name
                }
            }
        }
        if {$interface eq ""} continue
        set inside_net [get_nets -quiet [string trimleft $instance/$port /]]
        if {[get_property $pin direction] eq "input" && ![llength [get_pins -quiet -of_objects $inside_net -filter "direction == input"]]} {
            lappend unread [string trimleft $instance/$port /]
            continue
        }
        lappend pins [list $instance $port $pin $interface]
    }
}
puts "port_spend: $session [llength $unread] partition inputs read nothing inside[expr {[llength $unread] ? ", first [lindex $unread 0]" : ""}]"

# Time the worst path through each pin
# The pin is taken at the partition's first cell on an input and at its last cell
# on an output, so that the wire that crosses the pin counts as the top's.
set rows {}
set unmeasured {}
foreach entry $pins {
    lassign $entry instance port pin interface
    set name [string trimleft $instance/$port /]
    set direction [get_property $pin direction]
    set path [lindex [find_timing_paths -path_delay $check -through $pin] 0]
    if {$path eq "" || ![$path is_check] && ![$path is_output_delay]} {
        lappend unmeasured $name
        continue
    }

    # Read the points through their own methods, since get_property loses some of them
    set points [lmap point [$path points] {
        set point_pin [$point pin]
        list [get_full_name $point_pin] [expr {[$point arrival] * 1e12}] [get_property $point_pin direction]
    }]
    if {$level eq "bcp_group"} {
        set inner [lsearch -all -exact -not -index 0 $points $port]
    } else {
        set inner [lsearch -all -glob -index 0 $points $instance/*]
    }
    if {![llength $inner]} {
        lappend unmeasured $name
        continue
    }
    set boundary [lindex $inner [expr {$direction eq "input" ? 0 : "end"}]]
    set top_points [expr {$direction eq "input" ? [lrange $points 0 $boundary] : [lrange $points $boundary end]}]
    set parts [split_spend $top_points]
    set spend [expr {[lindex $top_points end 1] - [lindex $top_points 0 1]}]
    set at_pin [lindex $points $boundary 1]

    # Take the uncertainty as the check applied it, so that outside, inside and slack fill the period
    set period [expr {[$path target_clk_time] * 1e12}]
    set uncertainty [expr {abs([$path target_clk_arrival] - [$path data_required_time] + $sign * ([$path margin] - [$path check_crpr])) * 1e12}]
    set slack [expr {[$path slack] * 1e12}]
    if {$direction eq "input"} {
        set outside [expr {$at_pin - $reference}]
        set inside [expr {$check eq "max" ? $period - $uncertainty - $outside - $slack : $outside - $slack}]
    } else {
        set inside [expr {$at_pin - $reference}]
        set outside [expr {$check eq "max" ? $period - $uncertainty - $inside - $slack : $inside - $slack}]
    }
    set budget [budget_of $budgets [expr {$direction eq "input" ? "input" : "output"}] $check $port]
    lappend rows [list [expr {$instance eq "" ? "-" : $instance}] $port $interface $direction $spend [dict get $parts port_buffer] \
        [dict get $parts hold] [dict get $parts cells] [dict get $parts wire] [dict get $parts hold_cells] \
        $outside $inside $slack $budget [lindex $points 0 0] [lindex $points end 0]]
}
item [expr {![llength $unmeasured]}] "every pin of the interfaces has a timed path\
    ([llength $unmeasured] without[expr {[llength $unmeasured] ? ", first [lindex $unmeasured 0]" : {}}])"

# Write every pin, with the budget that the flat slack asks of the partition
proc write_rows {path rows needs} {
    set table [open $path w]
    puts $table [join {instance port interface direction spend port_buffer hold cells wire hold_cells outside inside slack budget need start end} \t]
    foreach row $rows need $needs {
        set row [linsert $row 14 $need]
        puts $table [join [lmap value $row { expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value} }] \t]
    }
    close $table
}

# Report the partition's own slack at its pins by interface
if {$level eq "bcp_group"} {
    write_rows [file join $out_dir partition_$corner.tsv] $rows [lmap row $rows { string cat }]
    puts "port_spend: $session [expr {$check eq "max" ? "setup" : "hold"}] at the partition's pins with its own constraints"
    foreach {interface patterns} $interfaces {
        set selected [lmap row $rows { if {[lindex $row 2] ne $interface} continue; set row }]
        if {![llength $selected]} continue
        set worst [lindex [lsort -real -index 12 $selected] 0]
        puts "port_spend: [format "%-15s %4d pins, budget %6.1f ps, worst slack %6.1f ps at %s" $interface [llength $selected] \
            [lindex $worst 13] [lindex $worst 12] [lindex $worst 1]]"
    }
    finish
}

# Read the partition's own slack at each pin
# A budget covers the top where the flat slack at a pin is no less than the partition's own,
# so the partition's budget must be at least its present budget plus the difference.
set file [open $partition_table]
set own {}
foreach line [lrange [split [string trimright [read $file] \n] \n] 1 end] {
    set fields [split $line \t]
    dict set own [lindex $fields 1] [lindex $fields 12]
}
close $file
set needs {}
foreach row $rows {
    lassign $row instance port - - - - - - - - - - slack budget
    if {$budget eq "" || ![dict exists $own $port]} {
        lappend needs ""
        continue
    }
    lappend needs [expr {$budget + $sign * ($slack - [dict get $own $port])}]
}

write_rows [file join $out_dir port_spend_$corner.tsv] $rows $needs

# Report each interface by partition, with the maximum and mean of each part
proc stats {values} {
    list [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set extreme [expr {$check eq "max" ? "max" : "min"}]
set heading [format "%-15s %-9s %5s %13s %13s %13s %13s %13s %6s %7s %7s %7s" \
    interface partition pins spend "port buffer" hold cells wire "hold n" outside need slack]
puts "port_spend: $session $check paths through the partition pins, maximum/mean in ps"
puts "port_spend: $heading"
foreach {interface patterns} $interfaces {
    foreach instance [concat $partitions all] {
        set selected {}
        set selected_needs {}
        foreach row $rows need $needs {
            if {[lindex $row 2] ne $interface || ($instance ne "all" && [lindex $row 0] ne $instance)} continue
            lappend selected $row
            if {$need ne ""} {
                lappend selected_needs $need
            }
        }
        if {![llength $selected]} continue
        set parts [lmap column {4 5 6 7 8} { format %5.1f/%-6.1f {*}[stats [lmap row $selected { lindex $row $column }]] }]
        set hold_cells [tcl::mathfunc::max {*}[lmap row $selected { lindex $row 9 }]]
        set outside [tcl::mathfunc::$extreme {*}[lmap row $selected { lindex $row 10 }]]
        set need [expr {[llength $selected_needs] ? [format %7.1f [tcl::mathfunc::$extreme {*}$selected_needs]] : [format %7s -]}]
        set slack [tcl::mathfunc::min {*}[lmap row $selected { lindex $row 12 }]]
        puts "port_spend: [format "%-15s %-9s %5d %s %6d %7.1f %s %7.1f" $interface $instance [llength $selected] [join $parts " "] \
            $hold_cells $outside $need $slack]"
    }
}

# Hold each interface to the partition's budget
# At SS every input must arrive, and every output may leave, within the partition's
# maximum delay. At FF no input may arrive earlier than the partition's minimum
# input delay, against which it repairs hold.
foreach {interface patterns} $interfaces {
    set selected {}
    set short {}
    set worst ""
    foreach row $rows need $needs {
        lassign $row instance port row_interface direction - - - - - - - - - budget
        if {$row_interface ne $interface || ($check eq "min" && $direction eq "output")} continue
        lappend selected $row
        if {$need eq ""} {
            lappend short "$instance/$port has no $check delay in the partition, or no own timing"
            continue
        }
        set excess [expr {$check eq "max" ? $need - $budget : $budget - $need}]
        if {$worst eq "" || $excess > [lindex $worst 0]} {
            set worst [list $excess $instance $port $need $budget]
        }
        if {$excess > 0} {
            lappend short "$instance/$port"
        }
    }
    if {![llength $selected]} continue
    if {$worst eq ""} {
        item 0 "$interface: [lindex $short 0]"
        continue
    }
    lassign $worst excess instance port need budget
    set relation [expr {$check eq "max" ? "at least" : "at most"}]
    item [expr {![llength $short]}] "$interface need a budget of $relation [format %.1f $need] ps ($instance $port),\
        and the partition's $check delay is [format %.1f $budget] ps[expr {[llength $short] ? ", [llength $short] pins short" : ""}]"
}

finish
