# Design pins that the release 1.2 metal-only change moves to another net
instance,pin,old_net,new_net
_094089_,A,_055488_,eco_hreadyout
_094090_,A,net3255,eco_hresp
u_regs.ahb_hrdata[8]$_SDFF_PP0_,D,_043492_,eco_read_data_8
u_regs.u_core_ready_sync.data_out$_DFF_P_,SI,_014562_,eco_error_first_n
u_regs.u_divider.remainder[8]$_SDFFE_PP0P_,SI,_014064_,eco_error_second_n
