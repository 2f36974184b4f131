module ebs_xbar
  import ebs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0][2:0] select,
  input  logic [PORTS-1:0][PATH_W-1:0] path_in,
  output logic [PORTS-1:0][PATH_W-1:0] path_out
);

  // one multiplexer and hub register a path
  for (genvar port = 0; port < PORTS; port++) begin : gen_path
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        path_out[port] <= '0;
      end else begin
        path_out[port] <= path_in[select[port]];
      end
    end
  end

endmodule
