{
  "top": "cru",
  "files": [
    "rtl/cru_pkg.sv",
    "rtl/cru_sync.sv",
    "rtl/cru_reset_sync.sv",
    "rtl/cru_clock_gate.sv",
    "rtl/cru_sram_64x256.sv",
    "rtl/cru_sram_256x64.sv",
    "rtl/cru_intake.sv",
    "rtl/cru_predictor.sv",
    "rtl/cru_metadata.sv",
    "rtl/cru_locator.sv",
    "rtl/cru_read_table.sv",
    "rtl/cru_issue.sv",
    "rtl/cru_return.sv",
    "rtl/cru_regs.sv",
    "rtl/cru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cru_tb",
    "files": [
      "tb/cru_ref_model.sv",
      "tb/cru_tb_scheduler.sv",
      "tb/cru_tb_engine.sv",
      "tb/cru_tb_traffic.sv",
      "tb/cru_tb_pins.sv",
      "tb/cru_tb_tests.sv",
      "tb/cru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=ordering,part_order,refill_owner,part_slot",
      "+test=relocation",
      "+test=idle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=poison",
      "+test=formats",
      "+test=full",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cru_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GRLIB Ethernet transmitter (greth_tx), synchronization section"
    ]
  }
}
