{
  "top": "dcr",
  "files": [
    "build/eco/rtl/dcr_pkg.sv",
    "build/eco/rtl/dcr_sync.sv",
    "build/eco/rtl/dcr_reset_sync.sv",
    "build/eco/rtl/dcr_clock_gate.sv",
    "build/eco/rtl/dcr_sram_128x64.sv",
    "build/eco/rtl/dcr_sram_256x32.sv",
    "build/eco/rtl/dcr_ahb_slave.sv",
    "build/eco/rtl/dcr_request_channel.sv",
    "build/eco/rtl/dcr_registers.sv",
    "build/eco/rtl/dcr_table_access.sv",
    "build/eco/rtl/dcr_adc_capture.sv",
    "build/eco/rtl/dcr_chirp.sv",
    "build/eco/rtl/dcr_lo.sv",
    "build/eco/rtl/dcr_mixer.sv",
    "build/eco/rtl/dcr_delay_line.sv",
    "build/eco/rtl/dcr_fir_mac.sv",
    "build/eco/rtl/dcr_output.sv",
    "build/eco/rtl/dcr.sv"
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
    "files": ["build/eco/tb/dcr_tb.sv"],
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
      "+test=clock_stop",
      "+test=triangle",
      "+test=triangle_changes",
      "+test=triangle_resets"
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
