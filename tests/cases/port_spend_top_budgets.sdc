# Partition budgets equal to the top's own

source constraints/bcp_group.sdc

# Give the ports the top's budgets, with nothing left for its port buffers and wire
set_input_delay {*}$outside -max 470 $mac_inputs
set_output_delay {*}$outside -max 470 $mac_outputs
set_input_delay {*}$outside -max 590 $switch_inputs
set_output_delay {*}$outside -max 590 $switch_outputs
