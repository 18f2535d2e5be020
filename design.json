{
  "top": "abf",
  "files": [
    "rtl/abf_pkg.sv",
    "rtl/abf.sv",
    "rtl/abf_array_gated_register.sv",
    "rtl/abf_array_increment.sv",
    "rtl/abf_array_prefix_adder.sv",
    "rtl/abf_array_product_sum.sv",
    "rtl/abf_array_reciprocal.sv",
    "rtl/abf_array_register.sv",
    "rtl/abf_array_rotation.sv",
    "rtl/abf_array_row.sv",
    "rtl/abf_array_booth_code.sv",
    "rtl/abf_array_booth_tree.sv",
    "rtl/abf_array_divider_stage.sv",
    "rtl/abf_beam_fifo.sv",
    "rtl/abf_boundary_unit.sv",
    "rtl/abf_clock_gate.sv",
    "rtl/abf_combiner.sv",
    "rtl/abf_config_sync.sv",
    "rtl/abf_cordic_rotate.sv",
    "rtl/abf_cordic_vector.sv",
    "rtl/abf_core.sv",
    "rtl/abf_factor_store.sv",
    "rtl/abf_input_stage.sv",
    "rtl/abf_internal_unit.sv",
    "rtl/abf_reset_sync.sv",
    "rtl/abf_ring.sv",
    "rtl/abf_sequencer.sv",
    "rtl/abf_snapshot_buffer.sv",
    "rtl/abf_sram_256x48.sv",
    "rtl/abf_sram_256x64.sv",
    "rtl/abf_sync.sv",
    "rtl/abf_tracker.sv",
    "rtl/abf_tracker_correlator.sv",
    "rtl/abf_tracker_loop.sv",
    "rtl/abf_array_prefix_cell.sv",
    "rtl/abf_array_saturate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "abf_tb",
    "files": [
      "tb/abf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=7",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=interferer",
      "+test=phase_step +lock_within=48",
      "+test=config_midblock",
      "+test=snapshot_faults +seed=3",
      "+test=ring_handshake",
      "+test=zero_input",
      "+test=revision",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/abf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/abf_func.sdc",
      "constraints/abf_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "QR array architectures for adaptive weight calculation"
    ]
  }
}
