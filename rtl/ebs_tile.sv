module ebs_tile
  import ebs_pkg::WORD_W;
  import ebs_pkg::PATH_W;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  input  logic [2:0] port_id0,
  input  logic [2:0] port_id1,

  input  logic rx0_valid,
  input  logic [WORD_W-1:0] rx0_data,
  output logic rx0_throttle,
  input  logic rx1_valid,
  input  logic [WORD_W-1:0] rx1_data,
  output logic rx1_throttle,

  output logic tx0_valid,
  output logic [WORD_W-1:0] tx0_data,
  input  logic tx0_ready,
  output logic tx1_valid,
  output logic [WORD_W-1:0] tx1_data,
  input  logic tx1_ready,

  output logic [PATH_W-1:0] xs_out0,
  input  logic [PATH_W-1:0] xs_in0,
  output logic [PATH_W-1:0] xd_out0,
  input  logic [PATH_W-1:0] xd_in0,
  output logic [PATH_W-1:0] xs_out1,
  input  logic [PATH_W-1:0] xs_in1,
  output logic [PATH_W-1:0] xd_out1,
  input  logic [PATH_W-1:0] xd_in1,

  output logic [3:0] cr_out0,
  input  logic [7:0] cr_in0,
  output logic [7:0] vq_out0,
  input  logic [7:0] vq_in0,
  output logic [3:0] cr_out1,
  input  logic [7:0] cr_in1,
  output logic [7:0] vq_out1,
  input  logic [7:0] vq_in1,

  input  logic [2:0] slot_num,
  input  logic [1:0] slot_phase,
  input  logic asg_valid,
  input  logic [15:0] asg_event,
  input  logic [2:0] asg_dest,
  input  logic [7:0] cfg_idle_limit,

  output logic ev_cell_in0,
  output logic ev_cell_out0,
  output logic ev_throttle0,
  output logic ev_frag_err0,
  output logic ev_crc_err0,
  output logic ev_asg_miss0,
  output logic ev_cell_in1,
  output logic ev_cell_out1,
  output logic ev_throttle1,
  output logic ev_frag_err1,
  output logic ev_crc_err1,
  output logic ev_asg_miss1
);

  // Chains are stitched by the flow, which reconnects scan_out. The tile has
  // no reset synchronizer, so test_mode has no load here.
  assign scan_out = '0;

  // broadcast and identity port registers
  // The slot registers reset to the value before (0,0), which the pins show
  // in the first cycle after reset, so the sequence seen inside never repeats.
  logic [2:0] slot_num_q;
  logic [1:0] slot_phase_q;
  logic asg_valid_q;
  logic [15:0] asg_event_q;
  logic [2:0] asg_dest_q;
  logic [7:0] idle_limit_q;
  logic [2:0] port_id0_q;
  logic [2:0] port_id1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_num_q <= 3'd7;
      slot_phase_q <= 2'd3;
      asg_valid_q <= 1'b0;
      asg_event_q <= '0;
      asg_dest_q <= '0;
      idle_limit_q <= '0;
      port_id0_q <= '0;
      port_id1_q <= '0;
    end else begin
      slot_num_q <= slot_num;
      slot_phase_q <= slot_phase;
      asg_valid_q <= asg_valid;
      asg_event_q <= asg_event;
      asg_dest_q <= asg_dest;
      idle_limit_q <= cfg_idle_limit;
      port_id0_q <= port_id0;
      port_id1_q <= port_id1;
    end
  end

  // chip and spine input port registers
  logic rx0_valid_q;
  logic [WORD_W-1:0] rx0_data_q;
  logic rx1_valid_q;
  logic [WORD_W-1:0] rx1_data_q;
  logic [PATH_W-1:0] xs_in0_q;
  logic [PATH_W-1:0] xs_in1_q;
  logic [PATH_W-1:0] xd_in0_q;
  logic [PATH_W-1:0] xd_in1_q;
  logic [7:0] cr_in0_q;
  logic [7:0] cr_in1_q;
  logic [7:0] vq_in0_q;
  logic [7:0] vq_in1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx0_valid_q <= 1'b0;
      rx0_data_q <= '0;
      rx1_valid_q <= 1'b0;
      rx1_data_q <= '0;
      xs_in0_q <= '0;
      xs_in1_q <= '0;
      xd_in0_q <= '0;
      xd_in1_q <= '0;
      cr_in0_q <= '0;
      cr_in1_q <= '0;
      vq_in0_q <= '0;
      vq_in1_q <= '0;
    end else begin
      rx0_valid_q <= rx0_valid;
      rx0_data_q <= rx0_data;
      rx1_valid_q <= rx1_valid;
      rx1_data_q <= rx1_data;
      xs_in0_q <= xs_in0;
      xs_in1_q <= xs_in1;
      xd_in0_q <= xd_in0;
      xd_in1_q <= xd_in1;
      cr_in0_q <= cr_in0;
      cr_in1_q <= cr_in1;
      vq_in0_q <= vq_in0;
      vq_in1_q <= vq_in1;
    end
  end

  // assignment table
  logic [15:0] lookup_event0;
  logic [15:0] lookup_event1;
  logic lookup_hit0;
  logic lookup_hit1;
  logic [2:0] lookup_dest0;
  logic [2:0] lookup_dest1;

  ebs_assign_table u_assign_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(asg_valid_q),
    .write_event(asg_event_q),
    .write_dest(asg_dest_q),
    .lookup_event0(lookup_event0),
    .lookup_event1(lookup_event1),
    .lookup_hit0(lookup_hit0),
    .lookup_dest0(lookup_dest0),
    .lookup_hit1(lookup_hit1),
    .lookup_dest1(lookup_dest1)
  );

  // port 0
  ebs_ingress u_ingress0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_id(port_id0_q),
    .idle_limit(idle_limit_q),
    .slot_phase(slot_phase_q),
    .rx_valid(rx0_valid_q),
    .rx_data(rx0_data_q),
    .rx_throttle(rx0_throttle),
    .lookup_event(lookup_event0),
    .lookup_hit(lookup_hit0),
    .lookup_dest(lookup_dest0),
    .cr_in(cr_in0_q),
    .vq_in(vq_in0_q),
    .xs_out(xs_out0),
    .ev_cell_in(ev_cell_in0),
    .ev_throttle(ev_throttle0),
    .ev_frag_err(ev_frag_err0),
    .ev_crc_err(ev_crc_err0),
    .ev_asg_miss(ev_asg_miss0)
  );

  ebs_middle u_middle0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_id(port_id0_q),
    .slot_num(slot_num_q),
    .slot_phase(slot_phase_q),
    .xs_in(xs_in0_q),
    .xd_out(xd_out0),
    .vq_out(vq_out0)
  );

  logic word0_valid;
  logic word0_pad;
  logic [WORD_W-1:0] word0;
  logic word0_sent;

  ebs_reorder u_reorder0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_id(port_id0_q),
    .xd_in(xd_in0_q),
    .cr_out(cr_out0),
    .ev_cell_out(ev_cell_out0),
    .word_valid(word0_valid),
    .word_pad(word0_pad),
    .word(word0),
    .word_sent(word0_sent)
  );

  ebs_framer u_framer0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word0_valid),
    .word_pad(word0_pad),
    .word(word0),
    .word_sent(word0_sent),
    .tx_valid(tx0_valid),
    .tx_data(tx0_data),
    .tx_ready(tx0_ready)
  );

  // port 1
  ebs_ingress u_ingress1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_id(port_id1_q),
    .idle_limit(idle_limit_q),
    .slot_phase(slot_phase_q),
    .rx_valid(rx1_valid_q),
    .rx_data(rx1_data_q),
    .rx_throttle(rx1_throttle),
    .lookup_event(lookup_event1),
    .lookup_hit(lookup_hit1),
    .lookup_dest(lookup_dest1),
    .cr_in(cr_in1_q),
    .vq_in(vq_in1_q),
    .xs_out(xs_out1),
    .ev_cell_in(ev_cell_in1),
    .ev_throttle(ev_throttle1),
    .ev_frag_err(ev_frag_err1),
    .ev_crc_err(ev_crc_err1),
    .ev_asg_miss(ev_asg_miss1)
  );

  ebs_middle u_middle1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_id(port_id1_q),
    .slot_num(slot_num_q),
    .slot_phase(slot_phase_q),
    .xs_in(xs_in1_q),
    .xd_out(xd_out1),
    .vq_out(vq_out1)
  );

  logic word1_valid;
  logic word1_pad;
  logic [WORD_W-1:0] word1;
  logic word1_sent;

  ebs_reorder u_reorder1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .port_id(port_id1_q),
    .xd_in(xd_in1_q),
    .cr_out(cr_out1),
    .ev_cell_out(ev_cell_out1),
    .word_valid(word1_valid),
    .word_pad(word1_pad),
    .word(word1),
    .word_sent(word1_sent)
  );

  ebs_framer u_framer1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word1_valid),
    .word_pad(word1_pad),
    .word(word1),
    .word_sent(word1_sent),
    .tx_valid(tx1_valid),
    .tx_data(tx1_data),
    .tx_ready(tx1_ready)
  );

endmodule
