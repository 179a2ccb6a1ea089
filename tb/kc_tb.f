// ---------------------------------------------------------------------------
// kc_tb.f : sources of the slice and its testbench
// ---------------------------------------------------------------------------
rtl/kc_pkg.sv
model/kc_fault_pkg.sv
model/DFFASRHQNx1_ASAP7_75t_R.v
model/ICGx1_ASAP7_75t_R.v
model/fakeram7_128x64.sv
model/fakeregfile_128x64.sv
rtl/kc_secded_enc.sv
rtl/kc_secded_dec.sv
rtl/kc_secded_syndrome.sv
rtl/kc_secded_correct.sv
rtl/kc_clock_gate.sv
rtl/kc_sync.sv
rtl/kc_reset_sync.sv
rtl/kc_tag_ram.sv
rtl/kc_counter_ram.sv
rtl/kc_bank_hash.sv
rtl/kc_bank_tag_match.sv
rtl/kc_bank.sv
rtl/kc_update_table.sv
rtl/kc_lookup.sv
rtl/kc_iface.sv
rtl/kc_install.sv
rtl/kc_ring_sync.sv
rtl/kc_ring_node.sv
rtl/kc_slice.sv
tb/kc_ref_model.sv
tb/kc_tb.sv
