# Spare cells that the metal-only ECO of release 1.3.1 uses, and the nets that it brings to 8 loads
# kind  name                   role or reason
cell  spare_g12_flop0        holds u_scheduler.arm_refused_seen
cell  spare_g12_aoi0         NOT arm_refused from arm_pending, running and the flag
cell  spare_g12_inv0         arm_refused
cell  spare_g12_buf0         drives arm_refused to the report queue's bit 38 select
cell  spare_g12_nor0         the flag's next state, cleared by an accepted arm
