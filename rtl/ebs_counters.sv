module ebs_counters
  import ebs_pkg::*;
(
  input  logic clk,
  input  logic [PORTS-1:0] rst_n,
  input  logic scan_en,
  input  logic [PORTS-1:0][5:0] events,
  input  logic [PORTS-1:0] clear,
  input  logic [2:0] read_port,
  input  logic [2:0] read_counter,
  output logic [31:0] read_data
);

  logic [PORTS-1:0][5:0][31:0] counts;

  // two gated halves a counter, clear wins over an increment
  // The upper half counts in the cycle in which the lower half wraps, so that
  // no carry crosses all 32 bits in one cycle.
  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    for (genvar counter = 0; counter < 6; counter++) begin : gen_counter
      logic low_enable;
      logic high_enable;
      logic low_clk;
      logic high_clk;
      logic [15:0] low;
      logic [15:0] high;

      assign low_enable = events[port][counter] | clear[port];
      assign high_enable = (events[port][counter] && low == 16'hFFFF) | clear[port];

      ebs_clock_gate u_low_gate (
        .clk(clk),
        .enable(low_enable),
        .test_enable(scan_en),
        .gated_clk(low_clk)
      );

      ebs_clock_gate u_high_gate (
        .clk(clk),
        .enable(high_enable),
        .test_enable(scan_en),
        .gated_clk(high_clk)
      );

      always_ff @(posedge low_clk or negedge rst_n[port]) begin
        if (!rst_n[port]) begin
          low <= '0;
        end else if (clear[port]) begin
          low <= '0;
        end else begin
          low <= low + 16'd1;
        end
      end

      always_ff @(posedge high_clk or negedge rst_n[port]) begin
        if (!rst_n[port]) begin
          high <= '0;
        end else if (clear[port]) begin
          high <= '0;
        end else begin
          high <= high + 16'd1;
        end
      end

      assign counts[port][counter] = {high, low};
    end
  end

  // read port, registered beside the counters
  // The register file holds the selects for several cycles before it takes the
  // value, so the registered count is always that of the selected counter,
  // one cycle old. The register keeps the wide read multiplexer among the
  // counters, so only its 32 bits travel to the register file.
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    if (read_counter < 3'd6) begin
      selected = counts[read_port][read_counter];
    end
  end

  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      read_data <= '0;
    end else begin
      read_data <= selected;
    end
  end

endmodule
