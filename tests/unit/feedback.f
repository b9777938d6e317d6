rtl/cbf_pkg.sv
rtl/cbf_clock_gate.sv
rtl/cbf_sram_64x256.sv
rtl/cbf_feedback_cordic_stage.sv
rtl/cbf_feedback_cordic.sv
rtl/cbf_snr_converter.sv
rtl/cbf_average_divider.sv
rtl/cbf_tile_buffer.sv
rtl/cbf_feedback_unit.sv
rtl/cbf_report_stream.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/ICGx2_ASAP7_75t_R.sv
tests/models/ICGx3_ASAP7_75t_R.sv
tests/models/ICGx4_ASAP7_75t_R.sv
tests/models/fakeram7_64x256.sv
tests/unit/cbf_feedback_tb.sv
