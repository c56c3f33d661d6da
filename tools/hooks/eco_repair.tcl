# Repair of an ECO's cells on placement estimates: sizes up and buffers only
repair_timing -setup -hold -setup_margin $::eco_setup_margin -hold_margin $::hold_margin \
    -skip_vt_swap -skip_size_down -skip_buffer_removal -skip_gate_cloning -skip_remap \
    -skip_pin_swap -skip_cell_moves -skip_placing_again
