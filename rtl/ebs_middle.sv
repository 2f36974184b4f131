module ebs_middle
  import ebs_pkg::QUEUE_CELLS;
  import ebs_pkg::AF_LEVEL;
  import ebs_pkg::PATH_W;
  import ebs_pkg::PATH_VALID;
  import ebs_pkg::PATH_SOF;
  import ebs_pkg::PATH_EOF;
  import ebs_pkg::PATH_ERR;
  import ebs_pkg::PATH_DATA_LSB;
  import ebs_pkg::TAG_W;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] port_id,
  input  logic [2:0] slot_num,
  input  logic [1:0] slot_phase,

  input  logic [PATH_W-1:0] xs_in,
  output logic [PATH_W-1:0] xd_out,
  output logic [7:0] vq_out
);

  localparam int SLOT_W = $clog2(QUEUE_CELLS);
  localparam int COUNT_W = $clog2(QUEUE_CELLS + 1);

  // arriving word
  logic arrive_valid;
  logic [1:0] arrive_word;
  logic [31:0] arrive_data;
  logic arrive_err;
  logic [TAG_W-1:0] arrive_tag;

  assign arrive_valid = xs_in[PATH_VALID];
  assign arrive_word = slot_phase + 2'd3;
  assign arrive_data = xs_in[PATH_DATA_LSB+31:PATH_DATA_LSB];
  assign arrive_err = xs_in[PATH_ERR];
  assign arrive_tag = xs_in[TAG_W-1:0];

  logic arrive_first_word;
  logic arrive_last_word;
  logic [2:0] arrive_dest;

  assign arrive_first_word = arrive_valid && (arrive_word == 2'd0);
  assign arrive_last_word = arrive_valid && (arrive_word == 2'd3);
  assign arrive_dest = arrive_tag[9:7];

  // queue pointers and counts
  logic [SLOT_W:0] write_ptr_q [8];
  logic [SLOT_W:0] read_ptr_q [8];
  logic [COUNT_W-1:0] count_q [8];

  // cell being written
  logic [2:0] cell_queue_q;
  logic [SLOT_W-1:0] cell_slot_q;
  logic [2:0] cell_src_q;
  logic [3:0] cell_pos_q;
  logic cell_first_q;
  logic cell_last_q;
  logic [1:0] cell_cnt_m1_q;
  logic [2:0] cell_err_q;

  logic word0_clk;
  logic word1_clk;
  logic word2_clk;

  ebs_clock_gate u_word0_gate (
    .clk(clk),
    .enable(arrive_first_word),
    .test_enable(scan_en),
    .gated_clk(word0_clk)
  );

  always_ff @(posedge word0_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_queue_q <= '0;
      cell_slot_q <= '0;
      cell_src_q <= '0;
      cell_pos_q <= '0;
      cell_err_q[0] <= 1'b0;
    end else begin
      cell_queue_q <= arrive_dest;
      cell_slot_q <= write_ptr_q[arrive_dest][SLOT_W-1:0];
      cell_src_q <= arrive_tag[6:4];
      cell_pos_q <= arrive_tag[3:0];
      cell_err_q[0] <= arrive_err;
    end
  end

  logic arrive_word1;
  logic arrive_word2;

  assign arrive_word1 = arrive_valid && (arrive_word == 2'd1);
  assign arrive_word2 = arrive_valid && (arrive_word == 2'd2);

  ebs_clock_gate u_word1_gate (
    .clk(clk),
    .enable(arrive_word1),
    .test_enable(scan_en),
    .gated_clk(word1_clk)
  );

  always_ff @(posedge word1_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_first_q <= 1'b0;
      cell_last_q <= 1'b0;
      cell_err_q[1] <= 1'b0;
    end else begin
      cell_first_q <= arrive_tag[1];
      cell_last_q <= arrive_tag[0];
      cell_err_q[1] <= arrive_err;
    end
  end

  ebs_clock_gate u_word2_gate (
    .clk(clk),
    .enable(arrive_word2),
    .test_enable(scan_en),
    .gated_clk(word2_clk)
  );

  always_ff @(posedge word2_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_cnt_m1_q <= '0;
      cell_err_q[2] <= 1'b0;
    end else begin
      cell_cnt_m1_q <= arrive_tag[9:8];
      cell_err_q[2] <= arrive_err;
    end
  end

  // sram write registers, placed at the macros
  logic [2:0] write_queue;
  logic [SLOT_W-1:0] write_slot;
  logic data_write_enable_q;
  logic [8:0] data_write_address_q;
  logic [31:0] data_write_data_q;
  logic tag_write;
  logic tag_write_enable_q;
  logic [7:0] tag_write_address_q;
  logic [15:0] tag_write_data_q;
  logic data_write_clk;
  logic tag_write_clk;

  assign write_queue = arrive_first_word ? arrive_dest : cell_queue_q;
  assign write_slot = arrive_first_word ? write_ptr_q[arrive_dest][SLOT_W-1:0] : cell_slot_q;
  assign tag_write = arrive_word1 || arrive_last_word;

  ebs_clock_gate u_data_write_gate (
    .clk(clk),
    .enable(arrive_valid),
    .test_enable(scan_en),
    .gated_clk(data_write_clk)
  );

  always_ff @(posedge data_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write_address_q <= '0;
      data_write_data_q <= '0;
    end else begin
      data_write_address_q <= {write_queue, write_slot, arrive_word};
      data_write_data_q <= arrive_data;
    end
  end

  ebs_clock_gate u_tag_write_gate (
    .clk(clk),
    .enable(tag_write),
    .test_enable(scan_en),
    .gated_clk(tag_write_clk)
  );

  // half 1 goes with word 1; half 0 waits for the error bit of word 3
  always_ff @(posedge tag_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_address_q <= '0;
      tag_write_data_q <= '0;
    end else if (arrive_word1) begin
      tag_write_address_q <= {cell_queue_q, cell_slot_q, 1'b1};
      tag_write_data_q <= {arrive_tag[9:2], 8'd0};
    end else begin
      tag_write_address_q <= {cell_queue_q, cell_slot_q, 1'b0};
      tag_write_data_q <= {cell_src_q, cell_pos_q, cell_first_q, cell_last_q, cell_cnt_m1_q, arrive_err,
                           cell_err_q[2], cell_err_q[1], cell_err_q[0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write_enable_q <= 1'b0;
      tag_write_enable_q <= 1'b0;
    end else begin
      data_write_enable_q <= arrive_valid;
      tag_write_enable_q <= tag_write;
    end
  end

  // delivery decision, four cycles ahead of word 0 at the pins
  // The queue of the decision depends only on port_id and the slot number,
  // which holds from phase 0 to phase 3, so it is registered a cycle ahead
  // with its one-hot.
  logic [2:0] decide_queue_q;
  logic [7:0] decide_onehot_q;
  logic [2:0] next_queue;

  assign next_queue = port_id + slot_num + 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_queue_q <= '0;
      decide_onehot_q <= '0;
    end else begin
      decide_queue_q <= next_queue;
      decide_onehot_q <= 8'b1 << next_queue;
    end
  end

  logic decide;
  logic [2:0] decide_queue;
  logic [7:0] queue_ready;
  logic decide_ready;
  logic [SLOT_W-1:0] decide_slot;
  logic select;

  for (genvar q = 0; q < 8; q++) begin : g_ready
    assign queue_ready[q] = (write_ptr_q[q] != read_ptr_q[q]);
  end

  always_comb begin
    decide_slot = '0;
    for (int q = 0; q < 8; q++) begin
      decide_slot = decide_slot | (decide_onehot_q[q] ? read_ptr_q[q][SLOT_W-1:0] : '0);
    end
  end

  assign decide = (slot_phase == 2'd3);
  assign decide_queue = decide_queue_q;
  assign decide_ready = ((queue_ready & decide_onehot_q) != 8'd0);
  assign select = decide && decide_ready;

  logic read_valid_q;
  logic [2:0] read_queue_q;
  logic [SLOT_W-1:0] read_slot_q;
  logic select_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else if (decide) begin
      read_valid_q <= decide_ready;
    end
  end

  ebs_clock_gate u_select_gate (
    .clk(clk),
    .enable(select),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue_q <= '0;
      read_slot_q <= '0;
    end else begin
      read_queue_q <= decide_queue;
      read_slot_q <= decide_slot;
    end
  end

  // sram read registers
  logic [1:0] request_word;
  logic request;
  logic [2:0] request_queue;
  logic [SLOT_W-1:0] request_slot;
  logic tag_request;
  logic data_read_enable_q;
  logic [8:0] data_read_address_q;
  logic tag_read_enable_q;
  logic [7:0] tag_read_address_q;
  logic data_read_clk;
  logic tag_read_clk;

  assign request_word = slot_phase + 2'd1;
  assign request = decide ? decide_ready : read_valid_q;
  assign request_queue = decide ? decide_queue : read_queue_q;
  assign request_slot = decide ? decide_slot : read_slot_q;
  assign tag_request = request && (request_word <= 2'd1);

  ebs_clock_gate u_data_read_gate (
    .clk(clk),
    .enable(request),
    .test_enable(scan_en),
    .gated_clk(data_read_clk)
  );

  always_ff @(posedge data_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_read_address_q <= '0;
    end else begin
      data_read_address_q <= {request_queue, request_slot, request_word};
    end
  end

  ebs_clock_gate u_tag_read_gate (
    .clk(clk),
    .enable(tag_request),
    .test_enable(scan_en),
    .gated_clk(tag_read_clk)
  );

  always_ff @(posedge tag_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read_address_q <= '0;
    end else begin
      tag_read_address_q <= {request_queue, request_slot, request_word[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_read_enable_q <= 1'b0;
      tag_read_enable_q <= 1'b0;
    end else begin
      data_read_enable_q <= request;
      tag_read_enable_q <= tag_request;
    end
  end

  // memories
  logic [31:0] data_read_data;
  // bit 0 of half 0 and the low byte of half 1 are stored as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] tag_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ebs_sram_512x32 u_data_ram (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(data_write_enable_q),
    .write_address(data_write_address_q),
    .write_data(data_write_data_q),
    .read_enable(data_read_enable_q),
    .read_address(data_read_address_q),
    .read_data(data_read_data)
  );

  ebs_sram_256x16 u_tag_ram (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(tag_write_enable_q),
    .write_address(tag_write_address_q),
    .write_data(tag_write_data_q),
    .read_enable(tag_read_enable_q),
    .read_address(tag_read_address_q),
    .read_data(tag_read_data)
  );

  // pointer and count updates
  logic count_dec;

  assign count_dec = read_valid_q && (request_word == 2'd3);

  // A cell becomes visible to the decision with its fourth write, so a read
  // never reaches a cell that is still being written. Each queue's pointers
  // and count are clocked only when that queue changes (power breakdown of
  // release 1.4: all eight queues' 120 registers were clocked at every
  // change of any one queue).
  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic inc;
    logic dec;
    logic write_step;
    logic read_step;
    logic queue_change;
    logic queue_clk;

    assign inc = arrive_first_word && (arrive_dest == 3'(q));
    assign dec = count_dec && (read_queue_q == 3'(q));
    assign write_step = arrive_last_word && (cell_queue_q == 3'(q));
    assign read_step = select && decide_onehot_q[q];
    assign queue_change = inc || dec || write_step || read_step;

    ebs_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_change),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr_q[q] <= '0;
        read_ptr_q[q] <= '0;
        count_q[q] <= '0;
      end else begin
        if (write_step) begin
          write_ptr_q[q] <= write_ptr_q[q] + (SLOT_W + 1)'(1);
        end
        if (read_step) begin
          read_ptr_q[q] <= read_ptr_q[q] + (SLOT_W + 1)'(1);
        end
        if (inc && !dec) begin
          count_q[q] <= count_q[q] + COUNT_W'(1);
        end else if (dec && !inc) begin
          count_q[q] <= count_q[q] - COUNT_W'(1);
        end
      end
    end
  end

  // read data captured straight from the macros
  logic data_valid_q;
  logic tag0_valid_q;
  logic tag1_valid_q;
  logic [31:0] data_capture_q;
  logic [14:0] half0_q;
  logic [7:0] half1_q;
  logic capture_valid_q;
  logic data_capture_clk;
  logic half0_clk;
  logic half1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      tag0_valid_q <= 1'b0;
      tag1_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      data_valid_q <= data_read_enable_q;
      tag0_valid_q <= tag_read_enable_q && !tag_read_address_q[0];
      tag1_valid_q <= tag_read_enable_q && tag_read_address_q[0];
      capture_valid_q <= data_valid_q;
    end
  end

  ebs_clock_gate u_data_capture_gate (
    .clk(clk),
    .enable(data_valid_q),
    .test_enable(scan_en),
    .gated_clk(data_capture_clk)
  );

  always_ff @(posedge data_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_capture_q <= '0;
    end else begin
      data_capture_q <= data_read_data;
    end
  end

  ebs_clock_gate u_half0_gate (
    .clk(clk),
    .enable(tag0_valid_q),
    .test_enable(scan_en),
    .gated_clk(half0_clk)
  );

  always_ff @(posedge half0_clk or negedge rst_n) begin
    if (!rst_n) begin
      half0_q <= '0;
    end else begin
      half0_q <= tag_read_data[15:1];
    end
  end

  ebs_clock_gate u_half1_gate (
    .clk(clk),
    .enable(tag1_valid_q),
    .test_enable(scan_en),
    .gated_clk(half1_clk)
  );

  always_ff @(posedge half1_clk or negedge rst_n) begin
    if (!rst_n) begin
      half1_q <= '0;
    end else begin
      half1_q <= tag_read_data[15:8];
    end
  end

  // output word, flags rebuilt from the stored tag
  logic [1:0] out_word;
  logic [2:0] out_src;
  logic [3:0] out_pos;
  logic out_first;
  logic out_last;
  logic [1:0] out_cnt_m1;
  logic [3:0] out_err;
  logic [TAG_W-1:0] out_tag;
  logic [PATH_W-1:0] path_next;

  assign out_word = slot_phase + 2'd2;
  assign {out_src, out_pos, out_first, out_last, out_cnt_m1, out_err} = half0_q;

  always_comb begin
    case (out_word)
      2'd0: out_tag = {read_queue_q, out_src, out_pos};
      2'd1: out_tag = {half1_q, out_first, out_last};
      2'd2: out_tag = {out_cnt_m1, 8'd0};
      default: out_tag = '0;
    endcase
  end

  always_comb begin
    path_next = '0;
    if (capture_valid_q) begin
      path_next[PATH_VALID] = 1'b1;
      path_next[PATH_SOF] = out_first && (out_word == 2'd0);
      path_next[PATH_EOF] = out_last && (out_word == out_cnt_m1);
      path_next[PATH_ERR] = out_err[out_word];
      path_next[PATH_DATA_LSB+31:PATH_DATA_LSB] = data_capture_q;
      path_next[TAG_W-1:0] = out_tag;
    end
  end

  // output flops
  logic [7:0] almost_full;

  for (genvar q = 0; q < 8; q++) begin : g_status
    assign almost_full[q] = (count_q[q] >= COUNT_W'(AF_LEVEL));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xd_out <= '0;
      vq_out <= '0;
    end else begin
      xd_out <= path_next;
      vq_out <= almost_full;
    end
  end

`ifndef SYNTHESIS
  // checks
  logic writing_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing_q <= 1'b0;
    end else if (arrive_first_word) begin
      writing_q <= 1'b1;
    end else if (arrive_last_word) begin
      writing_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      for (int q = 0; q < 8; q++) begin
        assert (!(arrive_first_word && (arrive_dest == 3'(q)) && (count_q[q] == COUNT_W'(QUEUE_CELLS))
                  && !(count_dec && (read_queue_q == 3'(q)))))
          else $error("ebs_middle: queue %0d overflows", q);
      end
      assert (!(request && writing_q && (request_queue == cell_queue_q) && (request_slot == cell_slot_q))
              && !(request && arrive_first_word && (request_queue == arrive_dest)
                   && (request_slot == write_ptr_q[arrive_dest][SLOT_W-1:0])))
        else $error("ebs_middle: read of queue %0d slot %0d, a cell still being written", request_queue, request_slot);
      assert (!(arrive_valid && (arrive_word != 2'd0) && !writing_q) && !(!arrive_valid && writing_q))
        else $error("ebs_middle: a cell arrived without valid in all four words");
    end
  end
`endif

endmodule
