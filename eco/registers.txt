# Registers whose next state release 1.2 changes, as the patched netlist names them.
# ALARM_MASK and its write select are new. The lane alarms take the mask, and the register read
# mux and the unmapped-address flag take the new address and the new ID in bits 3 to 0.
u_csr/alarm_mask\[0\]$_SDFFE_PP1P_
u_csr/alarm_mask\[1\]$_SDFFE_PP1P_
u_csr/alarm_mask\[2\]$_SDFFE_PP1P_
u_csr/alarm_mask\[3\]$_SDFFE_PP1P_
u_csr/cmd_sel\[10\]$_SDFFCE_PN0P_
u_csr/alarm\[0\]$_SDFF_PP0_
u_csr/alarm\[1\]$_SDFF_PP0_
u_csr/alarm\[2\]$_SDFF_PP0_
u_csr/alarm\[3\]$_SDFF_PP0_
u_csr/cmd_rdata\[0\]$_DFFE_PP_
u_csr/cmd_rdata\[1\]$_DFFE_PP_
u_csr/cmd_rdata\[2\]$_DFFE_PP_
u_csr/cmd_rdata\[3\]$_DFFE_PP_
u_csr/cmd_bad$_DFFE_PP_
