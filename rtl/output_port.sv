// Output port.
// Once a bank is full we send its 256 entries as X, Y and I words, one word a cycle
// with no gaps. Each entry is requested two cycles before its X word goes out, so one
// request every three cycles keeps the bus busy.
module output_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        train_ready,
  input  logic        ready_bank,
  input  logic [47:0] read_data,
  output logic        fetch,
  output logic [7:0]  fetch_address,
  output logic        send_bank,
  output logic        send_busy,
  output logic        send_done
);

  // Word slots: 0 sends X, 1 sends Y and requests the next entry, 2 sends I, 3 waits
  // for the first entry of a bank.
  localparam logic [1:0] SLOT_X = 2'd0;
  localparam logic [1:0] SLOT_Y = 2'd1;
  localparam logic [1:0] SLOT_I = 2'd2;
  localparam logic [1:0] SLOT_FIRST = 2'd3;

  logic [1:0]  slot;
  logic [31:0] entry_rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
      fetch <= 1'b0;
      fetch_address <= '0;
      send_bank <= 1'b0;
      send_busy <= 1'b0;
      send_done <= 1'b0;
      slot <= SLOT_FIRST;
      entry_rest <= '0;
    end else if (clear) begin
      out_data <= '0;
      out_valid <= 1'b0;
      fetch <= 1'b0;
      fetch_address <= '0;
      send_bank <= 1'b0;
      send_busy <= 1'b0;
      send_done <= 1'b0;
      slot <= SLOT_FIRST;
      entry_rest <= '0;
    end else if (!send_busy) begin
      out_data <= '0;
      out_valid <= 1'b0;
      send_done <= 1'b0;
      if (train_ready) begin
        send_busy <= 1'b1;
        send_bank <= ready_bank;
        fetch <= 1'b1;
        fetch_address <= '0;
        slot <= SLOT_FIRST;
      end
    end else begin
      case (slot)
        SLOT_FIRST: begin
          fetch <= 1'b0;
          slot <= SLOT_X;
        end
        SLOT_X: begin
          out_valid <= 1'b1;
          out_data <= read_data[15:0];
          entry_rest <= read_data[47:16];
          slot <= SLOT_Y;
        end
        SLOT_Y: begin
          out_data <= entry_rest[15:0];
          if (fetch_address != 8'd255) begin
            fetch <= 1'b1;
            fetch_address <= fetch_address + 8'd1;
          end
          slot <= SLOT_I;
        end
        default: begin
          out_data <= entry_rest[31:16];
          fetch <= 1'b0;
          slot <= SLOT_X;
          // No request in the last slot means this was entry 255.
          if (!fetch) begin
            send_busy <= 1'b0;
            send_done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
