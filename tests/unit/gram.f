// ----------------------------------------------------------------
// gram.f  Gram unit and buffer testbench file list
// ----------------------------------------------------------------
rtl/cbf_clock_gate.sv
rtl/cbf_gram_lane.sv
rtl/cbf_gram_rounder.sv
rtl/cbf_gram_unit.sv
rtl/cbf_sram_256x128.sv
rtl/cbf_gram_buffer.sv
tests/models/ICGx2_ASAP7_75t_R.sv
tests/models/ICGx3_ASAP7_75t_R.sv
tests/models/ICGx4_ASAP7_75t_R.sv
tests/models/fakeram_256x128.sv
tests/unit/cbf_gram_tb.sv
