# acm_backend scan shift mode

# Shift clocks
# The tester drives clk and axi_clk with the same 20 MHz waveform.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name axi_clk -period 50.0 [get_ports axi_clk]

# Scan shift and test mode held high by the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] acm_backend_common.sdc]

# Scan ports
# Each chain runs on one clock. Chains 0 to 6 lie in the AXI strip on axi_clk and chains 7 to 15
# in the channel on clk, so each port is timed against its own chain's clock. A fifth of the
# shift period on each side leaves 30 ns for the wires to the first and from the last flip-flop.
set axi_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set axi_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_inputs [get_ports {scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$axi_clock -max 10.0 $axi_scan_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_scan_inputs
set_output_delay {*}$axi_clock -max 10.0 $axi_scan_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_scan_outputs
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# Asynchronous resets
# In test mode the reset synchronizers are bypassed, so rst_n and axi_rst_n reach every flip-flop
# of their domain. The tester holds them still while it shifts. Bound the reset tree and drop the
# hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
