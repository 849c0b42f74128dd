{
  "top": "rms_top",
  "files": [
    "rtl/rms_pkg.sv",
    "rtl/rms_clock_gate.sv",
    "rtl/rms_config.sv",
    "rtl/rms_flop_fifo.sv",
    "rtl/rms_input_unpacker.sv",
    "rtl/rms_line_store.sv",
    "rtl/rms_output_collector.sv",
    "rtl/rms_regs.sv",
    "rtl/rms_reset_sync.sv",
    "rtl/rms_ring_crossing.sv",
    "rtl/rms_ring_node.sv",
    "rtl/rms_sequencer.sv",
    "rtl/rms_spine.sv",
    "rtl/rms_sram_line.sv",
    "rtl/rms_sram_weight.sv",
    "rtl/rms_sync.sv",
    "rtl/rms_tie_high.sv",
    "rtl/rms_tie_low.sv",
    "rtl/rms_tile.sv",
    "rtl/rms_tile_control.sv",
    "rtl/rms_tile_fusion.sv",
    "rtl/rms_tile_guide.sv",
    "rtl/rms_tile_mac_lane.sv",
    "rtl/rms_tile_operand.sv",
    "rtl/rms_tile_params.sv",
    "rtl/rms_tile_regfile.sv",
    "rtl/rms_tile_requant.sv",
    "rtl/rms_top.sv",
    "rtl/rms_weight_store.sv",
    "rtl/rms_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rms_tb",
    "files": [
      "sim/fakeram7_2048x39.v",
      "sim/fakeram_256x128.v",
      "tb/rms_axis_check.sv",
      "tb/rms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=errors",
      "+test=ring",
      "+test=bankswap",
      "+test=rewrite",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=rate",
      "+test=pages",
      "+test=recycle"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rms_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "rms_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/rms_top.tcl",
    "sdc": [
      "constraints/rms_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "quad_cycles_at_16_lanes",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
