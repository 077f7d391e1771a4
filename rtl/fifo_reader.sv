// Read side of one ADC history buffer. We bring the Gray write count into core_clk,
// read train samples S to S+1027 in order as soon as each one is stored, and hand
// them to the plane's two engines together. A word whose lap field disagrees with
// the index we asked for, or one already overwritten, ends the train with an
// overrun, and a write count that stands still for 64 cycles shows as stalled.
module fifo_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [14:0] write_gray,
  output logic [14:0] write_count,
  output logic        stalled,

  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,

  input  logic        train_start,
  input  logic        train_contiguous,
  input  logic [14:0] start_index,
  input  logic        train_abort,
  output logic        train_done,
  output logic        overrun,

  output logic        sample_valid,
  output logic [11:0] sample_data0,
  output logic [11:0] sample_data1,
  input  logic        sample_ready0,
  input  logic        sample_ready1
);

  localparam int TRAIN_SAMPLES = 1028;
  localparam int BUFFER_DEPTH = 4;

  logic [14:0] gray_sync;
  (* keep *) logic [14:0] prefix1;
  (* keep *) logic [14:0] prefix2;
  (* keep *) logic [14:0] prefix4;
  logic [14:0] count_decoded;
  logic [6:0]  idle_cycles;

  logic        active;
  logic [14:0] read_index;
  logic [10:0] issue_offset;
  logic [2:0]  outstanding;
  logic [14:0] distance;
  logic        distance_valid;
  logic        issued;
  logic        ready_plain;
  logic        ready_after_issue;
  logic        word_ready;
  logic        word_lost;
  logic        issue;
  logic        first_read;
  logic        skip_window;

  logic [6:0]  lap_issue;
  logic        access_valid;
  logic [6:0]  lap_access;
  logic        capture_valid;
  logic [6:0]  lap_capture;
  logic [31:0] read_word;
  logic        lap_error;
  logic        push;
  logic        deliver;
  logic        flush;

  logic [23:0] buffer [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_load;
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [2:0]  buffer_count;

  // Write count
  sync_cell #(
    .WIDTH (15)
  ) u_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_gray),
    .sync_out (gray_sync)
  );

  // Gray decode in four XOR levels. The levels are kept because synthesis
  // otherwise folds them into a 14-gate chain that misses the cycle.
  assign prefix1 = gray_sync ^ (gray_sync >> 1);
  assign prefix2 = prefix1 ^ (prefix1 >> 2);
  assign prefix4 = prefix2 ^ (prefix2 >> 4);
  assign count_decoded = prefix4 ^ (prefix4 >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      idle_cycles <= '0;
    end else begin
      write_count <= count_decoded;
      // The count steps by at most one per core cycle, so bit 0 shows every move.
      if (count_decoded[0] != write_count[0]) begin
        idle_cycles <= '0;
      end else if (!idle_cycles[6]) begin
        idle_cycles <= idle_cycles + 7'd1;
      end
    end
  end

  assign stalled = idle_cycles[6];

  // Issue
  // A word is readable when it lies 1 to 256 samples behind the write count, and
  // one that lies further behind has already been overwritten. We register the
  // distance and correct it by the read issued since, so the issue loop holds
  // only compares against constants.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance       <= '0;
      issued         <= 1'b0;
      distance_valid <= 1'b0;
    end else begin
      distance       <= write_count - read_index;
      issued         <= issue;
      distance_valid <= !(train_start || skip_window);
    end
  end

  assign ready_plain = (distance != 15'd0) && (distance <= 15'd256);
  assign ready_after_issue = (distance >= 15'd2) && (distance <= 15'd257);
  assign word_ready = distance_valid && (issued ? ready_after_issue : ready_plain);
  assign word_lost = distance_valid && !distance[14]
                     && (issued ? (distance > 15'd257) : (distance > 15'd256));

  assign issue = active && (issue_offset != 11'(TRAIN_SAMPLES)) && word_ready
                 && (outstanding != 3'(BUFFER_DEPTH));

  // First read
  // Sample S lies at or before the marked sample, which is stored by the time a
  // train starts, so a fresh train reads it at once and skips the distance
  // check. This keeps the oldest sample of a 250-sample offset ahead of the
  // writer. A contiguous train starts at S+4, which may not be written yet.
  assign first_read = train_start && !train_contiguous;

  // A contiguous train skips the old train's last window. The read index moves on
  // by three in the cycle after the start, which keeps the start flag away from
  // the index adder, and the distance waits one more cycle for the new index.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skip_window <= 1'b0;
    else
      skip_window <= train_start && train_contiguous;
  end

  // Lap check
  assign lap_error = capture_valid && (read_word[31:25] != lap_capture);
  assign push = capture_valid && !lap_error;

  // Delivery, only when both engines take the word
  assign sample_valid = (buffer_count != 3'd0) && sample_ready0 && sample_ready1;
  assign deliver = sample_valid;
  assign sample_data0 = buffer[buffer_read][11:0];
  assign sample_data1 = buffer[buffer_read][23:12];

  assign flush = train_abort || lap_error
                 || (active && (issue_offset != 11'(TRAIN_SAMPLES)) && word_lost);

  // Train state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      read_index     <= '0;
      issue_offset   <= '0;
      outstanding    <= '0;
      train_done     <= 1'b0;
      overrun        <= 1'b0;
    end else begin
      train_done <= 1'b0;
      overrun    <= 1'b0;
      if (train_start) begin
        active       <= 1'b1;
        read_index   <= start_index + 15'd1;
        issue_offset <= 11'd1;
        outstanding  <= 3'd1;
      end else if (flush) begin
        active      <= 1'b0;
        outstanding <= '0;
        overrun     <= active && !train_abort;
      end else if (skip_window) begin
        read_index   <= read_index + 15'd3;
        issue_offset <= 11'd4;
        outstanding  <= '0;
      end else begin
        if (issue) begin
          read_index   <= read_index + 15'd1;
          issue_offset <= issue_offset + 11'd1;
        end
        // Done once every read is issued and every word is delivered. Counting
        // down outstanding keeps the engines' late ready off the long counters.
        if (active && issue_offset == 11'(TRAIN_SAMPLES) && outstanding == 3'd0) begin
          active     <= 1'b0;
          train_done <= 1'b1;
        end
        outstanding <= outstanding + 3'(issue) - 3'(deliver);
      end
    end
  end

  // Read pipeline
  // read_word takes the SRAM output on every edge with no logic in front, because
  // the macro's clock-to-output leaves little of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable   <= 1'b0;
      read_addr     <= '0;
      lap_issue     <= '0;
      access_valid  <= 1'b0;
      lap_access    <= '0;
      capture_valid <= 1'b0;
      lap_capture   <= '0;
      read_word     <= '0;
    end else begin
      read_enable   <= train_start ? first_read : issue && !flush;
      read_addr     <= train_start ? start_index[7:0] : read_index[7:0];
      lap_issue     <= train_start ? start_index[14:8] : read_index[14:8];
      access_valid  <= read_enable && !flush && !train_start;
      lap_access    <= lap_issue;
      capture_valid <= access_valid && !flush && !train_start;
      lap_capture   <= lap_access;
      read_word     <= read_data;
    end
  end

  // Sample buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else if (flush || train_start) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (deliver) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(push) - 3'(deliver);
    end
  end

  // Buffer row enables, a cycle ahead
  // The lap compare on the SRAM word comes too late for a gate enable, so each row's
  // gate opens on the capture into it, known a cycle ahead, and the row holds on a lap
  // error. A lap error flushes, so capture_valid stands for push in the row number.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_load <= '0;
    end else begin
      for (int row = 0; row < BUFFER_DEPTH; row++) begin
        buffer_load[row] <= access_valid && !flush && !train_start
                            && buffer_write + 2'(capture_valid) == 2'(row);
      end
    end
  end

  // Buffer rows, one gate per sample
  for (genvar row = 0; row < BUFFER_DEPTH; row++) begin : g_row
    for (genvar cluster = 0; cluster < 2; cluster++) begin : g_cluster
      logic buffer_clk;

      clock_gate u_gate_buffer (
        .clk         (clk),
        .enable      (buffer_load[row]),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      always_ff @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
          buffer[row][12*cluster +: 12] <= '0;
        end else if (!lap_error) begin
          buffer[row][12*cluster +: 12] <= read_word[12*cluster +: 12];
        end
      end
    end
  end

endmodule
