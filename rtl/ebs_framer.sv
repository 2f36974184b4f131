module ebs_framer
  import ebs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic word_valid,
  input  logic word_pad,
  input  logic [WORD_W-1:0] word,
  output logic word_sent,
  output logic tx_valid,
  output logic [WORD_W-1:0] tx_data,
  input  logic tx_ready
);

  // the reorder holds one buffer credit per word of this buffer and must use the same value
  localparam int OUTPUT_WORDS = 8;
  localparam int STORE_WORDS = OUTPUT_WORDS - 1;
  localparam int INDEX_W = $clog2(STORE_WORDS);
  localparam int COUNT_W = $clog2(STORE_WORDS + 1);

  // crc step as two xor matrices, one row an output bit, so that each bit is a balanced tree
  function automatic logic [31:0][31:0] crc_rows(input logic data_side);
    logic [31:0][31:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = data_side ? crc32_word(32'h0, 32'h1 << i) : crc32_word(32'h1 << i, 32'h0);
      for (int k = 0; k < 32; k++) begin
        rows[k][i] = column[k];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] DATA_ROWS = crc_rows(1'b1);
  localparam logic [31:0][31:0] STATE_ROWS = crc_rows(1'b0);
  localparam logic [31:0] START_TERM = crc32_word(CRC_INIT, 32'h0);

  // fragment crc and error
  logic accept;
  logic [31:0] crc_base;
  logic [31:0] crc_q;
  logic [31:0] data_term;
  logic [31:0] state_term;
  logic [31:0] crc_next;
  logic error_seen_q;
  logic error_any;
  logic [WORD_W-1:0] framed_word;
  logic fragment_clk;

  assign accept = word_valid & ~word_pad;
  assign crc_base = word[BIT_SOF] ? CRC_INIT : crc_q;
  assign error_any = word[BIT_ERR] | (error_seen_q & ~word[BIT_SOF]);

  always_comb begin
    framed_word = word;
    if (word[BIT_EOF]) begin
      framed_word[BIT_ERR] = error_any;
      framed_word[31:0] = ~crc_base;
    end
  end

  // The crc step is linear, so the state's share is taken from crc_q alone and
  // the start of a fragment only picks a constant in its place, late in the cone.
  for (genvar k = 0; k < 32; k++) begin : g_crc_step
    assign data_term[k] = ^(word[31:0] & DATA_ROWS[k]);
    assign state_term[k] = ^(crc_q & STATE_ROWS[k]);
  end

  assign crc_next = data_term ^ (word[BIT_SOF] ? START_TERM : state_term);

  ebs_clock_gate u_fragment_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(fragment_clk)
  );

  always_ff @(posedge fragment_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= CRC_INIT;
      error_seen_q <= 1'b0;
    end else begin
      crc_q <= crc_next;
      error_seen_q <= error_any;
    end
  end

  // buffer control
  // tx_ready arrives late in the cycle, so it only reaches clock gate enables and the small counters
  logic out_load;
  logic store_empty;
  logic push;
  logic pop;
  logic [INDEX_W-1:0] write_index_q;
  logic [INDEX_W-1:0] read_index_q;
  logic [COUNT_W-1:0] count_q;

  assign out_load = ~tx_valid | tx_ready;
  assign store_empty = (count_q == '0);
  assign pop = out_load & ~store_empty;
  assign push = accept & ~(out_load & store_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
      word_sent <= 1'b0;
    end else begin
      if (push) begin
        write_index_q <= (write_index_q == INDEX_W'(STORE_WORDS - 1)) ? '0 : write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= (read_index_q == INDEX_W'(STORE_WORDS - 1)) ? '0 : read_index_q + 1'b1;
      end
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(pop);
      word_sent <= tx_valid & tx_ready;
    end
  end

  // buffer entries
  // An entry is written only while the output register holds a word that
  // tx_ready does not take, or the store holds words already. In every other
  // cycle the entries' shared input stays at 0, so that the framed words do
  // not move the inputs of all seven entries while the output streams
  // (power breakdown of release 1.4: 0.4 mW a port).
  logic store_open;
  logic [WORD_W-1:0] store_input;
  logic [WORD_W-1:0] store_word [STORE_WORDS];

  assign store_open = (tx_valid & ~tx_ready) | ~store_empty;
  assign store_input = framed_word & {WORD_W{store_open}};

  for (genvar i = 0; i < STORE_WORDS; i++) begin : g_store
    logic entry_clk;
    logic [WORD_W-1:0] entry_q;

    ebs_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && (write_index_q == INDEX_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= store_input;
    end

    assign store_word[i] = entry_q;
  end

  // output register
  logic out_clk;
  logic [WORD_W-1:0] head_word;

  always_comb begin
    head_word = '0;
    for (int i = 0; i < STORE_WORDS; i++) begin
      if (read_index_q == INDEX_W'(i)) begin
        head_word = store_word[i];
      end
    end
  end

  ebs_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_valid <= accept | ~store_empty;
      tx_data <= store_empty ? framed_word : head_word;
    end
  end

  // buffer checks
  always_ff @(posedge clk) begin
    if (push) begin
      assert (count_q != COUNT_W'(STORE_WORDS))
        else $error("ebs_framer: output buffer overflow");
    end
  end

endmodule
