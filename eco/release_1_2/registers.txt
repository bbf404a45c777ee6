# Registers whose next state the change alters
ties u_config_regs.cfg_rdata[*]*     # identification value 0x0EC5_0102, by tie connections
