// Capture side of one ADC. We assemble each 24-bit sample pair from the two DDR
// halves, number it with a 15-bit write index and write it, with its trigger mark
// and lap count, into the history SRAM from falling-edge registers. The index of
// written samples goes to core_clk in Gray code, and each trigger event hands its
// marked index and 2-bit count over through a toggle.
module adc_capture (
  input  logic        clk,
  input  logic        clk_n,
  input  logic        rst_n,
  input  logic [11:0] pad_data,
  input  logic        trig,

  output logic        fifo_write_enable,
  output logic [7:0]  fifo_write_addr,
  output logic [31:0] fifo_write_data,

  output logic [14:0] write_gray,
  output logic        event_toggle,
  output logic [14:0] event_index,
  output logic [1:0]  event_count
);

  logic [11:0] low_half;
  logic [23:0] sample_word;
  logic        sample_valid;
  logic [14:0] sample_index;
  logic [14:0] sample_index_next;
  logic        sample_mark;
  logic        trig_sync;
  logic        trig_last;
  logic        trig_event;
  logic [14:0] write_count;
  logic [14:0] write_count_next;

  // Low bits, falling edge
  always_ff @(posedge clk_n or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
    end else begin
      low_half <= pad_data;
    end
  end

  // Sample assembly and numbering
  assign sample_index_next = sample_valid ? sample_index + 15'd1 : 15'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_word  <= '0;
      sample_valid <= 1'b0;
      sample_index <= '0;
      sample_mark  <= 1'b0;
    end else begin
      sample_word  <= {pad_data[11:6], low_half[11:6], pad_data[5:0], low_half[5:0]};
      sample_valid <= 1'b1;
      sample_index <= sample_index_next;
      sample_mark  <= trig_event;
    end
  end

  // Trigger edge
  // The synchronizer and trig_last have no reset and follow trig through a reset, so a
  // trig that is already high when the side leaves reset is no edge. Events wait two
  // more edges after the release, which drops a rise that the synchronizer still held
  // from before it and leaves unknown stages of a clock stopped in reset unseen.
  logic [1:0] trig_armed;

  sync_cell #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_trig_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (trig),
    .sync_out (trig_sync)
  );

  always_ff @(posedge clk) begin
    trig_last <= trig_sync;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_armed <= '0;
      trig_event <= 1'b0;
    end else begin
      trig_armed <= {trig_armed[0], 1'b1};
      trig_event <= trig_sync & ~trig_last & trig_armed[1];
    end
  end

  // Event hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_toggle <= 1'b0;
      event_index  <= '0;
      event_count  <= '0;
    end else if (trig_event) begin
      event_toggle <= ~event_toggle;
      event_index  <= sample_index_next;
      event_count  <= event_count + 2'd1;
    end
  end

  // Write port, falling edge
  always_ff @(posedge clk_n or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_enable <= 1'b0;
      fifo_write_addr   <= '0;
      fifo_write_data   <= '0;
    end else begin
      fifo_write_enable <= sample_valid;
      fifo_write_addr   <= sample_index[7:0];
      fifo_write_data   <= {sample_index[14:8], sample_mark, sample_word};
    end
  end

  // Written count in Gray code
  // The count steps on the SRAM's own write edge, so the core never sees a word
  // counted before it is stored.
  assign write_count_next = write_count + 15'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (fifo_write_enable) begin
      write_count <= write_count_next;
      write_gray  <= write_count_next ^ (write_count_next >> 1);
    end
  end

endmodule
