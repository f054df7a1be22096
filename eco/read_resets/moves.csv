# Register pins that the read resets move, each onto the signal of a reference pin
instance,pin,signal_instance,signal_pin
u_frame_control.fetch_hold$_DFF_PP0_,RESET_B,u_status_registers.counter_taken$_DFF_PP1_,SET_B
u_frame_control.fetch_word$_DFF_PP0_,RESET_B,u_status_registers.counter_taken$_DFF_PP1_,SET_B
u_axi_slave.hdr_min[0]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[1]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[2]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[3]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[4]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[5]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[6]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[7]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[8]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[9]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[10]$_DFFE_PP1P_,SET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[11]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[12]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[13]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[14]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
u_axi_slave.hdr_min[15]$_DFFE_PP0P_,RESET_B,u_axi_slave.counter_request$_DFF_PP0_,RESET_B
