// Clock roots, the output clock gate and forwarding flop, and the reset synchronizers.
// In test mode every tree but core_clk takes the core_clk pad, the synchronizers
// are bypassed to the reset pad, and the soft resets are held off, so that scan
// shift never resets a domain.
module clock_reset (
  input  logic       core_clk_pad,
  input  logic       adca_clk_pad,
  input  logic       adcb_clk_pad,
  input  logic       ring_clk_pad,
  input  logic       rst_pad_n,
  input  logic       test_mode,
  input  logic [3:0] soft_reset,

  output logic       core_clk,
  output logic       adca_clk,
  output logic       adca_clk_n,
  output logic       adcb_clk,
  output logic       adcb_clk_n,
  output logic       out_clk_int,
  output logic       ring_clk,
  output logic       out_clk,

  output logic       rst_core_n,
  output logic       rst_regs_n,
  output logic       rst_adca_n,
  output logic       rst_adcb_n,
  output logic       rst_out_n,
  output logic       clear_out,
  output logic       rst_ring_n
);

  logic       core_clk_n;
  logic       rst_divider_n;
  logic       div_q;
  logic       out_clk_gated;
  logic       fwd_q;
  logic [3:0] soft_active;

  // Clock roots
  assign core_clk = core_clk_pad;

  clock_mux u_adca_clk_mux (
    .clk0    (adca_clk_pad),
    .clk1    (core_clk_pad),
    .select  (test_mode),
    .clk_out (adca_clk)
  );

  clock_inverter u_adca_clk_inverter (
    .clk   (adca_clk),
    .clk_n (adca_clk_n)
  );

  clock_mux u_adcb_clk_mux (
    .clk0    (adcb_clk_pad),
    .clk1    (core_clk_pad),
    .select  (test_mode),
    .clk_out (adcb_clk)
  );

  clock_inverter u_adcb_clk_inverter (
    .clk   (adcb_clk),
    .clk_n (adcb_clk_n)
  );

  clock_mux u_ring_clk_mux (
    .clk0    (ring_clk_pad),
    .clk1    (core_clk_pad),
    .select  (test_mode),
    .clk_out (ring_clk)
  );

  // Output clock divider
  // The divider has a reset of its own on core_clk, because the output domain's
  // reset is released by out_clk_int and could never leave reset if it also held
  // the divider. Its own synchronizer also keeps the half-cycle recovery of fwd_q
  // off the large reset tree of the register file.
  reset_sync u_reset_divider (
    .clk       (core_clk),
    .rst_in_n  (rst_pad_n),
    .rst_pad_n (rst_pad_n),
    .test_mode (test_mode),
    .rst_out_n (rst_divider_n)
  );

  always_ff @(posedge core_clk or negedge rst_divider_n) begin
    if (!rst_divider_n) begin
      div_q <= 1'b0;
    end else begin
      div_q <= ~div_q;
    end
  end

  // out_clk_int is core_clk gated on every other cycle, so its registers switch on the
  // same edges as the core registers and see their old values, in silicon and in
  // simulation alike. The clock is high for one core half period out of four.
  clock_gate u_out_clk_gate (
    .clk         (core_clk),
    .enable      (div_q),
    .test_enable (test_mode),
    .gated_clk   (out_clk_gated)
  );

  // The mux output stays the root of the output tree and carries the generated clock.
  clock_mux u_out_clk_mux (
    .clk0    (out_clk_gated),
    .clk1    (core_clk_pad),
    .select  (test_mode),
    .clk_out (out_clk_int)
  );

  // Forwarded clock
  // On the falling edge div_q already holds the enable of the next rising edge, so
  // out_clk rises half a core period ahead of out_clk_int and the data changes mid-cycle.
  clock_inverter u_core_clk_inverter (
    .clk   (core_clk),
    .clk_n (core_clk_n)
  );

  always_ff @(posedge core_clk_n or negedge rst_divider_n) begin
    if (!rst_divider_n) begin
      fwd_q <= 1'b0;
    end else begin
      fwd_q <= div_q;
    end
  end

  assign out_clk = fwd_q;

  // Reset sources
  assign soft_active = soft_reset & {4{~test_mode}};

  reset_sync u_reset_adca (
    .clk       (adca_clk),
    .rst_in_n  (rst_pad_n & ~soft_active[0]),
    .rst_pad_n (rst_pad_n),
    .test_mode (test_mode),
    .rst_out_n (rst_adca_n)
  );

  reset_sync u_reset_adcb (
    .clk       (adcb_clk),
    .rst_in_n  (rst_pad_n & ~soft_active[1]),
    .rst_pad_n (rst_pad_n),
    .test_mode (test_mode),
    .rst_out_n (rst_adcb_n)
  );

  reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_in_n  (rst_pad_n & ~soft_active[2]),
    .rst_pad_n (rst_pad_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_reset_out (
    .clk       (out_clk_int),
    .rst_in_n  (rst_pad_n),
    .rst_pad_n (rst_pad_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  // The output soft reset clears the output port synchronously on out_clk_int. An
  // asynchronous clear from the core_clk register would change the bus between
  // out_clk_int edges, outside the window that the receiver is given.
  always_ff @(posedge out_clk_int or negedge rst_out_n) begin
    if (!rst_out_n) begin
      clear_out <= 1'b0;
    end else begin
      clear_out <= soft_active[3];
    end
  end

  reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_in_n  (rst_pad_n),
    .rst_pad_n (rst_pad_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  reset_sync u_reset_regs (
    .clk       (core_clk),
    .rst_in_n  (rst_pad_n),
    .rst_pad_n (rst_pad_n),
    .test_mode (test_mode),
    .rst_out_n (rst_regs_n)
  );

endmodule
