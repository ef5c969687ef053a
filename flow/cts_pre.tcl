# Clock tree preparation

# Estimate the tree's wires as M5 wires, where the tree is routed, and not at
# the platform's clock estimate, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

# Take the memories off the clock, to hang them on the register tree once it is built.
# The tree builder would otherwise put them on a tree of their own, clocked well before the flops.
set ::memory_clock_pins {}
if {[info exists ::env(TREE_MEMORIES)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::env(TREE_MEMORIES)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
                lappend ::memory_clock_pins $iterm
                $iterm disconnect
            }
        }
    }
}
puts "cts: [llength $::memory_clock_pins] memory clock pins held off the tree"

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
