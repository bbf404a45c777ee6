# SPARE CLUSTER
# label  master               count
cell inv   INVx2_ASAP7_75t_R    2
cell buf   BUFx2_ASAP7_75t_R    1
cell nand2 NAND2x1_ASAP7_75t_R  2
cell nor2  NOR2x1_ASAP7_75t_R   2
cell aoi22 AOI22x1_ASAP7_75t_R  1
cell oai22 OAI22x1_ASAP7_75t_R  1
cell xor2  XOR2x1_ASAP7_75t_R   1
cell ao22  AO22x1_ASAP7_75t_R   1  # a 2:1 mux with an inverter on its select
cell sdfh  SDFHx1_ASAP7_75t_R   1
cell icg   ICGx1_ASAP7_75t_R    1
cell tiehi TIEHIx1_ASAP7_75t_R  1  # output open, for a fix that needs a 1

# PLACES
# One cluster per grid square of the core outside the macros, and one more
# per square of the finer grid holding at least that many cells of a unit
# prefix      pitch (um)  cells
grid 20
dense u_config_regs.           10  60
dense u_shaper.                10  60
dense u_credit_out.            10  20
cover 25
