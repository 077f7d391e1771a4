// Register ring.
// A 48-bit shift register sits between ring_in and ring_out and shifts while ring_frame
// is high. When a frame ends we pass its command to the register file with a toggle
// and put the response back into the shift register before the next frame, so the
// response goes out at the head of that frame.
module register_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in,
  input  logic        ring_frame,
  output logic        ring_out,
  output logic        request_toggle,
  output logic        request_write,
  output logic [14:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_toggle,
  input  logic [31:0] response_data
);

  logic [47:0] shift;
  logic        in_frame;
  logic        waiting;
  logic        stale;
  logic        response_seen;
  logic        response_sync;
  logic        response_arrived;
  logic        frame_end;
  logic        take_command;

  sync_cell #(
    .WIDTH (1)
  ) u_response_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (response_toggle),
    .sync_out (response_sync)
  );

  assign response_arrived = response_sync != response_seen;
  assign frame_end = in_frame && !ring_frame;
  assign take_command = frame_end && (!waiting || response_arrived);
  assign ring_out = shift[47];

  // Handshake to the register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      response_seen <= 1'b0;
      waiting <= 1'b0;
    end else begin
      response_seen <= response_sync;
      if (take_command) begin
        request_toggle <= !request_toggle;
        request_write <= shift[47];
        request_address <= shift[46:32];
        request_data <= shift[31:0];
        waiting <= 1'b1;
      end else if (response_arrived) begin
        waiting <= 1'b0;
      end
    end
  end

  // Shift register
  // A response that comes back after the next frame has begun is dropped, and that
  // frame carries the command out again with the done bit clear. A frame that ends
  // while its predecessor is still outstanding is ignored in the same way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      in_frame <= 1'b0;
      stale <= 1'b0;
    end else if (ring_frame) begin
      shift <= {shift[46:0], ring_in};
      in_frame <= 1'b1;
      if (waiting && !response_arrived) begin
        stale <= 1'b1;
      end
    end else if (frame_end) begin
      shift[47] <= 1'b0;
      in_frame <= 1'b0;
      if (take_command) begin
        stale <= 1'b0;
      end
    end else if (response_arrived && !stale) begin
      shift <= {1'b1, request_address, response_data};
    end
  end

endmodule
