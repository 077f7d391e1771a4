// Register file.
// Commands come from the register ring through a toggle handshake and are copied into
// our own registers before they are decoded. Register accesses answer at once. Tap
// accesses go to one engine, whose acknowledge (for a write, that it has posted the
// write) releases the response. Most settings are copied to shadows at train start.
module register_file #(
  parameter int LANES = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [14:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         response_toggle,
  output logic [31:0]  response_data,
  output logic [3:0]   soft_reset,
  output logic         control_enable,
  output logic [7:0]   offset,
  output logic [3:0]   slot_phase,
  output logic [127:0] mf_weight_live,
  output logic [127:0] mf_weight,
  output logic [2:0]   tap_set,
  output logic         pilot,
  output logic [5:0]   lms_step,
  output logic [15:0]  lms_threshold,
  output logic [16:0]  position_threshold,
  output logic         mf_write,
  output logic [3:0]   tap_req,
  output logic         tap_write,
  output logic [9:0]   tap_addr,
  output logic [15:0]  tap_wdata,
  input  logic [3:0]   tap_ack,
  input  logic [63:0]  tap_rdata,
  input  logic [3:0]   c_stale,
  input  logic [3:0]   tap_refused,
  input  logic [3:0]   lms_skip,
  input  logic         train_start,
  input  logic         train_abort,
  input  logic         train_running,
  input  logic         train_held,
  input  logic         overrun_a,
  input  logic         overrun_b,
  input  logic         watchdog_a,
  input  logic         watchdog_b,
  input  logic [1:0]   drop_count,
  input  logic [1:0]   mark_a,
  input  logic [1:0]   mark_b,
  input  logic         abort_pulse
);

  localparam logic [31:0] DEVICE_ID = 32'hb9a0_0000 + 32'(LANES);
  localparam int TAP_COUNT = 12 * LANES;

  localparam logic [14:0] ADDRESS_ID = 15'h0000;
  localparam logic [14:0] ADDRESS_CONTROL = 15'h0001;
  localparam logic [14:0] ADDRESS_SOFT_RESET = 15'h0002;
  localparam logic [14:0] ADDRESS_STATUS = 15'h0003;
  localparam logic [14:0] ADDRESS_TRIGGER_DROPS = 15'h0004;
  localparam logic [14:0] ADDRESS_LMS_SKIPS = 15'h0005;
  localparam logic [14:0] ADDRESS_OFFSET = 15'h0006;
  localparam logic [14:0] ADDRESS_SLOT_PHASE = 15'h0007;
  localparam logic [14:0] ADDRESS_LMS_STEP = 15'h0010;
  localparam logic [14:0] ADDRESS_LMS_THRESHOLD = 15'h0011;
  localparam logic [14:0] ADDRESS_POSITION_THRESHOLD = 15'h0012;

  // Request from the ring
  logic        request_sync;
  logic        request_seen;
  logic        request_new;

  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign request_new = request_sync != request_seen;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TAP_WAIT
  } state_t;

  state_t      state;
  logic        command_write;
  logic [14:0] command_address;
  logic [31:0] command_data;

  // Decode
  logic       tap_region;
  logic [1:0] tap_engine;
  logic [2:0] tap_set_field;
  logic [6:0] tap_index;
  logic       tap_valid;
  logic       register_write;
  logic       weight_write;
  logic [2:0] weight_index;

  // Taps of engine e, set s, tap t sit at 0x1000 + e * 0x400 + s * 0x80 + t.
  assign tap_region = command_address[14:12] == 3'b001;
  assign tap_engine = command_address[11:10];
  assign tap_set_field = command_address[9:7];
  assign tap_index = command_address[6:0];
  assign tap_valid = tap_region && tap_set_field <= 3'd4 && 32'(tap_index) < TAP_COUNT;
  assign register_write = state == EXECUTE && command_write && !tap_region;
  assign weight_write = register_write && command_address[14:3] == 12'h001;
  assign weight_index = command_address[2:0];

  // Live registers
  logic [4:0]  control;
  logic [15:0] weight [8];
  logic [5:0]  lms_step_live;
  logic [15:0] lms_threshold_live;
  logic [16:0] position_threshold_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      slot_phase <= '0;
      lms_step_live <= '0;
    end else if (register_write) begin
      case (command_address)
        ADDRESS_CONTROL: control <= command_data[4:0];
        ADDRESS_SLOT_PHASE: slot_phase <= command_data[3:0];
        ADDRESS_LMS_STEP: lms_step_live <= command_data[5:0];
        default: ;
      endcase
    end
  end

  // Offset and live thresholds
  logic offset_clk;
  logic lms_threshold_clk;
  logic position_threshold_clk;

  clock_gate u_gate_offset (
    .clk         (clk),
    .enable      (register_write && command_address == ADDRESS_OFFSET),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= command_data[7:0];
    end
  end

  clock_gate u_gate_lms_threshold (
    .clk         (clk),
    .enable      (register_write && command_address == ADDRESS_LMS_THRESHOLD),
    .test_enable (scan_en),
    .gated_clk   (lms_threshold_clk)
  );

  always_ff @(posedge lms_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_threshold_live <= '0;
    end else begin
      lms_threshold_live <= command_data[15:0];
    end
  end

  clock_gate u_gate_position_threshold (
    .clk         (clk),
    .enable      (register_write && command_address == ADDRESS_POSITION_THRESHOLD),
    .test_enable (scan_en),
    .gated_clk   (position_threshold_clk)
  );

  always_ff @(posedge position_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_threshold_live <= '0;
    end else begin
      position_threshold_live <= command_data[16:0];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_weight
    logic weight_clk;

    clock_gate u_gate_weight (
      .clk         (clk),
      .enable      (weight_write && weight_index == index),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight[index] <= '0;
      end else begin
        weight[index] <= command_data[15:0];
      end
    end

    assign mf_weight_live[16*index +: 16] = weight[index];
  end

  assign control_enable = control[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_write <= 1'b0;
    end else begin
      mf_write <= weight_write;
    end
  end

  // Shadows
  // A write in the same cycle as train_start reaches only the next train.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot <= 1'b0;
      tap_set <= '0;
    end else if (train_start) begin
      pilot <= control[1];
      tap_set <= (control[4:2] > 3'd4) ? 3'd4 : control[4:2];
    end
  end

  // The 167 shadow flops fill nine gates: six take 20 weight bits each, and the
  // last weight byte shares a gate with the step.
  logic [8:0] shadow_clk;

  for (genvar cluster = 0; cluster < 9; cluster++) begin : g_shadows
    clock_gate u_gate_shadows (
      .clk         (clk),
      .enable      (train_start),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[cluster])
    );
  end

  for (genvar cluster = 0; cluster < 6; cluster++) begin : g_shadow_weight
    always_ff @(posedge shadow_clk[cluster] or negedge rst_n) begin
      if (!rst_n) begin
        mf_weight[20*cluster +: 20] <= '0;
      end else begin
        mf_weight[20*cluster +: 20] <= mf_weight_live[20*cluster +: 20];
      end
    end
  end

  always_ff @(posedge shadow_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      mf_weight[127:120] <= '0;
      lms_step <= '0;
    end else begin
      mf_weight[127:120] <= mf_weight_live[127:120];
      lms_step <= lms_step_live;
    end
  end

  always_ff @(posedge shadow_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      lms_threshold <= '0;
    end else begin
      lms_threshold <= lms_threshold_live;
    end
  end

  always_ff @(posedge shadow_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      position_threshold <= '0;
    end else begin
      position_threshold <= position_threshold_live;
    end
  end

  // Soft reset pulses
  // A write of 1 to a bit whose pulse is still running is ignored, so every pulse
  // lasts exactly 32 cycles.
  logic [4:0] pulse_count [4];

  for (genvar domain = 0; domain < 4; domain++) begin : g_soft_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        soft_reset[domain] <= 1'b0;
        pulse_count[domain] <= '0;
      end else if (soft_reset[domain]) begin
        pulse_count[domain] <= pulse_count[domain] + 5'd1;
        if (pulse_count[domain] == 5'd31) begin
          soft_reset[domain] <= 1'b0;
        end
      end else if (register_write && command_address == ADDRESS_SOFT_RESET && command_data[domain]) begin
        soft_reset[domain] <= 1'b1;
        pulse_count[domain] <= '0;
      end
    end
  end

  // Status
  // An event in the same cycle as a clearing write stays set.
  logic status_clear;
  logic abort_seen;
  logic overrun_a_seen;
  logic overrun_b_seen;
  logic watchdog_a_seen;
  logic watchdog_b_seen;
  logic refused_seen;

  assign status_clear = register_write && command_address == ADDRESS_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_seen <= 1'b0;
      overrun_a_seen <= 1'b0;
      overrun_b_seen <= 1'b0;
      watchdog_a_seen <= 1'b0;
      watchdog_b_seen <= 1'b0;
      refused_seen <= 1'b0;
    end else begin
      abort_seen <= abort_pulse || (abort_seen && !status_clear);
      overrun_a_seen <= overrun_a || (overrun_a_seen && !status_clear);
      overrun_b_seen <= overrun_b || (overrun_b_seen && !status_clear);
      watchdog_a_seen <= watchdog_a || (watchdog_a_seen && !status_clear);
      watchdog_b_seen <= watchdog_b || (watchdog_b_seen && !status_clear);
      refused_seen <= (|tap_refused) || (refused_seen && !status_clear);
    end
  end

  // Counters
  // Each cycle's new drops and skips are registered before they are added, and the
  // saturation test looks only at the counter's own bits, so the carry chain ends in a
  // plain mux. The counters lag their inputs by one more cycle, which the ring can not see.
  logic [15:0] trigger_drops;
  logic [15:0] trains_started;
  logic [15:0] lms_skips;
  logic [1:0]  drops_pending;
  logic [2:0]  skips_pending;
  logic        drops_saturate;
  logic        skips_saturate;

  assign drops_saturate = (&trigger_drops[15:2]) && (3'(trigger_drops[1:0]) + 3'(drops_pending) > 3'd3);
  assign skips_saturate = (&lms_skips[15:2]) && (4'(lms_skips[1:0]) + 4'(skips_pending) > 4'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_pending <= '0;
      skips_pending <= '0;
      trigger_drops <= '0;
      lms_skips <= '0;
    end else begin
      drops_pending <= drop_count;
      skips_pending <= 3'(lms_skip[0]) + 3'(lms_skip[1]) + 3'(lms_skip[2]) + 3'(lms_skip[3]);
      trigger_drops <= drops_saturate ? 16'hffff : trigger_drops + 16'(drops_pending);
      lms_skips <= skips_saturate ? 16'hffff : lms_skips + 16'(skips_pending);
    end
  end

  // Train counter
  logic trains_clk;

  clock_gate u_gate_trains_started (
    .clk         (clk),
    .enable      (train_start),
    .test_enable (scan_en),
    .gated_clk   (trains_clk)
  );

  always_ff @(posedge trains_clk or negedge rst_n) begin
    if (!rst_n) begin
      trains_started <= '0;
    end else begin
      trains_started <= trains_started + 16'd1;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (command_address)
      ADDRESS_ID: read_value = DEVICE_ID;
      ADDRESS_CONTROL: read_value[4:0] = control;
      ADDRESS_SOFT_RESET: read_value[3:0] = soft_reset;
      ADDRESS_STATUS: read_value[12:0] = {refused_seen, watchdog_b_seen, watchdog_a_seen, mark_b, mark_a, |c_stale, train_held, train_running, overrun_b_seen, overrun_a_seen, abort_seen};
      ADDRESS_TRIGGER_DROPS: read_value = {trains_started, trigger_drops};
      ADDRESS_LMS_SKIPS: read_value[15:0] = lms_skips;
      ADDRESS_OFFSET: read_value[7:0] = offset;
      ADDRESS_SLOT_PHASE: read_value[3:0] = slot_phase;
      ADDRESS_LMS_STEP: read_value[5:0] = lms_step_live;
      ADDRESS_LMS_THRESHOLD: read_value[15:0] = lms_threshold_live;
      ADDRESS_POSITION_THRESHOLD: read_value[16:0] = position_threshold_live;
      default: begin
        if (command_address[14:3] == 12'h001) begin
          read_value[15:0] = weight[weight_index];
        end
      end
    endcase
  end

  // Command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      response_toggle <= 1'b0;
      response_data <= '0;
      tap_req <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_new) begin
            request_seen <= request_sync;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (tap_valid) begin
            tap_req[tap_engine] <= 1'b1;
            state <= TAP_WAIT;
          end else begin
            response_data <= command_write ? '0 : read_value;
            response_toggle <= !response_toggle;
            state <= IDLE;
          end
        end
        default: begin
          if (tap_ack[tap_engine]) begin
            tap_req <= '0;
            response_data <= command_write ? '0 : {16'd0, tap_rdata[16*tap_engine +: 16]};
            response_toggle <= !response_toggle;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Command
  logic [1:0] command_clk;

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_command
    clock_gate u_gate_command (
      .clk         (clk),
      .enable      (state == IDLE && request_new),
      .test_enable (scan_en),
      .gated_clk   (command_clk[cluster])
    );
  end

  always_ff @(posedge command_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= '0;
    end else begin
      command_write <= request_write;
      command_address <= request_address;
    end
  end

  always_ff @(posedge command_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      command_data <= '0;
    end else begin
      command_data <= request_data;
    end
  end

  // Tap request
  logic [1:0] tap_request_clk;

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_tap_request
    clock_gate u_gate_tap_request (
      .clk         (clk),
      .enable      (state == EXECUTE && tap_valid),
      .test_enable (scan_en),
      .gated_clk   (tap_request_clk[cluster])
    );
  end

  always_ff @(posedge tap_request_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
      tap_addr <= '0;
    end else begin
      tap_write <= command_write;
      tap_addr <= {tap_set_field, tap_index};
    end
  end

  always_ff @(posedge tap_request_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tap_wdata <= '0;
    end else begin
      tap_wdata <= command_data[15:0];
    end
  end

endmodule
