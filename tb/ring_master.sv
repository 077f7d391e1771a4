// Register ring master: 48-bit frames, each returning the previous command's response
`timescale 1ns/1ps

module ring_master (
  output logic ring_clk,
  output logic ring_in,
  output logic ring_frame,
  input  logic ring_out,
  input  logic test_clk
);

  real     period = 100.0;
  real     stretch = 0.0;
  int      gap = 16;
  realtime last_fall = 0.0;

  // In test mode the chip clocks its ring from the core_clk pad, so frames follow test_clk instead
  bit      on_test_clock = 1'b0;

  // Lane count once the bench has read it; until then any legal ID passes
  int  lanes = 0;

  // Command whose response the next frame brings back
  bit          pending = 1'b0;
  bit          pending_write;
  logic [14:0] pending_address;
  bit          expect_id = 1'b0;
  bit          after_reset = 1'b0;

  int errors = 0;
  int frames = 0;
  int frames_since_reset = 0;
  int not_done = 0;

  initial begin
    ring_clk = 1'b0;
    ring_in = 1'b0;
    ring_frame = 1'b0;
    #(13.7);
    forever begin
      #(period / 2.0) ring_clk = 1'b1;
      #(period / 2.0 + stretch) ring_clk = 1'b0;
      last_fall = $realtime;
      stretch = 0.0;
    end
  end

  task automatic next_fall();
    if (on_test_clock)
      @(negedge test_clk);
    else
      @(negedge ring_clk);
  endtask

  // Shift one frame, most significant bit first, and collect what comes out
  task automatic shift_frame(input logic [47:0] command, output logic [47:0] response);
    next_fall();
    for (int i = 47; i >= 0; i--) begin
      response[i] = ring_out;
      ring_frame = 1'b1;
      ring_in = command[i];
      next_fall();
    end
    ring_frame = 1'b0;
    ring_in = 1'b0;
    frames++;
    frames_since_reset++;
    repeat (gap) next_fall();
  endtask

  // One access; returns the data of the previous command's response
  task automatic access(input bit write, input logic [14:0] address, input logic [31:0] data,
                        output logic [31:0] previous_data, output bit previous_done);
    logic [47:0] response;
    shift_frame({write, address, data}, response);
    previous_data = response[31:0];
    previous_done = response[47];
    if (after_reset && response[47]) begin
      errors++;
      $display("[%0t] ring: the first frame after reset returns a response, 0x%012h", $realtime, response);
    end
    after_reset = 1'b0;
    if (pending) begin
      if (!response[47]) begin
        not_done++;
        errors++;
        $display("[%0t] ring: response to %s 0x%04h not done", $realtime, pending_write ? "write" : "read", pending_address);
      end else if (response[46:32] != pending_address) begin
        errors++;
        $display("[%0t] ring: response address 0x%04h, expected 0x%04h", $realtime, response[46:32], pending_address);
      end else if (pending_write && response[31:0] != 0) begin
        errors++;
        $display("[%0t] ring: write response to 0x%04h carries data 0x%08h", $realtime, pending_address, response[31:0]);
      end else if (expect_id && (lanes > 0 ? response[31:0] != 32'hB9A0_0000 + lanes
                                           : response[31:8] != 24'hB9A000 || response[7:0] < 3 || response[7:0] > 8)) begin
        errors++;
        $display("[%0t] ring: ID reads 0x%08h", $realtime, response[31:0]);
      end
    end
    pending = 1'b1;
    pending_write = write;
    pending_address = address;
    expect_id = !write && address == 15'h0000;
  endtask

  task automatic write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    access(1'b1, address, data, ignored, done);
  endtask

  // A read needs a second frame to bring its data back; that frame reads ID
  task automatic read(input logic [14:0] address, output logic [31:0] data);
    bit done;
    logic [31:0] ignored;
    access(1'b0, address, 32'h0, ignored, done);
    access(1'b0, 15'h0000, 32'h0, data, done);
  endtask

  // Collects the last response without issuing anything that changes state
  task automatic flush();
    logic [31:0] ignored;
    bit done;
    access(1'b0, 15'h0000, 32'h0, ignored, done);
  endtask

  // After rst_n no command is outstanding, so the next frame must not bring a response back
  function automatic void forget();
    pending = 1'b0;
    after_reset = 1'b1;
    frames_since_reset = 0;
  endfunction

  // Ring edge that takes a command whose frame starts at a given falling edge
  function automatic realtime taken_time(input realtime frame_start);
    return frame_start + 48.5 * period;
  endfunction

  // Latest falling edge at which a frame can start and still be taken by a given time
  function automatic realtime frame_start_by(input realtime taken);
    return last_fall + period * $floor((taken - 48.5 * period - last_fall) / period);
  endfunction

  // Delays the next falling edge, moving later frames against the other clocks
  function automatic void skew(input real delay);
    stretch = delay;
  endfunction

endmodule
