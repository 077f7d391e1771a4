// Ring access to the tap memories
// A write is acknowledged at once and held until it gets two free SRAM cycles, one to read the
// word and one to write it back with the tap replaced. Reads wait behind a held write, so they
// always return the newest value. A write to the set of the running train is dropped when it
// would be written, because that train keeps the c it began with.
module tap_access #(
  parameter int LANES = 7
) (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        engine_enable,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        tap_req,
  input  logic        tap_write,
  input  logic [9:0]  tap_addr,
  input  logic [15:0] tap_wdata,
  output logic        tap_ack,
  output logic [15:0] tap_rdata,
  output logic        request,
  output logic        request_write,
  output logic        request_memory,
  output logic [5:0]  request_address,
  output logic [63:0] request_data,
  input  logic        grant,
  input  logic [63:0] read_word0,
  input  logic [63:0] read_word1,
  input  logic        write_back_active,
  input  logic        running,
  input  logic [2:0]  running_set,
  output logic        refused,
  output logic        stale,
  output logic [2:0]  stale_set
);

  localparam int TAPS = 12 * LANES;
  localparam int FIRST_HALF = (LANES + 1) / 2;

  // Group g holds taps 12g to 12g+11. The first half of the groups sit in SRAM 0 and the rest
  // in SRAM 1, one 16-bit field per group.
  logic [2:0] set;
  logic [6:0] index;
  logic [2:0] group;
  logic [3:0] column;
  logic       in_range;
  logic       memory;
  logic [1:0] field;

  // Request stage
  // The register file sits in the centre column, far from the engines, so the request is taken
  // into registers here first and accepted one cycle later. It is held until the acknowledge.
  logic        request_seen;
  logic        write_in;
  logic [9:0]  address_in;
  logic [15:0] data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_seen <= 1'b0;
    else
      request_seen <= tap_req && !tap_ack;
  end

  always_ff @(posedge clk) begin
    write_in   <= tap_write;
    address_in <= tap_addr;
    data_in    <= tap_wdata;
  end

  assign set   = address_in[9:7];
  assign index = address_in[6:0];

  always_comb begin
    group = 3'd0;
    for (int g = 1; g < 8; g++)
      if (index >= 7'(12 * g))
        group = 3'(g);
  end

  assign column   = 4'(index - 7'(12 * group));
  assign in_range = set <= 3'd4 && 32'(index) < TAPS;
  assign memory   = 32'(group) >= FIRST_HALF;
  assign field    = memory ? 2'(group - 3'(FIRST_HALF)) : 2'(group);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
    WRITE
  } phase_t;

  // Held write
  phase_t      held_phase;
  logic [2:0]  held_set;
  logic        held_memory;
  logic [1:0]  held_field;
  logic [5:0]  held_address;
  logic [15:0] held_data;
  logic [63:0] held_word;

  // Ring read
  phase_t      read_phase;
  logic        read_memory;
  logic [1:0]  read_field;
  logic [5:0]  read_address;

  logic       new_request;
  logic       accept_write;
  logic       accept_read;
  logic       reject_read;
  logic [2:0] returning;
  logic       held_granted;
  logic       read_granted;
  logic       refuse;

  assign new_request  = tap_req && request_seen && !tap_ack && read_phase == IDLE;
  assign accept_write = new_request && write_in && held_phase == IDLE;
  assign accept_read  = new_request && !write_in && held_phase == IDLE && in_range;
  assign reject_read  = new_request && !write_in && held_phase == IDLE && !in_range;

  assign held_granted = grant && held_phase != IDLE;
  assign read_granted = grant && held_phase == IDLE;
  assign refuse       = held_phase == WRITE && running && held_set == running_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      returning <= '0;
    else
      returning <= {returning[1:0], grant && !request_write};
  end

  logic [63:0] returned_word;
  logic [63:0] merged_word;

  assign returned_word = held_memory ? read_word1 : read_word0;

  always_comb begin
    merged_word = returned_word;
    merged_word[16 * held_field +: 16] = held_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_phase <= IDLE;
    end else if (accept_write && in_range) begin
      held_phase <= READ;
    end else begin
      case (held_phase)
        READ:
          if (held_granted)
            held_phase <= WAIT;
        WAIT:
          if (write_back_active)
            held_phase <= READ;
          else if (returning[2])
            held_phase <= WRITE;
        WRITE:
          if (refuse)
            held_phase <= IDLE;
          else if (write_back_active)
            held_phase <= READ;
          else if (held_granted)
            held_phase <= IDLE;
        default:
          held_phase <= IDLE;
      endcase
    end
  end

  // Write request, the data on one gate and the place on the other
  logic [1:0] write_request_clk;

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_write_request_cluster
    clock_gate u_gate_write_request (
      .clk         (free_clk),
      .enable      (engine_enable && accept_write),
      .test_enable (scan_en),
      .gated_clk   (write_request_clk[cluster])
    );
  end

  always_ff @(posedge write_request_clk[0])
    held_data <= data_in;

  always_ff @(posedge write_request_clk[1]) begin
    held_set     <= set;
    held_memory  <= memory;
    held_field   <= field;
    held_address <= 6'(12 * set) + 6'(column);
  end

  // Merged word, four gates of 16 flops
  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_write_word_cluster
    logic cluster_clk;

    clock_gate u_gate_write_word (
      .clk         (free_clk),
      .enable      (engine_enable && held_phase == WAIT && returning[2]),
      .test_enable (scan_en),
      .gated_clk   (cluster_clk)
    );

    always_ff @(posedge cluster_clk)
      held_word[16 * cluster +: 16] <= merged_word[16 * cluster +: 16];
  end

  // Read data
  logic read_data_clk;

  clock_gate u_gate_read_data (
    .clk         (free_clk),
    .enable      (engine_enable && (reject_read || (read_phase == WAIT && returning[2]))),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n)
      tap_rdata <= '0;
    else if (reject_read)
      tap_rdata <= '0;
    else
      tap_rdata <= read_field == 2'd0 ? (read_memory ? read_word1[15:0]  : read_word0[15:0])  :
                   read_field == 2'd1 ? (read_memory ? read_word1[31:16] : read_word0[31:16]) :
                   read_field == 2'd2 ? (read_memory ? read_word1[47:32] : read_word0[47:32]) :
                                        (read_memory ? read_word1[63:48] : read_word0[63:48]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= IDLE;
      tap_ack    <= 1'b0;
    end else begin
      tap_ack <= accept_write || reject_read || (read_phase == WAIT && returning[2]);
      case (read_phase)
        IDLE:
          if (accept_read)
            read_phase <= READ;
        READ:
          if (read_granted)
            read_phase <= WAIT;
        WAIT:
          if (returning[2])
            read_phase <= IDLE;
        default:
          read_phase <= IDLE;
      endcase
    end
  end

  // Read request
  logic read_request_clk;

  clock_gate u_gate_read_request (
    .clk         (free_clk),
    .enable      (engine_enable && accept_read),
    .test_enable (scan_en),
    .gated_clk   (read_request_clk)
  );

  always_ff @(posedge read_request_clk) begin
    read_memory  <= memory;
    read_field   <= field;
    read_address <= 6'(12 * set) + 6'(column);
  end

  // One SRAM operation at a time, the held write first
  assign request         = held_phase == READ || (held_phase == WRITE && !refuse) || (held_phase == IDLE && read_phase == READ);
  assign request_write   = held_phase == WRITE;
  assign request_memory  = held_phase != IDLE ? held_memory : read_memory;
  assign request_address = held_phase != IDLE ? held_address : read_address;
  assign request_data    = held_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      refused <= 1'b0;
    else
      refused <= refuse;
  end

  // The c of a set is stale from the moment a write to it is posted until it is rewritten
  assign stale     = (accept_write && in_range) || (held_phase == WRITE && held_granted);
  assign stale_set = (accept_write && in_range) ? set : held_set;

endmodule
