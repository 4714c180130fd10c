{
  "top": "smar",
  "files": [
    "rtl/smar_sync.sv",
    "rtl/smar_reset_sync.sv",
    "rtl/smar_clock_gate.sv",
    "rtl/smar_sram_2p.sv",
    "rtl/smar_sram_1p.sv",
    "rtl/smar_bist_collar.sv",
    "rtl/smar_stream_in.sv",
    "rtl/smar_stream_out.sv",
    "rtl/smar_cur_buffer.sv",
    "rtl/smar_window.sv",
    "rtl/smar_candidate.sv",
    "rtl/smar_sequencer.sv",
    "rtl/smar_match.sv",
    "rtl/smar_decision.sv",
    "rtl/smar_blend.sv",
    "rtl/smar_cfg_port.sv",
    "rtl/smar_registers.sv",
    "rtl/smar_bist.sv",
    "rtl/smar_tap.sv",
    "rtl/smar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smar_tb",
    "files": [
      "model/smar_model.sv",
      "tb/smar_tb_pkg.sv",
      "tb/smar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=vout_stall",
      "+test=registers",
      "+test=resets +seed=3",
      "+test=reset_lengths +seed=4",
      "+test=tap",
      "+test=bist",
      "+test=edges",
      "+test=half_row"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smar_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/smar_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
