# acm_backend synthesis constraints

source [file join [file dirname [info script]] acm_backend_func.sdc]

# Bound the counters' cones
# Each frame counter adds its event and the complement of a written value,
# and the write comes from the AXI slave on axi_clk, so the adders sit on a
# crossing with the whole uncertainty. Left to the period, synthesis made
# them ripple-carry chains of eight full adders, and the routed layout met
# setup at ss by only 0.33 ns on them, 1.6 ns of that lost to hold padding on
# the crossing.
set_max_delay 6.5 -to [get_cells {u_status_registers.frames_demapped* u_status_registers.frames_aborted* u_status_registers.header_errors*}]
