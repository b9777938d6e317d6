// ----------------------------------------------------------------
// infra.f  Infrastructure unit testbench file list
// ----------------------------------------------------------------
rtl/cbf_sync.sv
rtl/cbf_reset_sync.sv
rtl/cbf_clock_gate.sv
rtl/cbf_sram_256x128.sv
rtl/cbf_sram_64x256.sv
rtl/cbf_ahb_regs.sv
rtl/cbf_config_crossing.sv
rtl/cbf_event_crossing.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/ICGx2_ASAP7_75t_R.sv
tests/models/ICGx3_ASAP7_75t_R.sv
tests/models/ICGx4_ASAP7_75t_R.sv
tests/models/fakeram_256x128.sv
tests/models/fakeram7_64x256.sv
tests/unit/tb_cbf_sram.sv
tests/unit/tb_cbf_clock_gate.sv
tests/unit/tb_cbf_reset_sync.sv
tests/unit/tb_cbf_fabric.sv
