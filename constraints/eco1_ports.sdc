# ----------------------------------------------------------------------
# eco1_ports.sdc
# Output transition limit of ECO 1
# ----------------------------------------------------------------------
# Units: ps

# Every output gets half of the 320 ps that the kit's SS Liberty allows
# at a cell input, because the top-level wire beyond the port takes the
# other half. Without a limit, global routing of run 15 left 7 outputs
# unbuffered, the slowest being scan_out[9] at 251 ps at SS.
set_max_transition 160 [all_outputs]
