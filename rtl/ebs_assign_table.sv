module ebs_assign_table
  import ebs_pkg::TABLE_DEPTH;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic write_valid,
  input  logic [15:0] write_event,
  input  logic [2:0] write_dest,

  input  logic [15:0] lookup_event0,
  input  logic [15:0] lookup_event1,
  output logic lookup_hit0,
  output logic [2:0] lookup_dest0,
  output logic lookup_hit1,
  output logic [2:0] lookup_dest1
);

  localparam int INDEX_W = $clog2(TABLE_DEPTH);
  localparam int HIGH_W = 16 - INDEX_W;

  // The index is the event's low bits, so an entry stores only the bits above
  // them; the compare still covers the whole event number.
  logic entry_valid [TABLE_DEPTH];
  logic [HIGH_W-1:0] entry_event [TABLE_DEPTH];
  logic [2:0] entry_dest [TABLE_DEPTH];

  // entries
  for (genvar k = 0; k < TABLE_DEPTH; k++) begin : g_entry
    logic entry_write;
    logic entry_clk;
    logic valid_q;
    logic [HIGH_W-1:0] event_q;
    logic [2:0] dest_q;

    assign entry_write = write_valid && (write_event[INDEX_W-1:0] == INDEX_W'(k));

    ebs_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        event_q <= '0;
        dest_q <= '0;
      end else begin
        valid_q <= 1'b1;
        event_q <= write_event[15:INDEX_W];
        dest_q <= write_dest;
      end
    end

    assign entry_valid[k] = valid_q;
    assign entry_event[k] = event_q;
    assign entry_dest[k] = dest_q;
  end

  // lookup, one port per ingress
  // The indexed entry and the event's upper bits are registered, and the
  // compare is made from them in the next cycle, the cycle in which the
  // parser takes the result. The entry is read in the same cycle as a direct
  // compare would read it, so the trigger lead is unchanged.
  logic [INDEX_W-1:0] index0;
  logic [INDEX_W-1:0] index1;
  logic entry_valid0_q;
  logic entry_valid1_q;
  logic [HIGH_W-1:0] entry_event0_q;
  logic [HIGH_W-1:0] entry_event1_q;
  logic [HIGH_W-1:0] lookup_high0_q;
  logic [HIGH_W-1:0] lookup_high1_q;

  assign index0 = lookup_event0[INDEX_W-1:0];
  assign index1 = lookup_event1[INDEX_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid0_q <= 1'b0;
      entry_event0_q <= '0;
      lookup_high0_q <= '0;
      lookup_dest0 <= '0;
      entry_valid1_q <= 1'b0;
      entry_event1_q <= '0;
      lookup_high1_q <= '0;
      lookup_dest1 <= '0;
    end else begin
      entry_valid0_q <= entry_valid[index0];
      entry_event0_q <= entry_event[index0];
      lookup_high0_q <= lookup_event0[15:INDEX_W];
      lookup_dest0 <= entry_dest[index0];
      entry_valid1_q <= entry_valid[index1];
      entry_event1_q <= entry_event[index1];
      lookup_high1_q <= lookup_event1[15:INDEX_W];
      lookup_dest1 <= entry_dest[index1];
    end
  end

  assign lookup_hit0 = entry_valid0_q && (entry_event0_q == lookup_high0_q);
  assign lookup_hit1 = entry_valid1_q && (entry_event1_q == lookup_high1_q);

endmodule
