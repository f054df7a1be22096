# acm_backend functional mode

# Core clock
create_clock -name clk -period 12.5 [get_ports clk]

# AXI clock
# axi_clk is clk divided by two outside the block, with rising edges aligned, so it is declared
# as a generated clock of clk on its own port and the two domains are timed as related. The timer
# finds no path from clk to this port and gives axi_clk no source latency, so each tree is timed
# from its own port and the port skew is left to the uncertainty.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# Scan and test controls held low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] acm_backend_common.sdc]

# Scan ports
# Each chain runs on one clock. Chains 0 to 6 lie in the AXI strip on axi_clk and chains 7 to 15
# in the channel on clk, so each port is timed against its own chain's clock. The ports are idle
# in this mode and get a fifth of the core period on each side.
set axi_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set axi_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_inputs [get_ports {scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$axi_clock -max 2.5 $axi_scan_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_scan_inputs
set_output_delay {*}$axi_clock -max 2.5 $axi_scan_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_scan_outputs
set_input_delay {*}$core_clock -max 2.5 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2.5 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# Asynchronous resets
# rst_n and axi_rst_n assert asynchronously and reach only the two flip-flops of their
# reset_sync, which release on the domain's clock. Bound the wire to them and drop the hold check.
set_max_delay -ignore_clock_latency 2.5 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
