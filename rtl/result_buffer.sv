// Result buffer.
// Two banks take turns: the position unit fills one while the output port reads the
// other. A bank is full after its 256th word and stays full until the output port
// reports that it has sent the whole bank. The banks stand about a millimetre apart,
// so each accepted word waits a cycle in staging registers of its own bank before it
// reaches the macro pins. The output port runs on the half-rate output clock, whose
// edges line up with ours, so it drives the read requests directly and finds the data
// two of its cycles later.
module result_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_hard_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [47:0] res_data,
  output logic        res_ready,
  input  logic        train_start,
  output logic        train_ready,
  output logic        ready_bank,
  output logic [47:0] read_data,
  input  logic        fetch,
  input  logic [7:0]  fetch_address,
  input  logic        send_bank,
  input  logic        send_busy,
  input  logic        send_done
);

  // Write side
  logic [1:0] bank_full;
  logic       write_bank;
  logic [7:0] write_address;
  logic       write_last;
  logic       write_go;
  logic       bank_chosen;

  assign res_ready = !bank_full[write_bank] && !(send_busy && send_bank == write_bank);
  assign write_go = res_valid && res_ready;

  // Bank in flight
  // A bank counts as in flight from the start of its sending until the output port
  // reports it sent. Only rst_n clears the record, so it survives a core reset and an
  // output reset, alone or together, and the bank is then sent again from its first word.
  logic [1:0] bank_sending;

  for (genvar bank = 0; bank < 2; bank++) begin : g_sending
    always_ff @(posedge clk or negedge rst_hard_n) begin
      if (!rst_hard_n) begin
        bank_sending[bank] <= 1'b0;
      end else if (send_done && send_bank == bank) begin
        bank_sending[bank] <= 1'b0;
      end else if (send_busy && send_bank == bank) begin
        bank_sending[bank] <= 1'b1;
      end
    end
  end

  // The flag for the last entry of a bank is kept ready in a register, which takes
  // the address compare out of the path from the handshake to the bank select.
  // A bank in flight stays full through a core reset, so in the first cycle after
  // the reset we move to the other bank. The port can not start on a bank while we
  // choose, because the reset has cleared both full flags.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_last <= 1'b0;
      bank_chosen <= 1'b0;
    end else begin
      bank_chosen <= 1'b1;
      if (write_go) begin
        write_last <= write_address == 8'd254;
        if (write_last) begin
          write_bank <= !write_bank;
        end
      end else if (!bank_chosen) begin
        write_bank <= bank_sending[0];
      end
    end
  end

  // Write address
  logic address_clk;

  clock_gate u_gate_write_address (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 8'd1;
    end
  end

  // A bank being sent is never written, so setting and clearing one flag cannot meet.
  // The core reset clears the flag of a bank in flight, and we set it again in the
  // first cycle after the reset. An output reset that cuts the send off then finds the
  // bank full and sends it again from its first word.
  for (genvar bank = 0; bank < 2; bank++) begin : g_full
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_full[bank] <= 1'b0;
      end else if (write_go && write_bank == bank && write_last) begin
        bank_full[bank] <= 1'b1;
      end else if (send_done && send_bank == bank) begin
        bank_full[bank] <= 1'b0;
      end else if (!bank_chosen && bank_sending[bank]) begin
        bank_full[bank] <= 1'b1;
      end
    end
  end

  // Oldest full bank
  assign train_ready = |bank_full;
  assign ready_bank = bank_full[write_bank] ? write_bank : !write_bank;

  // Memory ports
  // The input registers have no reset, so a core reset on its own does not cut off a
  // bank that the output port is still sending.
  logic [1:0]  memory_enable;
  logic [1:0]  memory_write;
  logic [1:0]  memory_read;
  logic [7:0]  memory_address [2];
  logic [47:0] memory_data [2];
  logic [47:0] memory_out [2];
  logic [47:0] read_hold [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    logic        staged_write;
    logic [7:0]  staged_address;
    logic [47:0] staged_data;
    logic        read_here;

    // Write staging
    // The handshake logic ends here, so only a wire and the bank's own address mux lie
    // between these registers and the macro registers. Address and data load every
    // cycle without a decode. Both banks' copies hold equal values and must not be
    // merged in synthesis.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staged_write <= 1'b0;
      end else begin
        staged_write <= write_go && write_bank == bank;
      end
    end

    always_ff @(posedge clk) begin
      staged_address <= write_address;
      staged_data <= res_data;
    end

    // Memory input registers
    // A read never meets a staged write to the same bank. The output port sees a bank
    // full one edge after its last write was staged, and that write has then already
    // moved on to these registers.
    assign read_here = fetch && send_bank == bank;

    always_ff @(posedge clk) begin
      memory_enable[bank] <= staged_write || read_here;
      memory_write[bank] <= staged_write;
      memory_read[bank] <= read_here;
      memory_address[bank] <= staged_write ? staged_address : fetch_address;
    end

    // Write data, three gates per bank
    for (genvar cluster = 0; cluster < 3; cluster++) begin : g_write_data
      logic data_clk;

      clock_gate u_gate_write_data (
        .clk         (clk),
        .enable      (staged_write),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        memory_data[bank][16*cluster +: 16] <= staged_data[16*cluster +: 16];
      end
    end

    // Read register at the macro pins
    always_ff @(posedge clk) begin
      read_hold[bank] <= memory_out[bank];
    end
  end

  result_sram u_bank0 (
    .clk          (clk),
    .enable       (memory_enable[0]),
    .write_enable (memory_write[0]),
    .read_enable  (memory_read[0]),
    .address      (memory_address[0]),
    .write_data   (memory_data[0]),
    .read_data    (memory_out[0])
  );

  result_sram u_bank1 (
    .clk          (clk),
    .enable       (memory_enable[1]),
    .write_enable (memory_write[1]),
    .read_enable  (memory_read[1]),
    .address      (memory_address[1]),
    .write_data   (memory_data[1]),
    .read_data    (memory_out[1])
  );

  assign read_data = send_bank ? read_hold[1] : read_hold[0];

endmodule
