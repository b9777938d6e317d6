rtl/cbf_pkg.sv
rtl/cbf_schedule_pkg.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/ICGx2_ASAP7_75t_R.sv
tests/models/ICGx3_ASAP7_75t_R.sv
tests/models/ICGx4_ASAP7_75t_R.sv
rtl/cbf_clock_gate.sv
rtl/cbf_cordic_scale.sv
rtl/cbf_cordic_rotate_stage.sv
rtl/cbf_cordic_direction_stage.sv
rtl/cbf_cordic_pivot.sv
rtl/cbf_angle_unit.sv
rtl/cbf_rotation_lane.sv
rtl/cbf_register_file.sv
rtl/cbf_sweep_sequencer.sv
rtl/cbf_jacobi_engine.sv
tests/unit/cbf_register_file_bench.sv
tests/unit/cbf_register_file_tb.sv
tests/unit/cbf_jacobi_engine_bench.sv
tests/unit/cbf_jacobi_engine_tb.sv
tests/unit/cbf_schedule_table.sv
