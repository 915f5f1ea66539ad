{
  "top": "srg_slice",
  "files": [
    "rtl/srg_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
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
    "rtl/srg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srg_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/sram_64x256.sv",
      "rtl/srg_clock_gate.sv",
      "rtl/srg_clock_mux.sv",
      "rtl/srg_sync.sv",
      "rtl/srg_test_mux.sv",
      "rtl/srg_reset_sync.sv",
      "rtl/srg_passthru.sv",
      "rtl/srg_regs_core.sv",
      "rtl/srg_regs_fabric.sv",
      "rtl/srg_window*.sv",
      "rtl/srg_build*.sv",
      "rtl/srg.sv",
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
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srg_slice/settings.tcl",
    "sdc": [
      "constraints/srg_slice_flow.sdc"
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
