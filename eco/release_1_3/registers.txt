# Registers whose next state the change alters
u_config_regs.cfg_rdata[0]*      # read data takes the configuration status
u_config_regs.status*            # new: configuration status
ties u_config_regs.cfg_rdata[*]*  # identification value 0x0EC5_0103, by tie connections
