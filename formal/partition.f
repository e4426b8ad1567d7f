eca_reset_sync.sv
eca_slot_track.sv
eca_err_queue.sv
eca_hold_buffer.sv
eca_sched.sv
eca_lane.sv
eca_coef_out.sv
eca_bank.sv
eca_bist_collar.sv
eca_port.sv
sram_blackbox.sv
eca_port_rules.sv
