# Corner sessions of a timing check

# Run the calling script once per level and corner, each in a timer session of its own, echo what
# each prints, and add up the items that the sessions pass and fail. A session that ends early fails.
proc run_sessions {name script levels corners} {
    set passed 0
    set failed 0
    foreach level $levels {
        foreach corner $corners {
            set ::env(CHECK_LEVEL) $level
            set ::env(CHECK_CORNER) $corner
            set label [string trim "$level $corner"]
            set finished 0
            set session [open "|$::env(TIMER) $script 2>@1"]
            while {[gets $session line] >= 0} {
                puts $line
                flush stdout
                if {[regexp "^$name: (PASS|FAIL) " $line -> verdict]} {
                    incr [expr {$verdict eq "PASS" ? "passed" : "failed"}]
                }
                if {$line eq "$name: $label session done"} {
                    set finished 1
                }
            }
            if {[catch {close $session}] || !$finished} {
                puts "$name: FAIL $label session ended early"
                incr failed
            }
        }
    }
    puts "$name: $passed passed, $failed failed"
    exit [expr {$failed || !$passed}]
}

# Session level, corner and label
if {[info commands report_checks] ne ""} {
    set level $::env(CHECK_LEVEL)
    set corner $::env(CHECK_CORNER)
    set session [string trim "$level $corner"]
}

proc item {ok text} {
    puts "$::check_name: [expr {$ok ? {PASS} : {FAIL}}] $::session $text"
    flush stdout
    return $ok
}

proc finish {} {
    puts "$::check_name: $::session session done"
    exit
}

# Pass an item when every file of a list is present
proc inputs_present {paths} {
    set missing [lmap path $paths { if {[file isfile $path]} continue; set path }]
    item [expr {![llength $missing]}] "inputs present[expr {[llength $missing] ? ": missing [join $missing {, }]" : {}}]"
}

# Loaded driver pins without parasitics
# Tie cells are left out, since their nets hold a constant and the estimates skip them.
proc unannotated_loads {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    foreach line [lrange [split $annotation "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set port [get_ports -quiet $name]
        if {[llength $port] && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $pin] && (![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                               || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]])} {
            continue
        }
        lappend unannotated $name
    }
    return $unannotated
}
