{
  "top": "kanjira_doa",
  "files": [
    "rtl/kdoa_core_pkg.sv",
    "rtl/kdoa_broadcast.sv",
    "rtl/kdoa_clock_gate.sv",
    "rtl/kdoa_coefficient.sv",
    "rtl/kdoa_config.sv",
    "rtl/kdoa_core.sv",
    "rtl/kdoa_lane.sv",
    "rtl/kdoa_lane_file.sv",
    "rtl/kdoa_multiplier.sv",
    "rtl/kdoa_reciprocal.sv",
    "rtl/kdoa_reduction.sv",
    "rtl/kdoa_reset_ctrl.sv",
    "rtl/kdoa_result_output.sv",
    "rtl/kdoa_ring_node.sv",
    "rtl/kdoa_seq_lanczos.sv",
    "rtl/kdoa_seq_solve.sv",
    "rtl/kdoa_sequencer.sv",
    "rtl/kdoa_snapshot_banks.sv",
    "rtl/kdoa_snapshot_input.sv",
    "rtl/kdoa_sram_128x64.sv",
    "rtl/kdoa_sram_256x128.sv",
    "rtl/kdoa_sram_256x34.sv",
    "rtl/kdoa_sync.sv",
    "rtl/kdoa_weight_table.sv",
    "rtl/kanjira_doa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "kanjira_doa_tb",
    "files": [
      "tb/kanjira_doa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restarts",
      "+test=orders",
      "+test=signals",
      "+test=stalls +seed=2",
      "+test=compute_reset",
      "+test=ring_reset",
      "+test=weights",
      "+test=ring",
      "+test=failed_pairs",
      "+test=former"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kanjira_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kanjira_doa.sdc"
    ]
  },
  "goal": {
    "figure": "detection_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
