module ebs_apb_regs
  import ebs_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic core_reset_pclk_n,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic [7:0] cfg_dest_enable,
  output logic [7:0] cfg_idle_limit,
  output logic [PORTS-1:0] counter_clear,
  output logic [2:0] counter_port,
  output logic [2:0] counter_index,
  input  logic [31:0] counter_data,
  input  logic [PORTS-1:0] error_flags
);

  // ID: the design code and major number, and the revision in bits 7:0
  localparam logic [23:0] ID_CODE = 24'hEB5C_01;
  localparam logic [7:0] REVISION = 8'h02;

  typedef enum logic {
    IDLE,
    REQUEST
  } state_t;

  state_t state;
  state_t state_next;
  logic setup;
  logic access;
  logic core_in_reset;
  logic is_id;
  logic is_status;
  logic is_scratch;
  logic is_config;
  logic is_counter;
  logic is_local;
  logic is_core;
  logic [31:0] local_data;
  logic respond;
  logic respond_error;
  logic [31:0] respond_data;
  logic load;
  logic request;
  logic acknowledge_sync;
  logic scratch_write;
  logic [31:0] scratch;
  logic scratch_clk;
  logic response_clk;
  logic hold_clk;
  logic [6:0] hold_address;
  logic hold_write;
  logic [7:0] hold_data;

  logic request_core;
  logic acknowledge;
  logic perform;
  logic core_is_counter;
  logic core_is_dest_enable;
  logic core_is_idle_limit;
  logic core_is_counter_clear;
  logic core_is_error_flags;
  logic dest_enable_write;
  logic idle_limit_write;
  logic core_read;
  logic dest_enable_clk;
  logic idle_limit_clk;
  logic read_clk;
  logic [31:0] core_read_data;

  assign setup = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable;
  assign core_in_reset = !core_reset_pclk_n;

  // address decode
  assign is_id = apb_paddr == 12'h000;
  assign is_status = apb_paddr == 12'h004;
  assign is_scratch = apb_paddr == 12'h008;
  assign is_config = apb_paddr == 12'h100 || apb_paddr == 12'h104 || apb_paddr == 12'h108 || apb_paddr == 12'h10C;
  assign is_counter = apb_paddr[11:8] == 4'h2 && apb_paddr[4:2] < 3'd6 && apb_paddr[1:0] == 2'b00;
  assign is_local = is_id || is_status || is_scratch;
  assign is_core = is_config || is_counter;

  // revision field
  // Each bit of the revision is the output of a kit tie cell of its own,
  // which synthesis and layout keep and place beside this read path, so that
  // a change of the metal layers alone can set any bit: it connects the read
  // path to a spare tie cell of the other kind nearby.
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_revision
    if (REVISION[bit_index]) begin : gen_high
      sg13g2_tiehi u_tie (.L_HI(revision[bit_index]));
    end else begin : gen_low
      sg13g2_tielo u_tie (.L_LO(revision[bit_index]));
    end
  end

  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = {ID_CODE, revision};
    end else if (is_status) begin
      local_data = {19'b0, 5'(WINDOW), 7'b0, core_in_reset};
    end else if (is_scratch) begin
      local_data = scratch;
    end
  end

  // transfer control
  // An access phase whose setup cycle fell in the last cycles of the APB
  // reset is decoded in its access phase, so the first access after presetn
  // rises is served in full. Core registers are answered through the
  // handshake. A request is raised only while the synchronized acknowledge is
  // low, and the acknowledge
  // synchronizer resets high, so that an acknowledge left over from before a
  // reset is never taken for the new one.
  always_comb begin
    state_next = state;
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    load = 1'b0;
    case (state)
      IDLE: begin
        if (setup || (access && !apb_pready)) begin
          if (is_local) begin
            respond = 1'b1;
            respond_data = apb_pwrite ? '0 : local_data;
          end else if (is_core && !core_in_reset) begin
            load = 1'b1;
            state_next = REQUEST;
          end else begin
            respond = 1'b1;
            respond_error = 1'b1;
          end
        end
      end
      REQUEST: begin
        if (core_in_reset) begin
          respond = 1'b1;
          respond_error = 1'b1;
          state_next = IDLE;
        end else if (request && acknowledge_sync) begin
          respond = 1'b1;
          respond_data = hold_write ? '0 : core_read_data;
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      state <= state_next;
      apb_pready <= respond;
      apb_pslverr <= respond_error;
    end
  end

  ebs_clock_gate u_response_gate (
    .clk(pclk),
    .enable(respond),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= respond_data;
    end
  end

  // scratch
  assign scratch_write = access && apb_pready && apb_pwrite && is_scratch;

  ebs_clock_gate u_scratch_gate (
    .clk(pclk),
    .enable(scratch_write),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= apb_pwdata;
    end
  end

  // held request
  // The held registers are cleared by the core reset only, so that presetn
  // never changes them under a request that the core is still performing.
  ebs_clock_gate u_hold_gate (
    .clk(pclk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge core_reset_pclk_n) begin
    if (!core_reset_pclk_n) begin
      hold_address <= '0;
      hold_write <= 1'b0;
      hold_data <= '0;
    end else begin
      hold_address <= {apb_paddr[9], apb_paddr[7:2]};
      hold_write <= apb_pwrite;
      hold_data <= apb_pwdata[7:0];
    end
  end

  // request, raised one cycle after the held registers load
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= state == REQUEST && !acknowledge_sync && !core_in_reset;
    end
  end

  // acknowledge synchronizer, reset high to hold off the next request
  ebs_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // core side of the handshake
  ebs_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  assign perform = request_core && !acknowledge;

  // core register decode
  assign core_is_counter = hold_address[6];
  assign core_is_dest_enable = !hold_address[6] && hold_address[1:0] == 2'd0;
  assign core_is_idle_limit = !hold_address[6] && hold_address[1:0] == 2'd1;
  assign core_is_counter_clear = !hold_address[6] && hold_address[1:0] == 2'd2;
  assign core_is_error_flags = !hold_address[6] && hold_address[1:0] == 2'd3;
  assign counter_port = hold_address[5:3];
  assign counter_index = hold_address[2:0];

  assign dest_enable_write = perform && hold_write && core_is_dest_enable;
  assign idle_limit_write = perform && hold_write && core_is_idle_limit;
  assign core_read = perform && !hold_write;

  // configuration
  ebs_clock_gate u_dest_enable_gate (
    .clk(clk),
    .enable(dest_enable_write),
    .test_enable(scan_en),
    .gated_clk(dest_enable_clk)
  );

  always_ff @(posedge dest_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_dest_enable <= 8'hFF;
    end else begin
      cfg_dest_enable <= hold_data;
    end
  end

  ebs_clock_gate u_idle_limit_gate (
    .clk(clk),
    .enable(idle_limit_write),
    .test_enable(scan_en),
    .gated_clk(idle_limit_clk)
  );

  always_ff @(posedge idle_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_idle_limit <= IDLE_LIMIT_RESET;
    end else begin
      cfg_idle_limit <= hold_data;
    end
  end

  // counter clear pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_clear <= '0;
    end else if (perform && hold_write && core_is_counter_clear) begin
      counter_clear <= hold_data;
    end else begin
      counter_clear <= '0;
    end
  end

  // read data, held until the next read
  ebs_clock_gate u_read_gate (
    .clk(clk),
    .enable(core_read),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_read_data <= '0;
    end else if (core_is_counter) begin
      core_read_data <= counter_data;
    end else if (core_is_dest_enable) begin
      core_read_data <= {24'b0, cfg_dest_enable};
    end else if (core_is_idle_limit) begin
      core_read_data <= {24'b0, cfg_idle_limit};
    end else if (core_is_error_flags) begin
      core_read_data <= {24'b0, error_flags};
    end else begin
      core_read_data <= '0;
    end
  end

endmodule
