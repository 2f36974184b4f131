module ebs_assign (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic trig_valid,
  input  logic [15:0] trig_event,
  input  logic [7:0] cfg_dest_enable,
  output logic asg_valid,
  output logic [15:0] asg_event,
  output logic [2:0] asg_dest
);

  logic trigger_valid;
  logic [15:0] trigger_event;
  logic accept;
  logic [2:0] pick;
  logic gated_clk;

  // trigger input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_valid <= 1'b0;
      trigger_event <= '0;
    end else begin
      trigger_valid <= trig_valid;
      trigger_event <= trig_event;
    end
  end

  // next enabled destination after the last one given
  always_comb begin
    logic [2:0] candidate;
    logic found;
    pick = asg_dest;
    found = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      candidate = asg_dest + 3'(step);
      if (!found && cfg_dest_enable[candidate]) begin
        pick = candidate;
        found = 1'b1;
      end
    end
  end

  assign accept = trigger_valid && cfg_dest_enable != 8'h00;

  // broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asg_valid <= 1'b0;
    end else begin
      asg_valid <= accept;
    end
  end

  ebs_clock_gate u_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // asg_dest resets to 7, so that the first trigger gets the lowest enabled destination
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      asg_event <= '0;
      asg_dest <= 3'd7;
    end else begin
      asg_event <= trigger_event;
      asg_dest <= pick;
    end
  end

endmodule
