// Position unit.
// Each engine's amplitudes wait in a four-entry queue, and a bunch is taken once all four
// queues hold one, so the planes pair up by bunch order. Four front stages form the sums,
// differences and magnitudes, and four division lanes then take the bunches in turn, each
// with a non-restoring divider per plane that gives one quotient bit every two cycles.
// The lanes hand their {I, Y, X} words to the result buffer in bunch order. On an abort we
// clear the queues, let the bunches already taken finish, and then send marker words
// until every started train has its 256 words.
module position_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  amp_valid,
  input  logic [63:0] amp,
  output logic [3:0]  amp_ready,
  input  logic        train_start,
  input  logic        train_abort,
  input  logic [16:0] position_threshold,
  output logic        res_valid,
  output logic [47:0] res_data,
  input  logic        res_ready
);

  localparam int QUEUE_DEPTH = 4;
  localparam int LANE_COUNT = 4;
  localparam logic [4:0] FORMAT_LOW = 5'd30;
  localparam logic [4:0] FORMAT_HIGH = 5'd31;
  localparam logic [15:0] NO_POSITION = 16'h8000;
  localparam logic [47:0] MARKER_WORD = {3{NO_POSITION}};

  logic queue_pop;
  logic front_busy;
  logic dispatch;
  logic marker_mode;

  // Train events
  // Start and abort are taken one cycle late, which keeps the paths from the train control
  // short. An amplitude that arrives in the abort cycle is then queued and cleared with
  // the rest.
  logic start_seen;
  logic abort_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      abort_seen <= 1'b0;
    end else begin
      start_seen <= train_start;
      abort_seen <= train_abort;
    end
  end

  // Amplitude queues
  logic [15:0] queue [4][QUEUE_DEPTH];
  logic [1:0]  queue_write [4];
  logic [1:0]  queue_read [4];
  logic [2:0]  queue_fill [4];
  logic [3:0]  queue_push;
  logic [3:0]  queue_holds;

  for (genvar engine = 0; engine < 4; engine++) begin : g_queue
    assign amp_ready[engine] = queue_fill[engine] != 3'(QUEUE_DEPTH);
    assign queue_push[engine] = amp_valid[engine] && amp_ready[engine];
    assign queue_holds[engine] = queue_fill[engine] != 3'd0;

    for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : g_row
      logic queue_clk;

      clock_gate u_gate_queue (
        .clk         (clk),
        .enable      (queue_push[engine] && queue_write[engine] == 2'(row)),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
      );

      always_ff @(posedge queue_clk) begin
        queue[engine][row] <= amp[16*engine +: 16];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_write[engine] <= '0;
        queue_read[engine] <= '0;
        queue_fill[engine] <= '0;
      end else if (abort_seen) begin
        queue_write[engine] <= '0;
        queue_read[engine] <= '0;
        queue_fill[engine] <= '0;
      end else begin
        if (queue_push[engine]) begin
          queue_write[engine] <= queue_write[engine] + 2'd1;
        end
        if (queue_pop) begin
          queue_read[engine] <= queue_read[engine] + 2'd1;
        end
        queue_fill[engine] <= queue_fill[engine] + 3'(queue_push[engine]) - 3'(queue_pop);
      end
    end
  end

  // One bunch at a time passes the four front stages, so every stage loads on the valid
  // bit of the one before and no ready signal runs back through them. The front then
  // takes a bunch every five cycles, and the four lanes together one about every nine.
  assign queue_pop = (&queue_holds) && !front_busy && !marker_mode && !abort_seen;

  // Threshold of each train
  // The shadow threshold changes at every train start, while the last bunches of the
  // previous train can still be on their way through. We keep each train's value from
  // the cycle after its start and switch over in the cycle after the previous train's
  // last bunch is taken, which is well before the front takes the next one. The head
  // keeps the threshold with its bunch.
  logic [7:0]  taken_count;
  logic        taken_count_full;
  logic        last_taken;
  logic [1:0]  trains_open;
  logic [1:0]  trains_open_after;
  logic [16:0] threshold_current;
  logic [16:0] threshold_queued;
  logic        threshold_waiting;

  assign trains_open_after = trains_open - 2'(last_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_count_full <= 1'b0;
      last_taken <= 1'b0;
      trains_open <= '0;
      threshold_waiting <= 1'b0;
    end else if (abort_seen) begin
      taken_count_full <= 1'b0;
      last_taken <= 1'b0;
      trains_open <= '0;
      threshold_waiting <= 1'b0;
    end else begin
      if (queue_pop) begin
        taken_count_full <= taken_count == 8'd254;
      end
      last_taken <= queue_pop && taken_count_full;
      trains_open <= trains_open_after + 2'(start_seen);
      if (start_seen) begin
        if (trains_open_after != 2'd0) begin
          threshold_waiting <= 1'b1;
        end
      end else if (last_taken && threshold_waiting) begin
        threshold_waiting <= 1'b0;
      end
    end
  end

  // Taken count
  logic taken_clk;

  clock_gate u_gate_taken_count (
    .clk         (clk),
    .enable      (abort_seen || queue_pop),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge taken_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_count <= '0;
    end else begin
      taken_count <= abort_seen ? 8'd0 : taken_count + 8'd1;
    end
  end

  // Current and queued threshold
  logic start_alone;
  logic threshold_current_clk;
  logic threshold_queued_clk;

  assign start_alone = start_seen && trains_open_after == 2'd0;

  clock_gate u_gate_threshold (
    .clk         (clk),
    .enable      (!abort_seen && (start_alone || (last_taken && threshold_waiting))),
    .test_enable (scan_en),
    .gated_clk   (threshold_current_clk)
  );

  always_ff @(posedge threshold_current_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_current <= '0;
    end else begin
      threshold_current <= start_alone ? position_threshold : threshold_queued;
    end
  end

  clock_gate u_gate_queued_threshold (
    .clk         (clk),
    .enable      (!abort_seen && start_seen && trains_open_after != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (threshold_queued_clk)
  );

  always_ff @(posedge threshold_queued_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_queued <= '0;
    end else begin
      threshold_queued <= position_threshold;
    end
  end

  // Front stage valids
  logic head_valid;
  logic low_valid;
  logic split_valid;
  logic prepare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_busy <= 1'b0;
      head_valid <= 1'b0;
      low_valid <= 1'b0;
      split_valid <= 1'b0;
      prepare_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        front_busy <= 1'b1;
      end else if (dispatch) begin
        front_busy <= 1'b0;
      end
      head_valid <= queue_pop;
      low_valid <= head_valid;
      split_valid <= low_valid;
      if (split_valid) begin
        prepare_valid <= 1'b1;
      end else if (dispatch) begin
        prepare_valid <= 1'b0;
      end
    end
  end

  // Head of the queues
  logic signed [15:0] electrode [4];
  logic [16:0]        head_threshold;
  logic [4:0]         head_clk;

  for (genvar cluster = 0; cluster < 5; cluster++) begin : g_head
    clock_gate u_gate_head (
      .clk         (clk),
      .enable      (queue_pop),
      .test_enable (scan_en),
      .gated_clk   (head_clk[cluster])
    );
  end

  for (genvar engine = 0; engine < 4; engine++) begin : g_electrode
    always_ff @(posedge head_clk[engine]) begin
      electrode[engine] <= queue[engine][queue_read[engine]];
    end
  end

  always_ff @(posedge head_clk[4]) begin
    head_threshold <= threshold_current;
  end

  // Sums and differences
  // Each 17-bit sum is built over two stages, the low byte with its carry first, to keep
  // every carry chain within nine bits. The head holds its bunch until the bunch goes to
  // a lane, so the later stages read the high bytes and the threshold from there.
  logic [8:0]  low_sum_x;
  logic [8:0]  low_sum_y;
  logic [8:0]  low_diff_x;
  logic [8:0]  low_diff_y;
  logic [1:0]  low_clk;

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_low_sums
    clock_gate u_gate_low_sums (
      .clk         (clk),
      .enable      (head_valid),
      .test_enable (scan_en),
      .gated_clk   (low_clk[cluster])
    );
  end

  always_ff @(posedge low_clk[0]) begin
    low_sum_x <= {1'b0, electrode[0][7:0]} + {1'b0, electrode[1][7:0]};
    low_sum_y <= {1'b0, electrode[2][7:0]} + {1'b0, electrode[3][7:0]};
  end

  always_ff @(posedge low_clk[1]) begin
    low_diff_x <= {1'b0, electrode[0][7:0]} + {1'b0, ~electrode[1][7:0]} + 9'd1;
    low_diff_y <= {1'b0, electrode[2][7:0]} + {1'b0, ~electrode[3][7:0]} + 9'd1;
  end

  function automatic logic [8:0] high_sum(
    input logic [7:0] first,
    input logic [7:0] second,
    input logic       carry
  );
    return {first[7], first} + {second[7], second} + 9'(carry);
  endfunction

  logic signed [16:0] split_sum_x;
  logic signed [16:0] split_sum_y;
  logic signed [16:0] split_diff_x;
  logic signed [16:0] split_diff_y;
  logic [3:0]         split_clk;

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_split_sums
    clock_gate u_gate_split_sums (
      .clk         (clk),
      .enable      (low_valid),
      .test_enable (scan_en),
      .gated_clk   (split_clk[cluster])
    );
  end

  always_ff @(posedge split_clk[0]) begin
    split_sum_x <= {high_sum(electrode[0][15:8], electrode[1][15:8], low_sum_x[8]), low_sum_x[7:0]};
  end

  always_ff @(posedge split_clk[1]) begin
    split_sum_y <= {high_sum(electrode[2][15:8], electrode[3][15:8], low_sum_y[8]), low_sum_y[7:0]};
  end

  always_ff @(posedge split_clk[2]) begin
    split_diff_x <= {high_sum(electrode[0][15:8], ~electrode[1][15:8], low_diff_x[8]), low_diff_x[7:0]};
  end

  always_ff @(posedge split_clk[3]) begin
    split_diff_y <= {high_sum(electrode[2][15:8], ~electrode[3][15:8], low_diff_y[8]), low_diff_y[7:0]};
  end

  // Magnitudes, empty planes and the low half of the total
  logic signed [16:0] prepare_sum_x;
  logic signed [16:0] prepare_sum_y;
  logic [15:0]        magnitude_x;
  logic [15:0]        magnitude_y;
  logic               negative_x;
  logic               negative_y;
  logic               empty_x;
  logic               empty_y;
  logic [9:0]         low_total;
  logic [9:0]         low_total_next;
  logic [3:0]         prepare_clk;

  // Nothing reads the two low bits of low_total, so 78 flops are left after synthesis.
  // Four gates of 20 take them, with low_total split over two of the gates.
  assign low_total_next = {1'b0, split_sum_x[8:0]} + {1'b0, split_sum_y[8:0]};

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_prepare
    clock_gate u_gate_prepare (
      .clk         (clk),
      .enable      (split_valid),
      .test_enable (scan_en),
      .gated_clk   (prepare_clk[cluster])
    );
  end

  always_ff @(posedge prepare_clk[0]) begin
    prepare_sum_x <= split_sum_x;
    negative_x <= split_diff_x[16];
    empty_x <= $signed({split_sum_x[16], split_sum_x}) <= $signed({1'b0, head_threshold});
  end

  always_ff @(posedge prepare_clk[1]) begin
    prepare_sum_y <= split_sum_y;
    negative_y <= split_diff_y[16];
    empty_y <= $signed({split_sum_y[16], split_sum_y}) <= $signed({1'b0, head_threshold});
  end

  always_ff @(posedge prepare_clk[2]) begin
    magnitude_x <= split_diff_x[16] ? 16'(-split_diff_x) : split_diff_x[15:0];
    low_total[5:0] <= low_total_next[5:0];
  end

  always_ff @(posedge prepare_clk[3]) begin
    magnitude_y <= split_diff_y[16] ? 16'(-split_diff_y) : split_diff_y[15:0];
    low_total[9:6] <= low_total_next[9:6];
  end

  // The total E0 + E1 + E2 + E3 needs 18 bits, and the intensity is its bits 17:2.
  logic [8:0]  high_total;
  logic [15:0] quarter;

  assign high_total = high_sum(prepare_sum_x[16:9], prepare_sum_y[16:9], low_total[9]);
  assign quarter = {high_total, low_total[8:2]};

  // Division lanes
  // A lane divides |D| * 2^15 by S for both planes, then turns each quotient into its
  // output word in two last steps. The remainder stays in [-S, S), so it is kept in 17 bits
  // and the doubling may drop its top bit. Every quotient bit takes two cycles, the low
  // byte of the new remainder first and then the upper nine bits with its carry, so no
  // carry chain is longer than nine bits. With |D| >= S the quotient would not fit, and
  // the word is clamped instead.
  logic [LANE_COUNT-1:0] lane_load;
  logic [LANE_COUNT-1:0] lane_busy;
  logic [LANE_COUNT-1:0] lane_done;
  logic [1:0]            dispatch_lane;
  logic [1:0]            retire_lane;
  logic                  lane_free;
  logic                  result_free;
  logic                  result_load;
  logic [47:0]           lane_word [LANE_COUNT];

  function automatic logic [16:0] divide_operand(
    input logic [16:0] remainder,
    input logic [15:0] divisor
  );
    return remainder[16] ? {1'b0, divisor} : ~{1'b0, divisor};
  endfunction

  function automatic logic [8:0] divide_low(
    input logic [16:0] remainder,
    input logic [15:0] divisor
  );
    logic [16:0] operand;
    operand = divide_operand(remainder, divisor);
    return {1'b0, remainder[6:0], 1'b0} + {1'b0, operand[7:0]} + 9'(!remainder[16]);
  endfunction

  function automatic logic [8:0] divide_high(
    input logic [16:0] remainder,
    input logic [15:0] divisor,
    input logic        carry
  );
    logic [16:0] operand;
    operand = divide_operand(remainder, divisor);
    return remainder[15:7] + operand[16:8] + 9'(carry);
  endfunction

  // Output word of one plane, 0x8000 when empty, +-32767 when clamped, else the signed
  // quotient. The negation is split over two cycles like the divider steps.
  function automatic logic [8:0] plane_low(
    input logic       empty,
    input logic       clamp,
    input logic       negative,
    input logic [7:0] quotient
  );
    if (empty) begin
      return 9'h000;
    end else if (clamp) begin
      return negative ? 9'h001 : 9'h0ff;
    end
    return {1'b0, quotient ^ {8{negative}}} + 9'(negative);
  endfunction

  function automatic logic [7:0] plane_high(
    input logic       empty,
    input logic       clamp,
    input logic       negative,
    input logic [6:0] quotient,
    input logic       carry
  );
    if (empty) begin
      return 8'h80;
    end else if (clamp) begin
      return negative ? 8'h80 : 8'h7f;
    end
    return ({1'b0, quotient} ^ {8{negative}}) + 8'(carry);
  endfunction

  // A lane loads in the cycle after it was picked, from the prepare stage, which holds
  // its bunch until the front has taken the next one. This keeps the pick off the wide
  // load enables.
  assign lane_free = !lane_load[dispatch_lane] && !lane_busy[dispatch_lane] && !lane_done[dispatch_lane];
  assign dispatch = prepare_valid && lane_free;
  assign result_free = !res_valid || res_ready;
  assign result_load = lane_done[retire_lane] && result_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_lane <= '0;
      retire_lane <= '0;
    end else begin
      if (dispatch) begin
        dispatch_lane <= dispatch_lane + 2'd1;
      end
      if (result_load) begin
        retire_lane <= retire_lane + 2'd1;
      end
    end
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    logic        load;
    logic        format_low;
    logic        format_high;
    logic        high_half;
    logic [4:0]  step;
    logic [15:0] divisor_x;
    logic [15:0] divisor_y;
    logic [16:0] remainder_x;
    logic [16:0] remainder_y;
    logic [8:0]  low_x;
    logic [8:0]  low_y;
    logic [8:0]  low_next_x;
    logic [8:0]  low_next_y;
    logic [8:0]  high_x;
    logic [8:0]  high_y;
    logic [15:0] quotient_x;
    logic [15:0] quotient_y;
    logic [8:0]  word_low_x;
    logic [8:0]  word_low_y;
    logic        lane_empty_x;
    logic        lane_empty_y;
    logic        clamp_x;
    logic        clamp_y;
    logic        sign_x;
    logic        sign_y;
    logic [15:0] intensity;

    assign load = lane_load[lane];
    assign format_low = step == FORMAT_LOW;
    assign format_high = step == FORMAT_HIGH;
    assign word_low_x = plane_low(lane_empty_x, clamp_x, sign_x, quotient_x[7:0]);
    assign word_low_y = plane_low(lane_empty_y, clamp_y, sign_y, quotient_y[7:0]);
    assign high_half = step[0];
    assign high_x = divide_high(remainder_x, divisor_x, low_x[8]);
    assign high_y = divide_high(remainder_y, divisor_y, low_y[8]);
    assign low_next_x = divide_low(remainder_x, divisor_x);
    assign low_next_y = divide_low(remainder_y, divisor_y);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_load[lane] <= 1'b0;
      end else begin
        lane_load[lane] <= dispatch && dispatch_lane == 2'(lane);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_busy[lane] <= 1'b0;
        lane_done[lane] <= 1'b0;
        step <= '0;
      end else if (load) begin
        lane_busy[lane] <= 1'b1;
        step <= '0;
      end else if (lane_busy[lane]) begin
        step <= step + 5'd1;
        if (format_high) begin
          lane_busy[lane] <= 1'b0;
          lane_done[lane] <= 1'b1;
        end
      end else if (result_load && retire_lane == 2'(lane)) begin
        lane_done[lane] <= 1'b0;
      end
    end

    // Operands
    logic [2:0] operand_clk;

    for (genvar cluster = 0; cluster < 3; cluster++) begin : g_operands
      clock_gate u_gate_operands (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (operand_clk[cluster])
      );
    end

    always_ff @(posedge operand_clk[0]) begin
      divisor_x <= prepare_sum_x[15:0];
      lane_empty_x <= empty_x;
      clamp_x <= {1'b0, magnitude_x} >= prepare_sum_x;
      sign_x <= negative_x;
    end

    always_ff @(posedge operand_clk[1]) begin
      divisor_y <= prepare_sum_y[15:0];
      lane_empty_y <= empty_y;
      clamp_y <= {1'b0, magnitude_y} >= prepare_sum_y;
      sign_y <= negative_y;
    end

    always_ff @(posedge operand_clk[2]) begin
      intensity <= (quarter == 16'h8000) ? 16'h8001 : quarter;
    end

    // Remainders
    logic [1:0] remainder_clk;

    for (genvar cluster = 0; cluster < 2; cluster++) begin : g_remainders
      clock_gate u_gate_remainders (
        .clk         (clk),
        .enable      (load || (lane_busy[lane] && !format_high && !format_low && high_half)),
        .test_enable (scan_en),
        .gated_clk   (remainder_clk[cluster])
      );
    end

    always_ff @(posedge remainder_clk[0]) begin
      remainder_x <= load ? {1'b0, magnitude_x} : {high_x, low_x[7:0]};
    end

    always_ff @(posedge remainder_clk[1]) begin
      remainder_y <= load ? {1'b0, magnitude_y} : {high_y, low_y[7:0]};
    end

    // Quotient high bytes
    logic quotient_high_clk;

    clock_gate u_gate_quotient_high (
      .clk         (clk),
      .enable      (load || (lane_busy[lane] && (format_high || (!format_low && high_half)))),
      .test_enable (scan_en),
      .gated_clk   (quotient_high_clk)
    );

    always_ff @(posedge quotient_high_clk) begin
      if (load) begin
        quotient_x[15:8] <= '0;
        quotient_y[15:8] <= '0;
      end else if (format_high) begin
        quotient_x[15:8] <= plane_high(lane_empty_x, clamp_x, sign_x, quotient_x[14:8], low_x[8]);
        quotient_y[15:8] <= plane_high(lane_empty_y, clamp_y, sign_y, quotient_y[14:8], low_y[8]);
      end else begin
        quotient_x[15:8] <= quotient_x[14:7];
        quotient_y[15:8] <= quotient_y[14:7];
      end
    end

    // Quotient low bytes
    logic quotient_low_clk;

    clock_gate u_gate_quotient_low (
      .clk         (clk),
      .enable      (load || (lane_busy[lane] && !format_high && (format_low || high_half))),
      .test_enable (scan_en),
      .gated_clk   (quotient_low_clk)
    );

    always_ff @(posedge quotient_low_clk) begin
      if (load) begin
        quotient_x[7:0] <= '0;
        quotient_y[7:0] <= '0;
      end else if (format_low) begin
        quotient_x[7:0] <= word_low_x[7:0];
        quotient_y[7:0] <= word_low_y[7:0];
      end else begin
        quotient_x[7:0] <= {quotient_x[6:0], !high_x[8]};
        quotient_y[7:0] <= {quotient_y[6:0], !high_y[8]};
      end
    end

    // Partial sums
    logic partial_clk;

    clock_gate u_gate_partial_sums (
      .clk         (clk),
      .enable      (!load && lane_busy[lane] && !format_high && !format_low && !high_half),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      low_x[7:0] <= low_next_x[7:0];
      low_y[7:0] <= low_next_y[7:0];
    end

    // The carry of the low byte's negation waits in the top bit of the low half.
    always_ff @(posedge clk) begin
      if (!load && lane_busy[lane] && !format_high) begin
        if (format_low) begin
          low_x[8] <= word_low_x[8];
          low_y[8] <= word_low_y[8];
        end else if (!high_half) begin
          low_x[8] <= low_next_x[8];
          low_y[8] <= low_next_y[8];
        end
      end
    end

    assign lane_word[lane] = {intensity, quotient_y, quotient_x};
  end

  // Train accounting and abort markers
  // Every train that has started is owed 256 words. An abort marks all trains owed at
  // that moment, which can include the tail of a previous train that the engines dropped.
  logic       marker_load;
  logic       word_load;
  logic       last_word;
  logic       pipeline_empty;
  logic [7:0] word_count;
  logic       word_count_full;
  logic [1:0] trains_owed;
  logic [1:0] trains_owed_next;
  logic [1:0] trains_marked;

  assign pipeline_empty = !front_busy && lane_load == '0 && lane_busy == '0 && lane_done == '0;
  assign marker_mode = trains_marked != 2'd0;
  assign marker_load = marker_mode && pipeline_empty && result_free;
  assign word_load = result_load || marker_load;
  assign last_word = word_load && word_count_full;

  always_comb begin
    trains_owed_next = trains_owed;
    if (start_seen && trains_owed != 2'd3) begin
      trains_owed_next = trains_owed_next + 2'd1;
    end
    if (last_word && trains_owed_next != 2'd0) begin
      trains_owed_next = trains_owed_next - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_full <= 1'b0;
      trains_owed <= '0;
      trains_marked <= '0;
    end else begin
      trains_owed <= trains_owed_next;
      if (word_load) begin
        word_count_full <= word_count == 8'd254;
      end
      if (abort_seen) begin
        trains_marked <= trains_owed_next;
      end else if (last_word && marker_mode) begin
        trains_marked <= trains_marked - 2'd1;
      end
    end
  end

  // Word count
  logic word_clk;

  clock_gate u_gate_word_count (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 8'd1;
    end
  end

  // Result word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (result_load || marker_load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  logic [2:0] result_clk;

  for (genvar cluster = 0; cluster < 3; cluster++) begin : g_result
    clock_gate u_gate_result (
      .clk         (clk),
      .enable      (result_load || marker_load),
      .test_enable (scan_en),
      .gated_clk   (result_clk[cluster])
    );

    always_ff @(posedge result_clk[cluster] or negedge rst_n) begin
      if (!rst_n) begin
        res_data[16*cluster +: 16] <= '0;
      end else begin
        res_data[16*cluster +: 16] <= result_load ? lane_word[retire_lane][16*cluster +: 16]
                                                  : MARKER_WORD[16*cluster +: 16];
      end
    end
  end

endmodule
