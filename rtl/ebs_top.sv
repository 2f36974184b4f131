module ebs_top
  import ebs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rx0_valid,
  input  logic [34:0] rx0_data,
  output logic rx0_throttle,
  input  logic rx1_valid,
  input  logic [34:0] rx1_data,
  output logic rx1_throttle,
  input  logic rx2_valid,
  input  logic [34:0] rx2_data,
  output logic rx2_throttle,
  input  logic rx3_valid,
  input  logic [34:0] rx3_data,
  output logic rx3_throttle,
  input  logic rx4_valid,
  input  logic [34:0] rx4_data,
  output logic rx4_throttle,
  input  logic rx5_valid,
  input  logic [34:0] rx5_data,
  output logic rx5_throttle,
  input  logic rx6_valid,
  input  logic [34:0] rx6_data,
  output logic rx6_throttle,
  input  logic rx7_valid,
  input  logic [34:0] rx7_data,
  output logic rx7_throttle,
  output logic tx0_valid,
  output logic [34:0] tx0_data,
  input  logic tx0_ready,
  output logic tx1_valid,
  output logic [34:0] tx1_data,
  input  logic tx1_ready,
  output logic tx2_valid,
  output logic [34:0] tx2_data,
  input  logic tx2_ready,
  output logic tx3_valid,
  output logic [34:0] tx3_data,
  input  logic tx3_ready,
  output logic tx4_valid,
  output logic [34:0] tx4_data,
  input  logic tx4_ready,
  output logic tx5_valid,
  output logic [34:0] tx5_data,
  input  logic tx5_ready,
  output logic tx6_valid,
  output logic [34:0] tx6_data,
  input  logic tx6_ready,
  output logic tx7_valid,
  output logic [34:0] tx7_data,
  input  logic tx7_ready,
  input  logic trig_valid,
  input  logic [15:0] trig_event,
  input  logic pclk,
  input  logic presetn,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic core_rst_n;
  logic apb_rst_n;
  logic core_reset_pclk_n;
  logic [3:0] tile_rst_n;
  logic spread_rst_n;
  logic deliver_rst_n;
  logic centre_rst_n;
  logic control_rst_n;
  logic [PORTS-1:0] counter_rst_n;

  logic [2:0] slot_num;
  logic [1:0] slot_phase;
  logic [PORTS-1:0][2:0] spread_select;
  logic [PORTS-1:0][2:0] deliver_select;
  logic [PORTS-1:0][2:0] status_select;

  logic [PORTS-1:0][PATH_W-1:0] spread_out;
  logic [PORTS-1:0][PATH_W-1:0] spread_in;
  logic [PORTS-1:0][PATH_W-1:0] deliver_out;
  logic [PORTS-1:0][PATH_W-1:0] deliver_in;
  logic [PORTS-1:0][3:0] credit_out;
  logic [PORTS-1:0][PORTS-1:0] credit_in;
  logic [PORTS-1:0][PORTS-1:0] status_out;
  logic [PORTS-1:0][PORTS-1:0] status_in;

  logic asg_valid;
  logic [15:0] asg_event;
  logic [2:0] asg_dest;
  logic [7:0] cfg_dest_enable;
  logic [7:0] cfg_idle_limit;

  logic [PORTS-1:0] ev_cell_in;
  logic [PORTS-1:0] ev_cell_out;
  logic [PORTS-1:0] ev_throttle;
  logic [PORTS-1:0] ev_frag_err;
  logic [PORTS-1:0] ev_crc_err;
  logic [PORTS-1:0] ev_asg_miss;
  logic [PORTS-1:0][5:0] events;
  logic [PORTS-1:0] counter_clear;
  logic [2:0] counter_port;
  logic [2:0] counter_index;
  logic [31:0] counter_data;
  logic [PORTS-1:0] error_flags;

  logic [3:0][3:0] tile_scan_in;
  logic [3:0][3:0] tile_scan_out;

  // resets
  ebs_reset u_reset (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .core_reset_pclk_n(core_reset_pclk_n)
  );

  // reset branches
  // Each group of core registers takes its reset from a branch of its own,
  // whose release is resynchronized beside them, so that no single reset net
  // spans the die. Every branch has the same depth, so all core registers
  // leave reset in the same cycle.
  for (genvar tile = 0; tile < 4; tile++) begin : gen_tile_reset
    ebs_reset_branch u_branch (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .branch_rst_n(tile_rst_n[tile])
    );
  end

  for (genvar port = 0; port < PORTS; port++) begin : gen_counter_reset
    ebs_reset_branch u_branch (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .branch_rst_n(counter_rst_n[port])
    );
  end

  ebs_reset_branch u_spread_reset (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .branch_rst_n(spread_rst_n)
  );

  ebs_reset_branch u_deliver_reset (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .branch_rst_n(deliver_rst_n)
  );

  ebs_reset_branch u_centre_reset (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .branch_rst_n(centre_rst_n)
  );

  ebs_reset_branch u_control_reset (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .branch_rst_n(control_rst_n)
  );

  // slot counter and selects
  ebs_slot u_slot (
    .clk(clk),
    .rst_n(centre_rst_n),
    .slot_num(slot_num),
    .slot_phase(slot_phase),
    .spread_select(spread_select),
    .deliver_select(deliver_select),
    .status_select(status_select)
  );

  // crossbars
  ebs_xbar u_spread (
    .clk(clk),
    .rst_n(spread_rst_n),
    .select(spread_select),
    .path_in(spread_out),
    .path_out(spread_in)
  );

  ebs_xbar u_deliver (
    .clk(clk),
    .rst_n(deliver_rst_n),
    .select(deliver_select),
    .path_in(deliver_out),
    .path_out(deliver_in)
  );

  // credit and queue status return
  ebs_return u_return (
    .clk(clk),
    .rst_n(centre_rst_n),
    .credit_out(credit_out),
    .credit_in(credit_in),
    .status_select(status_select),
    .status_out(status_out),
    .status_in(status_in)
  );

  // event assignment
  ebs_assign u_assign (
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .trig_valid(trig_valid),
    .trig_event(trig_event),
    .cfg_dest_enable(cfg_dest_enable),
    .asg_valid(asg_valid),
    .asg_event(asg_event),
    .asg_dest(asg_dest)
  );

  // per-port counters
  for (genvar port = 0; port < PORTS; port++) begin : gen_events
    assign events[port] = {ev_asg_miss[port], ev_crc_err[port], ev_frag_err[port], ev_throttle[port], ev_cell_out[port], ev_cell_in[port]};
  end

  ebs_counters u_counters (
    .clk(clk),
    .rst_n(counter_rst_n),
    .scan_en(scan_en),
    .events(events),
    .clear(counter_clear),
    .read_port(counter_port),
    .read_counter(counter_index),
    .read_data(counter_data),
    .error_flags(error_flags)
  );

  // register file
  ebs_apb_regs u_apb_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .core_reset_pclk_n(core_reset_pclk_n),
    .clk(clk),
    .rst_n(control_rst_n),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_dest_enable(cfg_dest_enable),
    .cfg_idle_limit(cfg_idle_limit),
    .counter_clear(counter_clear),
    .counter_port(counter_port),
    .counter_index(counter_index),
    .counter_data(counter_data),
    .error_flags(error_flags)
  );

  // scan
  // Top chains 0 to 4 each run through two chains of one tile (chain c
  // through chains 2(c%2) and 2(c%2)+1 of tile c/2), chain 5 through the last
  // two chains of tile 2 and the first of tile 3, and chain 6 through the
  // last three chains of tile 3, each then through spine flops. The flow
  // stitches the spine flops and drives scan_out, and chain 7 holds the pclk
  // flops alone, so the chain ends stay open here.
  assign tile_scan_in[0] = {tile_scan_out[0][2], scan_in[1], tile_scan_out[0][0], scan_in[0]};
  assign tile_scan_in[1] = {tile_scan_out[1][2], scan_in[3], tile_scan_out[1][0], scan_in[2]};
  assign tile_scan_in[2] = {tile_scan_out[2][2], scan_in[5], tile_scan_out[2][0], scan_in[4]};
  assign tile_scan_in[3] = {tile_scan_out[3][2], tile_scan_out[3][1], scan_in[6], tile_scan_out[2][3]};
  assign scan_out = '0;

  // tile 0, ports 0 and 1
  ebs_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0]),
    .port_id0(3'd0),
    .port_id1(3'd1),
    .rx0_valid(rx0_valid),
    .rx0_data(rx0_data),
    .rx0_throttle(rx0_throttle),
    .tx0_valid(tx0_valid),
    .tx0_data(tx0_data),
    .tx0_ready(tx0_ready),
    .xs_out0(spread_out[0]),
    .xs_in0(spread_in[0]),
    .xd_out0(deliver_out[0]),
    .xd_in0(deliver_in[0]),
    .cr_out0(credit_out[0]),
    .cr_in0(credit_in[0]),
    .vq_out0(status_out[0]),
    .vq_in0(status_in[0]),
    .rx1_valid(rx1_valid),
    .rx1_data(rx1_data),
    .rx1_throttle(rx1_throttle),
    .tx1_valid(tx1_valid),
    .tx1_data(tx1_data),
    .tx1_ready(tx1_ready),
    .xs_out1(spread_out[1]),
    .xs_in1(spread_in[1]),
    .xd_out1(deliver_out[1]),
    .xd_in1(deliver_in[1]),
    .cr_out1(credit_out[1]),
    .cr_in1(credit_in[1]),
    .vq_out1(status_out[1]),
    .vq_in1(status_in[1]),
    .slot_num(slot_num),
    .slot_phase(slot_phase),
    .asg_valid(asg_valid),
    .asg_event(asg_event),
    .asg_dest(asg_dest),
    .cfg_idle_limit(cfg_idle_limit),
    .ev_cell_in0(ev_cell_in[0]),
    .ev_cell_out0(ev_cell_out[0]),
    .ev_throttle0(ev_throttle[0]),
    .ev_frag_err0(ev_frag_err[0]),
    .ev_crc_err0(ev_crc_err[0]),
    .ev_asg_miss0(ev_asg_miss[0]),
    .ev_cell_in1(ev_cell_in[1]),
    .ev_cell_out1(ev_cell_out[1]),
    .ev_throttle1(ev_throttle[1]),
    .ev_frag_err1(ev_frag_err[1]),
    .ev_crc_err1(ev_crc_err[1]),
    .ev_asg_miss1(ev_asg_miss[1])
  );

  // tile 1, ports 3 and 2
  ebs_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1]),
    .port_id0(3'd3),
    .port_id1(3'd2),
    .rx0_valid(rx3_valid),
    .rx0_data(rx3_data),
    .rx0_throttle(rx3_throttle),
    .tx0_valid(tx3_valid),
    .tx0_data(tx3_data),
    .tx0_ready(tx3_ready),
    .xs_out0(spread_out[3]),
    .xs_in0(spread_in[3]),
    .xd_out0(deliver_out[3]),
    .xd_in0(deliver_in[3]),
    .cr_out0(credit_out[3]),
    .cr_in0(credit_in[3]),
    .vq_out0(status_out[3]),
    .vq_in0(status_in[3]),
    .rx1_valid(rx2_valid),
    .rx1_data(rx2_data),
    .rx1_throttle(rx2_throttle),
    .tx1_valid(tx2_valid),
    .tx1_data(tx2_data),
    .tx1_ready(tx2_ready),
    .xs_out1(spread_out[2]),
    .xs_in1(spread_in[2]),
    .xd_out1(deliver_out[2]),
    .xd_in1(deliver_in[2]),
    .cr_out1(credit_out[2]),
    .cr_in1(credit_in[2]),
    .vq_out1(status_out[2]),
    .vq_in1(status_in[2]),
    .slot_num(slot_num),
    .slot_phase(slot_phase),
    .asg_valid(asg_valid),
    .asg_event(asg_event),
    .asg_dest(asg_dest),
    .cfg_idle_limit(cfg_idle_limit),
    .ev_cell_in0(ev_cell_in[3]),
    .ev_cell_out0(ev_cell_out[3]),
    .ev_throttle0(ev_throttle[3]),
    .ev_frag_err0(ev_frag_err[3]),
    .ev_crc_err0(ev_crc_err[3]),
    .ev_asg_miss0(ev_asg_miss[3]),
    .ev_cell_in1(ev_cell_in[2]),
    .ev_cell_out1(ev_cell_out[2]),
    .ev_throttle1(ev_throttle[2]),
    .ev_frag_err1(ev_frag_err[2]),
    .ev_crc_err1(ev_crc_err[2]),
    .ev_asg_miss1(ev_asg_miss[2])
  );

  // tile 2, ports 4 and 5
  ebs_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2]),
    .port_id0(3'd4),
    .port_id1(3'd5),
    .rx0_valid(rx4_valid),
    .rx0_data(rx4_data),
    .rx0_throttle(rx4_throttle),
    .tx0_valid(tx4_valid),
    .tx0_data(tx4_data),
    .tx0_ready(tx4_ready),
    .xs_out0(spread_out[4]),
    .xs_in0(spread_in[4]),
    .xd_out0(deliver_out[4]),
    .xd_in0(deliver_in[4]),
    .cr_out0(credit_out[4]),
    .cr_in0(credit_in[4]),
    .vq_out0(status_out[4]),
    .vq_in0(status_in[4]),
    .rx1_valid(rx5_valid),
    .rx1_data(rx5_data),
    .rx1_throttle(rx5_throttle),
    .tx1_valid(tx5_valid),
    .tx1_data(tx5_data),
    .tx1_ready(tx5_ready),
    .xs_out1(spread_out[5]),
    .xs_in1(spread_in[5]),
    .xd_out1(deliver_out[5]),
    .xd_in1(deliver_in[5]),
    .cr_out1(credit_out[5]),
    .cr_in1(credit_in[5]),
    .vq_out1(status_out[5]),
    .vq_in1(status_in[5]),
    .slot_num(slot_num),
    .slot_phase(slot_phase),
    .asg_valid(asg_valid),
    .asg_event(asg_event),
    .asg_dest(asg_dest),
    .cfg_idle_limit(cfg_idle_limit),
    .ev_cell_in0(ev_cell_in[4]),
    .ev_cell_out0(ev_cell_out[4]),
    .ev_throttle0(ev_throttle[4]),
    .ev_frag_err0(ev_frag_err[4]),
    .ev_crc_err0(ev_crc_err[4]),
    .ev_asg_miss0(ev_asg_miss[4]),
    .ev_cell_in1(ev_cell_in[5]),
    .ev_cell_out1(ev_cell_out[5]),
    .ev_throttle1(ev_throttle[5]),
    .ev_frag_err1(ev_frag_err[5]),
    .ev_crc_err1(ev_crc_err[5]),
    .ev_asg_miss1(ev_asg_miss[5])
  );

  // tile 3, ports 7 and 6
  ebs_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3]),
    .port_id0(3'd7),
    .port_id1(3'd6),
    .rx0_valid(rx7_valid),
    .rx0_data(rx7_data),
    .rx0_throttle(rx7_throttle),
    .tx0_valid(tx7_valid),
    .tx0_data(tx7_data),
    .tx0_ready(tx7_ready),
    .xs_out0(spread_out[7]),
    .xs_in0(spread_in[7]),
    .xd_out0(deliver_out[7]),
    .xd_in0(deliver_in[7]),
    .cr_out0(credit_out[7]),
    .cr_in0(credit_in[7]),
    .vq_out0(status_out[7]),
    .vq_in0(status_in[7]),
    .rx1_valid(rx6_valid),
    .rx1_data(rx6_data),
    .rx1_throttle(rx6_throttle),
    .tx1_valid(tx6_valid),
    .tx1_data(tx6_data),
    .tx1_ready(tx6_ready),
    .xs_out1(spread_out[6]),
    .xs_in1(spread_in[6]),
    .xd_out1(deliver_out[6]),
    .xd_in1(deliver_in[6]),
    .cr_out1(credit_out[6]),
    .cr_in1(credit_in[6]),
    .vq_out1(status_out[6]),
    .vq_in1(status_in[6]),
    .slot_num(slot_num),
    .slot_phase(slot_phase),
    .asg_valid(asg_valid),
    .asg_event(asg_event),
    .asg_dest(asg_dest),
    .cfg_idle_limit(cfg_idle_limit),
    .ev_cell_in0(ev_cell_in[7]),
    .ev_cell_out0(ev_cell_out[7]),
    .ev_throttle0(ev_throttle[7]),
    .ev_frag_err0(ev_frag_err[7]),
    .ev_crc_err0(ev_crc_err[7]),
    .ev_asg_miss0(ev_asg_miss[7]),
    .ev_cell_in1(ev_cell_in[6]),
    .ev_cell_out1(ev_cell_out[6]),
    .ev_throttle1(ev_throttle[6]),
    .ev_frag_err1(ev_frag_err[6]),
    .ev_crc_err1(ev_crc_err[6]),
    .ev_asg_miss1(ev_asg_miss[6])
  );

endmodule
