# Registers whose next state the lane gate hold changes

# Gate control: the hold joins the open request of each lane, which feeds the
# lane enables, stop and wake flags and the tables-and-servo enable
u_gate_ctrl.enable_q[*
u_gate_ctrl.stop_q[*
u_gate_ctrl.waking_q[*
u_gate_ctrl.tables_enable_q*

# Register file: the new register, its read-back, the new ID and the wider map
u_regfile.cfg_gate_hold[*
u_regfile.rdata[*
u_regfile.err*
