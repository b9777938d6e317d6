// ----------------------------------------------------------------
// cbf_snr_converter.sv  Eigenvalue to per-tone SNR code
// ----------------------------------------------------------------
module cbf_snr_converter (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [10:0] in_eigenvalue,
  input  logic [4:0]  in_exponent,
  input  logic [9:0]  in_offset,
  output logic        out_valid,
  output logic [7:0]  out_code
);

  // 40 log10(2) quarter-dB per octave, in 1/64
  localparam logic [9:0] OCTAVE_STEP = 10'd771;

  // 64 * 40 * log10(1 + m/32)
  function automatic logic [9:0] mantissa_level(input logic [4:0] mantissa);
    case (mantissa)
      5'd0:    return 10'd0;
      5'd1:    return 10'd34;
      5'd2:    return 10'd67;
      5'd3:    return 10'd100;
      5'd4:    return 10'd131;
      5'd5:    return 10'd161;
      5'd6:    return 10'd191;
      5'd7:    return 10'd220;
      5'd8:    return 10'd248;
      5'd9:    return 10'd276;
      5'd10:   return 10'd302;
      5'd11:   return 10'd328;
      5'd12:   return 10'd354;
      5'd13:   return 10'd379;
      5'd14:   return 10'd403;
      5'd15:   return 10'd427;
      5'd16:   return 10'd451;
      5'd17:   return 10'd474;
      5'd18:   return 10'd496;
      5'd19:   return 10'd518;
      5'd20:   return 10'd540;
      5'd21:   return 10'd561;
      5'd22:   return 10'd582;
      5'd23:   return 10'd602;
      5'd24:   return 10'd622;
      5'd25:   return 10'd642;
      5'd26:   return 10'd661;
      5'd27:   return 10'd680;
      5'd28:   return 10'd699;
      5'd29:   return 10'd717;
      5'd30:   return 10'd735;
      default: return 10'd753;
    endcase
  endfunction

  logic [3:0]  octave;
  logic [10:0] normalized;

  logic        normal_valid;
  logic        normal_zero;
  logic [4:0]  normal_scale;
  logic [4:0]  normal_mantissa;
  logic [9:0]  normal_offset;

  logic        level_valid;
  logic        level_zero;
  logic [14:0] level;
  logic [9:0]  level_offset;

  logic [10:0] quarter_db;

  // Leading one and mantissa
  always_comb begin
    octave = 4'd0;
    for (int bit_index = 1; bit_index < 11; bit_index++) begin
      if (in_eigenvalue[bit_index]) begin
        octave = 4'(bit_index);
      end
    end
    normalized = in_eigenvalue << (4'd10 - octave);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= in_valid;
    end
    normal_zero     <= in_eigenvalue == 11'd0;
    normal_scale    <= 5'(octave) + in_exponent;
    normal_mantissa <= normalized[9:5];
    normal_offset   <= in_offset;
  end

  // Level in 1/64 quarter-dB
  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= normal_valid;
    end
    level_zero   <= normal_zero;
    level        <= 15'(normal_scale) * 15'(OCTAVE_STEP) + 15'(mantissa_level(normal_mantissa));
    level_offset <= normal_offset;
  end

  // Offset and clamp
  always_comb begin
    quarter_db = 11'(level[14:6]) + {level_offset[9], level_offset};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_code  <= 8'd0;
    end else begin
      out_valid <= level_valid;
      if (level_zero || quarter_db[10]) begin
        out_code <= 8'd0;
      end else if (quarter_db[9:8] != 2'b00) begin
        out_code <= 8'd255;
      end else begin
        out_code <= quarter_db[7:0];
      end
    end
  end

endmodule
