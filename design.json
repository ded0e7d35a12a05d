{
  "top": "devonport_aud",
  "files": [
    "rtl/aud_bch_pkg.sv",
    "rtl/aud_sync.sv",
    "rtl/aud_config_copy.sv",
    "rtl/aud_reset_sync.sv",
    "rtl/aud_clock_gate.sv",
    "rtl/aud_sram_rf128x64.sv",
    "rtl/aud_sram_256x64.sv",
    "rtl/aud_sram_64x256.sv",
    "rtl/aud_extractor.sv",
    "rtl/aud_sample_fifo.sv",
    "rtl/aud_decim_taps.sv",
    "rtl/aud_mac_unit.sv",
    "rtl/aud_mac_array.sv",
    "rtl/aud_coef_mem.sv",
    "rtl/aud_history_mem.sv",
    "rtl/aud_sequencer.sv",
    "rtl/aud_packet_assembler.sv",
    "rtl/aud_packet_buffer.sv",
    "rtl/aud_sink_scheduler.sv",
    "rtl/aud_reg_port.sv",
    "rtl/aud_regs.sv",
    "rtl/aud_video_pipe.sv",
    "rtl/devonport_aud.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "devonport_aud_tb",
    "files": ["tb/aud_model_pkg.sv", "tb/devonport_aud_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_sinks",
      "+test=idle",
      "+test=budget_1",
      "+test=budget_2",
      "+test=resets",
      "+test=reset_handshake",
      "+test=errors",
      "+test=config",
      "+test=status",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/aud_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/devonport_aud.sdc"]},
  "goal": {"figure": "bench_max_frame_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
