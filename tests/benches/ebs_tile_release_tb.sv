`timescale 1ns/1ps

module ebs_tile_release_tb;

  import ebs_pkg::WINDOW;
  import ebs_pkg::WORD_W;
  import ebs_pkg::PATH_W;

  localparam int SOURCES = 8;
  localparam logic [2:0] PORT_ID = 3'd5;
  localparam int QUIET_CYCLES = 40;
  localparam int DRAIN_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MAX_ERRORS = 10;

  typedef logic [WORD_W-1:0] fragment_t[$];

  typedef struct packed {
    logic [2:0] src;
    logic [3:0] pos;
    logic first;
    logic last;
    logic [2:0] count;
    logic [7:0] event_low;
    logic [3:0][WORD_W-1:0] words;
  } cell_t;

  // pins
  logic clk;
  logic rst_n;
  logic [2:0] slot_num;
  logic [1:0] slot_phase;
  logic [PATH_W-1:0] xd_in0;
  wire tx0_valid;
  wire [WORD_W-1:0] tx0_data;
  wire tx1_valid;
  wire [WORD_W-1:0] tx1_data;
  wire [3:0] cr_out0;
  wire [3:0] cr_out1;
  wire rx0_throttle;
  wire rx1_throttle;
  wire [3:0] scan_out;
  wire [PATH_W-1:0] xs_out0;
  wire [PATH_W-1:0] xs_out1;
  wire [PATH_W-1:0] xd_out0;
  wire [PATH_W-1:0] xd_out1;
  wire [7:0] vq_out0;
  wire [7:0] vq_out1;
  wire [11:0] events;

  ebs_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .port_id0(PORT_ID),
    .port_id1(PORT_ID + 3'd1),
    .rx0_valid(1'b0),
    .rx0_data('0),
    .rx0_throttle(rx0_throttle),
    .rx1_valid(1'b0),
    .rx1_data('0),
    .rx1_throttle(rx1_throttle),
    .tx0_valid(tx0_valid),
    .tx0_data(tx0_data),
    .tx0_ready(1'b1),
    .tx1_valid(tx1_valid),
    .tx1_data(tx1_data),
    .tx1_ready(1'b1),
    .xs_out0(xs_out0),
    .xs_in0('0),
    .xd_out0(xd_out0),
    .xd_in0(xd_in0),
    .xs_out1(xs_out1),
    .xs_in1('0),
    .xd_out1(xd_out1),
    .xd_in1('0),
    .cr_out0(cr_out0),
    .cr_in0(8'd0),
    .vq_out0(vq_out0),
    .vq_in0(8'd0),
    .cr_out1(cr_out1),
    .cr_in1(8'd0),
    .vq_out1(vq_out1),
    .vq_in1(8'd0),
    .slot_num(slot_num),
    .slot_phase(slot_phase),
    .asg_valid(1'b0),
    .asg_event(16'd0),
    .asg_dest(3'd0),
    .cfg_idle_limit(8'd64),
    .ev_cell_in0(events[0]),
    .ev_cell_out0(events[1]),
    .ev_throttle0(events[2]),
    .ev_frag_err0(events[3]),
    .ev_crc_err0(events[4]),
    .ev_asg_miss0(events[5]),
    .ev_cell_in1(events[6]),
    .ev_cell_out1(events[7]),
    .ev_throttle1(events[8]),
    .ev_frag_err1(events[9]),
    .ev_crc_err1(events[10]),
    .ev_asg_miss1(events[11])
  );

  // bench state
  real period_ns;
  int errors;
  int words_checked;
  int quiet_checks;
  int fragments_sent;
  int cases_run;
  bit running;
  int next_pos [SOURCES];
  int fragment_id [SOURCES];
  int cells_sent [SOURCES];
  int credits_back [SOURCES];
  logic [WORD_W-1:0] allowed [SOURCES][$];
  int open_src;
  cell_t send_queue[$];
  int cells_queued;
  int cells_done;
  bit sending;
  cell_t current;
  string context_name;

  task automatic fail(input string reason);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR at %0.1f ns, %s: %s", $realtime, context_name, reason);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.81;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: still running after %0d cycles in %s", WATCHDOG_CYCLES, context_name);
    $display("BENCH FAIL");
    $finish;
  end

  // crc-32 as the data format defines it: reflected 0xEDB88320, bytes least
  // significant first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc;
    for (int i = 0; i < 8; i++) begin
      result = (result >> 1) ^ ((result[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
    end
    return result;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] result;
    result = crc;
    for (int i = 0; i < 4; i++) begin
      result = crc_byte(result, data[8*i +: 8]);
    end
    return result;
  endfunction

  function automatic fragment_t make_fragment(input int src, input int id, input int length);
    fragment_t words;
    logic [15:0] event_number;
    logic [31:0] crc;
    logic [31:0] data;
    event_number = 16'(256 * id + 16 * src + 3);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 1; i++) begin
      if (i == 0) data = {4'hE, 4'(src), 8'(id), event_number};
      else data = {4'(src), 8'(id), 20'(i * 40503 + 17)};
      crc = crc_word(crc, data);
      words.push_back({(i == 0), 1'b0, 1'b0, data});
    end
    words.push_back({1'b0, 1'b1, 1'b0, ~crc});
    return words;
  endfunction

  // cell k of a fragment, at window position pos
  function automatic cell_t make_cell(input int src, input int pos, input fragment_t words, input int k);
    cell_t data_cell;
    int cells;
    cells = (words.size() + 3) / 4;
    data_cell.src = 3'(src);
    data_cell.pos = 4'(pos);
    data_cell.first = (k == 0);
    data_cell.last = (k == cells - 1);
    data_cell.count = 3'((words.size() - 4 * k) >= 4 ? 4 : words.size() - 4 * k);
    data_cell.event_low = words[0][7:0];
    for (int w = 0; w < 4; w++) begin
      data_cell.words[w] = (w < data_cell.count) ? words[4 * k + w] : '0;
    end
    return data_cell;
  endfunction

  function automatic logic [PATH_W-1:0] path_word(input cell_t data_cell, input int w);
    logic [9:0] tag;
    case (w)
      0: tag = {PORT_ID, data_cell.src, data_cell.pos};
      1: tag = {data_cell.event_low, data_cell.first, data_cell.last};
      2: tag = {2'(data_cell.count - 3'd1), 8'd0};
      default: tag = '0;
    endcase
    return {1'b1, data_cell.words[w], tag};
  endfunction

  // slot broadcast and deliver crossbar input: word w of a slot's cell is on
  // xd_in0 in the cycle after phase w
  always @(negedge clk) begin
    if (!running) begin
      slot_num <= 3'd0;
      slot_phase <= 2'd0;
      xd_in0 <= '0;
    end else begin
      logic [1:0] phase;
      logic [1:0] word_index;
      phase = slot_phase + 2'd1;
      word_index = phase - 2'd1;
      {slot_num, slot_phase} <= {slot_num, slot_phase} + 5'd1;
      if (phase == 2'd1 && !sending && send_queue.size() > 0) begin
        if (cells_sent[send_queue[0].src] - credits_back[send_queue[0].src] < WINDOW) begin
          current = send_queue.pop_front();
          cells_sent[current.src]++;
          sending = 1'b1;
        end
      end
      if (sending) begin
        xd_in0 <= path_word(current, int'(word_index));
        if (phase == 2'd0) begin
          sending = 1'b0;
          cells_done++;
        end
      end else begin
        xd_in0 <= '0;
      end
    end
  end

  always @(posedge clk) begin
    running <= rst_n;
  end

  // egress monitor: each word must be the next allowed word of its source, and
  // a fragment's words must follow each other without another source's words
  always @(posedge clk) begin
    if (rst_n && tx0_valid) begin
      if (open_src < 0) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (open_src < 0 && allowed[s].size() > 0 && allowed[s][0] == tx0_data) open_src = s;
        end
        if (open_src < 0) begin
          fail($sformatf("tx0 word %h is not the first word of any source's next releasable fragment", tx0_data));
        end
      end else if (allowed[open_src].size() == 0 || allowed[open_src][0] != tx0_data) begin
        fail($sformatf("tx0 word %h inside a fragment of source %0d is not its next word", tx0_data, open_src));
        open_src = -1;
      end
      if (open_src >= 0) begin
        void'(allowed[open_src].pop_front());
        words_checked++;
        if (tx0_data[ebs_pkg::BIT_EOF]) open_src = -1;
      end
    end
    if (rst_n && cr_out0[3]) begin
      if (cells_sent[cr_out0[2:0]] - credits_back[cr_out0[2:0]] <= 0) begin
        fail($sformatf("credit to source %0d with no cell of it in the window", cr_out0[2:0]));
      end else begin
        credits_back[cr_out0[2:0]]++;
      end
    end
    if (rst_n && (tx1_valid || cr_out1[3])) fail("port 1 egress active with no traffic for it");
  end

  // sequencing
  task automatic queue_cell(input cell_t data_cell);
    send_queue.push_back(data_cell);
    cells_queued++;
  endtask

  task automatic wait_sent();
    while (cells_done != cells_queued) @(negedge clk);
  endtask

  task automatic send_cell(input cell_t data_cell);
    queue_cell(data_cell);
    wait_sent();
  endtask

  task automatic allow(input int src, input fragment_t words, input int first_word, input int end_word);
    for (int i = first_word; i < end_word; i++) allowed[src].push_back(words[i]);
  endtask

  task automatic expect_quiet(input string what);
    quiet_checks++;
    repeat (QUIET_CYCLES) begin
      @(negedge clk);
      if (tx0_valid) begin
        fail($sformatf("tx0 sent a word while %s", what));
        return;
      end
    end
  endtask

  function automatic bit drained();
    if (open_src >= 0 || sending || send_queue.size() > 0) return 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (allowed[s].size() > 0 || cells_sent[s] != credits_back[s]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (!drained()) begin
      @(negedge clk);
      waited++;
      if (waited == DRAIN_CYCLES) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (allowed[s].size() > 0) begin
            fail($sformatf("source %0d: %0d words not released after %0d cycles", s, allowed[s].size(), DRAIN_CYCLES));
          end else if (cells_sent[s] != credits_back[s]) begin
            fail($sformatf("source %0d: %0d credits not returned after %0d cycles", s,
                           cells_sent[s] - credits_back[s], DRAIN_CYCLES));
          end
        end
        if (open_src >= 0) fail($sformatf("fragment of source %0d left open", open_src));
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  function automatic fragment_t new_fragment(input int src, input int length);
    fragment_t words;
    words = make_fragment(src, fragment_id[src], length);
    fragment_id[src]++;
    fragments_sent++;
    return words;
  endfunction

  // one fragment sent in order
  task automatic in_order(input int src, input int length);
    fragment_t words;
    int start;
    context_name = $sformatf("in-order, source %0d at position %0d", src, next_pos[src]);
    cases_run++;
    start = next_pos[src];
    words = new_fragment(src, length);
    allow(src, words, 0, words.size());
    for (int k = 0; k < (length + 3) / 4; k++) begin
      queue_cell(make_cell(src, (start + k) % WINDOW, words, k));
    end
    next_pos[src] = (start + (length + 3) / 4) % WINDOW;
    wait_sent();
    wait_drained();
  endtask

  // in-order fragments up to window position n: one cell, then the rest
  task automatic align(input int src, input int n);
    int distance;
    distance = (n - next_pos[src] + WINDOW) % WINDOW;
    if (distance > 0) in_order(src, 2 + src % 3);
    if (distance > 1) in_order(src, 4 * (distance - 1) - (n % 2));
  endtask

  // fragment A of a_cells cells at position n arrives with its cells out of
  // order, after a one-cell fragment B at n + a_cells; neither may leave before
  // A is complete, then A leaves whole, then B
  task automatic out_of_order(input int src, input int a_cells);
    fragment_t a;
    fragment_t b;
    int n;
    int a_length;
    n = next_pos[src];
    context_name = $sformatf("out of order, source %0d at position %0d, B at %0d", src, n, (n + a_cells) % WINDOW);
    cases_run++;
    a_length = 4 * (a_cells - 1) + 1 + (src + n) % 4;
    a = new_fragment(src, a_length);
    b = new_fragment(src, 2 + n % 3);
    next_pos[src] = (n + a_cells + 1) % WINDOW;

    send_cell(make_cell(src, n, a, 0));
    send_cell(make_cell(src, (n + a_cells) % WINDOW, b, 0));
    expect_quiet("fragment A has only its first cell");

    send_cell(make_cell(src, (n + a_cells - 1) % WINDOW, a, a_cells - 1));
    for (int k = 1; k < a_cells - 2; k++) send_cell(make_cell(src, (n + k) % WINDOW, a, k));
    expect_quiet("fragment A lacks one cell before its last");

    allow(src, a, 0, a.size());
    allow(src, b, 0, b.size());
    send_cell(make_cell(src, (n + a_cells - 2) % WINDOW, a, a_cells - 2));
    wait_drained();
  endtask

  // a fragment longer than the window is released once the window is full
  task automatic window_full(input int src);
    fragment_t words;
    int n;
    n = next_pos[src];
    context_name = $sformatf("window full, source %0d at position %0d", src, n);
    cases_run++;
    words = new_fragment(src, 4 * WINDOW + 2);
    next_pos[src] = (n + WINDOW + 1) % WINDOW;

    for (int k = 0; k < WINDOW - 1; k++) queue_cell(make_cell(src, (n + k) % WINDOW, words, k));
    wait_sent();
    expect_quiet("the window is one cell short of full");

    allow(src, words, 0, 4 * WINDOW);
    send_cell(make_cell(src, (n + WINDOW - 1) % WINDOW, words, WINDOW - 1));
    allow(src, words, 4 * WINDOW, words.size());
    send_cell(make_cell(src, n, words, WINDOW));
    wait_drained();
  endtask

  // every source's fragment arrives interleaved cell by cell with the others;
  // with last_first, each source's last cell comes first
  task automatic interleaved(input int cells, input bit last_first);
    fragment_t words [SOURCES];
    int order [$];
    context_name = $sformatf("interleaved, %0d-cell fragments of every source%s", cells,
                             last_first ? ", last cells first" : "");
    cases_run++;
    for (int s = 0; s < SOURCES; s++) words[s] = new_fragment(s, 4 * cells - s % 3);
    if (last_first) order.push_back(cells - 1);
    for (int k = 0; k < cells; k++) begin
      if (!(last_first && k == cells - 1)) order.push_back(k);
    end
    foreach (order[i]) begin
      for (int s = 0; s < SOURCES; s++) begin
        send_cell(make_cell(s, (next_pos[s] + order[i]) % WINDOW, words[s], order[i]));
        if (i == order.size() - 1) allow(s, words[s], 0, words[s].size());
      end
    end
    for (int s = 0; s < SOURCES; s++) next_pos[s] = (next_pos[s] + cells) % WINDOW;
    wait_drained();
  endtask

  initial begin
    logic [31:0] check_crc;
    logic [71:0] check_text;
    check_text = "123456789";
    errors = 0;
    open_src = -1;
    running = 1'b0;
    sending = 1'b0;
    cells_queued = 0;
    cells_done = 0;
    context_name = "reset";
    for (int s = 0; s < SOURCES; s++) begin
      next_pos[s] = 0;
      fragment_id[s] = 0;
      cells_sent[s] = 0;
      credits_back[s] = 0;
    end
    rst_n = 1'b0;
    slot_num = 3'd0;
    slot_phase = 2'd0;
    xd_in0 = '0;

    check_crc = 32'hFFFF_FFFF;
    for (int i = 8; i >= 0; i--) check_crc = crc_byte(check_crc, check_text[8*i +: 8]);
    if (~check_crc != 32'hCBF4_3926) fail("the bench's crc-32 misses the check value of 123456789");

    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);

    // every source in turn, from every window position
    for (int s = 0; s < SOURCES; s++) begin
      in_order(s, 2);
      for (int n = 0; n < WINDOW; n++) begin
        align(s, n);
        out_of_order(s, 4);
        align(s, n);
        out_of_order(s, 5);
      end
      window_full(s);
    end

    // all sources at once
    interleaved(3, 1'b0);
    interleaved(3, 1'b1);
    interleaved(1, 1'b0);

    context_name = "end";
    wait_drained();
    expect_quiet("every fragment had left");
    $display("cases %0d, fragments %0d, words checked %0d, quiet windows %0d of %0d cycles",
             cases_run, fragments_sent, words_checked, quiet_checks, QUIET_CYCLES);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
