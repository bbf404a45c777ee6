# Registers whose next state the change alters
u_config_regs.cfg_rdata[*]*     # read data takes the identification register
u_shaper.u_port_pick.*          # port pick passes over pairs without an entry ahead
u_shaper.pair_last[*]*          # new: port of the pair that took its last entry
