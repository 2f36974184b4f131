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
  output logic [31:0] read_data,
  output logic [PORTS-1:0] error_flags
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

    // error flag
    // Set in the cycle in which counter 3 (frag_errors), 4 (crc_errors) or 5
    // (asg_misses) counts. A set in the cycle of a clear leaves the flag set,
    // so that no error is lost.
    logic error_flag;

    always_ff @(posedge clk or negedge rst_n[port]) begin
      if (!rst_n[port]) begin
        error_flag <= 1'b0;
      end else if (events[port][3] || events[port][4] || events[port][5]) begin
        error_flag <= 1'b1;
      end else if (clear[port]) begin
        error_flag <= 1'b0;
      end
    end

    assign error_flags[port] = error_flag;
  end

  // read port, registered beside the counters on each side of the hub
  // The ports of tiles 0 and 2 (0, 1, 4 and 5) have their counters west of
  // the vertical arm, and those of tiles 1 and 3 east of it. Each side selects
  // among its own counters and registers the count beside them, so only 32
  // bits of each side travel on to the read register, which picks the side.
  // The selects come from the register file's held address, which the
  // constraints bound to both stages by one clock period. The register file
  // takes the value two cycles after the request's first synchronizer stage,
  // at least 25 ns after the address loads, so both stages hold the selected
  // counter by then.
  logic [1:0][31:0] side_data;

  for (genvar side = 0; side < 2; side++) begin : gen_side
    logic [31:0] selected;
    logic [31:0] data;

    always_comb begin
      selected = '0;
      if (read_counter < 3'd6) begin
        selected = counts[{read_port[2], 1'(side), read_port[0]}][read_counter];
      end
    end

    always_ff @(posedge clk or negedge rst_n[2 * side]) begin
      if (!rst_n[2 * side]) begin
        data <= '0;
      end else begin
        data <= selected;
      end
    end

    assign side_data[side] = data;
  end

  always_ff @(posedge clk or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      read_data <= '0;
    end else begin
      read_data <= side_data[read_port[1]];
    end
  end

endmodule
