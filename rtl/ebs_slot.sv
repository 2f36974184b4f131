module ebs_slot
  import ebs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [2:0] slot_num,
  output logic [1:0] slot_phase,
  output logic [PORTS-1:0][2:0] spread_select,
  output logic [PORTS-1:0][2:0] deliver_select,
  output logic [PORTS-1:0][2:0] status_select
);

  logic [2:0] slot_next;
  logic [2:0] slot_after_next;

  assign slot_next = slot_num + 3'(slot_phase == 2'd3);
  assign slot_after_next = slot_num + 3'(slot_phase >= 2'd2);

  // slot broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_num <= '0;
      slot_phase <= '0;
    end else begin
      {slot_num, slot_phase} <= {slot_num, slot_phase} + 5'd1;
    end
  end

  // crossbar and status selects
  // Each crossbar gets its own copy of the selects, so that each copy drives
  // only the multiplexers of one crossbar. The status select leads the slot by
  // one cycle, because the status hub register samples one cycle before use.
  for (genvar port = 0; port < PORTS; port++) begin : gen_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spread_select[port] <= 3'(port);
        deliver_select[port] <= 3'(port);
        status_select[port] <= 3'(port + 1);
      end else begin
        spread_select[port] <= 3'(port) - slot_next;
        deliver_select[port] <= 3'(port) - slot_next;
        status_select[port] <= 3'(port + 1) + slot_after_next;
      end
    end
  end

endmodule
