{
  "top": "kc_bank",
  "files": [
    "rtl/kc_pkg.sv",
    "rtl/kc_clock_gate.sv",
    "rtl/kc_tag_ram.sv",
    "rtl/kc_counter_ram.sv",
    "rtl/kc_secded_enc.sv",
    "rtl/kc_secded_syndrome.sv",
    "rtl/kc_secded_correct.sv",
    "rtl/kc_secded_dec.sv",
    "rtl/kc_bank_hash.sv",
    "rtl/kc_bank_tag_match.sv",
    "rtl/kc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7692,
      "target_ns": 0.7692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kc_tb",
    "files": [
      "model/kc_fault_pkg.sv",
      "rtl/kc_sync.sv",
      "rtl/kc_reset_sync.sv",
      "rtl/kc_update_table.sv",
      "rtl/kc_lookup.sv",
      "rtl/kc_iface.sv",
      "rtl/kc_install.sv",
      "rtl/kc_ring_sync.sv",
      "rtl/kc_ring_node.sv",
      "rtl/kc_slice.sv",
      "tb/kc_ref_model.sv",
      "tb/kc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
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
      "+test=ring"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kc_bank.g1300.func.sdc"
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
