# Repair of an ECO's cells on extracted wires, which routes and extracts again
# itself; it sizes up and buffers only, and moves no long net to other layers
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -skip_layers \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -repair_args {-skip_vt_swap -skip_size_down -skip_buffer_removal -skip_gate_cloning -skip_remap -skip_pin_swap -skip_cell_moves -skip_placing_again} \
    -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]
