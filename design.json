{
  "top": "hpcd",
  "files": [
    "rtl/bank_ports.v",
    "rtl/bdd_decoder.v",
    "rtl/bit_locator.v",
    "rtl/clock_gate.v",
    "rtl/config_cdc.v",
    "rtl/counter_bank.v",
    "rtl/decode_engine.v",
    "rtl/event_counter.v",
    "rtl/flip_unit.v",
    "rtl/frame_table.v",
    "rtl/gf_antilog.v",
    "rtl/gf_cube_root.v",
    "rtl/gf_cubic_roots.v",
    "rtl/gf_log.v",
    "rtl/gf_power.v",
    "rtl/hpcd.v",
    "rtl/hpcd_part.v",
    "rtl/input_stage.v",
    "rtl/lookup_table.v",
    "rtl/metal_revision.v",
    "rtl/mod255_add.v",
    "rtl/mod255_csa.v",
    "rtl/output_buffer.v",
    "rtl/payload_packer.v",
    "rtl/plane_store.v",
    "rtl/regfile_64x64.v",
    "rtl/reset_sync.v",
    "rtl/return_chain.v",
    "rtl/ring_node.v",
    "rtl/ring_registers.v",
    "rtl/sram_256x64.v",
    "rtl/sync_bit.v",
    "rtl/syndrome_array.v"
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpcd_tb",
    "files": [
      "tb/hpcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors_low",
      "+test=errors_high",
      "+test=anchors",
      "+test=format",
      "+test=passes",
      "+test=cutoff",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring",
      "+test=hazards"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hpcd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "hpcd_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hpcd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Reed and Solomon, encoding paper"
    ]
  }
}
