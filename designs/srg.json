{
  "top": "srg",
  "files": [
    "rtl/srg_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/srg_clock_gate.sv",
    "rtl/srg_clock_mux.sv",
    "rtl/srg_sync.sv",
    "rtl/srg_scan_stage.sv",
    "rtl/srg_test_mux.sv",
    "rtl/srg_reset_sync.sv",
    "rtl/srg_cascade_chunk.sv",
    "rtl/srg_cascade.sv",
    "rtl/srg_slice_thermometer.sv",
    "rtl/srg_slice_lap_parity.sv",
    "rtl/srg_slice_first_one.sv",
    "rtl/srg_slice_normalize.sv",
    "rtl/srg_slice_segment.sv",
    "rtl/srg_slice_arrival.sv",
    "rtl/srg_slice_init.sv",
    "rtl/srg_slice_port.sv",
    "rtl/srg_slice_record.sv",
    "rtl/srg_slice_scan.sv",
    "rtl/srg_slice.sv",
    "rtl/srg_passthru.sv",
    "rtl/srg_regs_core.sv",
    "rtl/srg_regs_fabric.sv",
    "rtl/srg_window*.sv",
    "rtl/srg_build*.sv",
    "rtl/srg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "test_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srg_tb",
    "files": [
      "tb/srg_ref_model_pkg.sv",
      "tb/srg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=smoke",
      "+test=inorder",
      "+test=windows",
      "+test=reorder",
      "+test=segments",
      "+test=init",
      "+test=grants",
      "+test=workload",
      "+test=lone_build",
      "+test=resets",
      "+test=random +seed=1",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/srg_ref_model_pkg.sv",
  "macros": [
    "srg_slice",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srg/settings.tcl",
    "sdc": [
      "constraints/srg_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_arrival",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.322"
    ]
  }
}
