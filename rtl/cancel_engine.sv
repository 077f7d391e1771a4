// Reflection cancellation engine of one electrode
// The engine works in slots of four samples. In slot p the lanes add bunch p into the prediction
// line, the matched filter turns window p+1 into a(p+1), and an LMS update collects the four
// residuals that slot p leaves final. A slot lasts 12 cycles, or 13 when a ring job, or after
// three short slots a c job, is waiting for the tap memories, and starts only once the samples
// of window p+1 are stored.
module cancel_engine #(
  parameter int LANES = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         sample_valid,
  input  logic [11:0]  sample_data,
  output logic         sample_ready,
  input  logic         train_start,
  input  logic         train_contiguous,
  input  logic         train_abort,
  input  logic [127:0] mf_weight_live,
  input  logic [127:0] mf_weight,
  input  logic [2:0]   tap_set,
  input  logic         pilot,
  input  logic [5:0]   lms_step,
  input  logic [15:0]  lms_threshold,
  input  logic         mf_write,
  output logic         c_stale,
  input  logic         tap_req,
  input  logic         tap_write,
  input  logic [9:0]   tap_addr,
  input  logic [15:0]  tap_wdata,
  output logic         tap_ack,
  output logic [15:0]  tap_rdata,
  output logic         tap_refused,
  output logic         amp_valid,
  output logic [15:0]  amp,
  input  logic         amp_ready,
  output logic         lms_skip
);

  localparam int FIFO_DEPTH = 4;
  localparam int FIRST_HALF = (LANES + 1) / 2;

  // Events on the free-running clock. Pulses are held here until the gated logic has had a
  // clock edge to take them.
  logic gate_enable;
  logic start_seen;
  logic start_hold;
  logic contiguous_seen;
  logic abort_seen;
  logic weight_seen;
  logic weight_moved;
  logic begin_train;
  logic activity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable     <= 1'b0;
      start_seen      <= 1'b0;
      start_hold      <= 1'b0;
      contiguous_seen <= 1'b0;
      abort_seen      <= 1'b0;
      weight_seen     <= 1'b0;
      weight_moved    <= 1'b0;
    end else begin
      gate_enable <= activity || train_start || train_abort || mf_write || tap_req;
      start_hold  <= train_start;
      abort_seen  <= train_abort || (abort_seen && !gate_enable);
      weight_seen <= mf_write || (weight_seen && !gate_enable);
      // Set when the live weights change after the register file took its shadow copy
      weight_moved <= !train_start && (mf_write || weight_moved);
      if (train_start) begin
        start_seen      <= 1'b1;
        contiguous_seen <= train_contiguous;
      end else if (train_abort || (gate_enable && (begin_train || abort_seen))) begin
        start_seen <= 1'b0;
      end
    end
  end

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode || scan_en),
    .gated_clk   (gated_clk)
  );

  // Bank gates take the free-running clock and open only in cycles where the engine clock runs,
  // so each bank loads in exactly the cycles it loaded in behind the engine gate. The engine gate
  // stays open in capture, as it always was, so test_mode counts as a running engine clock here.
  // A bank gate's own test enable is scan_en alone, and in capture it follows its bank's enable.
  logic clock_running;

  assign clock_running = gate_enable || test_mode;

  // Train configuration
  logic               train_active;
  logic [2:0]         set_active;
  logic [2:0]         set_previous;
  logic [127:0]       weight_active;
  logic               pilot_active;
  logic [5:0]         step_active;
  logic [15:0]        threshold_active;
  logic signed [34:0] correction_active;
  logic [2:0]         start_set;
  logic [2:0]         limited_set;
  logic               start_same_set;
  logic               carry_line;

  // We register the set select to keep the c lookup off the path into the train registers.
  // A train therefore begins two cycles after its start pulse, once the new shadows reach start_set.
  assign limited_set = (tap_set > 3'd4) ? 3'd4 : tap_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_set      <= '0;
      start_same_set <= 1'b0;
    end else begin
      start_set      <= limited_set;
      start_same_set <= limited_set == set_active;
    end
  end

  // A contiguous start on another tap set begins with an empty line, because window 0 would
  // otherwise take the new set's c to correct bunch -1, which the old set predicted. The four
  // samples kept from the old train still serve as samples 0 to 3.
  assign carry_line = contiguous_seen && start_same_set;

  // Slot sequencer state
  logic signed [9:0]  slot;
  logic               in_slot;
  logic [3:0]         cycle;
  logic               slot_long;
  logic               slot_lanes;
  logic               slot_write_back;
  logic               slot_shift;
  logic               slot_window;
  logic               slot_update;
  logic [2:0]         slot_set;
  logic signed [15:0] line_amplitude;
  logic signed [15:0] next_line_amplitude;
  logic               next_update;

  // Sample store
  logic [15:0][11:0]  samples;
  logic signed [11:0] sample_count;
  logic signed [11:0] sample_base;

  // Amplitude queue
  logic [FIFO_DEPTH-1:0][15:0] fifo;
  logic [1:0]                  fifo_head;
  logic [1:0]                  fifo_tail;
  logic [2:0]                  fifo_count;

  // Unit links
  logic               abort_now;
  logic               c_fresh;
  logic               c_own;
  logic signed [34:0] c_lookup;
  logic               c_pending;
  logic               c_done;
  logic signed [34:0] c_train;
  logic               c_table_stale;
  logic               c_busy;
  logic               c_request;
  logic               c_request_train;
  logic [5:0]         c_address;
  logic               c_grant;
  logic               access_request;
  logic               access_write;
  logic               access_memory;
  logic [5:0]         access_address;
  logic [63:0]        access_data;
  logic               access_grant;
  logic               access_stale;
  logic [2:0]         access_stale_set;
  logic               update_pending;
  logic               update_ready;
  logic signed [34:0] update_correction;
  logic [63:0]        update_word0;
  logic [63:0]        update_word1;
  logic [7:0][23:0]   line_window;
  logic [3:0][23:0]   line_settled;
  logic signed [15:0] window_amplitude;

  assign abort_now = abort_seen;

  // Slot decisions
  logic                slot_end;
  logic signed [9:0]   next_slot;
  logic signed [12:0]  samples_needed;
  logic                start_window_slot;
  logic                start_final_slot;
  logic                start_slot;
  logic                train_done;
  logic                next_lanes;
  logic                next_write_back;
  logic                c_wait;
  logic                job_waiting;
  logic [1:0]          short_slots;

  assign slot_end       = !in_slot || cycle == (slot_long ? 4'd12 : 4'd11);
  assign next_slot      = slot + 10'sd1;
  assign samples_needed = 13'(4 * next_slot + 12);
  assign job_waiting    = access_request || (c_request && !c_request_train && short_slots == 2'd3);

  // A slot whose correction takes c from the previous bunch waits for the train's own c job
  assign c_wait = c_pending && next_line_amplitude != 16'sd0;

  assign start_window_slot = train_active && !abort_now && slot_end && next_slot <= 10'sd254
                             && 13'(sample_count) >= samples_needed && fifo_count < 3'(FIFO_DEPTH) && !c_wait;
  assign start_final_slot  = train_active && !abort_now && slot_end && next_slot == 10'sd255
                             && update_ready && !slot_write_back && next_line_amplitude == 16'sd0;
  assign start_slot        = start_window_slot || start_final_slot;
  assign train_done        = train_active && !abort_now && slot_end && !start_slot && next_slot >= 10'sd255;

  assign next_lanes      = start_window_slot && (next_line_amplitude != 16'sd0 || next_update);
  assign next_write_back = start_slot && update_ready && !slot_write_back && next_line_amplitude == 16'sd0
                           && !next_update;

  // Begin of a train, once the last one is finished. The table's c serves only when it is current
  // and was computed from the weights that the train took, otherwise the train computes its own.
  assign begin_train = start_seen && !start_hold && !abort_now && !train_active && !in_slot;
  assign c_own       = !c_fresh || weight_moved;

  // SRAM cycle plan for the next cycle
  logic       next_in_slot;
  logic [3:0] next_cycle;
  logic       lane_next;
  logic       write_back_next;
  logic       job_next;

  assign next_in_slot = start_slot || (in_slot && !slot_end);
  assign next_cycle   = start_slot ? 4'd0 : cycle + 4'd1;

  always_comb begin
    lane_next       = 1'b0;
    write_back_next = 1'b0;
    job_next        = 1'b0;
    if (start_slot) begin
      lane_next       = next_lanes;
      write_back_next = next_write_back;
      job_next        = !next_lanes && !next_write_back;
    end else if (next_in_slot) begin
      if (next_cycle == 4'd12)
        job_next = 1'b1;
      else if (slot_lanes)
        lane_next = 1'b1;
      else if (slot_write_back)
        write_back_next = 1'b1;
      else
        job_next = 1'b1;
    end else begin
      job_next = 1'b1;
    end
  end

  assign access_grant = job_next && access_request;
  assign c_grant      = job_next && !access_request && c_request;

  // Slot sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      train_active    <= 1'b0;
      in_slot         <= 1'b0;
      cycle           <= '0;
      slot_lanes      <= 1'b0;
      slot_write_back <= 1'b0;
      slot_shift      <= 1'b0;
      slot_window     <= 1'b0;
      slot_update     <= 1'b0;
    end else if (abort_now) begin
      // A write-back under way is finished so the set is never left half written
      train_active <= 1'b0;
      slot_window  <= 1'b0;
      slot_shift   <= 1'b0;
      slot_lanes   <= 1'b0;
      slot_update  <= 1'b0;
      if (!slot_write_back || slot_end) begin
        in_slot         <= 1'b0;
        slot_write_back <= 1'b0;
      end else begin
        cycle <= next_cycle;
      end
    end else begin
      if (begin_train) begin
        train_active <= 1'b1;
      end else if (train_done) begin
        train_active <= 1'b0;
      end

      in_slot <= next_in_slot;
      cycle   <= next_cycle;

      if (start_slot) begin
        slot_lanes      <= next_lanes;
        slot_write_back <= next_write_back;
        slot_shift      <= start_window_slot;
        slot_window     <= start_window_slot;
        slot_update     <= start_window_slot && next_update;
      end else if (slot_end) begin
        slot_lanes      <= 1'b0;
        slot_write_back <= 1'b0;
        slot_shift      <= 1'b0;
        slot_window     <= 1'b0;
        slot_update     <= 1'b0;
      end
    end
  end

  // Slot number
  logic slot_clk;

  clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (clock_running && !abort_now && (begin_train || start_slot)),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n)
      slot <= '0;
    else if (start_slot)
      slot <= next_slot;
    else
      slot <= -10'sd2;
  end

  // Slot settings, the line amplitude on one gate and the rest on the other
  logic [1:0] slot_settings_clk;

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_slot_settings_cluster
    clock_gate u_gate_slot_settings (
      .clk         (clk),
      .enable      (clock_running && !abort_now && start_slot),
      .test_enable (scan_en),
      .gated_clk   (slot_settings_clk[cluster])
    );
  end

  always_ff @(posedge slot_settings_clk[0] or negedge rst_n) begin
    if (!rst_n)
      line_amplitude <= '0;
    else
      line_amplitude <= next_line_amplitude;
  end

  always_ff @(posedge slot_settings_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      slot_long   <= 1'b0;
      short_slots <= '0;
      slot_set    <= '0;
    end else begin
      slot_long   <= (next_lanes || next_write_back) && job_waiting;
      short_slots <= ((next_lanes || next_write_back) && job_waiting) ? 2'd0
                     : (short_slots == 2'd3) ? 2'd3 : short_slots + 2'd1;
      slot_set    <= (next_slot < 10'sd0) ? set_previous : set_active;
    end
  end

  // Configuration taken when the train begins
  // The 157 flops sit on eight gates: six of 20 weight bits, then the top weight byte with the
  // step and the sets, then the threshold and the pilot flag.
  logic [7:0] train_clk;

  for (genvar cluster = 0; cluster < 8; cluster++) begin : g_train_cluster
    clock_gate u_gate_train (
      .clk         (clk),
      .enable      (clock_running && begin_train),
      .test_enable (scan_en),
      .gated_clk   (train_clk[cluster])
    );
  end

  for (genvar cluster = 0; cluster < 6; cluster++) begin : g_weight_cluster
    always_ff @(posedge train_clk[cluster] or negedge rst_n) begin
      if (!rst_n)
        weight_active[20 * cluster +: 20] <= '0;
      else
        weight_active[20 * cluster +: 20] <= mf_weight[20 * cluster +: 20];
    end
  end

  always_ff @(posedge train_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      weight_active[127:120] <= '0;
      step_active            <= '0;
      set_previous           <= '0;
      set_active             <= '0;
    end else begin
      weight_active[127:120] <= mf_weight[127:120];
      step_active            <= lms_step;
      set_previous           <= set_active;
      set_active             <= start_set;
    end
  end

  always_ff @(posedge train_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      threshold_active <= '0;
      pilot_active     <= 1'b0;
    end else begin
      threshold_active <= lms_threshold;
      pilot_active     <= pilot;
    end
  end

  // Working c of the train
  // The table's c is taken in the cycle after the begin, which keeps the wide begin fan-out off
  // this mux. The first correction reads it two cycles later still.
  logic               c_load;
  logic               correction_load;
  logic signed [34:0] correction_next;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      c_load <= 1'b0;
    else
      c_load <= begin_train && !c_own;
  end

  assign correction_load = c_load || (start_slot && next_write_back) || c_done;

  always_comb begin
    if (c_load)
      correction_next = c_lookup;
    else if (start_slot && next_write_back)
      correction_next = update_correction;
    else
      correction_next = c_train;
  end

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_correction_cluster
    localparam int LOW  = 35 * cluster / 2;
    localparam int HIGH = 35 * (cluster + 1) / 2 - 1;

    logic cluster_clk;

    clock_gate u_gate_correction (
      .clk         (clk),
      .enable      (clock_running && correction_load),
      .test_enable (scan_en),
      .gated_clk   (cluster_clk)
    );

    always_ff @(posedge cluster_clk or negedge rst_n) begin
      if (!rst_n)
        correction_active[HIGH:LOW] <= '0;
      else
        correction_active[HIGH:LOW] <= correction_next[HIGH:LOW];
    end
  end

  // Window result, line amplitude and the LMS decision for the next bunch
  logic        window_done;
  logic [16:0] magnitude;
  logic        pilot_bunch;
  logic        update_free;
  logic        update_fits;

  assign window_done = in_slot && slot_window && cycle == 4'd9;
  assign magnitude   = window_amplitude[15] ? -17'(window_amplitude) : 17'(window_amplitude);
  assign pilot_bunch = pilot_active && magnitude >= 17'(threshold_active);
  assign update_free = !update_pending || slot_write_back;
  assign update_fits = next_slot + 10'(3 * LANES) <= 10'sd255;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_update <= 1'b0;
      lms_skip    <= 1'b0;
    end else begin
      lms_skip <= 1'b0;
      if (abort_now) begin
        next_update <= 1'b0;
      end else if (begin_train) begin
        next_update <= 1'b0;
      end else if (window_done) begin
        next_update         <= pilot_bunch && update_free && update_fits;
        lms_skip            <= pilot_bunch && !(update_free && update_fits);
      end else if (train_done) begin
        // An update that found no empty slot for its write-back is lost, and it counts as a skip
        lms_skip <= update_pending && !slot_write_back;
      end
    end
  end

  logic next_line_clk;

  clock_gate u_gate_next_line_amplitude (
    .clk         (clk),
    .enable      (clock_running && !abort_now && ((begin_train && !carry_line) || (!begin_train && window_done))),
    .test_enable (scan_en),
    .gated_clk   (next_line_clk)
  );

  always_ff @(posedge next_line_clk or negedge rst_n) begin
    if (!rst_n)
      next_line_amplitude <= '0;
    else if (begin_train)
      next_line_amplitude <= '0;
    else
      next_line_amplitude <= (pilot_active && !pilot_bunch) ? 16'sd0 : window_amplitude;
  end

  // Sample store
  // Ready comes from a register and is set only while a word offered in the next cycle still fits,
  // counting the word taken in this cycle. A word taken in the cycle of train_abort is dropped
  // with the train.
  logic               sample_take;
  logic signed [11:0] sample_fill;
  logic               store_room;
  logic               train_room;

  assign sample_take = sample_valid && sample_ready;
  assign sample_fill = sample_count - sample_base;
  assign store_room  = sample_fill < 12'sd15 || (sample_fill == 12'sd15 && !sample_take);
  assign train_room  = sample_count < 12'sd1027 || (sample_count == 12'sd1027 && !sample_take);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      sample_ready <= 1'b0;
    else
      sample_ready <= train_active && !abort_seen && !train_abort && store_room && train_room;
  end

  logic sample_count_clk;
  logic sample_base_clk;

  clock_gate u_gate_sample_count (
    .clk         (clk),
    .enable      (clock_running && (begin_train || sample_take)),
    .test_enable (scan_en),
    .gated_clk   (sample_count_clk)
  );

  clock_gate u_gate_sample_base (
    .clk         (clk),
    .enable      (clock_running && (begin_train || (in_slot && slot_shift && cycle == 4'd8))),
    .test_enable (scan_en),
    .gated_clk   (sample_base_clk)
  );

  always_ff @(posedge sample_count_clk or negedge rst_n) begin
    if (!rst_n)
      sample_count <= '0;
    else if (begin_train)
      sample_count <= contiguous_seen ? 12'sd4 : 12'sd0;
    else
      sample_count <= sample_count + 12'sd1;
  end

  always_ff @(posedge sample_base_clk or negedge rst_n) begin
    if (!rst_n)
      sample_base <= '0;
    else if (begin_train)
      sample_base <= -12'sd4;
    else
      sample_base <= 12'(4 * slot + 4);
  end

  for (genvar row = 0; row < 16; row++) begin : g_sample_row
    logic row_clk;

    clock_gate u_gate_samples (
      .clk         (clk),
      .enable      (clock_running && sample_take && sample_count[3:0] == 4'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      samples[row] <= sample_data;
  end

  // Amplitude queue
  logic fifo_push;
  logic fifo_pop;

  assign fifo_push = window_done && train_active && !abort_now;
  assign amp_valid = fifo_count != 3'd0 && !abort_seen && !train_abort;
  assign amp       = fifo[fifo_head];
  assign fifo_pop  = amp_valid && amp_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else if (abort_now) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_tail <= fifo_tail + 2'd1;
      if (fifo_pop)
        fifo_head <= fifo_head + 2'd1;
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  for (genvar row = 0; row < FIFO_DEPTH; row++) begin : g_fifo_row
    logic row_clk;

    clock_gate u_gate_fifo (
      .clk         (clk),
      .enable      (clock_running && fifo_push && fifo_tail == 2'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      fifo[row] <= window_amplitude;
  end

  // SRAM input registers
  logic        memory_enable0;
  logic        memory_enable1;
  logic        memory_write;
  logic        memory_read;
  logic [5:0]  memory_address;
  logic [63:0] memory_data0;
  logic [63:0] memory_data1;
  logic [63:0] memory_out0;
  logic [63:0] memory_out1;
  logic [63:0] read_word0;
  logic [63:0] read_word1;
  logic [3:0]  column_next;
  logic [2:0]  set_next;

  assign column_next = next_cycle;
  assign set_next    = start_slot ? ((next_slot < 10'sd0) ? set_previous : set_active) : slot_set;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable0 <= 1'b0;
      memory_enable1 <= 1'b0;
      memory_write   <= 1'b0;
      memory_read    <= 1'b0;
    end else begin
      memory_enable0 <= lane_next || write_back_next || (access_grant && !access_memory) || c_grant;
      memory_enable1 <= lane_next || write_back_next || (access_grant && access_memory);
      memory_write   <= write_back_next || (access_grant && access_write);
      memory_read    <= lane_next || (access_grant && !access_write) || c_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lane_next || write_back_next)
      memory_address <= 6'(12 * set_next) + 6'(column_next);
    else if (access_grant)
      memory_address <= access_address;
    else if (c_grant)
      memory_address <= c_address;
    memory_data0 <= write_back_next ? update_word0 : access_data;
    memory_data1 <= write_back_next ? update_word1 : access_data;
  end

  tap_sram u_tap_sram0 (
    .clk          (gated_clk),
    .enable       (memory_enable0),
    .write_enable (memory_write),
    .read_enable  (memory_read),
    .address      (memory_address),
    .write_data   (memory_data0),
    .read_data    (memory_out0)
  );

  tap_sram u_tap_sram1 (
    .clk          (gated_clk),
    .enable       (memory_enable1),
    .write_enable (memory_write),
    .read_enable  (memory_read),
    .address      (memory_address),
    .write_data   (memory_data1),
    .read_data    (memory_out1)
  );

  // The macro outputs arrive late in the cycle, so they go straight into registers.
  always_ff @(posedge gated_clk) begin
    read_word0 <= memory_out0;
    read_word1 <= memory_out1;
  end

  // Lane reads in flight
  logic [2:0]               lane_valid;
  logic [2:0]               lane_capture;
  logic [2:0][3:0]          lane_column;
  logic [2:0][15:0]         lane_amplitude;
  logic [LANES-1:0][15:0]   lane_taps;
  logic                     line_clear;

  assign line_clear = begin_train && !carry_line;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else if (abort_now || line_clear) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[1:0], lane_next};
    end
  end

  always_ff @(posedge gated_clk) begin
    lane_capture   <= {lane_capture[1:0], start_slot ? start_window_slot && next_update : slot_update};
    lane_column    <= {lane_column[1:0], column_next};
    lane_amplitude <= {lane_amplitude[1:0], start_slot ? next_line_amplitude : line_amplitude};
  end

  // The first half of the lanes read SRAM 0 and the rest SRAM 1, so both macros are used at
  // every size. Lane 0, whose taps 4 to 11 give c, is always in SRAM 0.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_tap
    if (lane < FIRST_HALF) begin : g_first
      assign lane_taps[lane] = read_word0[16 * lane +: 16];
    end else begin : g_second
      assign lane_taps[lane] = read_word1[16 * (lane - FIRST_HALF) +: 16];
    end
  end

  // Datapath units
  prediction_line #(
    .LANES (LANES)
  ) u_line (
    .clk           (gated_clk),
    .free_clk      (clk),
    .engine_enable (clock_running),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .clear         (line_clear),
    .flush         (line_clear || abort_now),
    .shift         (in_slot && slot_shift && cycle == 4'd4),
    .tap_valid     (lane_valid[2]),
    .tap_column    (lane_column[2]),
    .tap_amplitude (lane_amplitude[2]),
    .taps          (lane_taps),
    .window        (line_window),
    .settled       (line_settled)
  );

  matched_filter u_filter (
    .clk                 (gated_clk),
    .free_clk            (clk),
    .engine_enable       (clock_running),
    .scan_en             (scan_en),
    .cycle               (in_slot ? cycle : 4'hf),
    .window              (line_window),
    .samples             (samples),
    .window_quad         (2'(slot + 10'sd1)),
    .weight              (weight_active),
    .correction_constant (correction_active),
    .previous_amplitude  (line_amplitude),
    .amplitude           (window_amplitude)
  );

  logic [3:0][11:0] settled_samples;

  for (genvar index = 0; index < 4; index++) begin : g_settled
    assign settled_samples[index] = samples[{slot[1:0], 2'(index)}];
  end

  lms_update #(
    .LANES (LANES)
  ) u_update (
    .clk              (gated_clk),
    .free_clk         (clk),
    .engine_enable    (clock_running),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .in_slot          (in_slot),
    .cycle            (cycle),
    .begin_update     (in_slot && slot_update && cycle == 4'd0),
    .update_amplitude (line_amplitude),
    .capture_valid    (lane_valid[2] && lane_capture[2]),
    .capture_column   (lane_column[2]),
    .capture_taps     (lane_taps),
    .collect          (in_slot && slot_shift && train_active && cycle == 4'd8),
    .settled          (line_settled),
    .settled_samples  (settled_samples),
    .step             (step_active),
    .weight           (weight_active),
    .discard          (abort_now || train_done),
    .write_back_done  (in_slot && slot_write_back && slot_end),
    .write_column     (column_next),
    .write_word0      (update_word0),
    .write_word1      (update_word1),
    .pending          (update_pending),
    .ready            (update_ready),
    .new_correction   (update_correction)
  );

  c_table u_c_table (
    .clk              (gated_clk),
    .free_clk         (clk),
    .engine_enable    (clock_running),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .weight_live      (mf_weight_live),
    .weight_train     (weight_active),
    .stale_all        (weight_seen),
    .stale_tap        (access_stale),
    .stale_tap_set    (access_stale_set),
    .stale_update     (start_slot && next_write_back),
    .stale_update_set (set_active),
    .train_begin      (begin_train),
    .train_need       (c_own),
    .train_cancel     (abort_now),
    .request          (c_request),
    .request_train    (c_request_train),
    .request_address  (c_address),
    .grant            (c_grant),
    .read_tap         (read_word0[15:0]),
    .lookup_set       (start_set),
    .lookup_value     (c_lookup),
    .lookup_fresh     (c_fresh),
    .train_pending    (c_pending),
    .train_done       (c_done),
    .train_value      (c_train),
    .stale_any        (c_table_stale),
    .busy             (c_busy)
  );

  tap_access #(
    .LANES (LANES)
  ) u_access (
    .clk               (gated_clk),
    .free_clk          (clk),
    .engine_enable     (clock_running),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .tap_req           (tap_req),
    .tap_write         (tap_write),
    .tap_addr          (tap_addr),
    .tap_wdata         (tap_wdata),
    .tap_ack           (tap_ack),
    .tap_rdata         (tap_rdata),
    .request           (access_request),
    .request_write     (access_write),
    .request_memory    (access_memory),
    .request_address   (access_address),
    .request_data      (access_data),
    .grant             (access_grant),
    .read_word0        (read_word0),
    .read_word1        (read_word1),
    .write_back_active (in_slot && slot_write_back),
    .running           (train_active || begin_train),
    .running_set       (train_active ? set_active : start_set),
    .refused           (tap_refused),
    .stale             (access_stale),
    .stale_set         (access_stale_set)
  );

  assign c_stale = c_table_stale || weight_seen || mf_write;

  // We keep the gated clock running while anything is under way and for seven cycles after,
  // so pipelines and one-cycle outputs settle before it stops.
  logic       busy;
  logic [2:0] drain;

  assign busy = train_active || in_slot || start_seen || abort_seen || weight_seen || c_busy
                || update_pending || access_request || tap_req || tap_ack || fifo_count != 3'd0
                || lms_skip || tap_refused || lane_valid != 3'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      drain <= 3'd7;
    else if (busy)
      drain <= 3'd7;
    else if (drain != 3'd0)
      drain <= drain - 3'd1;
  end

  assign activity = busy || drain != 3'd0;

endmodule
