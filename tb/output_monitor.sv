// Output bus receiver: samples on the forwarded clock and cuts the stream into trains
`timescale 1ns/1ps

module output_monitor (
  input logic        out_clk,
  input logic [15:0] out_data,
  input logic        out_valid,
  input longint      core_cycle,
  input bit          checking
);

  localparam int WORDS = 768;

  logic [WORDS*16-1:0] trains [$];
  longint              first_cycles [$];
  logic [WORDS*16-1:0] current;
  int                  count = 0;
  longint              current_first;
  longint              words_seen = 0;
  int                  errors = 0;
  int                  abandoned = 0;
  bit                  allow_cut = 1'b0;

  // Words from the random state before the first reset are not counted
  always @(posedge out_clk) begin
    if (!checking) begin
      count = 0;
    end else if (out_valid === 1'b1) begin
      if (count == 0) current_first = core_cycle;
      current[count*16 +: 16] = out_data;
      count++;
      words_seen++;
      if (count == WORDS) begin
        trains.push_back(current);
        first_cycles.push_back(current_first);
        count = 0;
      end
    end else begin
      if (out_valid !== 1'b0 || out_data !== 16'h0000) begin
        errors++;
        if (errors < 10) $display("[%0t] output: idle bus shows valid %b data 0x%04h", $realtime, out_valid, out_data);
      end
      if (count != 0 && allow_cut) begin
        abandoned++;
        count = 0;
      end else if (count != 0) begin
        errors++;
        if (errors < 10) $display("[%0t] output: gap after word %0d of a train", $realtime, count);
        count = 0;
      end
    end
  end

  function automatic logic [15:0] word(input int train, input int index);
    return trains[train][index*16 +: 16];
  endfunction

endmodule
