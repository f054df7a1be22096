# Synthesis constraints of the counter ECO

source [file join [file dirname [info script]] acm_backend_func.sdc]

# Tighten the paths into the counters
# The patch's cells are placed into the finished AXI strip, where the wires
# and rebuffers added about 3 ns to these paths over synthesis's estimate in
# the first trials, so the cones are synthesized for 6.5 ns.
set_max_delay 6.5 -to [get_cells {u_status_registers.frames_demapped* u_status_registers.frames_aborted* u_status_registers.header_errors*}]
