{
  "top": "dcr",
  "files": [
    "rtl/dcr_pkg.sv",
    "rtl/dcr_sync.sv",
    "rtl/dcr_reset_sync.sv",
    "rtl/dcr_clock_gate.sv",
    "rtl/dcr_sram_128x64.sv",
    "rtl/dcr_sram_256x32.sv",
    "rtl/dcr_ahb_slave.sv",
    "rtl/dcr_request_channel.sv",
    "rtl/dcr_registers.sv",
    "rtl/dcr_table_access.sv",
    "rtl/dcr_adc_capture.sv",
    "rtl/dcr_chirp.sv",
    "rtl/dcr_lo.sv",
    "rtl/dcr_mixer.sv",
    "rtl/dcr_delay_line.sv",
    "rtl/dcr_fir_mac.sv",
    "rtl/dcr_output.sv",
    "rtl/dcr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sample", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_fabric", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_sample_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": true}],
  "bench": {
    "top": "dcr_tb",
    "files": ["tb/dcr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=triggers",
      "+test=restarts",
      "+test=registers",
      "+test=saturation",
      "+test=resets",
      "+test=handshake_resets",
      "+test=clock_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcr_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_output", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
