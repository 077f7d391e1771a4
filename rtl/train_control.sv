// Train start and end for both planes. We take each ADC's trigger events over
// their toggles, pair them by count, and decide once for both planes whether a
// train starts now, is held behind the running one, or is dropped. A running
// train ends when both readers have delivered its last sample, and it is aborted
// when either ADC domain is in reset, a reader overruns, or an ADC stops writing.
module train_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_regs_n,
  input  logic        scan_en,

  input  logic        adca_reset_n,
  input  logic        adcb_reset_n,
  input  logic        event_toggle_a,
  input  logic [14:0] event_index_a,
  input  logic [1:0]  event_count_a,
  input  logic        event_toggle_b,
  input  logic [14:0] event_index_b,
  input  logic [1:0]  event_count_b,

  input  logic        control_enable,
  input  logic [7:0]  offset,
  input  logic [3:0]  slot_phase,

  input  logic [14:0] write_count_a,
  input  logic [14:0] write_count_b,
  input  logic        done_a,
  input  logic        done_b,
  input  logic        overrun_in_a,
  input  logic        overrun_in_b,
  input  logic        stalled_a,
  input  logic        stalled_b,

  output logic        train_start,
  output logic        train_contiguous,
  output logic        train_abort,
  output logic [14:0] start_index_a,
  output logic [14:0] start_index_b,

  output logic        train_running,
  output logic        train_held,
  output logic [1:0]  drop_count,
  output logic [1:0]  mark_a,
  output logic [1:0]  mark_b,
  output logic        overrun_a,
  output logic        overrun_b,
  output logic        watchdog_a,
  output logic        watchdog_b
);

  localparam logic [7:0] MAX_OFFSET = 8'd250;
  localparam logic [14:0] TRAIN_SLOTS_SAMPLES = 15'd1024;
  localparam logic [14:0] HELD_WINDOW = 15'd254;
  localparam logic [14:0] CONTINUE_WINDOW = 15'd512;

  logic [1:0]  adc_live;
  logic [1:0]  adc_live_q;
  logic [1:0]  toggle_sync;
  logic [1:0]  toggle_ref;
  logic [1:0]  new_event;
  logic [1:0]  pending;
  logic [1:0]  fresh;
  logic [1:0]  fresh_late;
  logic [14:0] event_index_q [2];
  logic [1:0]  event_count_q [2];
  logic [1:0]  last_count [2];
  logic [1:0]  align;
  logic        align_known;
  logic [5:0]  lone_cycles;

  logic        pair_ready;
  logic        counts_match;
  logic        paired;
  logic        mismatch;
  logic        lone;
  logic        lone_timeout;
  logic [1:0]  consumed;

  logic [7:0]  offset_clamped;
  logic [7:0]  offset_grid;
  logic [14:0] start_raw [2];
  logic [14:0] start_back [2];
  logic [14:0] start_new [2];
  logic [14:0] start_q [2];
  logic [1:0]  phase [2];
  logic [14:0] since_run [2];
  logic [14:0] held_distance [2];
  logic [1:0]  later;
  logic [1:0]  later_q;
  logic [1:0]  follows_new;
  logic [1:0]  follows_held;
  logic [1:0]  in_buffer;
  logic [1:0]  in_buffer_q;
  logic [14:0] past_end [2];
  logic [1:0]  end_passed;
  logic [1:0]  before_reset;
  logic [1:0]  before_reset_q;
  logic [1:0]  history_full;
  logic        held_settled;
  logic [1:0]  held_age;
  logic [14:0] write_count [2];

  logic        running;
  logic        held;
  logic [14:0] run_start [2];
  logic [14:0] held_start [2];
  logic        last_complete;
  logic [1:0]  done_seen;

  logic        abort_now;
  logic        end_now;
  logic        start_now;
  logic        hold_now;
  logic        held_go;
  logic        held_drop;
  logic        drop_paired;
  logic [2:0]  drops;

  // Synchronizers
  // They and the toggle reference take the register file's reset, so they
  // follow both ADCs through a core reset. An event that arrives during a
  // core reset is then absorbed into the reference, and one at the first
  // edge after the release is taken like any other.
  sync_cell #(
    .WIDTH (2)
  ) u_reset_state_sync (
    .clk      (clk),
    .rst_n    (rst_regs_n),
    .async_in ({adcb_reset_n, adca_reset_n}),
    .sync_out (adc_live)
  );

  sync_cell #(
    .WIDTH (2)
  ) u_event_sync (
    .clk      (clk),
    .rst_n    (rst_regs_n),
    .async_in ({event_toggle_b, event_toggle_a}),
    .sync_out (toggle_sync)
  );

  // Event intake
  // An event is only taken while its ADC is out of reset. Its toggle can fall one
  // cycle before the reset state arrives, so pairing also checks adc_live and a
  // false event never reaches a decision.
  assign new_event = (toggle_sync ^ toggle_ref) & adc_live & adc_live_q;

  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      adc_live_q <= '0;
      toggle_ref <= '0;
    end else begin
      adc_live_q <= adc_live;
      toggle_ref <= toggle_sync;
    end
  end

  // Event index
  for (genvar side = 0; side < 2; side++) begin : g_event
    logic event_clk;

    clock_gate u_gate_event_index (
      .clk         (clk),
      .enable      (new_event[side]),
      .test_enable (scan_en),
      .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
      if (!rst_n) begin
        event_index_q[side] <= '0;
        event_count_q[side] <= '0;
      end else begin
        event_index_q[side] <= side == 0 ? event_index_a : event_index_b;
        event_count_q[side] <= side == 0 ? event_count_a : event_count_b;
      end
    end
  end

  // Pairing
  // While a train runs, pairing waits one more cycle for the registered hold
  // test, and it waits in the cycle after a start, when run_start is new.
  // Each side's count restarts with its own reset and is lost to us on a core
  // reset, so until the next pairing the alignment is unknown and the first
  // events of the two sides pair whatever their counts.
  assign pair_ready = (&pending) && !(|fresh) && (&adc_live)
                      && !(running && ((|fresh_late) || train_start));
  assign counts_match = (event_count_q[0] - event_count_q[1]) == align;
  assign paired = pair_ready && (counts_match || !align_known);
  assign mismatch = pair_ready && align_known && !counts_match;
  assign lone = (pending[0] & adc_live[0]) ^ (pending[1] & adc_live[1]);
  assign lone_timeout = lone && (lone_cycles == 6'd63) && (new_event == 2'b00);
  assign consumed = (paired || mismatch || lone_timeout) ? 2'b11 : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      last_count[0] <= '0;
      last_count[1] <= '0;
      align         <= '0;
      align_known   <= 1'b0;
      lone_cycles   <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (!adc_live[side]) begin
          pending[side]    <= 1'b0;
          last_count[side] <= '0;
        end else if (new_event[side]) begin
          pending[side]    <= 1'b1;
          last_count[side] <= side == 0 ? event_count_a : event_count_b;
        end else if (consumed[side]) begin
          pending[side] <= 1'b0;
        end
      end

      // A lone timeout leaves an unknown alignment unknown, because the other
      // side's last count may date from before a core reset.
      if (adc_live != 2'b11) begin
        align       <= '0;
        align_known <= 1'b0;
      end else if (paired) begin
        align       <= event_count_q[0] - event_count_q[1];
        align_known <= 1'b1;
      end else if (mismatch || (lone_timeout && align_known)) begin
        align <= last_count[0] - last_count[1];
      end

      if (!lone || new_event != 2'b00) begin
        lone_cycles <= '0;
      end else begin
        lone_cycles <= lone_cycles + 6'd1;
      end
    end
  end

  // Start index per side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_clamped <= '0;
      offset_grid    <= '0;
    end else begin
      offset_clamped <= (offset > MAX_OFFSET) ? MAX_OFFSET : offset;
      offset_grid    <= ((offset > MAX_OFFSET) ? MAX_OFFSET : offset) + 8'd4;
    end
  end

  assign phase[0] = slot_phase[1:0];
  assign phase[1] = slot_phase[3:2];
  assign write_count[0] = write_count_a;
  assign write_count[1] = write_count_b;

  // Rounding down to the slot grid keeps the upper bits of T - P or of T - P - 4
  // and puts the phase in the low two bits, so only one subtraction is in the
  // path.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      start_raw[side] = event_index_q[side] - 15'(offset_clamped);
      start_back[side] = event_index_q[side] - 15'(offset_grid);
      start_new[side] = {(start_raw[side][1:0] >= phase[side]) ? start_raw[side][14:2]
                                                              : start_back[side][14:2],
                         phase[side]};
      since_run[side] = start_q[side] - run_start[side];
      later[side] = !since_run[side][14] && (since_run[side][13:10] != 4'd0);
      follows_new[side] = start_q[side] == run_start[side] + TRAIN_SLOTS_SAMPLES;
      follows_held[side] = held_start[side] == run_start[side] + TRAIN_SLOTS_SAMPLES;
      in_buffer[side] = held_distance[side] <= HELD_WINDOW;
      past_end[side] = write_count[side] - run_start[side] - TRAIN_SLOTS_SAMPLES;
      end_passed[side] = past_end[side] >= CONTINUE_WINDOW;
      // (W - S) mod 2^15 > W with W below 256 is the same as S > W. Once the
      // history is full, a small W only means that the index has wrapped.
      before_reset[side] = !history_full[side] && (write_count[side][14:8] == 7'd0)
                           && (start_new[side] > write_count[side]);
    end
  end

  // History flags
  // A side's history is full once its write count has passed 255 since that
  // side's ADC reset, and every start that the offset allows then lies in
  // written samples, also just after a wrap of the index. The flag falls while
  // the ADC is in reset. It takes the register file's reset and follows the
  // ADC as adc_live does, because the write count itself restarts with a core
  // reset.
  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      history_full <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        history_full[side] <= adc_live[side] && (history_full[side] || (write_count[side][14:8] != 7'd0));
      end
    end
  end

  // The start index takes a register stage of its own, so an event pairs one
  // cycle after it is taken. The test for a start before the first sample
  // since the ADC reset rides in the same stage, with the write count of the
  // cycle before the pairing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh          <= '0;
      fresh_late     <= '0;
      start_q[0]     <= '0;
      start_q[1]     <= '0;
      later_q        <= '0;
      before_reset_q <= '0;
    end else begin
      fresh          <= new_event;
      fresh_late     <= fresh;
      start_q[0]     <= start_new[0];
      start_q[1]     <= start_new[1];
      later_q        <= later;
      before_reset_q <= before_reset;
    end
  end

  // The buffer test of a held train takes two register stages. A held train
  // therefore waits two cycles before it can start, which the 254-sample limit
  // allows for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_distance[0] <= '0;
      held_distance[1] <= '0;
      in_buffer_q      <= '0;
      held_age         <= '0;
    end else begin
      held_distance[0] <= write_count[0] - held_start[0];
      held_distance[1] <= write_count[1] - held_start[1];
      in_buffer_q      <= in_buffer;
      held_age         <= {held_age[0] & held, held};
    end
  end

  assign held_settled = held_age[1];

  // Decisions
  assign abort_now = running && ((adc_live != 2'b11) || overrun_in_a || overrun_in_b
                                 || stalled_a || stalled_b);
  assign end_now = running && !abort_now && (done_seen == 2'b11);

  assign start_now = paired && control_enable && !(|before_reset_q) && !running && !held;
  // A pairing in the cycle of an abort is dropped, like the held train that
  // the abort would drop a cycle later.
  assign hold_now = paired && control_enable && !(|before_reset_q) && !held && running && !abort_now
                    && (&later_q);
  assign drop_paired = paired && control_enable && !start_now && !hold_now;

  assign held_go = held && held_settled && !running && (adc_live == 2'b11) && (&in_buffer_q);
  assign held_drop = held && ((adc_live != 2'b11) || abort_now
                              || (held_settled && !running && !(&in_buffer_q)));

  always_comb begin
    drops = 3'd0;
    for (int side = 0; side < 2; side++) begin
      if (new_event[side] && pending[side] && !consumed[side]) begin
        drops = drops + 3'd1;
      end
    end
    if (mismatch) begin
      drops = drops + 3'd2;
    end
    if (lone_timeout) begin
      drops = drops + 3'd1;
    end
    if (drop_paired) begin
      drops = drops + 3'd1;
    end
    if (held_drop) begin
      drops = drops + 3'd1;
    end
  end

  // Train state
  // A finished train can be continued only until the write index on either
  // side is 512 samples past the old start plus 1024. Without that bound a
  // start one whole lap of the index later would count as contiguous.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      held             <= 1'b0;
      last_complete    <= 1'b0;
      done_seen        <= '0;
      train_start      <= 1'b0;
      train_contiguous <= 1'b0;
      train_abort      <= 1'b0;
    end else begin
      train_start <= 1'b0;
      train_abort <= 1'b0;

      if (running) begin
        done_seen <= done_seen | {done_b, done_a};
      end

      if (start_now || held_go) begin
        running          <= 1'b1;
        done_seen        <= '0;
        last_complete    <= 1'b0;
        train_start      <= 1'b1;
        train_contiguous <= last_complete && (start_now ? (&follows_new) : (&follows_held));
      end else if (abort_now) begin
        running       <= 1'b0;
        last_complete <= 1'b0;
        train_abort   <= 1'b1;
      end else if (end_now) begin
        running       <= 1'b0;
        last_complete <= 1'b1;
      end else if (adc_live != 2'b11 || (|end_passed)) begin
        last_complete <= 1'b0;
      end

      if (hold_now) begin
        held <= 1'b1;
      end else if (held_go || held_drop) begin
        held <= 1'b0;
      end
    end
  end

  // Held start
  for (genvar side = 0; side < 2; side++) begin : g_held_start
    logic held_start_clk;

    clock_gate u_gate_held_start (
      .clk         (clk),
      .enable      (hold_now),
      .test_enable (scan_en),
      .gated_clk   (held_start_clk)
    );

    always_ff @(posedge held_start_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_start[side] <= '0;
      end else begin
        held_start[side] <= start_q[side];
      end
    end
  end

  // Run start
  // The two copies of each side's start take 60 flops, which fill three gates of 20.
  logic [14:0] next_start [2];
  logic [2:0]  run_start_clk;

  assign next_start[0] = start_now ? start_q[0] : held_start[0];
  assign next_start[1] = start_now ? start_q[1] : held_start[1];

  for (genvar cluster = 0; cluster < 3; cluster++) begin : g_run_start
    clock_gate u_gate_run_start (
      .clk         (clk),
      .enable      (start_now || held_go),
      .test_enable (scan_en),
      .gated_clk   (run_start_clk[cluster])
    );
  end

  always_ff @(posedge run_start_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      run_start[0]      <= '0;
      run_start[1][4:0] <= '0;
    end else begin
      run_start[0]      <= next_start[0];
      run_start[1][4:0] <= next_start[1][4:0];
    end
  end

  always_ff @(posedge run_start_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      run_start[1][14:5] <= '0;
      start_index_a[9:0] <= '0;
    end else begin
      run_start[1][14:5] <= next_start[1][14:5];
      start_index_a[9:0] <= next_start[0][9:0];
    end
  end

  always_ff @(posedge run_start_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      start_index_a[14:10] <= '0;
      start_index_b        <= '0;
    end else begin
      start_index_a[14:10] <= next_start[0][14:10];
      start_index_b        <= next_start[1];
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      overrun_a  <= 1'b0;
      overrun_b  <= 1'b0;
      watchdog_a <= 1'b0;
      watchdog_b <= 1'b0;
    end else begin
      drop_count <= (drops > 3'd3) ? 2'd3 : drops[1:0];
      overrun_a  <= running && overrun_in_a;
      overrun_b  <= running && overrun_in_b;
      watchdog_a <= running && stalled_a;
      watchdog_b <= running && stalled_b;
    end
  end

  // The marks are STATUS bits that a core reset leaves alone, so they take
  // the register file's reset.
  always_ff @(posedge clk or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      mark_a <= '0;
      mark_b <= '0;
    end else if (paired) begin
      mark_a <= event_index_q[0][1:0];
      mark_b <= event_index_q[1][1:0];
    end
  end

  assign train_running = running;
  assign train_held = held;

endmodule
