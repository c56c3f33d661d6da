// 40:1 container select, decoded one-hot so that each slot is a flat AND-OR
module kb_slot_mux
  import kb_pkg::*;
(
  input  logic [CONTAINERS-1:0][CONTAINER_BITS-1:0] containers,
  input  logic [SELECT_BITS-1:0] select,
  output logic [CONTAINER_BITS-1:0] slot
);

  logic [CONTAINERS-1:0] hot;

  always_comb begin
    slot = '0;
    for (int container = 0; container < CONTAINERS; container++) begin
      hot[container] = select == SELECT_BITS'(container);
      slot = slot | (containers[container] & {CONTAINER_BITS{hot[container]}});
    end
  end

endmodule
