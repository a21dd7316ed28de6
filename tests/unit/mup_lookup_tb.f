// =============================================================================
// mup_lookup_tb.f       Unit testbench files, mup_lookup
// =============================================================================

rtl/common/mup_pkg.sv
tb/models/mup_fault_pkg.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_64x256.sv
rtl/common/mup_secded_enc.sv
rtl/common/mup_secded_dec.sv
rtl/common/mup_mbist_collar.sv
rtl/common/sram_256x128.sv
rtl/common/sram_64x256.sv
rtl/pipe/mup_entry_correct.sv
rtl/pipe/mup_way_check.sv
rtl/pipe/mup_row_syndrome.sv
rtl/pipe/mup_row_check.sv
rtl/common/mup_clock_gate.sv
rtl/pipe/mup_table_port.sv
rtl/pipe/mup_write_back.sv
rtl/pipe/mup_lookup.sv
tests/unit/mup_lookup_tb.sv
