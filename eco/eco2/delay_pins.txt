_057373_/A1
u_regs.access_rdata\[0\]$_SDFFE_PP0P_/D
u_regs.access_rdata\[1\]$_SDFFE_PP0P_/D
u_regs.access_rdata\[7\]$_SDFFE_PP0P_/D
