`timescale 1ns/1ps

module ebs_xprop_tb;

  localparam int PORTS = 8;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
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
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  bit checking;
  int unknowns;
  longint samples;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #3.905 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #7.3;
    forever #12.5 pclk = ~pclk;
  end

  // every control output, on both clocks, once the resets have acted
  task automatic check_controls(string when);
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(rx_throttle[p])) report($sformatf("rx%0d_throttle is %b %s", p, rx_throttle[p], when));
      if ($isunknown(tx_valid[p])) report($sformatf("tx%0d_valid is %b %s", p, tx_valid[p], when));
    end
    if ($isunknown(apb_pready)) report($sformatf("apb_pready is %b %s", apb_pready, when));
    if ($isunknown(apb_pslverr)) report($sformatf("apb_pslverr is %b %s", apb_pslverr, when));
    samples++;
  endtask

  function automatic void report(string message);
    unknowns++;
    if (unknowns <= 20) $display("unknown control output at %0t: %s", $time, message);
  endfunction

  always @(negedge clk) if (checking) check_controls("at a clk edge");
  always @(negedge pclk) if (checking) check_controls("at a pclk edge");

  // light traffic so that the paths behind the outputs carry data
  logic [31:0] crc [PORTS];
  int word_index [PORTS];
  int cycle;

  function automatic logic [31:0] crc_word(logic [31:0] value, logic [31:0] data);
    for (int i = 0; i < 32; i++) value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    trig_valid <= (cycle == 40);
    trig_event <= 16'h0042;
    for (int p = 0; p < PORTS; p++) begin
      tx_ready[p] <= ((cycle + p) % 5 != 0);
      if (cycle >= 60 && word_index[p] < 8 && rx_throttle[p] === 1'b0) begin
        logic [31:0] data;
        data = (word_index[p] == 0) ? 32'h0000_0042 : 32'(p * 256 + word_index[p]);
        if (word_index[p] == 7) data = ~crc[p];
        rx_valid[p] <= 1'b1;
        rx_data[p] <= {word_index[p] == 0, word_index[p] == 7, 1'b0, data};
        crc[p] <= crc_word(crc[p], data);
        word_index[p] <= word_index[p] + 1;
      end else begin
        rx_valid[p] <= 1'b0;
        rx_data[p] <= '0;
      end
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int i = 0; i < 100; i++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    checking = 1'b0;
    unknowns = 0;
    samples = 0;
    cycle = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    trig_valid = 1'b0;
    trig_event = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] = 1'b0;
      rx_data[p] = '0;
      tx_ready[p] = 1'b1;
      crc[p] = 32'hFFFF_FFFF;
      word_index[p] = 0;
    end
    #5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    checking = 1'b1;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    #300;
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b1, 12'h008, 32'h1234_5678);
    apb_access(1'b0, 12'h104, 32'h0);
    apb_access(1'b1, 12'h100, 32'h0000_00FF);
    apb_access(1'b0, 12'h204, 32'h0);
    apb_access(1'b0, 12'h00C, 32'h0);
    #2000;
    apb_access(1'b0, 12'h220, 32'h0);
    #1000;
    if (samples == 0) begin
      $error("no control output was sampled");
    end else if (unknowns > 0) begin
      $error("%0d unknown control output samples", unknowns);
    end else begin
      $display("no unknown control output in %0d samples after reset", samples);
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
