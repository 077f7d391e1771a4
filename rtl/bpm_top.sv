// Fatsia-BPM chip top with its pad ring
module bpm_top #(
  parameter int LANES = 3
) (
  input  logic        adca_clk,
  input  logic [11:0] adca_data,
  input  logic        adcb_clk,
  input  logic [11:0] adcb_data,
  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        trig,
  input  logic        ring_in,
  input  logic        ring_frame,
  output logic        ring_out,
  input  logic        test_mode,
  input  logic        scan_en
);

  // Core side of the pads
  logic        adca_clk_pad;
  logic [11:0] adca_data_pad;
  logic        adcb_clk_pad;
  logic [11:0] adcb_data_pad;
  logic        core_clk_pad;
  logic        ring_clk_pad;
  logic        rst_n_pad;
  logic        trig_pad;
  logic        ring_in_pad;
  logic        ring_frame_pad;
  logic        test_mode_pad;
  logic        scan_en_pad;
  logic        out_clk_core;
  logic [15:0] out_data_core;
  logic [15:0] out_data_pad;
  logic        out_valid_core;
  logic        ring_out_core;

  // Clocks and resets
  logic        clk;
  logic        adca_clk_root;
  logic        adca_clk_n;
  logic        adcb_clk_root;
  logic        adcb_clk_n;
  logic        out_clk_int;
  logic        ring_clk_root;
  logic        rst_core_n;
  logic        rst_regs_n;
  logic        rst_adca_n;
  logic        rst_adcb_n;
  logic        rst_out_n;
  logic        clear_out;
  logic        rst_ring_n;

  // Capture and history buffers
  logic        fifo_write_enable_a;
  logic [7:0]  fifo_write_addr_a;
  logic [31:0] fifo_write_data_a;
  logic        fifo_write_enable_b;
  logic [7:0]  fifo_write_addr_b;
  logic [31:0] fifo_write_data_b;
  logic [14:0] write_gray_a;
  logic [14:0] write_gray_b;
  logic        event_toggle_a;
  logic [14:0] event_index_a;
  logic [1:0]  event_count_a;
  logic        event_toggle_b;
  logic [14:0] event_index_b;
  logic [1:0]  event_count_b;
  logic        fifo_read_enable_a;
  logic [7:0]  fifo_read_addr_a;
  logic [31:0] fifo_read_data_a;
  logic        fifo_read_enable_b;
  logic [7:0]  fifo_read_addr_b;
  logic [31:0] fifo_read_data_b;

  // Readers and train control
  logic [14:0] write_count_a;
  logic [14:0] write_count_b;
  logic        stalled_a;
  logic        stalled_b;
  logic        reader_done_a;
  logic        reader_done_b;
  logic        reader_overrun_a;
  logic        reader_overrun_b;
  logic [14:0] start_index_a;
  logic [14:0] start_index_b;
  logic        train_start;
  logic        train_contiguous;
  logic        train_abort;
  logic        train_running;
  logic        train_held;
  logic [1:0]  drop_count;
  logic [1:0]  mark_a;
  logic [1:0]  mark_b;
  logic        overrun_a;
  logic        overrun_b;
  logic        watchdog_a;
  logic        watchdog_b;

  // Engine samples and amplitudes
  logic [1:0]  sample_valid;
  logic [11:0] sample_data [4];
  logic [3:0]  sample_ready;
  logic [3:0]  amp_valid;
  logic [63:0] amp;
  logic [3:0]  amp_ready;
  logic [3:0]  c_stale;
  logic [3:0]  tap_refused;
  logic [3:0]  lms_skip;

  // Configuration
  logic [3:0]   soft_reset;
  logic         control_enable;
  logic [7:0]   offset;
  logic [3:0]   slot_phase;
  logic [127:0] mf_weight_live;
  logic [127:0] mf_weight;
  logic [2:0]   tap_set;
  logic         pilot;
  logic [5:0]   lms_step;
  logic [15:0]  lms_threshold;
  logic [16:0]  position_threshold;
  logic         mf_write;
  logic [3:0]   tap_req;
  logic         tap_write;
  logic [9:0]   tap_addr;
  logic [15:0]  tap_wdata;
  logic [3:0]   tap_ack;
  logic [63:0]  tap_rdata;

  // Register ring link
  logic         request_toggle;
  logic         request_write;
  logic [14:0]  request_address;
  logic [31:0]  request_data;
  logic         response_toggle;
  logic [31:0]  response_data;

  // Results and output
  logic         res_valid;
  logic [47:0]  res_data;
  logic         res_ready;
  logic         results_train_ready;
  logic         results_ready_bank;
  logic [47:0]  results_read_data;
  logic         output_fetch;
  logic [7:0]   output_fetch_address;
  logic         output_send_bank;
  logic         output_send_busy;
  logic         output_send_done;

  // West pads
  pad_input u_pad_adca_clk (
    .pad  (adca_clk),
    .core (adca_clk_pad)
  );

  pad_input u_pad_adca_data_0 (
    .pad  (adca_data[0]),
    .core (adca_data_pad[0])
  );

  pad_input u_pad_adca_data_1 (
    .pad  (adca_data[1]),
    .core (adca_data_pad[1])
  );

  pad_input u_pad_adca_data_2 (
    .pad  (adca_data[2]),
    .core (adca_data_pad[2])
  );

  pad_input u_pad_adca_data_3 (
    .pad  (adca_data[3]),
    .core (adca_data_pad[3])
  );

  pad_input u_pad_adca_data_4 (
    .pad  (adca_data[4]),
    .core (adca_data_pad[4])
  );

  pad_input u_pad_adca_data_5 (
    .pad  (adca_data[5]),
    .core (adca_data_pad[5])
  );

  pad_input u_pad_adca_data_6 (
    .pad  (adca_data[6]),
    .core (adca_data_pad[6])
  );

  pad_input u_pad_adca_data_7 (
    .pad  (adca_data[7]),
    .core (adca_data_pad[7])
  );

  pad_input u_pad_adca_data_8 (
    .pad  (adca_data[8]),
    .core (adca_data_pad[8])
  );

  pad_input u_pad_adca_data_9 (
    .pad  (adca_data[9]),
    .core (adca_data_pad[9])
  );

  pad_input u_pad_adca_data_10 (
    .pad  (adca_data[10]),
    .core (adca_data_pad[10])
  );

  pad_input u_pad_adca_data_11 (
    .pad  (adca_data[11]),
    .core (adca_data_pad[11])
  );

  (* keep *)
  pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_west0 ();

  (* keep *)
  pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_west0 ();

  (* keep *)
  pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_west1 ();

  (* keep *)
  pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_west1 ();

  (* keep *)
  pad_supply #(
    .KIND ("iovdd")
  ) u_pad_iovdd_west0 ();

  (* keep *)
  pad_supply #(
    .KIND ("iovss")
  ) u_pad_iovss_west0 ();

  // South pads
  pad_input u_pad_adcb_clk (
    .pad  (adcb_clk),
    .core (adcb_clk_pad)
  );

  pad_input u_pad_adcb_data_0 (
    .pad  (adcb_data[0]),
    .core (adcb_data_pad[0])
  );

  pad_input u_pad_adcb_data_1 (
    .pad  (adcb_data[1]),
    .core (adcb_data_pad[1])
  );

  pad_input u_pad_adcb_data_2 (
    .pad  (adcb_data[2]),
    .core (adcb_data_pad[2])
  );

  pad_input u_pad_adcb_data_3 (
    .pad  (adcb_data[3]),
    .core (adcb_data_pad[3])
  );

  pad_input u_pad_adcb_data_4 (
    .pad  (adcb_data[4]),
    .core (adcb_data_pad[4])
  );

  pad_input u_pad_adcb_data_5 (
    .pad  (adcb_data[5]),
    .core (adcb_data_pad[5])
  );

  pad_input u_pad_adcb_data_6 (
    .pad  (adcb_data[6]),
    .core (adcb_data_pad[6])
  );

  pad_input u_pad_adcb_data_7 (
    .pad  (adcb_data[7]),
    .core (adcb_data_pad[7])
  );

  pad_input u_pad_adcb_data_8 (
    .pad  (adcb_data[8]),
    .core (adcb_data_pad[8])
  );

  pad_input u_pad_adcb_data_9 (
    .pad  (adcb_data[9]),
    .core (adcb_data_pad[9])
  );

  pad_input u_pad_adcb_data_10 (
    .pad  (adcb_data[10]),
    .core (adcb_data_pad[10])
  );

  pad_input u_pad_adcb_data_11 (
    .pad  (adcb_data[11]),
    .core (adcb_data_pad[11])
  );

  (* keep *)
  pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_south0 ();

  (* keep *)
  pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_south0 ();

  (* keep *)
  pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_south1 ();

  (* keep *)
  pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_south1 ();

  (* keep *)
  pad_supply #(
    .KIND ("iovdd")
  ) u_pad_iovdd_south0 ();

  (* keep *)
  pad_supply #(
    .KIND ("iovss")
  ) u_pad_iovss_south0 ();

  // East pads
  pad_output u_pad_out_clk (
    .core (out_clk_core),
    .pad  (out_clk)
  );

  pad_output u_pad_out_data_0 (
    .core (out_data_pad[0]),
    .pad  (out_data[0])
  );

  pad_output u_pad_out_data_1 (
    .core (out_data_pad[1]),
    .pad  (out_data[1])
  );

  pad_output u_pad_out_data_2 (
    .core (out_data_pad[2]),
    .pad  (out_data[2])
  );

  pad_output u_pad_out_data_3 (
    .core (out_data_pad[3]),
    .pad  (out_data[3])
  );

  pad_output u_pad_out_data_4 (
    .core (out_data_pad[4]),
    .pad  (out_data[4])
  );

  pad_output u_pad_out_data_5 (
    .core (out_data_pad[5]),
    .pad  (out_data[5])
  );

  pad_output u_pad_out_data_6 (
    .core (out_data_pad[6]),
    .pad  (out_data[6])
  );

  pad_output u_pad_out_data_7 (
    .core (out_data_pad[7]),
    .pad  (out_data[7])
  );

  pad_output u_pad_out_data_8 (
    .core (out_data_pad[8]),
    .pad  (out_data[8])
  );

  pad_output u_pad_out_data_9 (
    .core (out_data_pad[9]),
    .pad  (out_data[9])
  );

  pad_output u_pad_out_data_10 (
    .core (out_data_pad[10]),
    .pad  (out_data[10])
  );

  pad_output u_pad_out_data_11 (
    .core (out_data_pad[11]),
    .pad  (out_data[11])
  );

  pad_output u_pad_out_data_12 (
    .core (out_data_pad[12]),
    .pad  (out_data[12])
  );

  pad_output u_pad_out_data_13 (
    .core (out_data_pad[13]),
    .pad  (out_data[13])
  );

  pad_output u_pad_out_data_14 (
    .core (out_data_pad[14]),
    .pad  (out_data[14])
  );

  pad_output u_pad_out_data_15 (
    .core (out_data_pad[15]),
    .pad  (out_data[15])
  );

  pad_output u_pad_out_valid (
    .core (out_valid_core),
    .pad  (out_valid)
  );

  (* keep *)
  pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_east0 ();

  (* keep *)
  pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_east0 ();

  (* keep *)
  pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_east1 ();

  (* keep *)
  pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_east1 ();

  (* keep *)
  pad_supply #(
    .KIND ("iovdd")
  ) u_pad_iovdd_east0 ();

  (* keep *)
  pad_supply #(
    .KIND ("iovss")
  ) u_pad_iovss_east0 ();

  (* keep *)
  pad_supply #(
    .KIND ("iovdd")
  ) u_pad_iovdd_east1 ();

  (* keep *)
  pad_supply #(
    .KIND ("iovss")
  ) u_pad_iovss_east1 ();

  // North pads
  pad_input u_pad_core_clk (
    .pad  (core_clk),
    .core (core_clk_pad)
  );

  pad_input u_pad_ring_clk (
    .pad  (ring_clk),
    .core (ring_clk_pad)
  );

  pad_input u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_pad)
  );

  pad_input u_pad_trig (
    .pad  (trig),
    .core (trig_pad)
  );

  pad_input u_pad_ring_in (
    .pad  (ring_in),
    .core (ring_in_pad)
  );

  pad_input u_pad_ring_frame (
    .pad  (ring_frame),
    .core (ring_frame_pad)
  );

  pad_input u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_pad)
  );

  pad_input u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_pad)
  );

  pad_output u_pad_ring_out (
    .core (ring_out_core),
    .pad  (ring_out)
  );

  (* keep *)
  pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_north0 ();

  (* keep *)
  pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_north0 ();

  (* keep *)
  pad_supply #(
    .KIND ("vdd")
  ) u_pad_vdd_north1 ();

  (* keep *)
  pad_supply #(
    .KIND ("vss")
  ) u_pad_vss_north1 ();

  (* keep *)
  pad_supply #(
    .KIND ("iovdd")
  ) u_pad_iovdd_north0 ();

  (* keep *)
  pad_supply #(
    .KIND ("iovss")
  ) u_pad_iovss_north0 ();

  // Scan-out muxes
  scan_out_mux u_scan_out_0 (
    .functional_in (out_data_core[0]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[0])
  );

  scan_out_mux u_scan_out_1 (
    .functional_in (out_data_core[1]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[1])
  );

  scan_out_mux u_scan_out_2 (
    .functional_in (out_data_core[2]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[2])
  );

  scan_out_mux u_scan_out_3 (
    .functional_in (out_data_core[3]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[3])
  );

  scan_out_mux u_scan_out_4 (
    .functional_in (out_data_core[4]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[4])
  );

  scan_out_mux u_scan_out_5 (
    .functional_in (out_data_core[5]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[5])
  );

  scan_out_mux u_scan_out_6 (
    .functional_in (out_data_core[6]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[6])
  );

  scan_out_mux u_scan_out_7 (
    .functional_in (out_data_core[7]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[7])
  );

  scan_out_mux u_scan_out_8 (
    .functional_in (out_data_core[8]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[8])
  );

  scan_out_mux u_scan_out_9 (
    .functional_in (out_data_core[9]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[9])
  );

  scan_out_mux u_scan_out_10 (
    .functional_in (out_data_core[10]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[10])
  );

  scan_out_mux u_scan_out_11 (
    .functional_in (out_data_core[11]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[11])
  );

  scan_out_mux u_scan_out_12 (
    .functional_in (out_data_core[12]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[12])
  );

  scan_out_mux u_scan_out_13 (
    .functional_in (out_data_core[13]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[13])
  );

  scan_out_mux u_scan_out_14 (
    .functional_in (out_data_core[14]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[14])
  );

  scan_out_mux u_scan_out_15 (
    .functional_in (out_data_core[15]),
    .test_mode     (test_mode_pad),
    .pad_out       (out_data_pad[15])
  );

  // Clocks and resets
  clock_reset u_clock_reset (
    .core_clk_pad (core_clk_pad),
    .adca_clk_pad (adca_clk_pad),
    .adcb_clk_pad (adcb_clk_pad),
    .ring_clk_pad (ring_clk_pad),
    .rst_pad_n    (rst_n_pad),
    .test_mode    (test_mode_pad),
    .soft_reset   (soft_reset),
    .core_clk     (clk),
    .adca_clk     (adca_clk_root),
    .adca_clk_n   (adca_clk_n),
    .adcb_clk     (adcb_clk_root),
    .adcb_clk_n   (adcb_clk_n),
    .out_clk_int  (out_clk_int),
    .ring_clk     (ring_clk_root),
    .out_clk      (out_clk_core),
    .rst_core_n   (rst_core_n),
    .rst_regs_n   (rst_regs_n),
    .rst_adca_n   (rst_adca_n),
    .rst_adcb_n   (rst_adcb_n),
    .rst_out_n    (rst_out_n),
    .clear_out    (clear_out),
    .rst_ring_n   (rst_ring_n)
  );

  // ADC A capture path
  adc_capture u_adc_capture_a (
    .clk               (adca_clk_root),
    .clk_n             (adca_clk_n),
    .rst_n             (rst_adca_n),
    .pad_data          (adca_data_pad),
    .trig              (trig_pad),
    .fifo_write_enable (fifo_write_enable_a),
    .fifo_write_addr   (fifo_write_addr_a),
    .fifo_write_data   (fifo_write_data_a),
    .write_gray        (write_gray_a),
    .event_toggle      (event_toggle_a),
    .event_index       (event_index_a),
    .event_count       (event_count_a)
  );

  sample_fifo u_fifo_a (
    .write_clk    (adca_clk_root),
    .write_enable (fifo_write_enable_a),
    .write_addr   (fifo_write_addr_a),
    .write_data   (fifo_write_data_a),
    .read_clk     (clk),
    .read_enable  (fifo_read_enable_a),
    .read_addr    (fifo_read_addr_a),
    .read_data    (fifo_read_data_a)
  );

  fifo_reader u_reader_a (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en_pad),
    .write_gray       (write_gray_a),
    .write_count      (write_count_a),
    .stalled          (stalled_a),
    .read_enable      (fifo_read_enable_a),
    .read_addr        (fifo_read_addr_a),
    .read_data        (fifo_read_data_a),
    .train_start      (train_start),
    .train_contiguous (train_contiguous),
    .start_index      (start_index_a),
    .train_abort      (train_abort),
    .train_done       (reader_done_a),
    .overrun          (reader_overrun_a),
    .sample_valid     (sample_valid[0]),
    .sample_data0     (sample_data[0]),
    .sample_data1     (sample_data[1]),
    .sample_ready0    (sample_ready[0]),
    .sample_ready1    (sample_ready[1])
  );

  // ADC B capture path
  adc_capture u_adc_capture_b (
    .clk               (adcb_clk_root),
    .clk_n             (adcb_clk_n),
    .rst_n             (rst_adcb_n),
    .pad_data          (adcb_data_pad),
    .trig              (trig_pad),
    .fifo_write_enable (fifo_write_enable_b),
    .fifo_write_addr   (fifo_write_addr_b),
    .fifo_write_data   (fifo_write_data_b),
    .write_gray        (write_gray_b),
    .event_toggle      (event_toggle_b),
    .event_index       (event_index_b),
    .event_count       (event_count_b)
  );

  sample_fifo u_fifo_b (
    .write_clk    (adcb_clk_root),
    .write_enable (fifo_write_enable_b),
    .write_addr   (fifo_write_addr_b),
    .write_data   (fifo_write_data_b),
    .read_clk     (clk),
    .read_enable  (fifo_read_enable_b),
    .read_addr    (fifo_read_addr_b),
    .read_data    (fifo_read_data_b)
  );

  fifo_reader u_reader_b (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en_pad),
    .write_gray       (write_gray_b),
    .write_count      (write_count_b),
    .stalled          (stalled_b),
    .read_enable      (fifo_read_enable_b),
    .read_addr        (fifo_read_addr_b),
    .read_data        (fifo_read_data_b),
    .train_start      (train_start),
    .train_contiguous (train_contiguous),
    .start_index      (start_index_b),
    .train_abort      (train_abort),
    .train_done       (reader_done_b),
    .overrun          (reader_overrun_b),
    .sample_valid     (sample_valid[1]),
    .sample_data0     (sample_data[2]),
    .sample_data1     (sample_data[3]),
    .sample_ready0    (sample_ready[2]),
    .sample_ready1    (sample_ready[3])
  );

  // Train control
  train_control u_train_control (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rst_regs_n       (rst_regs_n),
    .scan_en          (scan_en_pad),
    .adca_reset_n     (rst_adca_n),
    .adcb_reset_n     (rst_adcb_n),
    .event_toggle_a   (event_toggle_a),
    .event_index_a    (event_index_a),
    .event_count_a    (event_count_a),
    .event_toggle_b   (event_toggle_b),
    .event_index_b    (event_index_b),
    .event_count_b    (event_count_b),
    .control_enable   (control_enable),
    .offset           (offset),
    .slot_phase       (slot_phase),
    .write_count_a    (write_count_a),
    .write_count_b    (write_count_b),
    .done_a           (reader_done_a),
    .done_b           (reader_done_b),
    .overrun_in_a     (reader_overrun_a),
    .overrun_in_b     (reader_overrun_b),
    .stalled_a        (stalled_a),
    .stalled_b        (stalled_b),
    .train_start      (train_start),
    .train_contiguous (train_contiguous),
    .train_abort      (train_abort),
    .start_index_a    (start_index_a),
    .start_index_b    (start_index_b),
    .train_running    (train_running),
    .train_held       (train_held),
    .drop_count       (drop_count),
    .mark_a           (mark_a),
    .mark_b           (mark_b),
    .overrun_a        (overrun_a),
    .overrun_b        (overrun_b),
    .watchdog_a       (watchdog_a),
    .watchdog_b       (watchdog_b)
  );

  // Cancellation engines, two per plane
  cancel_engine #(
    .LANES (LANES)
  ) u_engine0 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .test_mode        (test_mode_pad),
    .scan_en          (scan_en_pad),
    .sample_valid     (sample_valid[0]),
    .sample_data      (sample_data[0]),
    .sample_ready     (sample_ready[0]),
    .train_start      (train_start),
    .train_contiguous (train_contiguous),
    .train_abort      (train_abort),
    .mf_weight_live   (mf_weight_live),
    .mf_weight        (mf_weight),
    .tap_set          (tap_set),
    .pilot            (pilot),
    .lms_step         (lms_step),
    .lms_threshold    (lms_threshold),
    .mf_write         (mf_write),
    .c_stale          (c_stale[0]),
    .tap_req          (tap_req[0]),
    .tap_write        (tap_write),
    .tap_addr         (tap_addr),
    .tap_wdata        (tap_wdata),
    .tap_ack          (tap_ack[0]),
    .tap_rdata        (tap_rdata[15:0]),
    .tap_refused      (tap_refused[0]),
    .amp_valid        (amp_valid[0]),
    .amp              (amp[15:0]),
    .amp_ready        (amp_ready[0]),
    .lms_skip         (lms_skip[0])
  );

  cancel_engine #(
    .LANES (LANES)
  ) u_engine1 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .test_mode        (test_mode_pad),
    .scan_en          (scan_en_pad),
    .sample_valid     (sample_valid[0]),
    .sample_data      (sample_data[1]),
    .sample_ready     (sample_ready[1]),
    .train_start      (train_start),
    .train_contiguous (train_contiguous),
    .train_abort      (train_abort),
    .mf_weight_live   (mf_weight_live),
    .mf_weight        (mf_weight),
    .tap_set          (tap_set),
    .pilot            (pilot),
    .lms_step         (lms_step),
    .lms_threshold    (lms_threshold),
    .mf_write         (mf_write),
    .c_stale          (c_stale[1]),
    .tap_req          (tap_req[1]),
    .tap_write        (tap_write),
    .tap_addr         (tap_addr),
    .tap_wdata        (tap_wdata),
    .tap_ack          (tap_ack[1]),
    .tap_rdata        (tap_rdata[31:16]),
    .tap_refused      (tap_refused[1]),
    .amp_valid        (amp_valid[1]),
    .amp              (amp[31:16]),
    .amp_ready        (amp_ready[1]),
    .lms_skip         (lms_skip[1])
  );

  cancel_engine #(
    .LANES (LANES)
  ) u_engine2 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .test_mode        (test_mode_pad),
    .scan_en          (scan_en_pad),
    .sample_valid     (sample_valid[1]),
    .sample_data      (sample_data[2]),
    .sample_ready     (sample_ready[2]),
    .train_start      (train_start),
    .train_contiguous (train_contiguous),
    .train_abort      (train_abort),
    .mf_weight_live   (mf_weight_live),
    .mf_weight        (mf_weight),
    .tap_set          (tap_set),
    .pilot            (pilot),
    .lms_step         (lms_step),
    .lms_threshold    (lms_threshold),
    .mf_write         (mf_write),
    .c_stale          (c_stale[2]),
    .tap_req          (tap_req[2]),
    .tap_write        (tap_write),
    .tap_addr         (tap_addr),
    .tap_wdata        (tap_wdata),
    .tap_ack          (tap_ack[2]),
    .tap_rdata        (tap_rdata[47:32]),
    .tap_refused      (tap_refused[2]),
    .amp_valid        (amp_valid[2]),
    .amp              (amp[47:32]),
    .amp_ready        (amp_ready[2]),
    .lms_skip         (lms_skip[2])
  );

  cancel_engine #(
    .LANES (LANES)
  ) u_engine3 (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .test_mode        (test_mode_pad),
    .scan_en          (scan_en_pad),
    .sample_valid     (sample_valid[1]),
    .sample_data      (sample_data[3]),
    .sample_ready     (sample_ready[3]),
    .train_start      (train_start),
    .train_contiguous (train_contiguous),
    .train_abort      (train_abort),
    .mf_weight_live   (mf_weight_live),
    .mf_weight        (mf_weight),
    .tap_set          (tap_set),
    .pilot            (pilot),
    .lms_step         (lms_step),
    .lms_threshold    (lms_threshold),
    .mf_write         (mf_write),
    .c_stale          (c_stale[3]),
    .tap_req          (tap_req[3]),
    .tap_write        (tap_write),
    .tap_addr         (tap_addr),
    .tap_wdata        (tap_wdata),
    .tap_ack          (tap_ack[3]),
    .tap_rdata        (tap_rdata[63:48]),
    .tap_refused      (tap_refused[3]),
    .amp_valid        (amp_valid[3]),
    .amp              (amp[63:48]),
    .amp_ready        (amp_ready[3]),
    .lms_skip         (lms_skip[3])
  );

  // Position and results
  position_unit u_position (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en_pad),
    .amp_valid          (amp_valid),
    .amp                (amp),
    .amp_ready          (amp_ready),
    .train_start        (train_start),
    .train_abort        (train_abort),
    .position_threshold (position_threshold),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .res_ready          (res_ready)
  );

  result_buffer u_results (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .rst_hard_n    (rst_regs_n),
    .scan_en       (scan_en_pad),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .train_start   (train_start),
    .train_ready   (results_train_ready),
    .ready_bank    (results_ready_bank),
    .read_data     (results_read_data),
    .fetch         (output_fetch),
    .fetch_address (output_fetch_address),
    .send_bank     (output_send_bank),
    .send_busy     (output_send_busy),
    .send_done     (output_send_done)
  );

  output_port u_output (
    .clk           (out_clk_int),
    .rst_n         (rst_out_n),
    .clear         (clear_out),
    .out_data      (out_data_core),
    .out_valid     (out_valid_core),
    .train_ready   (results_train_ready),
    .ready_bank    (results_ready_bank),
    .read_data     (results_read_data),
    .fetch         (output_fetch),
    .fetch_address (output_fetch_address),
    .send_bank     (output_send_bank),
    .send_busy     (output_send_busy),
    .send_done     (output_send_done)
  );

  // Register access
  register_ring u_ring (
    .clk             (ring_clk_root),
    .rst_n           (rst_ring_n),
    .ring_in         (ring_in_pad),
    .ring_frame      (ring_frame_pad),
    .ring_out        (ring_out_core),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_data   (response_data)
  );

  register_file #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (rst_regs_n),
    .scan_en            (scan_en_pad),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .response_toggle    (response_toggle),
    .response_data      (response_data),
    .soft_reset         (soft_reset),
    .control_enable     (control_enable),
    .offset             (offset),
    .slot_phase         (slot_phase),
    .mf_weight_live     (mf_weight_live),
    .mf_weight          (mf_weight),
    .tap_set            (tap_set),
    .pilot              (pilot),
    .lms_step           (lms_step),
    .lms_threshold      (lms_threshold),
    .position_threshold (position_threshold),
    .mf_write           (mf_write),
    .tap_req            (tap_req),
    .tap_write          (tap_write),
    .tap_addr           (tap_addr),
    .tap_wdata          (tap_wdata),
    .tap_ack            (tap_ack),
    .tap_rdata          (tap_rdata),
    .c_stale            (c_stale),
    .tap_refused        (tap_refused),
    .lms_skip           (lms_skip),
    .train_start        (train_start),
    .train_abort        (train_abort),
    .train_running      (train_running),
    .train_held         (train_held),
    .overrun_a          (overrun_a),
    .overrun_b          (overrun_b),
    .watchdog_a         (watchdog_a),
    .watchdog_b         (watchdog_b),
    .drop_count         (drop_count),
    .mark_a             (mark_a),
    .mark_b             (mark_b),
    .abort_pulse        (train_abort)
  );

endmodule
