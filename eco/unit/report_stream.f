// ----------------------------------------------------------------
// report_stream.f  Patched report stream testbench file list
// ----------------------------------------------------------------
build/eco/src/rtl/cbf_clock_gate.sv
build/eco/src/rtl/cbf_report_stream.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/ICGx2_ASAP7_75t_R.sv
tests/models/ICGx3_ASAP7_75t_R.sv
tests/models/ICGx4_ASAP7_75t_R.sv
eco/unit/cbf_report_stream_tb.sv
