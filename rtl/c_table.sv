// Loop correction constants of the five tap sets
// A stale set is recomputed from taps 4 to 11 in SRAM 0 and the live weights, one read per
// free SRAM cycle. The stale bit is cleared when the job starts, so a write to the set or to a
// weight while the job runs marks it stale again and the set is done once more. A train whose
// set is not current gets a job of its own, from its shadowed weights, which goes ahead of the
// table and interrupts a table job under way.
module c_table (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               engine_enable,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic [127:0]       weight_live,
  input  logic [127:0]       weight_train,
  input  logic               stale_all,
  input  logic               stale_tap,
  input  logic [2:0]         stale_tap_set,
  input  logic               stale_update,
  input  logic [2:0]         stale_update_set,
  input  logic               train_begin,
  input  logic               train_need,
  input  logic               train_cancel,
  output logic               request,
  output logic               request_train,
  output logic [5:0]         request_address,
  input  logic               grant,
  input  logic [15:0]        read_tap,
  input  logic [2:0]         lookup_set,
  output logic signed [34:0] lookup_value,
  output logic               lookup_fresh,
  output logic               train_pending,
  output logic               train_done,
  output logic signed [34:0] train_value,
  output logic               stale_any,
  output logic               busy
);

  logic [4:0] stale;
  logic       active;
  logic       job_train;
  logic [2:0] job_set;
  logic [3:0] issued;

  // Next set to compute
  logic [2:0] first_stale;

  always_comb begin
    first_stale = 3'd0;
    for (int set = 4; set >= 0; set--)
      if (stale[set])
        first_stale = 3'(set);
  end

  // Job changes
  // A train job starts at the train's begin and drops whatever job was under way. Reads of the
  // dropped job still in flight are discarded, and a dropped table set is marked stale again.
  logic start;
  logic restart;
  logic drop;
  logic finish;

  assign restart = train_begin && train_need;
  assign drop    = active && (restart || ((train_begin || train_cancel) && job_train));
  assign start   = !active && !restart && stale != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 5'b11111;
    end else begin
      for (int set = 0; set < 5; set++) begin
        if (stale_all || (stale_tap && stale_tap_set == 3'(set)) || (stale_update && stale_update_set == 3'(set))
            || (drop && !job_train && job_set == 3'(set)))
          stale[set] <= 1'b1;
        else if (start && first_stale == 3'(set))
          stale[set] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      job_train <= 1'b0;
      job_set   <= '0;
      issued    <= '0;
    end else if (restart) begin
      active    <= 1'b1;
      job_train <= 1'b1;
      job_set   <= lookup_set;
      issued    <= '0;
    end else if (drop) begin
      active <= 1'b0;
    end else if (start) begin
      active    <= 1'b1;
      job_train <= 1'b0;
      job_set   <= first_stale;
      issued    <= '0;
    end else begin
      if (grant)
        issued <= issued + 4'd1;
      if (finish)
        active <= 1'b0;
    end
  end

  assign request         = active && issued != 4'd8;
  assign request_train   = job_train;
  assign request_address = 6'(12 * job_set + 4) + 6'(issued);

  // Read data reaches the output register three cycles after the grant
  logic       flush;
  logic [2:0] returning;
  logic [2:0] term;

  assign flush = restart || drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= '0;
      term      <= '0;
    end else if (flush) begin
      returning <= '0;
      term      <= '0;
    end else begin
      returning <= {returning[1:0], grant};
      if (start)
        term <= '0;
      else if (returning[2])
        term <= term + 3'd1;
    end
  end

  // Operands are registered first because the live weights arrive from another unit
  logic signed [15:0] tap_stage;
  logic signed [15:0] weight_stage;
  logic signed [31:0] product;

  always_ff @(posedge clk) begin
    tap_stage    <= read_tap;
    weight_stage <= job_train ? weight_train[16 * term +: 16] : weight_live[16 * term +: 16];
  end

  pipelined_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .LOW_WIDTH (8),
    .P_WIDTH   (32)
  ) u_multiplier (
    .clk     (clk),
    .a       (tap_stage),
    .b       (weight_stage),
    .addend  (32'sd0),
    .product (product)
  );

  logic [2:0] summing;
  logic [2:0] last_term;
  logic [2:0] first_term;
  logic signed [34:0] sum;
  logic signed [34:0] result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      summing <= '0;
    else if (flush)
      summing <= '0;
    else
      summing <= {summing[1:0], returning[2]};
  end

  always_ff @(posedge clk) begin
    last_term  <= {last_term[1:0], term == 3'd7};
    first_term <= {first_term[1:0], term == 3'd0};
  end

  assign result = (first_term[2] ? 35'sd0 : sum) + 35'(product);
  assign finish = summing[2] && last_term[2];

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_sum_cluster
    localparam int LOW  = 35 * cluster / 2;
    localparam int HIGH = 35 * (cluster + 1) / 2 - 1;

    logic cluster_clk;

    clock_gate u_gate_sum (
      .clk         (free_clk),
      .enable      (engine_enable && summing[2]),
      .test_enable (scan_en),
      .gated_clk   (cluster_clk)
    );

    always_ff @(posedge cluster_clk)
      sum[HIGH:LOW] <= result[HIGH:LOW];
  end

  // Table, two gates per set
  logic signed [4:0][34:0] value;

  for (genvar set = 0; set < 5; set++) begin : g_row
    for (genvar cluster = 0; cluster < 2; cluster++) begin : g_cluster
      localparam int LOW  = 35 * cluster / 2;
      localparam int HIGH = 35 * (cluster + 1) / 2 - 1;

      logic cluster_clk;

      clock_gate u_gate_value (
        .clk         (free_clk),
        .enable      (engine_enable && finish && !job_train && job_set == 3'(set)),
        .test_enable (scan_en),
        .gated_clk   (cluster_clk)
      );

      always_ff @(posedge cluster_clk)
        value[set][HIGH:LOW] <= result[HIGH:LOW];
    end
  end

  assign lookup_value  = value[lookup_set];
  assign lookup_fresh  = !stale[lookup_set] && !(active && job_set == lookup_set);
  assign train_pending = active && job_train;
  assign train_done    = finish && job_train;
  assign train_value   = result;
  assign stale_any     = stale != 5'd0 || (active && !job_train);
  assign busy          = active || stale != 5'd0;

endmodule
