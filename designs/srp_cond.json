{
  "top": "srp_cond",
  "files": [
    "rtl/common/srp_pkg.sv",
    "rtl/common/srp_clock_gate.sv",
    "rtl/common/srp_phasor.sv",
    "rtl/common/srp_quarter_sine.sv",
    "rtl/common/srp_ram_collar.sv",
    "rtl/common/srp_reset_sync.sv",
    "rtl/cond/srp_cond.sv",
    "rtl/cond/srp_cond_coefficients.sv",
    "rtl/cond/srp_cond_cordic_step.sv",
    "rtl/cond/srp_cond_gather.sv",
    "rtl/cond/srp_cond_rotate.sv",
    "rtl/cond/srp_cond_steer.sv",
    "rtl/cond/srp_cond_whiten.sv"
  ],
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "srp_tb",
    "files": [
      "rtl/tile/srp_tile.sv",
      "rtl/tile/srp_tile_beam.sv",
      "rtl/tile/srp_tile_config.sv",
      "rtl/tile/srp_tile_generator.sv",
      "rtl/tile/srp_tile_lane.sv",
      "rtl/tile/srp_tile_ring.sv",
      "rtl/tile/srp_tile_samples.sv",
      "rtl/tile/srp_tile_sequencer.sv",
      "rtl/top/srp_top.sv",
      "rtl/top/srp_top_band.sv",
      "rtl/top/srp_top_bist.sv",
      "rtl/top/srp_top_check.sv",
      "rtl/top/srp_top_config.sv",
      "rtl/top/srp_top_divider.sv",
      "rtl/top/srp_top_input.sv",
      "rtl/top/srp_top_peak.sv",
      "rtl/top/srp_top_report.sv",
      "rtl/top/srp_top_reset.sv",
      "tb/srp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_cond",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=tiles",
      "+test=gaps",
      "+test=reset",
      "+test=boundary",
      "+test=bist",
      "+test=bist_fault +fault_macro=tile2 +fault_bit=6",
      "+test=bist_fault +fault_macro=uramb0e,uramb1o,urammap +fault_bits=109",
      "+test=bist_fault +fault_macro=tile1,uramb0o,uramb1e +fault_stuck=0 +fault_bits=26"
    ]
  },
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/srp_cond/func.sdc"
    ]
  },
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "spec": "doc/spec.rst",
  "model": "model/srp_model.py",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
