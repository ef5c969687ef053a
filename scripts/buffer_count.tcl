# Buffers by the path they serve

# Read the layout, a database or a DEF with the kit's views
if {[info exists ::env(ODB_FILE)]} {
    puts "buffers: reading $::env(ODB_FILE)"
    read_db $::env(ODB_FILE)
} else {
    source [file join [file dirname [info script]] .. flow kit_views.tcl]
    puts "buffers: reading $::env(DEF_FILE)"
    read_def $::env(DEF_FILE)
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc value {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Return whether a path passes through a cell, buffers and inverters alike
proc passes {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Return the step that made a buffer, from its name
proc origin {inst} {
    set name [$inst getName]
    foreach {pattern step} {
        {^(hold|port_delay)}                       hold
        {^(rebuffer|split|gate_sizing)}            setup
        {^(load_slew|wire|max_cap|max_slew|max_length|fanout)} wire
        {^(input|output)\d}                        port
        {^(clkbuf|clkload|memory_clock|partition_clock|cts)} clock
        {^\\?_\d+_$}                               synthesis
    } {
        if {[regexp $pattern $name]} {
            return $step
        }
    }
    return other
}

# Return the pins that a buffer's output reaches past any further buffers and inverters
proc sinks {inst} {
    set found {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[passes $load]} {
            lappend found {*}[sinks $load]
        } else {
            lappend found [list $load [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# Return what drives a buffer's input ahead of any further buffers and inverters: a port or a cell and its pin
proc root {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return {none {}}
        }
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        set inst [$driver getInst]
        if {![passes $inst]} {
            return [list $inst [[$driver getMTerm] getName]]
        }
    }
}

# Return whether a net is driven from an input port through buffers alone
proc reaches_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![passes $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk reg_clk rst_n scan_en}} {
            return 1
        }
    }
    return 0
}

# Sort a pin into the kind of endpoint it is
proc sink_kind {sink} {
    lassign $sink inst pin
    if {$inst eq "port"} {
        return [expr {[string match scan_out* $pin] ? "scan" : "output"}]
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(CLK|clk|rclk|wclk)$} $pin]} {
        return clock
    }
    if {[string match fake* $name]} {
        return memory
    }
    if {[$master isBlock]} {
        foreach {pattern kind} {scan_in* scan scan_en control rst_n control} {
            if {[string match $pattern $pin]} {
                return $kind
            }
        }
        return partition
    }
    switch -- $pin {
        SI { return scan }
        SE { return control }
    }
    return logic
}

# Return the class of path a buffer serves
proc path_class {inst step} {
    set kinds [lsort -unique [lmap sink [sinks $inst] { sink_kind $sink }]]
    lassign [root $inst] driver pin
    if {$step eq "clock" || "clock" in $kinds} {
        return "clock tree"
    }
    if {$step eq "wire"} {
        return "long wires"
    }
    if {$kinds eq "scan"} {
        return "scan Q to SI"
    }
    if {"memory" in $kinds} {
        return "memory inputs"
    }
    if {"control" in $kinds || ($driver eq "port" && $pin in {rst_n scan_en})
        || ($driver ni {port none} && [string match *reset_stage* [$driver getName]])} {
        return "reset and scan enable"
    }
    if {$driver eq "port" || ($step eq "port" && [string match input* [$inst getName]])} {
        return "port inputs"
    }
    if {"output" in $kinds} {
        return "port outputs"
    }
    if {"partition" in $kinds} {
        return "partition inputs"
    }

    # A hold buffer behind one gate still serves the input port that the gate reads, if any
    if {$step eq "hold" && $driver ni {port none}} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet]]} {
                return "port inputs"
            }
        }
    }
    return other
}

# Count every buffer by class and step, with its area
set classes {"scan Q to SI" "memory inputs" "port inputs" "port outputs" "partition inputs" "reset and scan enable" "long wires" "clock tree" other}
set steps {hold setup wire port clock synthesis other}
set count [dict create]
set area [dict create]
set cells 0
set cell_area 0.0
set buffers 0
set inverters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $size}]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {![is_buffer $inst]} {
        if {[string match INV* [$master getName]] && [origin $inst] ne "synthesis"} {
            dict incr inverters [origin $inst]
        }
        continue
    }
    set step [origin $inst]
    set class [path_class $inst $step]
    dict incr count "$class/$step"
    dict set area $class [expr {[value $area $class] + $size}]
    incr buffers
    if {$buffers % 2000 == 0} {
        puts "buffers: $buffers sorted"
    }
}

# Report the table and the totals
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
puts "buffers: [$block getName], $cells cells without taps and fill, $buffers of them buffers"
puts [format "%-24s %6s %8s  %s" class count "um2" [join [lmap step $steps { format %10s $step }] ""]]
foreach class $classes {
    set row [lmap step $steps { value $count "$class/$step" }]
    set total [tcl::mathop::+ {*}$row]
    puts [format "%-24s %6d %8.1f  %s" $class $total [value $area $class] [join [lmap value $row { format %10d $value }] ""]]
}
set inserted [expr {$buffers - [tcl::mathop::+ {*}[lmap class $classes { value $count "$class/synthesis" }]]}]
puts [format "buffers: %d inserted, %d from synthesis" $inserted [expr {$buffers - $inserted}]]
puts "buffers: inverters inserted besides, by step: [join [lmap step [lsearch -all -inline -not $steps synthesis] { format "%s %d" $step [value $inverters $step] }] {, }]"
puts [format "buffers: cells %.0f um2 with the macros, core %.0f um2, utilization %.1f%%" $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
