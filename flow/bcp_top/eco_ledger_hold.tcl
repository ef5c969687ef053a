# Ledger hold of settings writes

# The register port's group_busy register takes lend_busy of the accessed group,
# masked by the reset: D = reset AND lend_busy[access_addr[7:5]]. The fix adds two
# terms to lend_busy[g]: a grant request of group g, and any ledger state but IDLE
# while the ledger works on group g. The old term, DECIDE or COMMIT of group g, lies
# inside the second, so both new terms are ORed into the selected lend_busy.
set busy_and [eco_inst _43088_]
set busy_select [eco_pin_net $busy_and B]

# Compare the accessed group with the ledger's and the request's group. Each
# register gives QN, and two complements are equal when the values are.
set access_group [eco_register_outputs {u_regs.access_addr[5] u_regs.access_addr[6] u_regs.access_addr[7]}]
set ledger_group [eco_register_outputs {u_ledger.port[2] u_ledger.port[3] u_ledger.port[4]}]
set request_group [eco_register_outputs {u_muldiv.request_port[2] u_muldiv.request_port[3] u_muldiv.request_port[4]}]
set ledger_match {}
set request_match {}
foreach bit {0 1 2} {
    lappend ledger_match [eco_cell XNOR2x1_ASAP7_75t_R eco_hold_ledger_bit$bit \
        [list A [lindex $ledger_group $bit] B [lindex $access_group $bit]]]
    lappend request_match [eco_cell XNOR2x1_ASAP7_75t_R eco_hold_request_bit$bit \
        [list A [lindex $request_group $bit] B [lindex $access_group $bit]]]
}

# Ledger not idle: IDLE is state 0, so any state bit set, from the complements
set ledger_state [eco_register_outputs {u_ledger.state[0] u_ledger.state[1] u_ledger.state[2]}]
set ledger_busy [eco_cell NAND3x1_ASAP7_75t_R eco_hold_ledger_busy \
    [list A [lindex $ledger_state 0] B [lindex $ledger_state 1] C [lindex $ledger_state 2]]]

# Request valid, from its complement
set request_valid [eco_cell INVx1_ASAP7_75t_R eco_hold_request_valid \
    [list A [lindex [eco_register_outputs {u_muldiv.request_valid}] 0]]]

# Terms of the accessed group
set ledger_term [eco_cell AND4x1_ASAP7_75t_R eco_hold_ledger_term \
    [list A [lindex $ledger_match 0] B [lindex $ledger_match 1] C [lindex $ledger_match 2] D $ledger_busy]]
set request_term [eco_cell AND4x1_ASAP7_75t_R eco_hold_request_term \
    [list A [lindex $request_match 0] B [lindex $request_match 1] C [lindex $request_match 2] D $request_valid]]

# OR them into the selected lend_busy ahead of the reset mask
set busy_any [eco_cell OR3x1_ASAP7_75t_R eco_hold_busy \
    [list A $busy_select B $ledger_term C $request_term]]
eco_reconnect $busy_and B $busy_any
