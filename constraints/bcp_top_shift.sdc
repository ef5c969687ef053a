# Buffer-credit pool top, scan shift mode

set core_period 10000
source [file join [file dirname [info script]] bcp_top.sdc]

# Hold the scan enable high, so that every flop shifts.
set_case_analysis 1 [get_ports scan_en]
