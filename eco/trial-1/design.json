{
  "top": "hpcd",
  "files": [
    "build/eco/trial-1/rtl/bank_ports.v",
    "build/eco/trial-1/rtl/bdd_decoder.v",
    "build/eco/trial-1/rtl/bit_locator.v",
    "build/eco/trial-1/rtl/clock_gate.v",
    "build/eco/trial-1/rtl/config_cdc.v",
    "build/eco/trial-1/rtl/counter_bank.v",
    "build/eco/trial-1/rtl/decode_engine.v",
    "build/eco/trial-1/rtl/event_counter.v",
    "build/eco/trial-1/rtl/flip_unit.v",
    "build/eco/trial-1/rtl/frame_table.v",
    "build/eco/trial-1/rtl/gf_antilog.v",
    "build/eco/trial-1/rtl/gf_cube_root.v",
    "build/eco/trial-1/rtl/gf_cubic_roots.v",
    "build/eco/trial-1/rtl/gf_log.v",
    "build/eco/trial-1/rtl/gf_power.v",
    "build/eco/trial-1/rtl/hpcd.v",
    "build/eco/trial-1/rtl/hpcd_part.v",
    "build/eco/trial-1/rtl/input_stage.v",
    "build/eco/trial-1/rtl/lookup_table.v",
    "build/eco/trial-1/rtl/metal_revision.v",
    "build/eco/trial-1/rtl/mod255_add.v",
    "build/eco/trial-1/rtl/mod255_csa.v",
    "build/eco/trial-1/rtl/output_buffer.v",
    "build/eco/trial-1/rtl/payload_packer.v",
    "build/eco/trial-1/rtl/plane_store.v",
    "build/eco/trial-1/rtl/regfile_64x64.v",
    "build/eco/trial-1/rtl/reset_sync.v",
    "build/eco/trial-1/rtl/return_chain.v",
    "build/eco/trial-1/rtl/ring_node.v",
    "build/eco/trial-1/rtl/ring_registers.v",
    "build/eco/trial-1/rtl/sram_256x64.v",
    "build/eco/trial-1/rtl/sync_bit.v",
    "build/eco/trial-1/rtl/syndrome_array.v"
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
      "+test=ring +revision=1",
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
