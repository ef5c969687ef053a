# Setup repair after detailed placement

# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Give every input port that meets logic a buffer of its own. Setup repair can turn
# a port buffer into an inverter or remap one of its loads onto the port itself,
# which then meets logic unbuffered (mac_rx_sof[0] in run r14), so such loads move
# behind the buffer and later repairs leave the port's net alone.
set block [ord::get_db_block]
set clock_sources {}
foreach clock [all_clocks] {
    lappend clock_sources {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set moved 0
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} {
        continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set logic [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isSequential] ? [continue] : $iterm} }]
    if {![llength $logic]} {
        continue
    }
    set buffers [lmap iterm $loads { expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
    if {![llength $buffers]} {
        insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_buffer
        puts "place: [get_full_name $port] buffered again"
    } else {
        set output [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
        foreach iterm [lrange $loads 0 end] {
            if {$iterm ne [lindex $buffers 0]} {
                $iterm disconnect
                $iterm connect $output
                incr moved
            }
        }
    }
    $net setDoNotTouch 1
}
puts "place: $moved loads of input ports moved behind their port buffers"

# Delay the inputs named in PORT_DELAY_PORTS for their hold, once behind their port
# buffers. One delay there serves every register that such an input reaches.
if {[info exists ::env(PORT_DELAY_PORTS)]} {
    set block [ord::get_db_block]
    set delayed 0
    foreach port [get_ports $::env(PORT_DELAY_PORTS)] {
        set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
        set port_buffers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]

        # Buffer the port again where an earlier repair turned its buffer into an inverter
        if {[llength $port_buffers] != 1 || ![string match BUF* [[[lindex $port_buffers 0] getMaster] getName]]} {
            insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_buffer
            set port_buffers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
            puts "place: [get_full_name $port] buffered again"
        }
        if {[llength $port_buffers] != 1 || ![string match BUF* [[[lindex $port_buffers 0] getMaster] getName]]} {
            error "place: [get_full_name $port] has no port buffer of its own"
        }
        set loads [get_nets [[[[lindex $port_buffers 0] findITerm Y] getNet] getName]]
        for {set stage 0} {$stage < $::env(PORT_DELAY_STAGES)} {incr stage} {
            insert_buffer -net $loads -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_delay -net_name port_delay
        }
        incr delayed
    }
    puts "place: $delayed inputs delayed by $::env(PORT_DELAY_STAGES) buffers each"
}

detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
