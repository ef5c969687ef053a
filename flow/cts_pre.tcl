# Clock tree preparation

# Estimate the tree's wires as M5 wires, where the tree is routed, and not at
# the platform's clock estimate, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# Route the tree's trunk nets, those that reach no register, on the top layers, whose
# lower resistance keeps a long trunk's delay in its buffers
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    set_routing_layers -signal $signal -clock $::env(CLOCK_TRUNK_LAYERS)
}

# Buffer the outputs that scan stitching tied straight to a flop, which got no port buffer
set buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name output -net_name output
            incr buffered
        }
    }
}
puts "cts: $buffered outputs buffered"
