`timescale 1ns/1ps

module ebs_top_missed_tb;

  localparam int PORTS = 8;
  localparam logic [15:0] EVENT_NUMBER = 16'h2A37;
  localparam int LONG_WORDS = 270;
  localparam int CLEAR_LEAD = 4;
  localparam int DRAIN_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MAX_ERRORS = 20;

  // register map
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DEST_ENA = 12'h100;
  localparam logic [11:0] IDLE_LIM = 12'h104;
  localparam logic [11:0] CNT_CLR = 12'h108;
  localparam logic [11:0] ERR_FLAGS = 12'h10C;
  localparam int CELLS_IN = 0;
  localparam int CELLS_OUT = 1;
  localparam int FRAG_ERRORS = 3;
  localparam int CRC_ERRORS = 4;
  localparam int ASG_MISSES = 5;

  typedef struct packed {
    logic valid;
    logic [34:0] word;
  } item_t;

  // pins
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic test_mode;
  logic rx_valid [PORTS];
  logic [34:0] rx_data [PORTS];
  wire rx_throttle [PORTS];
  wire tx_valid [PORTS];
  wire [34:0] tx_data [PORTS];
  logic tx_ready [PORTS];
  logic trig_valid;
  logic [15:0] trig_event;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  ebs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx0_valid(rx_valid[0]), .rx0_data(rx_data[0]), .rx0_throttle(rx_throttle[0]),
    .rx1_valid(rx_valid[1]), .rx1_data(rx_data[1]), .rx1_throttle(rx_throttle[1]),
    .rx2_valid(rx_valid[2]), .rx2_data(rx_data[2]), .rx2_throttle(rx_throttle[2]),
    .rx3_valid(rx_valid[3]), .rx3_data(rx_data[3]), .rx3_throttle(rx_throttle[3]),
    .rx4_valid(rx_valid[4]), .rx4_data(rx_data[4]), .rx4_throttle(rx_throttle[4]),
    .rx5_valid(rx_valid[5]), .rx5_data(rx_data[5]), .rx5_throttle(rx_throttle[5]),
    .rx6_valid(rx_valid[6]), .rx6_data(rx_data[6]), .rx6_throttle(rx_throttle[6]),
    .rx7_valid(rx_valid[7]), .rx7_data(rx_data[7]), .rx7_throttle(rx_throttle[7]),
    .tx0_valid(tx_valid[0]), .tx0_data(tx_data[0]), .tx0_ready(tx_ready[0]),
    .tx1_valid(tx_valid[1]), .tx1_data(tx_data[1]), .tx1_ready(tx_ready[1]),
    .tx2_valid(tx_valid[2]), .tx2_data(tx_data[2]), .tx2_ready(tx_ready[2]),
    .tx3_valid(tx_valid[3]), .tx3_data(tx_data[3]), .tx3_ready(tx_ready[3]),
    .tx4_valid(tx_valid[4]), .tx4_data(tx_data[4]), .tx4_ready(tx_ready[4]),
    .tx5_valid(tx_valid[5]), .tx5_data(tx_data[5]), .tx5_ready(tx_ready[5]),
    .tx6_valid(tx_valid[6]), .tx6_data(tx_data[6]), .tx6_ready(tx_ready[6]),
    .tx7_valid(tx_valid[7]), .tx7_data(tx_data[7]), .tx7_ready(tx_ready[7]),
    .trig_valid(trig_valid),
    .trig_event(trig_event),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // bench state
  int port;
  int dest;
  real period_ns;
  int errors;
  int checks;
  string context_name;
  int cycle;
  int sof_cycle;
  int clear_end_cycle;
  bit watch_throttle;
  item_t items [$];
  item_t current_item;
  logic [34:0] expected [$];
  int words_out;

  function automatic void fail(input string reason);
    errors++;
    $display("ERROR cycle %0d, %s: %s", cycle, context_name, reason);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.81;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #3;
    forever begin
      #12.5;
      pclk = ~pclk;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: still running after %0d cycles in %s", WATCHDOG_CYCLES, context_name);
    $display("BENCH FAIL");
    $finish;
  end

  // crc-32 of the data format, bytes least significant first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc;
    for (int i = 0; i < 8; i++) begin
      result = (result >> 1) ^ ((result[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
    end
    return result;
  endfunction

  function automatic logic [31:0] crc_of(input logic [34:0] words [$], input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < 4; b++) crc = crc_byte(crc, words[i][8*b +: 8]);
    end
    return ~crc;
  endfunction

  function automatic logic [34:0] make_word(input bit sof, input bit eof, input logic [31:0] data);
    return {sof, eof, 1'b0, data};
  endfunction

  // source of the port under test: one item a cycle, none while the throttle is up
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) rx_valid[p] <= 1'b0;
    if (rst_n && items.size() > 0 && !rx_throttle[port]) begin
      current_item = items.pop_front();
      rx_valid[port] <= current_item.valid;
      rx_data[port] <= current_item.word;
    end
  end

  // egress monitor: every word in place, and only at the destination
  always @(posedge clk) begin
    cycle++;
    if (rx_valid[port] && rx_data[port][34]) sof_cycle = cycle;
    if (watch_throttle && rx_throttle[port]) fail("rx_throttle rose inside the timed stimulus");
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n && tx_valid[p] && tx_ready[p]) begin
        words_out++;
        if (p != dest) begin
          fail($sformatf("tx%0d sent %h, expected nothing there", p, tx_data[p]));
        end else if (expected.size() == 0) begin
          fail($sformatf("tx%0d sent %h after the expected words", p, tx_data[p]));
        end else begin
          if (tx_data[p] !== expected[0]) begin
            fail($sformatf("tx%0d word %0d is %h, expected %h", p, words_out - 1, tx_data[p], expected[0]));
          end
          void'(expected.pop_front());
        end
      end
    end
  end

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= data;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr) fail($sformatf("apb_pslverr on address %h", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    checks++;
    if (data !== value) fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name, data, data, value, value));
  endtask

  function automatic logic [11:0] counter_address(input int port, input int index);
    return 12'h200 + 12'(32 * port) + 12'(4 * index);
  endfunction

  // core reset with the idle limit and the destination set, then the trigger
  // of the event if assigned
  task automatic start_case(input string name, input int idle_limit, input bit assigned);
    logic [31:0] status;
    context_name = $sformatf("port %0d, %s", port, name);
    rst_n = 1'b0;
    items.delete();
    expected.delete();
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    status = 32'd1;
    for (int i = 0; i < 20 && status[0]; i++) read_register(STATUS, status);
    if (status[0]) fail("STATUS still shows the core in reset");
    write_register(IDLE_LIM, 32'(idle_limit));
    expect_register("IDLE_LIM", IDLE_LIM, 32'(idle_limit));
    write_register(DEST_ENA, 32'(1 << dest));
    expect_register("DEST_ENA", DEST_ENA, 32'(1 << dest));
    words_out = 0;
    sof_cycle = -1;
    if (assigned) begin
      @(negedge clk);
      trig_valid = 1'b1;
      trig_event = EVENT_NUMBER;
      @(negedge clk);
      trig_valid = 1'b0;
      repeat (20) @(negedge clk);
    end
  endtask

  task automatic push_word(input logic [34:0] word);
    items.push_back({1'b1, word});
  endtask

  task automatic push_idle(input int cycles);
    repeat (cycles) items.push_back({1'b0, 35'd0});
  endtask

  task automatic wait_sent();
    while (items.size() > 0) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() > 0) fail($sformatf("%0d words not delivered after %0d cycles", expected.size(), DRAIN_CYCLES));
    repeat (100) @(negedge clk);
  endtask

  // counters of the port and of the destination, and the error flags
  task automatic expect_counts(input int cells, input int frag_errors, input int asg_misses);
    logic [31:0] counts [6];
    logic [31:0] dest_cells;
    logic [31:0] flags;
    foreach (counts[k]) begin
      if (k != 2) read_register(counter_address(port, k), counts[k]);
    end
    read_register(counter_address(dest, CELLS_OUT), dest_cells);
    read_register(ERR_FLAGS, flags);
    $display("%s: cells_in %0d, cells_out %0d, frag_errors %0d, crc_errors %0d, asg_misses %0d, port %0d cells_out %0d, ERR_FLAGS %h",
             context_name, counts[CELLS_IN], counts[CELLS_OUT], counts[FRAG_ERRORS], counts[CRC_ERRORS],
             counts[ASG_MISSES], dest, dest_cells, flags);
    checks += 7;
    if (counts[CELLS_IN] !== 32'(cells)) fail($sformatf("cells_in %0d, expected %0d", counts[CELLS_IN], cells));
    if (counts[CELLS_OUT] !== 32'd0) fail($sformatf("cells_out %0d, expected 0", counts[CELLS_OUT]));
    if (counts[FRAG_ERRORS] !== 32'(frag_errors)) fail($sformatf("frag_errors %0d, expected %0d", counts[FRAG_ERRORS], frag_errors));
    if (counts[CRC_ERRORS] !== 32'd0) fail($sformatf("crc_errors %0d, expected 0", counts[CRC_ERRORS]));
    if (counts[ASG_MISSES] !== 32'(asg_misses)) fail($sformatf("asg_misses %0d, expected %0d", counts[ASG_MISSES], asg_misses));
    if (dest_cells !== 32'(cells)) fail($sformatf("port %0d cells_out %0d, expected %0d", dest, dest_cells, cells));
    if (flags !== 32'(1 << port)) fail($sformatf("ERR_FLAGS %h, expected %h", flags, 32'(1 << port)));
  endtask

  // idle case at an idle limit of 8: three words of the event, 20 cycles
  // without a word, then three words without sof, the last with eof
  task automatic idle_case(input string name, input bit assigned, input bit clear);
    logic [34:0] words [$];
    words.push_back(make_word(1'b1, 1'b0, {16'hA5C3, EVENT_NUMBER}));
    words.push_back(make_word(1'b0, 1'b0, 32'h1357_9BDF));
    words.push_back(make_word(1'b0, 1'b0, 32'h0246_8ACE));
    start_case(name, 8, assigned);
    push_idle(CLEAR_LEAD);
    foreach (words[i]) push_word(words[i]);
    push_idle(20);
    push_word(make_word(1'b0, 1'b0, 32'h7000_0001));
    push_word(make_word(1'b0, 1'b0, 32'h7000_0002));
    push_word(make_word(1'b0, 1'b1, 32'h7000_0003));
    if (assigned) begin
      expected.push_back(words[0]);
      expected.push_back(words[1]);
      expected.push_back({1'b0, 1'b1, 1'b1, crc_of(words, 2)});
    end
    watch_throttle = 1'b1;

    // the clear starts CLEAR_LEAD cycles before the sof, so that it acts after
    // the miss and ends before the words without sof
    fork
      wait_sent();
      if (clear) begin
        write_register(CNT_CLR, 32'(1 << port));
        clear_end_cycle = cycle + 1 - sof_cycle;
        $display("%s: CNT_CLR write ended in cycle %0d", context_name, clear_end_cycle);
        checks++;
        if (clear_end_cycle < 12 || clear_end_cycle > 22) fail("CNT_CLR write ended outside cycles 12 to 22");
      end
    join
    watch_throttle = 1'b0;
    wait_drained();
    expect_counts(assigned ? 1 : 0, assigned ? 4 : 3, (assigned || clear) ? 0 : 1);
  endtask

  // length case at an idle limit of 64: a fragment of LONG_WORDS words back
  // to back, then three words without sof, the last with eof
  task automatic length_case(input string name, input bit assigned);
    logic [34:0] words [$];
    start_case(name, 64, assigned);
    words.push_back(make_word(1'b1, 1'b0, {16'h5A3C, EVENT_NUMBER}));
    for (int i = 1; i < LONG_WORDS; i++) begin
      words.push_back(make_word(1'b0, i == LONG_WORDS - 1, 32'(i) * 32'h9E37_79B1 + 32'd17));
    end
    foreach (words[i]) push_word(words[i]);
    push_word(make_word(1'b0, 1'b0, 32'h7100_0001));
    push_word(make_word(1'b0, 1'b0, 32'h7100_0002));
    push_word(make_word(1'b0, 1'b1, 32'h7100_0003));
    if (assigned) begin
      for (int i = 0; i < 255; i++) expected.push_back(words[i]);
      expected.push_back({1'b0, 1'b1, 1'b1, crc_of(words, 255)});
    end
    wait_sent();
    wait_drained();
    expect_counts(assigned ? 64 : 0, assigned ? 1 : 0, assigned ? 0 : 1);
  endtask

  initial begin
    logic [34:0] check_words [$];
    errors = 0;
    checks = 0;
    cycle = 0;
    sof_cycle = -1;
    watch_throttle = 1'b0;
    context_name = "reset";
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] <= 1'b0;
      rx_data[p] <= '0;
      tx_ready[p] = 1'b1;
    end
    trig_valid = 1'b0;
    trig_event = '0;
    apb_paddr <= '0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_pwdata <= '0;

    // check value of the crc: 123456789 as two words and one byte
    check_words.push_back({3'b0, "4321"});
    check_words.push_back({3'b0, "8765"});
    if (~crc_byte(~crc_of(check_words, 2), "9") !== 32'hCBF4_3926) fail("the bench's crc-32 misses its check value");

    // the first reset falls with test_mode at 1, which takes the pins past the
    // synchronizers, so that it reaches every register from any start state
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    repeat (14) @(negedge clk);
    presetn = 1'b1;

    // every port, each with a destination other than itself, so that every
    // ingress instance of every tile is reached
    for (int p = 0; p < PORTS; p++) begin
      port = p;
      dest = (p == 0) ? 1 : 0;
      idle_case("idle, missed", 1'b0, 1'b0);
      idle_case("idle, missed, cleared", 1'b0, 1'b1);
      idle_case("idle, assigned", 1'b1, 1'b0);
      length_case("length, missed", 1'b0);
      length_case("length, assigned", 1'b1);
    end

    context_name = "end";
    $display("checks %0d, errors %0d, cycles %0d", checks, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
