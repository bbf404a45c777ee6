# Registers whose next state the change alters
u_shaper.g_refill[*].u_class_refill.allowance[*]*  # allowance usable through the refill
u_shaper.g_refill[*].u_class_refill.s2_left[*]*    # pick one cycle after the read charged at the refill
u_shaper.g_refill[*].u_class_refill.s3_kept[*]*    # pick two cycles after the read charged at the refill
u_shaper.port_any[*]*                              # port view without the refill window
ties u_config_regs.cfg_rdata[*]*                   # identification value 0x0EC5_0104, by tie connections
u_shaper.g_refill[*].u_class_refill.s4_*           # new: pick in the write cycle and its word, charged a cycle later
