{
  "top": "corr_lane",
  "files": [
    "rtl/corr_lane_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x64.sv",
    "rtl/lane_sequencer.sv",
    "rtl/lane_state_port.sv",
    "rtl/lane_carrier_nco.sv",
    "rtl/lane_code_nco.sv",
    "rtl/lane_correlator.sv",
    "rtl/lane_dump.sv",
    "rtl/lane_rate_hold.sv",
    "rtl/lane_bist_collar.sv",
    "rtl/corr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "osoyoos_corr_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/sync_2ff.sv",
      "rtl/sram_256x64.sv",
      "rtl/sample_capture.sv",
      "rtl/block_receiver.sv",
      "rtl/block_issue.sv",
      "rtl/epoch_timer.sv",
      "rtl/dump_stage.sv",
      "rtl/engine_multiplier.sv",
      "rtl/engine_discriminator.sv",
      "rtl/engine_rate_bus.sv",
      "rtl/engine_dump_writer.sv",
      "rtl/vector_engine.sv",
      "rtl/spi_port.sv",
      "rtl/reg_file.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/corr_core.sv",
      "rtl/osoyoos_corr.sv",
      "model/corr_model_pkg.sv",
      "tb/gps_signal_pkg.sv",
      "tb/spi_host.sv",
      "tb/osoyoos_corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_core.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist +stuck=u_lane2.u_acc_ram +stuck_addr=37 +stuck_bit=41 +stuck_value=1",
      "+test=bist +stuck=u_lane1.u_state_ram +stuck_addr=12 +stuck_bit=3 +stuck_value=0 +stuck2=u_epoch_ram1 +stuck2_addr=200 +stuck2_bit=58 +stuck2_value=1",
      "+test=reset_rst",
      "+test=reset_soft",
      "+test=reset_csn",
      "+test=setup",
      "+test=epoch",
      "+test=swap",
      "+test=overrun",
      "+test=bist_track"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/corr_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
