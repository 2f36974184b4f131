module ebs_reorder
  import ebs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] port_id,
  input  logic [PATH_W-1:0] xd_in,
  output logic [3:0] cr_out,
  output logic ev_cell_out,
  output logic word_valid,
  output logic word_pad,
  output logic [WORD_W-1:0] word,
  input  logic word_sent
);

  // the framer's output buffer, which must hold the same number of words
  localparam int OUTPUT_WORDS = 8;
  localparam int CREDIT_W = $clog2(OUTPUT_WORDS + 1);
  localparam int SOURCES = PORTS;
  localparam int TAG_BITS = 8;
  localparam int TAG_FIRST = 7;
  localparam int TAG_LAST = 6;
  localparam int TAG_COUNT = 4;

  // window state of one source from its next position: {eligible, head ready, head last}
  // the first invalid or last cell at or after start, else the first one below it, decides completeness
  function automatic logic [2:0] window_state(
    input logic [WINDOW-1:0] valid,
    input logic [WINDOW-1:0] last,
    input logic [POS_W-1:0] start
  );
    logic [WINDOW-1:0] upper;
    logic [WINDOW-1:0] head;
    logic [WINDOW-1:0] stop;
    logic [WINDOW-1:0] stop_upper;
    logic [WINDOW-1:0] first_upper;
    logic [WINDOW-1:0] first_any;
    logic [WINDOW-1:0] fragment_end;
    logic complete;
    for (int p = 0; p < WINDOW; p++) begin
      upper[p] = POS_W'(p) >= start;
      head[p] = POS_W'(p) == start;
    end
    stop = ~valid | last;
    fragment_end = valid & last;
    stop_upper = stop & upper;
    first_upper = stop_upper & (~stop_upper + 1'b1);
    first_any = stop & (~stop + 1'b1);
    complete = (stop_upper != '0) ? ((first_upper & fragment_end) != '0) : ((first_any & fragment_end) != '0);
    return {complete | (&valid), (valid & head) != '0, (last & head) != '0};
  endfunction

  // arrival
  logic arrive_valid;
  logic [1:0] arrive_word_q;
  logic [2:0] arrive_source;
  logic [POS_W-1:0] arrive_position;
  logic arrival_q;
  logic [2:0] cell_source;
  logic [POS_W-1:0] cell_position;
  logic cell_first_q;
  logic cell_last_q;
  logic [1:0] cell_count_q;
  logic [3:0] cell_error_q;
  logic write_valid_q;
  logic [8:0] write_address_q;
  logic [31:0] write_data_q;
  logic arrive_clk;

  assign arrive_valid = xd_in[PATH_VALID];
  assign cell_source = write_address_q[8:6];
  assign cell_position = write_address_q[5:2];
  assign arrive_source = (arrive_word_q == 2'd0) ? xd_in[6:4] : cell_source;
  assign arrive_position = (arrive_word_q == 2'd0) ? xd_in[3:0] : cell_position;

  // the word index is a count of valid words, since a cell always fills the four cycles of its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_word_q <= '0;
      arrival_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      if (arrive_valid) begin
        arrive_word_q <= arrive_word_q + 1'b1;
      end
      arrival_q <= arrive_valid && (arrive_word_q == 2'd3);
      write_valid_q <= arrive_valid;
    end
  end

  ebs_clock_gate u_arrive_gate (
    .clk(clk),
    .enable(arrive_valid),
    .test_enable(scan_en),
    .gated_clk(arrive_clk)
  );

  always_ff @(posedge arrive_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      write_data_q <= '0;
      cell_error_q <= '0;
      cell_first_q <= 1'b0;
      cell_last_q <= 1'b0;
      cell_count_q <= '0;
    end else begin
      write_address_q <= {arrive_source, arrive_position, arrive_word_q};
      write_data_q <= xd_in[PATH_DATA_LSB +: 32];
      cell_error_q[arrive_word_q] <= xd_in[PATH_ERR];
      if (arrive_word_q == 2'd1) begin
        cell_first_q <= xd_in[1];
        cell_last_q <= xd_in[0];
      end
      if (arrive_word_q == 2'd2) begin
        cell_count_q <= xd_in[9:8];
      end
    end
  end

  // read sequencer
  // read_valid_q: word read_word_q (1 to 3) of the cell in read_source_q, read_position_q is read this cycle
  logic read_valid_q;
  logic [1:0] read_word_q;
  logic [2:0] read_source_q;
  logic [POS_W-1:0] read_position_q;
  logic free_cell;
  logic release_cell;
  logic read_enable;
  logic [8:0] read_address;
  logic [31:0] read_data;

  // advance_q names the source of the fourth read one cycle ahead, to keep its decode off the window-state paths
  logic [SOURCES-1:0] advance_q;

  assign free_cell = read_valid_q && (read_word_q == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        advance_q[s] <= read_valid_q && (read_word_q == 2'd2) && (read_source_q == 3'(s));
      end
    end
  end

  // tags
  logic [WINDOW-1:0] entry_valid_q [SOURCES];
  logic [WINDOW-1:0] entry_valid_next [SOURCES];
  logic [WINDOW-1:0] entry_last_next [SOURCES];
  logic [TAG_BITS-1:0] entry_tag [SOURCES][WINDOW];
  logic [TAG_BITS-1:0] cell_tag;

  assign cell_tag = {cell_first_q, cell_last_q, cell_count_q, cell_error_q};

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    for (genvar p = 0; p < WINDOW; p++) begin : g_entry
      logic arrival_hit;
      logic free_hit;
      logic entry_clk;
      logic [TAG_BITS-1:0] tag_q;

      assign arrival_hit = arrival_q && (cell_source == 3'(s)) && (cell_position == POS_W'(p));
      assign free_hit = advance_q[s] && (read_position_q == POS_W'(p));
      assign entry_valid_next[s][p] = (entry_valid_q[s][p] | arrival_hit) & ~free_hit;
      assign entry_last_next[s][p] = arrival_hit ? cell_last_q : tag_q[TAG_LAST];

      ebs_clock_gate u_entry_gate (
        .clk(clk),
        .enable(arrival_hit),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          tag_q <= '0;
        end else begin
          tag_q <= cell_tag;
        end
      end

      assign entry_tag[s][p] = tag_q;
    end

    // A source's valid bits change only with an arrival from that source or
    // its fourth read, so they are clocked only then (power breakdown of
    // release 1.4: 128 registers a port clocked in every cycle).
    logic valid_change;
    logic valid_clk;

    assign valid_change = (arrival_q && (cell_source == 3'(s))) || advance_q[s];

    ebs_clock_gate u_valid_gate (
      .clk(clk),
      .enable(valid_change),
      .test_enable(scan_en),
      .gated_clk(valid_clk)
    );

    always_ff @(posedge valid_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid_q[s] <= '0;
      end else begin
        entry_valid_q[s] <= entry_valid_next[s];
      end
    end
  end

  // next positions, advanced by the fourth read
  logic [POS_W-1:0] next_pos_q [SOURCES];
  logic [POS_W-1:0] next_pos_next [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : g_next_pos
    logic [POS_W-1:0] position_q;
    logic [POS_W-1:0] step;
    logic position_clk;

    assign step = (position_q == POS_W'(WINDOW - 1)) ? '0 : position_q + 1'b1;
    assign next_pos_next[s] = advance_q[s] ? step : position_q;

    ebs_clock_gate u_position_gate (
      .clk(clk),
      .enable(advance_q[s]),
      .test_enable(scan_en),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        position_q <= '0;
      end else begin
        position_q <= step;
      end
    end

    assign next_pos_q[s] = position_q;
  end

  // window state, registered from the state that the next edge leaves
  // so the loop sees the tags as updated by this cycle's arrival and fourth read
  logic [SOURCES-1:0] eligible_q;
  logic [SOURCES-1:0] head_ready_q;
  logic [SOURCES-1:0] head_last_q;
  logic [2:0] window_next [SOURCES];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      window_next[s] = window_state(entry_valid_next[s], entry_last_next[s], next_pos_next[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q <= '0;
      head_ready_q <= '0;
      head_last_q <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        eligible_q[s] <= window_next[s][2];
        head_ready_q[s] <= window_next[s][1];
        head_last_q[s] <= window_next[s][0];
      end
    end
  end

  // release loop
  logic lock_q;
  logic [2:0] last_source_q;
  logic room_q;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] eligible_after;
  logic [SOURCES-1:0] pick_after;
  logic [SOURCES-1:0] pick_any;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] select;
  logic [2:0] pick_source;
  logic [2:0] select_source;
  logic [POS_W-1:0] select_position;
  logic select_ready;
  logic select_last;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      after_last[s] = 3'(s) > last_source_q;
    end
  end

  assign eligible_after = eligible_q & after_last;
  assign pick_after = eligible_after & (~eligible_after + 1'b1);
  assign pick_any = eligible_q & (~eligible_q + 1'b1);
  assign pick = (eligible_after != '0) ? pick_after : pick_any;

  always_comb begin
    pick_source = '0;
    for (int s = 0; s < SOURCES; s++) begin
      pick_source = pick_source | (pick[s] ? 3'(s) : 3'd0);
    end
  end

  assign select = lock_q ? (SOURCES'(1) << last_source_q) : pick;
  assign select_source = lock_q ? last_source_q : pick_source;
  assign select_ready = lock_q ? head_ready_q[last_source_q] : (eligible_q != '0);
  assign select_last = (select & head_last_q) != '0;

  always_comb begin
    select_position = '0;
    for (int s = 0; s < SOURCES; s++) begin
      select_position = select_position | (select[s] ? next_pos_q[s] : '0);
    end
  end

  // a decision only in a cycle that issues no read of an earlier cell
  assign release_cell = ~read_valid_q & room_q & select_ready;
  assign read_enable = read_valid_q | release_cell;
  assign read_address = read_valid_q ? {read_source_q, read_position_q, read_word_q} : {select_source, select_position, 2'd0};

  logic release_clk;

  ebs_clock_gate u_release_gate (
    .clk(clk),
    .enable(release_cell),
    .test_enable(scan_en),
    .gated_clk(release_clk)
  );

  // round-robin pointer at source 7 after reset, so source 0 is tried first
  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_q <= 1'b0;
      last_source_q <= 3'd7;
    end else begin
      lock_q <= ~select_last;
      last_source_q <= select_source;
    end
  end

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_source_q <= '0;
      read_position_q <= '0;
    end else begin
      read_source_q <= select_source;
      read_position_q <= select_position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_word_q <= '0;
    end else begin
      read_valid_q <= release_cell | (read_valid_q & ~free_cell);
      read_word_q <= release_cell ? 2'd1 : read_word_q + 1'b1;
    end
  end

  // output-buffer room
  // four words are reserved at the decision; a pad word gives its word back when it is read
  logic [CREDIT_W-1:0] credit_q;
  logic [CREDIT_W:0] credit_kept;
  logic pad_return;

  assign pad_return = word_valid & word_pad;
  assign credit_kept = credit_q + (CREDIT_W + 1)'(word_sent) + (CREDIT_W + 1)'(pad_return);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= CREDIT_W'(OUTPUT_WORDS);
      room_q <= 1'b1;
    end else begin
      credit_q <= CREDIT_W'(release_cell ? credit_kept - (CREDIT_W + 1)'(4) : credit_kept);
      room_q <= release_cell ? (credit_kept >= 8) : (credit_kept >= 4);
    end
  end

  // window memory
  ebs_sram_512x32 u_window (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_valid_q),
    .write_address(write_address_q),
    .write_data(write_data_q),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

  // word flags, made in the cycle after the read, when the sequencer still names the cell
  logic issued_q;
  logic [1:0] issued_word_q;
  logic [TAG_BITS-1:0] issued_tag;
  logic issued_pad;
  logic [2:0] issued_flags;
  logic [2:0] word_flags_q;
  logic [31:0] read_data_q;
  logic data_clk;

  always_comb begin
    issued_tag = '0;
    for (int p = 0; p < WINDOW; p++) begin
      if (read_position_q == POS_W'(p)) begin
        issued_tag = entry_tag[read_source_q][p];
      end
    end
  end

  assign issued_pad = issued_tag[TAG_LAST] && (issued_word_q > issued_tag[TAG_COUNT +: 2]);
  assign issued_flags[2] = issued_tag[TAG_FIRST] && (issued_word_q == 2'd0);
  assign issued_flags[1] = issued_tag[TAG_LAST] && (issued_word_q == issued_tag[TAG_COUNT +: 2]);
  assign issued_flags[0] = issued_tag[{1'b0, issued_word_q}] && !issued_pad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
      issued_word_q <= '0;
      word_valid <= 1'b0;
      word_pad <= 1'b0;
      word_flags_q <= '0;
    end else begin
      issued_q <= read_enable;
      issued_word_q <= read_valid_q ? read_word_q : 2'd0;
      word_valid <= issued_q;
      word_pad <= issued_q & issued_pad;
      word_flags_q <= issued_q ? issued_flags : 3'd0;
    end
  end

  ebs_clock_gate u_data_gate (
    .clk(clk),
    .enable(issued_q),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data;
    end
  end

  assign word = {word_flags_q, read_data_q};

  // credit return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_out <= '0;
      ev_cell_out <= 1'b0;
    end else begin
      cr_out <= {free_cell, free_cell ? read_source_q : 3'd0};
      ev_cell_out <= free_cell;
    end
  end

`ifndef SYNTHESIS
  // design checks, simulation only
  // positions below WINDOW index the window arrays with their low bits alone
  localparam int INDEX_W = $clog2(WINDOW);

  logic checks_on;
  logic [INDEX_W-1:0] cell_index;
  logic [INDEX_W-1:0] select_index;
  logic [INDEX_W-1:0] read_index;

  assign cell_index = cell_position[INDEX_W-1:0];
  assign select_index = select_position[INDEX_W-1:0];
  assign read_index = read_position_q[INDEX_W-1:0];
  logic [WINDOW-1:0] entry_last_now [SOURCES];
  logic [2:0] window_now [SOURCES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  logic [SOURCES-1:0] eligible_reference;

  // the release rule as written: walk the window from start, in position order
  function automatic logic window_reference(
    input logic [WINDOW-1:0] valid,
    input logic [WINDOW-1:0] last,
    input logic [POS_W-1:0] start
  );
    int position;
    position = int'(start);
    for (int k = 0; k < WINDOW; k++) begin
      if (!valid[position]) begin
        return 1'b0;
      end
      if (last[position]) begin
        return 1'b1;
      end
      position = (position + 1) % WINDOW;
    end
    return 1'b1;
  endfunction

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int p = 0; p < WINDOW; p++) begin
        entry_last_now[s][p] = entry_tag[s][p][TAG_LAST];
      end
      window_now[s] = window_state(entry_valid_q[s], entry_last_now[s], next_pos_q[s]);
      eligible_reference[s] = window_reference(entry_valid_q[s], entry_last_now[s], next_pos_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      if (arrive_valid && arrive_word_q == 2'd0) begin
        assert (xd_in[9:7] == port_id)
          else $error("ebs_reorder: cell for port %0d arrived at port %0d", xd_in[9:7], port_id);
        assert (int'(xd_in[3:0]) < WINDOW)
          else $error("ebs_reorder: cell position %0d outside the window", xd_in[3:0]);
      end
      if (arrival_q) begin
        assert (!entry_valid_q[cell_source][cell_index])
          else $error("ebs_reorder: cell arrived on the valid entry %0d.%0d", cell_source, cell_position);
      end

      // the registered window state must equal the same function of the present tags
      for (int s = 0; s < SOURCES; s++) begin
        assert (eligible_q[s] == window_now[s][2] && head_ready_q[s] == window_now[s][1])
          else $error("ebs_reorder: registered window state of source %0d is stale", s);
        assert (window_now[s][2] == eligible_reference[s])
          else $error("ebs_reorder: eligibility of source %0d differs from the release rule", s);
        if (head_ready_q[s]) begin
          assert (head_last_q[s] == window_now[s][0])
            else $error("ebs_reorder: registered last bit of source %0d is stale", s);
        end
      end

      if (release_cell) begin
        assert (entry_valid_q[select_source][select_index])
          else $error("ebs_reorder: release of the invalid entry %0d.%0d", select_source, select_position);
        assert (!read_valid_q)
          else $error("ebs_reorder: release while a cell is being read");
        assert (entry_tag[select_source][select_index][TAG_FIRST] == !lock_q)
          else $error("ebs_reorder: release of %0d.%0d breaks its fragment", select_source, select_position);
        if (!lock_q) begin
          assert (eligible_q[select_source])
            else $error("ebs_reorder: pick of the ineligible source %0d", select_source);
          for (int k = 1; k < SOURCES; k++) begin
            if (3'(last_source_q + 3'(k)) == select_source) begin
              break;
            end
            assert (!eligible_q[3'(last_source_q + 3'(k))])
              else $error("ebs_reorder: pick of source %0d passes over source %0d", select_source, 3'(last_source_q + 3'(k)));
          end
        end
      end
      if (free_cell) begin
        assert (entry_valid_q[read_source_q][read_index])
          else $error("ebs_reorder: credit for source %0d with nothing freed", read_source_q);
      end
      assert (advance_q == (free_cell ? (SOURCES'(1) << read_source_q) : '0))
        else $error("ebs_reorder: advance does not match the fourth read");
      assert (credit_q <= CREDIT_W'(OUTPUT_WORDS))
        else $error("ebs_reorder: %0d output-buffer credits", credit_q);
    end
  end
`endif

endmodule
