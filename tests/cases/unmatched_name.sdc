# ----------------------------------------------------------------------
# unmatched_name.sdc
# Fault case: a constraint that names no port
# ----------------------------------------------------------------------

source constraints/func.sdc

set_input_delay -clock clk_core -max 400 [get_ports host_req_valid_q]
