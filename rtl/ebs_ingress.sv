module ebs_ingress
  import ebs_pkg::WINDOW;
  import ebs_pkg::POS_W;
  import ebs_pkg::MAX_WORDS;
  import ebs_pkg::LINK_LAG;
  import ebs_pkg::INGRESS_WORDS;
  import ebs_pkg::WORD_W;
  import ebs_pkg::BIT_SOF;
  import ebs_pkg::BIT_EOF;
  import ebs_pkg::BIT_ERR;
  import ebs_pkg::PATH_W;
  import ebs_pkg::PATH_VALID;
  import ebs_pkg::PATH_DATA_LSB;
  import ebs_pkg::TAG_W;
  import ebs_pkg::CRC_INIT;
  import ebs_pkg::crc32_word;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] port_id,
  input  logic [7:0] idle_limit,
  input  logic [1:0] slot_phase,

  input  logic rx_valid,
  input  logic [WORD_W-1:0] rx_data,
  output logic rx_throttle,

  output logic [15:0] lookup_event,
  input  logic lookup_hit,
  input  logic [2:0] lookup_dest,

  input  logic [7:0] cr_in,
  input  logic [7:0] vq_in,
  output logic [PATH_W-1:0] xs_out,

  output logic ev_cell_in,
  output logic ev_throttle,
  output logic ev_frag_err,
  output logic ev_crc_err,
  output logic ev_asg_miss
);

  localparam int PTR_W = $clog2(INGRESS_WORDS);
  localparam int COUNT_W = $clog2(MAX_WORDS);
  localparam int PLACES = INGRESS_WORDS + 1;
  localparam int CREDIT_W = $clog2(WINDOW + 1);

  // The throttle reaches the pin a cycle after the occupancy it is loaded from
  // and may first show 1 a cycle after that; the source then sends up to
  // LINK_LAG more words, and two words already sit in the rx and parse
  // registers. So LINK_LAG + 4 words must fit in the places still free.
  localparam int THROTTLE_LEVEL = PLACES - (LINK_LAG + 4) + 1;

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

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    MISSED,
    DROP_TO_SOF
  } parse_state_t;

  // parse register, aligned with the table result
  logic word_valid_q;
  logic [WORD_W-1:0] word_q;
  logic [31:0] data_term_q;
  logic [31:0] data_term;

  for (genvar k = 0; k < 32; k++) begin : g_data_term
    assign data_term[k] = ^(rx_data[31:0] & DATA_ROWS[k]);
  end
  logic throttle_at_rx_q;
  logic throttle_at_word_q;

  assign lookup_event = rx_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      throttle_at_rx_q <= 1'b1;
      throttle_at_word_q <= 1'b1;
    end else begin
      word_valid_q <= rx_valid;
      throttle_at_rx_q <= rx_throttle;
      throttle_at_word_q <= throttle_at_rx_q;
    end
  end

  // The word and its crc term are read only with word_valid_q, so they load
  // only with a valid word and hold through idle cycles (power breakdown of
  // release 1.4: 67 registers a port clocked in every cycle).
  logic word_clk;

  ebs_clock_gate u_word_gate (
    .clk(clk),
    .enable(rx_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      data_term_q <= '0;
    end else begin
      word_q <= rx_data;
      data_term_q <= data_term;
    end
  end

  // parser registers
  parse_state_t state_q;
  logic stage_valid_q;
  logic stage_closed_q;
  logic stage_eof_q;
  logic stage_err_q;
  logic stage_sof_q;
  logic [31:0] stage_data_q;
  logic [31:0] crc_q;
  logic [COUNT_W-1:0] word_count_q;
  logic [2:0] fragment_dest_q;
  logic [7:0] idle_count_q;
  logic [1:0] frag_err_owed_q;

  // buffer pointers
  logic [PTR_W:0] write_ptr_q;
  logic [PTR_W:0] head_ptr_q;
  logic [PTR_W:0] free_ptr_q;
  logic [PTR_W:0] buffer_words;
  logic buffer_full;

  assign buffer_words = write_ptr_q - free_ptr_q;
  assign buffer_full = (buffer_words == (PTR_W + 1)'(INGRESS_WORDS));

  // parse decisions
  logic word_sof;
  logic word_eof;
  logic word_err;
  logic state_open;
  logic state_missed;
  logic in_fragment;
  logic push_possible;
  logic stage_available;
  logic idle_expired;
  logic close_by_sof;
  logic close_by_idle;
  logic missed_by_idle;
  logic close_by_overflow;
  logic start;
  logic start_accept;
  logic start_lost;
  logic asg_miss;
  logic reject;
  logic stray;
  logic extend;
  logic length_limit;
  logic missed_word;
  logic missed_limit;
  logic crc_fail;
  logic mark_stage;
  logic push;
  logic accept;

  assign word_sof = word_q[BIT_SOF];
  assign word_eof = word_q[BIT_EOF];
  assign word_err = word_q[BIT_ERR];
  assign state_open = (state_q == OPEN);
  assign state_missed = (state_q == MISSED);
  assign in_fragment = state_open || state_missed;
  assign push_possible = stage_valid_q && !buffer_full;
  assign stage_available = !stage_valid_q || push_possible;

  assign idle_expired = (idle_limit != 8'd0) && (idle_count_q + 8'd1 == idle_limit);
  assign close_by_sof = word_valid_q && state_open && word_sof;
  assign close_by_idle = !word_valid_q && state_open && !throttle_at_word_q && idle_expired;
  assign missed_by_idle = !word_valid_q && state_missed && !throttle_at_word_q && idle_expired;
  assign close_by_overflow = word_valid_q && state_open && !word_sof && buffer_full;

  assign reject = word_valid_q && word_sof && word_eof;
  assign start = word_valid_q && word_sof && !word_eof;
  assign asg_miss = start && !lookup_hit;
  assign start_accept = start && lookup_hit && stage_available;
  assign start_lost = start && lookup_hit && !stage_available;
  assign stray = word_valid_q && !word_sof && (state_q == IDLE);

  assign extend = word_valid_q && state_open && !word_sof && !buffer_full;
  assign length_limit = extend && !word_eof && (word_count_q == COUNT_W'(MAX_WORDS - 1));
  assign crc_fail = extend && word_eof && (~crc_q != word_q[31:0]);

  // a fragment that missed the table ends by the same rules, without a count
  assign missed_word = word_valid_q && state_missed && !word_sof;
  assign missed_limit = missed_word && !word_eof && (word_count_q == COUNT_W'(MAX_WORDS - 1));

  assign mark_stage = close_by_sof || close_by_idle || close_by_overflow;
  assign push = push_possible && (stage_closed_q || mark_stage || extend);
  assign accept = start_accept || extend;

  // parser state
  parse_state_t state_next;

  always_comb begin
    state_next = state_q;
    if (close_by_idle || missed_by_idle) begin
      state_next = IDLE;
    end else if (word_valid_q) begin
      if (reject) begin
        state_next = IDLE;
      end else if (start) begin
        if (start_accept) begin
          state_next = OPEN;
        end else if (asg_miss) begin
          state_next = MISSED;
        end else begin
          state_next = DROP_TO_SOF;
        end
      end else if (state_open) begin
        if (close_by_overflow || length_limit) begin
          state_next = DROP_TO_SOF;
        end else if (word_eof) begin
          state_next = IDLE;
        end
      end else if (state_missed) begin
        if (missed_limit) begin
          state_next = DROP_TO_SOF;
        end else if (word_eof) begin
          state_next = IDLE;
        end
      end
    end
  end

  // staging register flags
  logic stage_valid_next;
  logic stage_closed_next;
  logic stage_eof_next;
  logic stage_err_next;

  always_comb begin
    stage_valid_next = stage_valid_q;
    stage_closed_next = stage_closed_q;
    stage_eof_next = stage_eof_q;
    stage_err_next = stage_err_q;
    if (accept) begin
      stage_valid_next = 1'b1;
      stage_closed_next = (extend && word_eof) || length_limit;
      stage_eof_next = extend && (word_eof || length_limit);
      stage_err_next = word_err || length_limit || crc_fail;
    end else if (push) begin
      stage_valid_next = 1'b0;
      stage_closed_next = 1'b0;
    end else if (mark_stage) begin
      stage_closed_next = 1'b1;
      stage_eof_next = 1'b1;
      stage_err_next = 1'b1;
    end
  end

  // idle count, held while throttled
  logic [7:0] idle_count_next;

  always_comb begin
    idle_count_next = idle_count_q;
    if (word_valid_q || !in_fragment || close_by_idle || missed_by_idle) begin
      idle_count_next = 8'd0;
    end else if (!throttle_at_word_q) begin
      idle_count_next = idle_count_q + 8'd1;
    end
  end

  // fragment errors, two can meet in one cycle
  logic [2:0] frag_err_total;
  logic frag_err_pulse;

  assign frag_err_total = 3'(frag_err_owed_q)
                        + 3'(close_by_sof)
                        + 3'(close_by_idle)
                        + 3'(close_by_overflow)
                        + 3'(reject)
                        + 3'(stray)
                        + 3'(start_lost)
                        + 3'(length_limit);
  assign frag_err_pulse = (frag_err_total != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      stage_valid_q <= 1'b0;
      stage_closed_q <= 1'b0;
      stage_eof_q <= 1'b0;
      stage_err_q <= 1'b0;
      idle_count_q <= '0;
      frag_err_owed_q <= '0;
    end else begin
      state_q <= state_next;
      stage_valid_q <= stage_valid_next;
      stage_closed_q <= stage_closed_next;
      stage_eof_q <= stage_eof_next;
      stage_err_q <= stage_err_next;
      idle_count_q <= idle_count_next;
      frag_err_owed_q <= 2'(frag_err_total - 3'(frag_err_pulse));
    end
  end

  // staged word
  logic stage_clk;

  ebs_clock_gate u_stage_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sof_q <= 1'b0;
      stage_data_q <= '0;
    end else begin
      stage_sof_q <= word_sof;
      stage_data_q <= word_q[31:0];
    end
  end

  // fragment crc and destination
  // The crc step is linear, so the data's share is taken a cycle early, in the
  // parse register, and only the state's share is left for this cycle.
  logic [31:0] crc_start;
  logic [31:0] crc_step;
  logic fragment_clk;

  assign crc_start = crc32_word(CRC_INIT, 32'h0) ^ data_term_q;

  for (genvar k = 0; k < 32; k++) begin : g_crc_step
    assign crc_step[k] = ^(crc_q & STATE_ROWS[k]) ^ data_term_q[k];
  end

  ebs_clock_gate u_fragment_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(fragment_clk)
  );

  always_ff @(posedge fragment_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= '0;
      fragment_dest_q <= '0;
    end else if (start_accept) begin
      crc_q <= crc_start;
      fragment_dest_q <= lookup_dest;
    end else begin
      crc_q <= crc_step;
    end
  end

  // fragment length, counted for missed fragments too
  logic count_start;
  logic count_clk;

  assign count_start = start_accept || asg_miss;

  ebs_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_start || extend || missed_word),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= '0;
    end else if (count_start) begin
      word_count_q <= COUNT_W'(1);
    end else begin
      word_count_q <= word_count_q + COUNT_W'(1);
    end
  end

  // word buffer
  logic [2:0] entry_dest [INGRESS_WORDS];
  logic entry_sof [INGRESS_WORDS];
  logic entry_eof [INGRESS_WORDS];
  logic entry_err [INGRESS_WORDS];
  logic [31:0] entry_data [INGRESS_WORDS];
  logic push_eof;
  logic push_err;

  assign push_eof = stage_eof_q || mark_stage;
  assign push_err = stage_err_q || mark_stage;

  // write word, one copy a bank of eight entries
  // Only the bank that the write pointer stands in sees the word to be
  // written; the other banks' copies stay at 0. So a staged word moves the
  // data inputs of eight entries rather than of all 32, whose clocks are
  // gated but whose inputs switched with every word (power breakdown of
  // release 1.4: 1.9 mW a port).
  localparam int BANKS = 4;
  localparam int BANK_W = $clog2(BANKS);
  localparam int BANK_ENTRIES = INGRESS_WORDS / BANKS;
  localparam int ENTRY_W = 3 + 3 + 32;

  logic [ENTRY_W-1:0] write_word;
  logic [ENTRY_W-1:0] bank_word [BANKS];

  assign write_word = {fragment_dest_q, stage_sof_q, push_eof, push_err, stage_data_q};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_select;

    assign bank_select = (write_ptr_q[PTR_W-1 -: BANK_W] == BANK_W'(b));
    assign bank_word[b] = write_word & {ENTRY_W{bank_select}};
  end

  for (genvar k = 0; k < INGRESS_WORDS; k++) begin : g_entry
    logic entry_write;
    logic entry_clk;
    logic [2:0] dest_q;
    logic sof_q;
    logic eof_q;
    logic err_q;
    logic [31:0] data_q;

    assign entry_write = push && (write_ptr_q[PTR_W-1:0] == PTR_W'(k));

    ebs_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        dest_q <= '0;
        sof_q <= 1'b0;
        eof_q <= 1'b0;
        err_q <= 1'b0;
        data_q <= '0;
      end else begin
        {dest_q, sof_q, eof_q, err_q, data_q} <= bank_word[k / BANK_ENTRIES];
      end
    end

    assign entry_dest[k] = dest_q;
    assign entry_sof[k] = sof_q;
    assign entry_eof[k] = eof_q;
    assign entry_err[k] = err_q;
    assign entry_data[k] = data_q;
  end

  logic write_ptr_clk;

  ebs_clock_gate u_write_ptr_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(write_ptr_clk)
  );

  always_ff @(posedge write_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + (PTR_W + 1)'(1);
    end
  end

  // head cell, registered a cycle ahead of the decision
  logic [PTR_W-1:0] head_index [4];
  logic [3:0] head_eof;
  logic [PTR_W:0] unclaimed;
  logic [2:0] head_dest;
  logic head_first;
  logic head_complete;
  logic head_last;
  logic [1:0] head_cnt_m1;

  for (genvar w = 0; w < 4; w++) begin : g_head
    assign head_index[w] = head_ptr_q[PTR_W-1:0] + PTR_W'(w);
    assign head_eof[w] = entry_eof[head_index[w]];
  end

  assign unclaimed = write_ptr_q - head_ptr_q;
  assign head_dest = entry_dest[head_index[0]];
  assign head_first = entry_sof[head_index[0]];
  assign head_complete = (unclaimed >= (PTR_W + 1)'(4))
                      || ((unclaimed >= (PTR_W + 1)'(1)) && head_eof[0])
                      || ((unclaimed >= (PTR_W + 1)'(2)) && head_eof[1])
                      || ((unclaimed >= (PTR_W + 1)'(3)) && head_eof[2]);
  assign head_last = |head_eof;

  always_comb begin
    if (head_eof[0]) begin
      head_cnt_m1 = 2'd0;
    end else if (head_eof[1]) begin
      head_cnt_m1 = 2'd1;
    end else if (head_eof[2]) begin
      head_cnt_m1 = 2'd2;
    end else begin
      head_cnt_m1 = 2'd3;
    end
  end

  // The head pointer moves only at a decision, three cycles before the next
  // one, so the registered copy is never stale; only a cell completed in the
  // cycle just before a decision waits for the next slot.
  logic [2:0] head_dest_q;
  logic head_first_q;
  logic head_complete_q;
  logic head_last_q;
  logic [1:0] head_cnt_m1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_dest_q <= '0;
      head_first_q <= 1'b0;
      head_complete_q <= 1'b0;
      head_last_q <= 1'b0;
      head_cnt_m1_q <= '0;
    end else begin
      head_dest_q <= head_dest;
      head_first_q <= head_first;
      head_complete_q <= head_complete;
      head_last_q <= head_last;
      head_cnt_m1_q <= head_cnt_m1;
    end
  end

  // send decision, two cycles ahead of word 0 at the pins
  logic [CREDIT_W-1:0] credit_q [8];
  logic [POS_W-1:0] pos_q [8];
  logic decide;
  logic send;

  assign decide = (slot_phase == 2'd1);
  assign send = decide && head_complete_q && (credit_q[head_dest_q] != '0) && !vq_in[head_dest_q];

  // credits
  logic credit_change;
  logic credit_clk;

  assign credit_change = send || (cr_in != 8'd0);

  ebs_clock_gate u_credit_gate (
    .clk(clk),
    .enable(credit_change),
    .test_enable(scan_en),
    .gated_clk(credit_clk)
  );

  for (genvar d = 0; d < 8; d++) begin : g_credit
    logic take;

    assign take = send && (head_dest_q == 3'(d));

    always_ff @(posedge credit_clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q[d] <= CREDIT_W'(WINDOW);
      end else if (cr_in[d] && !take) begin
        credit_q[d] <= credit_q[d] + CREDIT_W'(1);
      end else if (take && !cr_in[d]) begin
        credit_q[d] <= credit_q[d] - CREDIT_W'(1);
      end
    end
  end

  // window positions and the cell in flight
  logic send_clk;
  logic [1:0] cell_cnt_m1_q;
  logic cell_first_q;
  logic cell_last_q;
  logic [2:0] cell_dest_q;
  logic [POS_W-1:0] cell_pos_q;

  ebs_clock_gate u_send_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  for (genvar d = 0; d < 8; d++) begin : g_pos
    always_ff @(posedge send_clk or negedge rst_n) begin
      if (!rst_n) begin
        pos_q[d] <= '0;
      end else if (head_dest_q == 3'(d)) begin
        pos_q[d] <= (pos_q[d] == POS_W'(WINDOW - 1)) ? '0 : pos_q[d] + POS_W'(1);
      end
    end
  end

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr_q <= '0;
      cell_cnt_m1_q <= '0;
      cell_first_q <= 1'b0;
      cell_last_q <= 1'b0;
      cell_dest_q <= '0;
      cell_pos_q <= '0;
    end else begin
      head_ptr_q <= head_ptr_q + (PTR_W + 1)'(head_cnt_m1_q) + (PTR_W + 1)'(1);
      cell_cnt_m1_q <= head_cnt_m1_q;
      cell_first_q <= head_first_q;
      cell_last_q <= head_last_q;
      cell_dest_q <= head_dest_q;
      cell_pos_q <= pos_q[head_dest_q];
    end
  end

  logic sending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
    end else if (decide) begin
      sending_q <= send;
    end
  end

  // word fetch, a cycle ahead of the output flop
  // Each path word is built one cycle early into path_q, so that the buffer
  // multiplexer and the wire to the port register at the edge have a cycle
  // each. The fetch index is loaded from the head at phase 0, when the head is
  // final, so the multiplexer select comes from a flop.
  logic [PTR_W-1:0] fetch_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index_q <= '0;
    end else if (slot_phase == 2'd0) begin
      fetch_index_q <= head_ptr_q[PTR_W-1:0];
    end else begin
      fetch_index_q <= fetch_index_q + PTR_W'(1);
    end
  end

  // the cell as it stands in the next cycle
  logic fetch_sending;
  logic [1:0] fetch_word;
  logic [1:0] fetch_cnt_m1;
  logic fetch_first;
  logic fetch_last;
  logic [2:0] fetch_dest;
  logic [POS_W-1:0] fetch_pos;
  logic fetch_real;

  assign fetch_sending = decide ? send : sending_q;
  assign fetch_word = slot_phase + 2'd3;
  assign fetch_cnt_m1 = decide ? head_cnt_m1_q : cell_cnt_m1_q;
  assign fetch_first = decide ? head_first_q : cell_first_q;
  assign fetch_last = decide ? head_last_q : cell_last_q;
  assign fetch_dest = decide ? head_dest_q : cell_dest_q;
  assign fetch_pos = decide ? pos_q[head_dest_q] : cell_pos_q;
  assign fetch_real = fetch_sending && (fetch_word <= fetch_cnt_m1);

  // event number's low byte, taken from word 0 of a first cell
  logic [PATH_W-1:0] path_q;
  logic [1:0] read_word;
  logic [7:0] evt_lo_q;
  logic [7:0] evt_lo;
  logic evt_lo_load;
  logic evt_lo_clk;

  assign read_word = slot_phase + 2'd2;
  assign evt_lo_load = sending_q && cell_first_q && (read_word == 2'd0);
  assign evt_lo = evt_lo_load ? path_q[PATH_DATA_LSB +: 8] : evt_lo_q;

  ebs_clock_gate u_evt_lo_gate (
    .clk(clk),
    .enable(evt_lo_load),
    .test_enable(scan_en),
    .gated_clk(evt_lo_clk)
  );

  always_ff @(posedge evt_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_lo_q <= '0;
    end else begin
      evt_lo_q <= path_q[PATH_DATA_LSB +: 8];
    end
  end

  // path word
  logic [TAG_W-1:0] tag;
  logic [PATH_W-1:0] path_next;
  logic read_real_q;

  always_comb begin
    case (fetch_word)
      2'd0: tag = {fetch_dest, port_id, fetch_pos};
      2'd1: tag = {evt_lo, fetch_first, fetch_last};
      2'd2: tag = {fetch_cnt_m1, 8'd0};
      default: tag = '0;
    endcase
  end

  always_comb begin
    path_next = '0;
    if (fetch_sending) begin
      path_next[PATH_VALID] = 1'b1;
      path_next[TAG_W-1:0] = tag;
      if (fetch_real) begin
        path_next[PATH_W-2:TAG_W] = {entry_sof[fetch_index_q], entry_eof[fetch_index_q], entry_err[fetch_index_q],
                                     entry_data[fetch_index_q]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_q <= '0;
      read_real_q <= 1'b0;
    end else begin
      path_q <= path_next;
      read_real_q <= fetch_real;
    end
  end

  // words leave the buffer as they go to the output flop
  logic free_ptr_clk;

  ebs_clock_gate u_free_ptr_gate (
    .clk(clk),
    .enable(read_real_q),
    .test_enable(scan_en),
    .gated_clk(free_ptr_clk)
  );

  always_ff @(posedge free_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_ptr_q <= '0;
    end else begin
      free_ptr_q <= free_ptr_q + (PTR_W + 1)'(1);
    end
  end

  // throttle and output flops
  logic [PTR_W+1:0] occupancy;
  logic throttle_next;

  assign occupancy = (PTR_W + 2)'(buffer_words) + (PTR_W + 2)'(stage_valid_q);
  assign throttle_next = (occupancy >= (PTR_W + 2)'(THROTTLE_LEVEL));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_throttle <= 1'b1;
      ev_throttle <= 1'b0;
      ev_cell_in <= 1'b0;
      ev_frag_err <= 1'b0;
      ev_crc_err <= 1'b0;
      ev_asg_miss <= 1'b0;
      xs_out <= '0;
    end else begin
      rx_throttle <= throttle_next;
      ev_throttle <= throttle_next;
      ev_cell_in <= send;
      ev_frag_err <= frag_err_pulse;
      ev_crc_err <= crc_fail;
      ev_asg_miss <= asg_miss;
      xs_out <= path_q;
    end
  end

`ifndef SYNTHESIS
  // checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (buffer_words <= (PTR_W + 1)'(INGRESS_WORDS))
        else $error("ebs_ingress: buffer holds %0d words", buffer_words);
      assert (frag_err_total <= 3'd4)
        else $error("ebs_ingress: fragment error count overflow");
    end
  end
`endif

endmodule
