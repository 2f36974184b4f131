// Bound into every ebs_tile, it counts for each SRAM port the cycles with the
// chip enable asserted and the accesses whose data is used, and prints one line
// a port at the end of the run. scripts/sram_use.py defines the counts and reads
// the lines. Signals are sampled at the falling edge of clk, where they hold
// the value that the next rising edge takes, and a cycle counts only after the
// first reset, while rst_n is high.
module sram_use_probe
  import ebs_pkg::PATH_VALID;
(
  input  logic clk,
  input  logic rst_n
);

  localparam int PORTS = 12;
  localparam int DEPTH = 3;

  localparam string INSTANCES [PORTS] = '{
    "u_middle0.u_data_ram", "u_middle0.u_data_ram", "u_middle0.u_tag_ram", "u_middle0.u_tag_ram",
    "u_reorder0.u_window", "u_reorder0.u_window",
    "u_middle1.u_data_ram", "u_middle1.u_data_ram", "u_middle1.u_tag_ram", "u_middle1.u_tag_ram",
    "u_reorder1.u_window", "u_reorder1.u_window"
  };
  localparam string SIDES [PORTS] = '{"A", "B", "A", "B", "A", "B", "A", "B", "A", "B", "A", "B"};

  // edges from the read to the word that leaves; 0 for a write port
  localparam int LEAVE_DELAY [PORTS] = '{0, 3, 0, 3, 0, 2, 0, 3, 0, 3, 0, 2};

  // chip enables
  logic [PORTS-1:0] enable;

  assign enable[0] = u_middle0.u_data_ram.write_select;
  assign enable[1] = u_middle0.u_data_ram.read_select;
  assign enable[2] = u_middle0.u_tag_ram.write_select;
  assign enable[3] = u_middle0.u_tag_ram.read_select;
  assign enable[4] = u_reorder0.u_window.write_select;
  assign enable[5] = u_reorder0.u_window.read_select;
  assign enable[6] = u_middle1.u_data_ram.write_select;
  assign enable[7] = u_middle1.u_data_ram.read_select;
  assign enable[8] = u_middle1.u_tag_ram.write_select;
  assign enable[9] = u_middle1.u_tag_ram.read_select;
  assign enable[10] = u_reorder1.u_window.write_select;
  assign enable[11] = u_reorder1.u_window.read_select;

  // write ports: the real word, a cycle ahead of its write
  logic [PORTS-1:0] word;

  assign word[0] = u_middle0.arrive_valid;
  assign word[2] = u_middle0.arrive_word1 | u_middle0.arrive_last_word;
  assign word[4] = u_reorder0.arrive_valid;
  assign word[6] = u_middle1.arrive_valid;
  assign word[8] = u_middle1.arrive_word1 | u_middle1.arrive_last_word;
  assign word[10] = u_reorder1.arrive_valid;

  // read ports: the load of the read data register, a cycle after the read
  logic [PORTS-1:0] capture;

  assign capture[1] = u_middle0.data_valid_q;
  assign capture[3] = u_middle0.tag0_valid_q | u_middle0.tag1_valid_q;
  assign capture[5] = u_reorder0.issued_q;
  assign capture[7] = u_middle1.data_valid_q;
  assign capture[9] = u_middle1.tag0_valid_q | u_middle1.tag1_valid_q;
  assign capture[11] = u_reorder1.issued_q;

  // read ports: the word sent on
  logic [PORTS-1:0] leave;

  assign leave[1] = u_middle0.xd_out[PATH_VALID];
  assign leave[3] = u_middle0.xd_out[PATH_VALID];
  assign leave[5] = u_framer0.accept;
  assign leave[7] = u_middle1.xd_out[PATH_VALID];
  assign leave[9] = u_middle1.xd_out[PATH_VALID];
  assign leave[11] = u_framer1.accept;

  for (genvar i = 0; i < PORTS; i += 2) begin : g_unused
    assign capture[i] = 1'b0;
    assign leave[i] = 1'b0;
    assign word[i + 1] = 1'b0;
  end

  // counts and histories; history[k] holds the value of k counted cycles ago
  logic reset_seen;
  longint cycles;
  longint enabled [PORTS];
  longint used [PORTS];
  longint cut [PORTS];
  longint unknown [PORTS];
  logic [PORTS-1:0] enable_history [1:DEPTH];
  logic [PORTS-1:0] capture_history [1:DEPTH];
  logic [PORTS-1:0] known_history [1:DEPTH];
  logic [PORTS-1:0] word_history;

  function automatic void clear_history();
    for (int k = 1; k <= DEPTH; k++) begin
      enable_history[k] = '0;
      capture_history[k] = '0;
      known_history[k] = '0;
    end
    word_history = '0;
  endfunction

  initial begin
    reset_seen = 1'b0;
    cycles = 0;
    for (int i = 0; i < PORTS; i++) begin
      enabled[i] = 0;
      used[i] = 0;
      cut[i] = 0;
      unknown[i] = 0;
    end
    clear_history();
  end

  // A reset, also one with clk stopped, drops the reads still on their way out.
  always @(negedge rst_n) begin
    if (reset_seen) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int k = 1; k <= LEAVE_DELAY[i]; k++) begin
          if (enable_history[k][i]) begin
            cut[i]++;
          end
        end
      end
    end
    reset_seen = 1'b1;
    clear_history();
  end

  always @(negedge clk) begin
    logic [PORTS-1:0] known;
    logic port_used;
    int delay;

    if (reset_seen && (rst_n === 1'b1)) begin
      cycles++;
      for (int i = 0; i < PORTS; i++) begin
        known[i] = !$isunknown({enable[i], word[i], capture[i], leave[i]});
        if (!known[i]) begin
          unknown[i]++;
        end else if (enable[i]) begin
          enabled[i]++;
        end

        delay = LEAVE_DELAY[i];
        if (delay == 0) begin
          port_used = known[i] && enable[i] && word_history[i];
        end else begin
          port_used = known[i] && known_history[delay][i] && known_history[delay - 1][i]
                      && enable_history[delay][i] && capture_history[delay - 1][i] && leave[i];
        end
        if (port_used) begin
          used[i]++;
        end
      end

      for (int k = DEPTH; k > 1; k--) begin
        enable_history[k] = enable_history[k - 1];
        capture_history[k] = capture_history[k - 1];
        known_history[k] = known_history[k - 1];
      end
      enable_history[1] = enable & known;
      capture_history[1] = capture & known;
      known_history[1] = known;
      word_history = word & known;
    end
  end

  // the tile's name, from the path of this instance
  function automatic string tile_name(string path);
    int stop;
    int start;
    stop = path.len();
    for (int k = path.len() - 1; k >= 0; k--) begin
      if (path[k] == ".") begin
        stop = k;
        break;
      end
    end
    start = 0;
    for (int k = stop - 1; k >= 0; k--) begin
      if (path[k] == ".") begin
        start = k + 1;
        break;
      end
    end
    if ((stop - start > 2) && (path.substr(start, start + 1) == "u_")) begin
      start += 2;
    end
    return path.substr(start, stop - 1);
  endfunction

  final begin
    string tile;
    tile = tile_name($sformatf("%m"));
    for (int i = 0; i < PORTS; i++) begin
      $display("SRAM_USE %s %s %s enabled=%0d used=%0d cut=%0d cycles=%0d unknown=%0d",
               tile, INSTANCES[i], SIDES[i], enabled[i], used[i], cut[i], cycles, unknown[i]);
    end
  end

endmodule

// one probe in every tile, beside the tile's own logic
bind ebs_tile sram_use_probe u_sram_use_probe (
  .clk(clk),
  .rst_n(rst_n)
);
