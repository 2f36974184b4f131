module ebs_return
  import ebs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0][3:0] credit_out,
  output logic [PORTS-1:0][PORTS-1:0] credit_in,
  input  logic [PORTS-1:0][2:0] status_select,
  input  logic [PORTS-1:0][PORTS-1:0] status_out,
  output logic [PORTS-1:0][PORTS-1:0] status_in
);

  // credit return, source by egress
  for (genvar source = 0; source < PORTS; source++) begin : gen_credit_source
    for (genvar egress = 0; egress < PORTS; egress++) begin : gen_credit_egress
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          credit_in[source][egress] <= 1'b0;
        end else begin
          credit_in[source][egress] <= credit_out[egress][3] && credit_out[egress][2:0] == 3'(source);
        end
      end
    end
  end

  // queue status of the next middle
  for (genvar ingress = 0; ingress < PORTS; ingress++) begin : gen_status
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        status_in[ingress] <= '0;
      end else begin
        status_in[ingress] <= status_out[status_select[ingress]];
      end
    end
  end

endmodule
