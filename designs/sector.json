{
  "top": "sector",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/position_evaluator.sv",
    "rtl/window_evaluator.sv",
    "rtl/cluster_compactor.sv",
    "rtl/sector_aligner.sv",
    "rtl/sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bodrum_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/sync_bit_reset.sv",
      "rtl/reset_sync.sv",
      "rtl/template_ram.sv",
      "rtl/map_input.sv",
      "rtl/shape_classifier.sv",
      "rtl/topology_unit.sv",
      "rtl/register_block.sv",
      "rtl/ahb_slave.sv",
      "rtl/bodrum.sv",
      "tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv",
      "tb/bodrum_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=shapes",
      "+test=noise",
      "+test=templates",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=thresholds"
    ],
    "instance": "dut.u_sector0"
  },
  "spec": "doc/interface.rst",
  "model": "model/bodrum_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/sector/config.mk",
    "sdc": [
      "constraints/sector_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
