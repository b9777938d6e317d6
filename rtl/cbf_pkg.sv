// ----------------------------------------------------------------
// cbf_pkg.sv  Shared parameters and constants
// ----------------------------------------------------------------

// Groups in flight, chosen by the build with the design define CBF_SLOTS (2, 3 or 4).
// Two slots come nearest the planned 48,000 placed cells (runs/k_choice.rst) and are
// the default, the released design.
`ifndef CBF_SLOTS
`define CBF_SLOTS 2
`endif

package cbf_pkg;

  // Groups in flight and slot grid
  localparam int SLOTS            = `CBF_SLOTS;
  localparam int SLOT_INTERVAL    = (SLOTS == 2) ? 27 : (SLOTS == 3) ? 18 : 13;
  localparam int STEP_PERIOD      = SLOTS * SLOT_INTERVAL;

  // Word formats
  localparam int WORD_BITS        = 24;
  localparam int HALF_BITS        = 12;
  localparam int CORDIC_BITS      = 16;
  localparam int ITERATIONS       = 12;
  localparam int GROUP_WORDS      = 26;

  // CORDIC constants, Q2.14
  localparam logic [15:0] KC                 = 16'd26981;
  localparam logic [15:0] KC_INVERSE         = 16'd9949;
  localparam logic [15:0] KC_INVERSE_SQUARED = 16'd6042;

  // Pipeline latencies (cycles)
  localparam int ANGLE_PHASE_LATENCY    = 6;
  localparam int ANGLE_THETA_LATENCY    = 14;
  localparam int ANGLE_DIAGONAL_LATENCY = 16;
  localparam int LANE_LATENCY           = 14;
  localparam int LANE_THETA_DELAY       = 6;

endpackage
