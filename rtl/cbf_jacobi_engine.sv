// ----------------------------------------------------------------
// cbf_jacobi_engine.sv  Jacobi engine with its register file and CORDICs
// ----------------------------------------------------------------
module cbf_jacobi_engine
  import cbf_pkg::*;
  import cbf_schedule_pkg::*;
#(
  parameter int SLOTS    = cbf_pkg::SLOTS,
  parameter int INTERVAL = cbf_pkg::SLOT_INTERVAL
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         record_valid,
  input  logic [255:0] record_data,
  output logic         record_ready,

  output logic         rsv_valid,
  output logic         rsv_is_end,
  input  logic         rsv_ready,

  output logic         res_valid,
  output logic         res_is_end,
  output logic [255:0] res_word0,
  output logic [255:0] res_word1,
  output logic [23:0]  res_end
);

  localparam int        SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam schedule_t SCHEDULE  = schedule_table(SLOTS, INTERVAL);

  // ================================================================
  // Interconnect
  // ================================================================
  logic [READ_PORTS-1:0]                 read_enable;
  logic [READ_PORTS-1:0][SLOT_BITS-1:0]  read_slot;
  logic [READ_PORTS-1:0][4:0]            read_word;
  logic [READ_PORTS-1:0][WORD_BITS-1:0]  read_data;
  logic [WRITE_PORTS-1:0]                write_enable;
  logic [WRITE_PORTS-1:0][SLOT_BITS-1:0] write_slot;
  logic [WRITE_PORTS-1:0][4:0]           write_word;
  logic [WRITE_PORTS-1:0][WORD_BITS-1:0] write_data;
  logic [SLOTS-1:0]                      identity_set;

  logic                                  angle_valid;
  logic [1:0][WORD_BITS-1:0]             angle_pp;
  logic [1:0][WORD_BITS-1:0]             angle_qq;
  logic [1:0][WORD_BITS-1:0]             angle_pq;
  logic                                  phase_valid;
  logic [1:0]                            skip;
  logic [1:0][12:0]                      phase_bits;
  logic                                  theta_valid;
  logic [1:0][15:0]                      theta;
  logic                                  diagonal_valid;
  logic [1:0][10:0]                      new_pp;
  logic [1:0][10:0]                      new_qq;

  logic [1:0]                            lane_valid;
  logic [1:0][WORD_BITS-1:0]             lane_first;
  logic [1:0][WORD_BITS-1:0]             lane_second;
  logic [1:0][12:0]                      lane_phase_bits;
  logic [1:0]                            lane_conjugate;
  logic [1:0]                            lane_skip;
  logic [1:0][15:0]                      lane_theta;
  logic [1:0]                            lane_out_valid;
  logic [1:0][WORD_BITS-1:0]             lane_out_first;
  logic [1:0][WORD_BITS-1:0]             lane_out_second;

  // ================================================================
  // Sweep sequencer
  // ================================================================
  cbf_sweep_sequencer #(
    .SLOTS    (SLOTS),
    .INTERVAL (INTERVAL)
  ) sequencer (
    .clk             (clk),
    .rst             (rst),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_ready    (record_ready),
    .rsv_valid       (rsv_valid),
    .rsv_is_end      (rsv_is_end),
    .rsv_ready       (rsv_ready),
    .res_valid       (res_valid),
    .res_is_end      (res_is_end),
    .res_word0       (res_word0),
    .res_word1       (res_word1),
    .res_end         (res_end),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .read_word       (read_word),
    .read_data       (read_data),
    .write_enable    (write_enable),
    .write_slot      (write_slot),
    .write_word      (write_word),
    .write_data      (write_data),
    .identity_set    (identity_set),
    .angle_valid     (angle_valid),
    .angle_pp        (angle_pp),
    .angle_qq        (angle_qq),
    .angle_pq        (angle_pq),
    .phase_valid     (phase_valid),
    .skip            (skip),
    .phase_bits      (phase_bits),
    .theta_valid     (theta_valid),
    .theta           (theta),
    .diagonal_valid  (diagonal_valid),
    .new_pp          (new_pp),
    .new_qq          (new_qq),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_second     (lane_second),
    .lane_phase_bits (lane_phase_bits),
    .lane_conjugate  (lane_conjugate),
    .lane_skip       (lane_skip),
    .lane_theta      (lane_theta),
    .lane_out_valid  (lane_out_valid),
    .lane_out_first  (lane_out_first),
    .lane_out_second (lane_out_second)
  );

  // ================================================================
  // Register file
  // ================================================================
  cbf_register_file #(
    .SLOTS       (SLOTS),
    .READ_PORTS  (READ_PORTS),
    .WRITE_PORTS (WRITE_PORTS),
    .READ_WORDS  (read_port_words(SCHEDULE)),
    .WRITE_WORDS (write_port_words(SCHEDULE))
  ) register_file (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_word    (read_word),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_word   (write_word),
    .write_data   (write_data),
    .identity_set (identity_set)
  );

  // ================================================================
  // CORDIC units
  // ================================================================
  cbf_angle_unit angle_unit (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (angle_valid),
    .in_pp          (angle_pp),
    .in_qq          (angle_qq),
    .in_pq          (angle_pq),
    .phase_valid    (phase_valid),
    .skip           (skip),
    .phase_bits     (phase_bits),
    .theta_valid    (theta_valid),
    .theta          (theta),
    .diagonal_valid (diagonal_valid),
    .new_pp         (new_pp),
    .new_qq         (new_qq)
  );

  // Results return on a fixed schedule, so the lanes carry no tag
  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    logic unused_tag;

    cbf_rotation_lane #(
      .TAG_BITS (1)
    ) lane_unit (
      .clk           (clk),
      .rst           (rst),
      .in_valid      (lane_valid[lane]),
      .in_first      (lane_first[lane]),
      .in_second     (lane_second[lane]),
      .in_phase_bits (lane_phase_bits[lane]),
      .in_conjugate  (lane_conjugate[lane]),
      .in_skip       (lane_skip[lane]),
      .in_tag        (1'b0),
      .theta         (lane_theta[lane]),
      .out_valid     (lane_out_valid[lane]),
      .out_first     (lane_out_first[lane]),
      .out_second    (lane_out_second[lane]),
      .out_tag       (unused_tag)
    );
  end

endmodule
