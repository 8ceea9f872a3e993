{
  "top": "cvu_tile",
  "files": [
    "rtl/common/cvu_pkg.sv",
    "rtl/common/cvu_ram_128x64.sv",
    "rtl/common/cvu_ram_64x64.sv",
    "rtl/common/cvu_reset_sync.sv",
    "rtl/common/cvu_sync2.sv",
    "rtl/tile/cvu_lane.sv",
    "rtl/tile/cvu_mbist_collar.sv",
    "rtl/tile/cvu_mbist_engine.sv",
    "rtl/tile/cvu_multiplier.sv",
    "rtl/tile/cvu_squarer.sv",
    "rtl/tile/cvu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cvu_tb",
    "files": [
      "rtl/top/cvu_top_pkg.sv",
      "rtl/top/cvu_axi_regs.sv",
      "rtl/top/cvu_bist_control.sv",
      "rtl/top/cvu_column.sv",
      "rtl/top/cvu_delta_divide.sv",
      "rtl/top/cvu_egress.sv",
      "rtl/top/cvu_ingress.sv",
      "rtl/top/cvu_scaler.sv",
      "rtl/top/cvu_sum_reduce.sv",
      "rtl/top/cvu_tick_control.sv",
      "rtl/top/cvu_top.sv",
      "tb/cvu_fault_pkg.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/cvu_tb_pkg.sv",
      "tb/cvu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=snapshot",
      "+test=stalls +seed=3",
      "+test=framing",
      "+test=axi",
      "+test=mbist",
      "+test=mbist_fault +seed=5",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_cross",
      "+test=reset_random +seed=7",
      "+test=extremes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cvu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tick_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
