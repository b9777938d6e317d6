rtl/cbf_pkg.sv
rtl/cbf_cordic_scale.sv
rtl/cbf_cordic_rotate_stage.sv
rtl/cbf_cordic_direction_stage.sv
rtl/cbf_cordic_pivot.sv
rtl/cbf_angle_unit.sv
rtl/cbf_rotation_lane.sv
tests/unit/cbf_angle_unit_tb.sv
tests/unit/cbf_rotation_lane_tb.sv
