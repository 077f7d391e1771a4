{
  "top": "bpm_top",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_gate.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/pad_supply.sv",
    "rtl/scan_out_mux.sv",
    "rtl/fifo_sram.sv",
    "rtl/tap_sram.sv",
    "rtl/result_sram.sv",
    "rtl/clock_reset.sv",
    "rtl/adc_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/fifo_reader.sv",
    "rtl/train_control.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/matched_filter.sv",
    "rtl/c_table.sv",
    "rtl/prediction_line.sv",
    "rtl/lms_update.sv",
    "rtl/tap_access.sv",
    "rtl/cancel_engine.sv",
    "rtl/position_unit.sv",
    "rtl/result_buffer.sv",
    "rtl/output_port.sv",
    "rtl/register_ring.sv",
    "rtl/register_file.sv",
    "rtl/bpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "adca_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "adcb_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bpm_tb",
    "files": [
      "tb/model/signal_gen_pkg.sv",
      "tb/model/bpm_model_pkg.sv",
      "tb/adc_driver.sv",
      "tb/ring_master.sv",
      "tb/output_monitor.sv",
      "tb/bpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=workload",
      "+test=pilot",
      "+test=ring",
      "+test=resets",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=trigger",
      "+test=faults",
      "+test=config",
      "+test=lms_edges",
      "+test=pairing",
      "+test=train_writes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bpm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bunch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
