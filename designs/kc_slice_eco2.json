{
  "top": "kc_slice",
  "files": [
    "build/eco2/src/rtl/kc_pkg.sv",
    "build/eco2/src/rtl/kc_bank.sv",
    "build/eco2/src/rtl/kc_bank_hash.sv",
    "build/eco2/src/rtl/kc_bank_tag_match.sv",
    "build/eco2/src/rtl/kc_clock_gate.sv",
    "build/eco2/src/rtl/kc_counter_ram.sv",
    "build/eco2/src/rtl/kc_iface.sv",
    "build/eco2/src/rtl/kc_install.sv",
    "build/eco2/src/rtl/kc_lookup.sv",
    "build/eco2/src/rtl/kc_reset_sync.sv",
    "build/eco2/src/rtl/kc_ring_node.sv",
    "build/eco2/src/rtl/kc_ring_sync.sv",
    "build/eco2/src/rtl/kc_secded_correct.sv",
    "build/eco2/src/rtl/kc_secded_dec.sv",
    "build/eco2/src/rtl/kc_secded_enc.sv",
    "build/eco2/src/rtl/kc_secded_syndrome.sv",
    "build/eco2/src/rtl/kc_slice.sv",
    "build/eco2/src/rtl/kc_sync.sv",
    "build/eco2/src/rtl/kc_tag_ram.sv",
    "build/eco2/src/rtl/kc_update_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
    "top": "kc_tb",
    "files": [
      "model/kc_fault_pkg.sv",
      "build/eco2/src/tb/kc_ref_model.sv",
      "build/eco2/src/tb/kc_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets_core",
      "+test=resets_ring",
      "+test=resets_min",
      "+test=resets_transfer",
      "+test=bypass",
      "+test=rekey",
      "+test=matrix",
      "+test=ecc",
      "+test=ring",
      "+test=multi_hit"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "kc_bank",
    "kc_lookup"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kc_slice.func.sdc"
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
