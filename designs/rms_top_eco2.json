{
  "top": "rms_top",
  "files": [
    "build/rms_top_eco2/rtl/rms_pkg.sv",
    "build/rms_top_eco2/rtl/rms_clock_gate.sv",
    "build/rms_top_eco2/rtl/rms_config.sv",
    "build/rms_top_eco2/rtl/rms_flop_fifo.sv",
    "build/rms_top_eco2/rtl/rms_input_unpacker.sv",
    "build/rms_top_eco2/rtl/rms_line_store.sv",
    "build/rms_top_eco2/rtl/rms_output_collector.sv",
    "build/rms_top_eco2/rtl/rms_regs.sv",
    "build/rms_top_eco2/rtl/rms_reset_sync.sv",
    "build/rms_top_eco2/rtl/rms_ring_crossing.sv",
    "build/rms_top_eco2/rtl/rms_ring_node.sv",
    "build/rms_top_eco2/rtl/rms_sequencer.sv",
    "build/rms_top_eco2/rtl/rms_spine.sv",
    "build/rms_top_eco2/rtl/rms_sram_line.sv",
    "build/rms_top_eco2/rtl/rms_sram_weight.sv",
    "build/rms_top_eco2/rtl/rms_sync.sv",
    "build/rms_top_eco2/rtl/rms_tile.sv",
    "build/rms_top_eco2/rtl/rms_tile_control.sv",
    "build/rms_top_eco2/rtl/rms_tile_fusion.sv",
    "build/rms_top_eco2/rtl/rms_tile_guide.sv",
    "build/rms_top_eco2/rtl/rms_tile_mac_lane.sv",
    "build/rms_top_eco2/rtl/rms_tile_operand.sv",
    "build/rms_top_eco2/rtl/rms_tile_params.sv",
    "build/rms_top_eco2/rtl/rms_tile_regfile.sv",
    "build/rms_top_eco2/rtl/rms_tile_requant.sv",
    "build/rms_top_eco2/rtl/rms_top.sv",
    "build/rms_top_eco2/rtl/rms_weight_store.sv",
    "build/rms_top_eco2/rtl/rms_window.sv"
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
      "build/rms_top_eco2/tb/rms_axis_check.sv",
      "build/rms_top_eco2/tb/rms_tb.sv"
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
