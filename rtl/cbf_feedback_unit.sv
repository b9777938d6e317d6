// ----------------------------------------------------------------
// cbf_feedback_unit.sv  Angles, SNRs and report items per tile
// ----------------------------------------------------------------
module cbf_feedback_unit (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // Groups in their places
  input  logic [1:0][15:0]    group_landed,
  output logic                place_release,
  output logic                place_bank,
  output logic [3:0]          place_index,

  // End records
  input  logic                end_ready,
  input  logic [23:0]         end_record,
  input  logic [4:0]          end_groups,
  input  logic [1:0]          end_tile,
  output logic                end_release,

  // Bank access
  output logic                access_request,
  output logic                access_write,
  output logic                access_bank,
  output logic [5:0]          access_address,
  output logic [255:0]        access_data,
  input  logic                access_grant,
  input  logic [255:0]        read_data,

  // Report items
  output logic                item_valid,
  input  logic                item_ready,
  output logic [3:0]          item_type,
  output logic                item_wide,
  output logic                item_last,
  output logic [95:0]         item_payload
);

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------

  localparam logic [3:0] BEAT_ANGLE   = 4'hA;
  localparam logic [3:0] BEAT_SUMMARY = 4'hB;
  localparam logic [3:0] BEAT_DELTA   = 4'hC;

  localparam logic [1:0] VECTOR = 2'd0;
  localparam logic [1:0] PHASE  = 2'd1;
  localparam logic [1:0] PAIR   = 2'd2;

  // Working registers: row r, sorted column c, real and imaginary part
  localparam logic [4:0] X00_RE = 5'd0;
  localparam logic [4:0] X00_IM = 5'd1;
  localparam logic [4:0] X01_RE = 5'd2;
  localparam logic [4:0] X01_IM = 5'd3;
  localparam logic [4:0] X02_RE = 5'd4;
  localparam logic [4:0] X02_IM = 5'd5;
  localparam logic [4:0] X10_RE = 5'd6;
  localparam logic [4:0] X10_IM = 5'd7;
  localparam logic [4:0] X11_RE = 5'd8;
  localparam logic [4:0] X11_IM = 5'd9;
  localparam logic [4:0] X12_RE = 5'd10;
  localparam logic [4:0] X12_IM = 5'd11;
  localparam logic [4:0] X20_RE = 5'd12;
  localparam logic [4:0] X20_IM = 5'd13;
  localparam logic [4:0] X21_RE = 5'd14;
  localparam logic [4:0] X21_IM = 5'd15;
  localparam logic [4:0] X22_RE = 5'd16;
  localparam logic [4:0] X22_IM = 5'd17;
  localparam logic [4:0] X30_RE = 5'd18;
  localparam logic [4:0] X30_IM = 5'd19;
  localparam logic [4:0] X31_RE = 5'd20;
  localparam logic [4:0] X31_IM = 5'd21;
  localparam logic [4:0] X32_RE = 5'd22;
  localparam logic [4:0] X32_IM = 5'd23;

  // Angles in record order
  localparam logic [3:0] PHI11 = 4'd0;
  localparam logic [3:0] PHI21 = 4'd1;
  localparam logic [3:0] PHI31 = 4'd2;
  localparam logic [3:0] PSI21 = 4'd3;
  localparam logic [3:0] PSI31 = 4'd4;
  localparam logic [3:0] PSI41 = 4'd5;
  localparam logic [3:0] PHI22 = 4'd6;
  localparam logic [3:0] PHI32 = 4'd7;
  localparam logic [3:0] PSI32 = 4'd8;
  localparam logic [3:0] PSI42 = 4'd9;
  localparam logic [3:0] PHI33 = 4'd10;
  localparam logic [3:0] PSI43 = 4'd11;
  localparam logic [3:0] NONE  = 4'd0;

  localparam logic [5:0] PROGRAM_LENGTH = 6'd48;

  typedef struct packed {
    logic [1:0] mode;
    logic [4:0] source_x;
    logic [4:0] source_y;
    logic       write_y;
    logic [1:0] slot;
    logic       angle_valid;
    logic [3:0] angle;
  } instruction_t;

  typedef struct packed {
    logic       angle_valid;
    logic [3:0] angle;
    logic       write_y;
    logic [4:0] target_y;
    logic [4:0] target_x;
  } tag_t;

  typedef enum logic [4:0] {
    WAIT_GROUP,
    READ_HEAD,
    HEAD_DATA,
    SORT,
    READ_LOW,
    LOW_DATA,
    READ_HIGH,
    HIGH_DATA,
    RUN,
    RECORD,
    WRITE_SNR,
    END_SNR,
    TILE_DONE,
    DIVIDE_START,
    DIVIDE_WAIT,
    SUMMARY,
    DELTA_READ,
    DELTA_DATA,
    DELTA_FIELD,
    DELTA_SEND,
    FINISH
  } state_t;

  // ----------------------------------------------------------------
  // Givens program
  // ----------------------------------------------------------------

  // Column 3 of V never reaches an angle, so the program leaves it out.
  // Vectorings take the four direction slots in turn. Rotations pick up their directions stage
  // by stage, so every rotation must issue before the vectoring that next takes its slot.
  function automatic instruction_t program_entry(input logic [5:0] index);
    instruction_t entry;
    case (index)
      // last row real
      6'd0:    entry = '{VECTOR, X30_RE, X30_IM, 1'b0, 2'd0, 1'b0, NONE};
      6'd1:    entry = '{PHASE,  X00_RE, X00_IM, 1'b1, 2'd0, 1'b0, NONE};
      6'd2:    entry = '{PHASE,  X10_RE, X10_IM, 1'b1, 2'd0, 1'b0, NONE};
      6'd3:    entry = '{VECTOR, X31_RE, X31_IM, 1'b0, 2'd1, 1'b0, NONE};
      6'd4:    entry = '{PHASE,  X01_RE, X01_IM, 1'b1, 2'd1, 1'b0, NONE};
      6'd5:    entry = '{PHASE,  X11_RE, X11_IM, 1'b1, 2'd1, 1'b0, NONE};
      6'd6:    entry = '{VECTOR, X32_RE, X32_IM, 1'b0, 2'd2, 1'b0, NONE};
      6'd7:    entry = '{PHASE,  X02_RE, X02_IM, 1'b1, 2'd2, 1'b0, NONE};
      6'd8:    entry = '{PHASE,  X12_RE, X12_IM, 1'b1, 2'd2, 1'b0, NONE};
      6'd9:    entry = '{PHASE,  X20_RE, X20_IM, 1'b1, 2'd0, 1'b0, NONE};
      6'd10:   entry = '{PHASE,  X21_RE, X21_IM, 1'b1, 2'd1, 1'b0, NONE};
      // column 0
      6'd11:   entry = '{VECTOR, X00_RE, X00_IM, 1'b0, 2'd3, 1'b1, PHI11};
      6'd12:   entry = '{VECTOR, X10_RE, X10_IM, 1'b0, 2'd0, 1'b1, PHI21};
      6'd13:   entry = '{PHASE,  X22_RE, X22_IM, 1'b1, 2'd2, 1'b0, NONE};
      6'd14:   entry = '{PHASE,  X01_RE, X01_IM, 1'b1, 2'd3, 1'b0, NONE};
      6'd15:   entry = '{PHASE,  X11_RE, X11_IM, 1'b1, 2'd0, 1'b0, NONE};
      6'd16:   entry = '{PHASE,  X02_RE, X02_IM, 1'b1, 2'd3, 1'b0, NONE};
      6'd17:   entry = '{PHASE,  X12_RE, X12_IM, 1'b1, 2'd0, 1'b0, NONE};
      6'd18:   entry = '{VECTOR, X20_RE, X20_IM, 1'b0, 2'd1, 1'b1, PHI31};
      6'd19:   entry = '{PHASE,  X21_RE, X21_IM, 1'b1, 2'd1, 1'b0, NONE};
      6'd20:   entry = '{VECTOR, X00_RE, X10_RE, 1'b0, 2'd2, 1'b1, PSI21};
      6'd21:   entry = '{PHASE,  X22_RE, X22_IM, 1'b1, 2'd1, 1'b0, NONE};
      6'd22:   entry = '{PAIR,   X01_RE, X11_RE, 1'b1, 2'd2, 1'b0, NONE};
      6'd23:   entry = '{PAIR,   X01_IM, X11_IM, 1'b1, 2'd2, 1'b0, NONE};
      6'd24:   entry = '{PAIR,   X02_RE, X12_RE, 1'b1, 2'd2, 1'b0, NONE};
      6'd25:   entry = '{PAIR,   X02_IM, X12_IM, 1'b1, 2'd2, 1'b0, NONE};
      6'd26:   entry = '{VECTOR, X00_RE, X20_RE, 1'b0, 2'd3, 1'b1, PSI31};
      6'd27:   entry = '{PAIR,   X01_RE, X21_RE, 1'b1, 2'd3, 1'b0, NONE};
      6'd28:   entry = '{PAIR,   X01_IM, X21_IM, 1'b1, 2'd3, 1'b0, NONE};
      // column 1 starts while column 0 finishes
      6'd29:   entry = '{VECTOR, X11_RE, X11_IM, 1'b0, 2'd0, 1'b1, PHI22};
      6'd30:   entry = '{PAIR,   X02_RE, X22_RE, 1'b1, 2'd3, 1'b0, NONE};
      6'd31:   entry = '{PAIR,   X02_IM, X22_IM, 1'b1, 2'd3, 1'b0, NONE};
      6'd32:   entry = '{PHASE,  X12_RE, X12_IM, 1'b1, 2'd0, 1'b0, NONE};
      6'd33:   entry = '{VECTOR, X00_RE, X30_RE, 1'b0, 2'd1, 1'b1, PSI41};
      6'd34:   entry = '{PAIR,   X01_RE, X31_RE, 1'b1, 2'd1, 1'b0, NONE};
      6'd35:   entry = '{VECTOR, X21_RE, X21_IM, 1'b0, 2'd2, 1'b1, PHI32};
      6'd36:   entry = '{PAIR,   X01_IM, X31_IM, 1'b1, 2'd1, 1'b0, NONE};
      6'd37:   entry = '{PAIR,   X02_RE, X32_RE, 1'b1, 2'd1, 1'b0, NONE};
      6'd38:   entry = '{PHASE,  X22_RE, X22_IM, 1'b1, 2'd2, 1'b0, NONE};
      6'd39:   entry = '{PAIR,   X02_IM, X32_IM, 1'b1, 2'd1, 1'b0, NONE};
      6'd40:   entry = '{VECTOR, X11_RE, X21_RE, 1'b0, 2'd3, 1'b1, PSI32};
      6'd41:   entry = '{PAIR,   X12_RE, X22_RE, 1'b1, 2'd3, 1'b0, NONE};
      6'd42:   entry = '{PAIR,   X12_IM, X22_IM, 1'b1, 2'd3, 1'b0, NONE};
      6'd43:   entry = '{VECTOR, X11_RE, X31_RE, 1'b0, 2'd0, 1'b1, PSI42};
      6'd44:   entry = '{PAIR,   X12_RE, X32_RE, 1'b1, 2'd0, 1'b0, NONE};
      // column 2
      6'd45:   entry = '{VECTOR, X22_RE, X22_IM, 1'b0, 2'd1, 1'b1, PHI33};
      6'd46:   entry = '{PAIR,   X12_IM, X32_IM, 1'b1, 2'd0, 1'b0, NONE};
      6'd47:   entry = '{VECTOR, X22_RE, X32_RE, 1'b0, 2'd2, 1'b1, PSI43};
      default: entry = '{VECTOR, X00_RE, X00_IM, 1'b0, 2'd0, 1'b0, NONE};
    endcase
    return entry;
  endfunction

  // ----------------------------------------------------------------
  // Quantization and record packing
  // ----------------------------------------------------------------

  function automatic logic angle_is_psi(input int index);
    return (index == 3) || (index == 4) || (index == 5) || (index == 8) || (index == 9) || (index == 11);
  endfunction

  // psi is clamped to 0 .. pi/2 first, and pi/2 itself gives the largest code
  function automatic logic [8:0] quantize(input logic [15:0] angle, input logic psi, input logic [1:0] codebook);
    logic [8:0] code;
    if (psi) begin
      if (angle[15]) begin
        code = 9'd0;
      end else if (angle[14]) begin
        case (codebook)
          2'd0:    code = 9'd3;
          2'd1:    code = 9'd15;
          2'd2:    code = 9'd31;
          default: code = 9'd127;
        endcase
      end else begin
        case (codebook)
          2'd0:    code = {7'd0, angle[13:12]};
          2'd1:    code = {5'd0, angle[13:10]};
          2'd2:    code = {4'd0, angle[13:9]};
          default: code = {2'd0, angle[13:7]};
        endcase
      end
    end else begin
      case (codebook)
        2'd0:    code = {5'd0, angle[15:12]};
        2'd1:    code = {3'd0, angle[15:10]};
        2'd2:    code = {2'd0, angle[15:9]};
        default: code = angle[15:7];
      endcase
    end
    return code;
  endfunction

  function automatic logic [95:0] pack_record(input logic [11:0][8:0] codes, input int psi_bits, input int phi_bits);
    logic [95:0] record;
    int          position;
    int          width;
    record   = '0;
    position = 0;
    for (int index = 0; index < 12; index++) begin
      width = angle_is_psi(index) ? psi_bits : phi_bits;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if (bit_index < width) begin
          record[position + bit_index] = codes[index][bit_index];
        end
      end
      position = position + width;
    end
    return record;
  endfunction

  // Working-set reads, zero past the 24 registers
  function automatic logic [15:0] select_working(input logic [23:0][15:0] values, input logic [4:0] index);
    logic [15:0] value;
    value = '0;
    for (int register = 0; register < 24; register++) begin
      if (index == 5'(register)) begin
        value = values[register];
      end
    end
    return value;
  endfunction

  function automatic logic select_busy(input logic [23:0] flags, input logic [4:0] index);
    logic flag;
    flag = 1'b0;
    for (int register = 0; register < 24; register++) begin
      if (index == 5'(register)) begin
        flag = flags[register];
      end
    end
    return flag;
  endfunction

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------

  state_t state;

  // Tile and sounding
  logic             bank;
  logic             start_bank;
  logic [5:0]       tile_index;
  logic [1:0]       tile_number;
  logic [3:0]       group;
  logic             end_due;
  logic             tile_closes_sounding;
  logic             lone;
  logic [9:0]       count;
  logic [3:0][16:0] sums;
  logic [1:0]       summary_codebook;
  logic             summary_overflow;
  logic             summary_partial;
  logic [3:0][7:0]  averages;

  // Group
  logic [3:0][10:0] eigenvalue;
  logic [4:0]       exponent;
  logic [1:0]       codebook;
  logic [9:0]       offset;
  logic [3:0][1:0]  order;
  logic [3:0][1:0]  order_next;
  logic [1:0]       rank;

  // Givens working set
  logic [23:0][15:0]     working;
  logic [23:0]           busy;
  logic [5:0]            pc;
  logic [11:0][8:0]      codes;
  instruction_t          instruction;
  logic [1:0][2:0][23:0] tile_element;
  logic                  issue;
  tag_t                  issue_tag;

  logic              cordic_valid;
  logic [15:0]       cordic_x;
  logic [15:0]       cordic_y;
  logic [15:0]       cordic_angle;
  logic              cordic_hold;
  logic [15:0]       cordic_tag_bits;
  tag_t              cordic_tag;
  logic              cordic_busy;

  // Tone codes
  logic [255:0]      snr;
  logic              convert_active;
  logic [1:0]        convert_index;
  logic [1:0]        converted_index;
  logic              converter_valid;
  logic [7:0]        converter_code;

  // Averages and deltas
  logic [1:0]        divide_stream;
  logic              divider_start;
  logic              divider_done;
  logic [7:0]        divider_quotient;
  logic [9:0]        delta_index;
  logic [15:0]       delta_field;
  logic [15:0]       delta_next;
  logic [31:0]       delta_codes;

  logic              snr_write_due;
  logic              last_delta;

  // The next end record is due when it follows the groups of this tile taken so far
  assign end_due       = end_ready && end_tile == tile_number && end_groups == {1'b0, group};
  assign snr_write_due = group[2:0] == 3'd7;
  assign last_delta    = delta_index == count - 10'd1;

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state                <= WAIT_GROUP;
      bank                 <= 1'b0;
      start_bank           <= 1'b0;
      tile_index           <= 6'd0;
      tile_number          <= 2'd0;
      group                <= 4'd0;
      tile_closes_sounding <= 1'b0;
      lone                 <= 1'b0;
      count                <= 10'd0;
      divide_stream        <= 2'd0;
      delta_index          <= 10'd0;
    end else begin
      case (state)
        WAIT_GROUP: begin
          if (end_due) begin
            tile_closes_sounding <= 1'b1;
            lone                 <= group == 4'd0;
            state                <= (group[2:0] != 3'd0) ? END_SNR : TILE_DONE;
          end else if (group_landed[bank][group]) begin
            state <= READ_HEAD;
          end
        end

        READ_HEAD: begin
          if (access_grant) begin
            state <= HEAD_DATA;
          end
        end

        HEAD_DATA: begin
          state <= SORT;
        end

        SORT: begin
          state <= READ_LOW;
        end

        READ_LOW: begin
          if (access_grant) begin
            state <= LOW_DATA;
          end
        end

        LOW_DATA: begin
          state <= access_grant ? HIGH_DATA : READ_HIGH;
        end

        READ_HIGH: begin
          if (access_grant) begin
            state <= HIGH_DATA;
          end
        end

        HIGH_DATA: begin
          state <= RUN;
        end

        RUN: begin
          if (pc == PROGRAM_LENGTH && !cordic_busy) begin
            state <= RECORD;
          end
        end

        RECORD: begin
          if (item_ready) begin
            count <= count + 10'd1;
            if (snr_write_due) begin
              state <= WRITE_SNR;
            end else begin
              group <= group + 4'd1;
              state <= WAIT_GROUP;
            end
          end
        end

        WRITE_SNR: begin
          if (access_grant) begin
            group                <= group + 4'd1;
            tile_closes_sounding <= 1'b0;
            lone                 <= 1'b0;
            state                <= (group == 4'd15) ? TILE_DONE : WAIT_GROUP;
          end
        end

        END_SNR: begin
          if (access_grant) begin
            state <= TILE_DONE;
          end
        end

        TILE_DONE: begin
          divide_stream <= 2'd0;
          group         <= 4'd0;
          if (!lone) begin
            bank        <= ~bank;
            tile_index  <= tile_index + 6'd1;
            tile_number <= tile_number + 2'd1;
          end
          state <= tile_closes_sounding ? DIVIDE_START : WAIT_GROUP;
        end

        DIVIDE_START: begin
          state <= (count == 10'd0) ? SUMMARY : DIVIDE_WAIT;
        end

        DIVIDE_WAIT: begin
          if (divider_done) begin
            divide_stream <= divide_stream + 2'd1;
            state         <= (divide_stream == 2'd3) ? SUMMARY : DIVIDE_START;
          end
        end

        SUMMARY: begin
          if (item_ready) begin
            delta_index <= 10'd0;
            state       <= (count == 10'd0) ? FINISH : DELTA_READ;
          end
        end

        DELTA_READ: begin
          if (access_grant) begin
            state <= DELTA_DATA;
          end
        end

        DELTA_DATA: begin
          state <= DELTA_FIELD;
        end

        DELTA_FIELD: begin
          state <= DELTA_SEND;
        end

        DELTA_SEND: begin
          if (item_ready) begin
            delta_index <= delta_index + 10'd1;
            if (last_delta) begin
              state <= FINISH;
            end else if (delta_index[2:0] == 3'd7) begin
              state <= DELTA_READ;
            end else begin
              state <= DELTA_FIELD;
            end
          end
        end

        FINISH: begin
          count      <= 10'd0;
          tile_index <= 6'd0;
          start_bank <= bank;
          state      <= WAIT_GROUP;
        end

        default: begin
          state <= WAIT_GROUP;
        end
      endcase
    end
  end

  // A place is free once the group's second word has been read
  assign place_release = state == HIGH_DATA;
  assign place_bank    = bank;
  assign place_index   = group;
  assign end_release   = state == TILE_DONE && tile_closes_sounding;

  // End record of the sounding
  always_ff @(posedge clk) begin
    if (state == TILE_DONE && tile_closes_sounding) begin
      summary_overflow <= end_record[10];
      summary_partial  <= end_record[11];
      summary_codebook <= end_record[13:12];
    end
  end

  // ----------------------------------------------------------------
  // Bank access
  // ----------------------------------------------------------------

  always_comb begin
    access_request = 1'b0;
    access_write   = 1'b0;
    access_bank    = bank;
    access_address = {1'b0, group, 1'b0};
    access_data    = snr;
    case (state)
      READ_HEAD, READ_LOW: begin
        access_request = 1'b1;
      end
      LOW_DATA, READ_HIGH: begin
        access_request = 1'b1;
        access_address = {1'b0, group, 1'b1};
      end
      WRITE_SNR, END_SNR: begin
        access_request = 1'b1;
        access_write   = 1'b1;
        access_address = {1'b1, tile_index[4:1], group[3]};
      end
      DELTA_READ: begin
        access_request = 1'b1;
        access_bank    = start_bank ^ delta_index[4];
        access_address = {1'b1, delta_index[8:5], delta_index[3]};
      end
      default: begin
        access_request = 1'b0;
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Group head and stream order
  // ----------------------------------------------------------------

  // Registers behind a clock gate see rst only through their gate, so
  // every enable below holds rst.
  logic head_enable;
  logic head_clock;

  assign head_enable = rst || state == HEAD_DATA;

  cbf_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (test_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    for (int stream = 0; stream < 4; stream++) begin
      eigenvalue[stream] <= read_data[192 + 11 * stream +: 11];
    end
    exponent <= read_data[236 +: 5];
    codebook <= read_data[241 +: 2];
    offset   <= read_data[243 +: 10];
  end

  head_opens_in_reset: assert property (@(posedge clk) rst |-> head_enable);

  // Descending eigenvalue, lower index first on a tie
  always_comb begin
    order_next = '0;
    for (int stream = 0; stream < 4; stream++) begin
      rank = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (other < stream && eigenvalue[other] >= eigenvalue[stream]) begin
          rank = rank + 2'd1;
        end
        if (other > stream && eigenvalue[other] > eigenvalue[stream]) begin
          rank = rank + 2'd1;
        end
      end
      order_next[rank] = 2'(stream);
    end
  end

  logic order_enable;
  logic order_clock;

  assign order_enable = rst || state == SORT;

  cbf_clock_gate order_gate (
    .clk         (clk),
    .enable      (order_enable),
    .test_enable (test_mode),
    .gated_clk   (order_clock)
  );

  always_ff @(posedge order_clock) begin
    order <= order_next;
  end

  order_opens_in_reset: assert property (@(posedge clk) rst |-> order_enable);

  // ----------------------------------------------------------------
  // Working set
  // ----------------------------------------------------------------

  assign instruction = program_entry(pc);
  assign issue       = (state == RUN) && (pc != PROGRAM_LENGTH) && !select_busy(busy, instruction.source_x) &&
                       !select_busy(busy, instruction.source_y);

  always_comb begin
    issue_tag.angle_valid = instruction.angle_valid;
    issue_tag.angle       = instruction.angle;
    issue_tag.write_y     = instruction.write_y;
    issue_tag.target_y    = instruction.source_y;
    issue_tag.target_x    = instruction.source_x;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pc   <= 6'd0;
      busy <= '0;
    end else begin
      if (state == HIGH_DATA) begin
        pc <= 6'd0;
      end else if (issue) begin
        pc <= pc + 6'd1;
      end
      for (int index = 0; index < 24; index++) begin
        if (cordic_valid && (cordic_tag.target_x == 5'(index) || (cordic_tag.write_y && cordic_tag.target_y == 5'(index)))) begin
          busy[index] <= 1'b0;
        end
        if (issue && (instruction.source_x == 5'(index) || (instruction.write_y && instruction.source_y == 5'(index)))) begin
          busy[index] <= 1'b1;
        end
      end
    end
  end

  // Sorted columns of the arriving tile word, scaled into working format
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 3; column++) begin
        tile_element[row][column] = read_data[24 * (4 * row + int'(order[column])) +: 24];
      end
    end
  end

  // Loads from the tile words and write-back from the pipeline. Rows 0
  // and 1 load in LOW_DATA, rows 2 and 3 in HIGH_DATA.
  for (genvar register = 0; register < 24; register++) begin : working_registers
    localparam int ROW    = (register / 6) % 2;
    localparam int COLUMN = (register % 6) / 2;
    localparam int PART   = register % 2;

    logic        load;
    logic        write_x;
    logic        write_y;
    logic [11:0] element;
    logic        working_enable;
    logic        gated_clock;
    logic [15:0] value;

    assign load    = (register < 12) ? state == LOW_DATA : state == HIGH_DATA;
    assign write_x = cordic_valid && !cordic_hold && cordic_tag.target_x == 5'(register);
    assign write_y = cordic_valid && !cordic_hold && cordic_tag.write_y && cordic_tag.target_y == 5'(register);
    assign element = tile_element[ROW][COLUMN][12 * PART +: 12];

    assign working_enable = rst || load || write_x || write_y;

    cbf_clock_gate working_gate (
      .clk         (clk),
      .enable      (working_enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clock)
    );

    // y write-back first, then x, then the load
    always_ff @(posedge gated_clock) begin
      value <= write_y ? cordic_y : write_x ? cordic_x : {element[11], element, 3'd0};
    end

    assign working[register] = value;

    working_opens_in_reset: assert property (@(posedge clk) rst |-> working_enable);
  end

  cbf_feedback_cordic #(
    .TAG_BITS (16)
  ) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (issue),
    .in_mode   (instruction.mode),
    .in_x      (select_working(working, instruction.source_x)),
    .in_y      (select_working(working, instruction.source_y)),
    .in_slot   (instruction.slot),
    .in_tag    (issue_tag),
    .out_valid (cordic_valid),
    .out_x     (cordic_x),
    .out_y     (cordic_y),
    .out_angle (cordic_angle),
    .out_hold  (cordic_hold),
    .out_tag   (cordic_tag_bits),
    .busy      (cordic_busy)
  );

  assign cordic_tag = cordic_tag_bits;

  // Angle codes
  for (genvar index = 0; index < 12; index++) begin : angle_codes
    logic       code_enable;
    logic       gated_clock;
    logic [8:0] value;

    assign code_enable = rst || (cordic_valid && cordic_tag.angle_valid && cordic_tag.angle == 4'(index));

    cbf_clock_gate code_gate (
      .clk         (clk),
      .enable      (code_enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= quantize(cordic_angle, angle_is_psi(index), codebook);
    end

    assign codes[index] = value;

    code_opens_in_reset: assert property (@(posedge clk) rst |-> code_enable);
  end

  // ----------------------------------------------------------------
  // Tone codes
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      convert_active  <= 1'b0;
      convert_index   <= 2'd0;
      converted_index <= 2'd0;
    end else begin
      if (state == SORT) begin
        convert_active  <= 1'b1;
        convert_index   <= 2'd0;
        converted_index <= 2'd0;
      end else begin
        if (convert_active) begin
          convert_index <= convert_index + 2'd1;
          if (convert_index == 2'd3) begin
            convert_active <= 1'b0;
          end
        end
        if (converter_valid) begin
          converted_index <= converted_index + 2'd1;
        end
      end
    end
  end

  cbf_snr_converter u_snr_converter (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (convert_active),
    .in_eigenvalue (eigenvalue[order[convert_index]]),
    .in_exponent   (exponent),
    .in_offset     (offset),
    .out_valid     (converter_valid),
    .out_code      (converter_code)
  );

  // Code sums per stream
  for (genvar stream = 0; stream < 4; stream++) begin : stream_sums
    logic        sum_enable;
    logic        gated_clock;
    logic [16:0] value;

    assign sum_enable = rst || state == FINISH || (converter_valid && converted_index == 2'(stream));

    cbf_clock_gate sum_gate (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= (rst || state == FINISH) ? 17'd0 : value + 17'(converter_code);
    end

    assign sums[stream] = value;

    sum_opens_in_reset: assert property (@(posedge clk) rst |-> sum_enable);
  end

  // One byte per tone code, selected by group and stream
  for (genvar position = 0; position < 32; position++) begin : snr_bytes
    logic       snr_enable;
    logic       gated_clock;
    logic [7:0] value;

    assign snr_enable = rst || (converter_valid && {group[2:0], converted_index} == 5'(position))
                        || (!converter_valid && state == DELTA_DATA);

    cbf_clock_gate snr_gate (
      .clk         (clk),
      .enable      (snr_enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= converter_valid ? converter_code : read_data[8 * position +: 8];
    end

    assign snr[8 * position +: 8] = value;

    snr_opens_in_reset: assert property (@(posedge clk) rst |-> snr_enable);
  end

  // ----------------------------------------------------------------
  // Averages and deltas
  // ----------------------------------------------------------------

  assign divider_start = (state == DIVIDE_START) && (count != 10'd0);

  cbf_average_divider u_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (divider_start),
    .numerator   ({1'b0, sums[divide_stream]} + {9'd0, count[9:1]}),
    .denominator (count),
    .done        (divider_done),
    .quotient    (divider_quotient)
  );

  // Averages per stream, cleared at every tile
  for (genvar stream = 0; stream < 4; stream++) begin : stream_averages
    logic       average_enable;
    logic       gated_clock;
    logic [7:0] value;

    assign average_enable = rst || state == TILE_DONE
                            || (state == DIVIDE_WAIT && divider_done && divide_stream == 2'(stream));

    cbf_clock_gate average_gate (
      .clk         (clk),
      .enable      (average_enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= (state == TILE_DONE) ? 8'd0 : divider_quotient;
    end

    assign averages[stream] = value;

    average_opens_in_reset: assert property (@(posedge clk) rst |-> average_enable);
  end

  always_comb begin
    delta_codes = snr[31:0];
    for (int word = 1; word < 8; word++) begin
      if (delta_index[2:0] == 3'(word)) begin
        delta_codes = snr[32 * word +: 32];
      end
    end
  end

  // Clamp to -8..7 from the sign and the bits above the field
  for (genvar stream = 0; stream < 4; stream++) begin : delta_streams
    logic [9:0] difference;
    logic [9:0] shifted;
    logic [3:0] field;

    assign difference = {2'd0, delta_codes[8 * stream +: 8]} - {2'd0, averages[stream]} + 10'd2;
    assign shifted    = {{2{difference[9]}}, difference[9:2]};

    always_comb begin
      if (shifted[9] && shifted[8:3] != 6'h3F) begin
        field = 4'h8;
      end else if (!shifted[9] && shifted[8:3] != 6'h00) begin
        field = 4'h7;
      end else begin
        field = shifted[3:0];
      end
    end

    assign delta_next[4 * stream +: 4] = field;
  end

  logic field_enable;
  logic field_clock;

  assign field_enable = rst || state == DELTA_FIELD;

  cbf_clock_gate field_gate (
    .clk         (clk),
    .enable      (field_enable),
    .test_enable (test_mode),
    .gated_clk   (field_clock)
  );

  always_ff @(posedge field_clock) begin
    delta_field <= delta_next;
  end

  field_opens_in_reset: assert property (@(posedge clk) rst |-> field_enable);

  // ----------------------------------------------------------------
  // Report items
  // ----------------------------------------------------------------

  always_comb begin
    item_valid   = 1'b0;
    item_type    = BEAT_ANGLE;
    item_wide    = codebook[1];
    item_last    = 1'b0;
    item_payload = '0;
    case (state)
      RECORD: begin
        item_valid = 1'b1;
        case (codebook)
          2'd0:    item_payload = pack_record(codes, 2, 4);
          2'd1:    item_payload = pack_record(codes, 4, 6);
          2'd2:    item_payload = pack_record(codes, 5, 7);
          default: item_payload = pack_record(codes, 7, 9);
        endcase
      end
      SUMMARY: begin
        item_valid   = 1'b1;
        item_type    = BEAT_SUMMARY;
        item_last    = count == 10'd0;
        item_payload = {49'd0, summary_codebook, 1'b0, summary_partial, summary_overflow, count, averages};
      end
      DELTA_SEND: begin
        item_valid   = 1'b1;
        item_type    = BEAT_DELTA;
        item_last    = last_delta;
        item_payload = {80'd0, delta_field};
      end
      default: begin
        item_valid = 1'b0;
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst && state == TILE_DONE && tile_closes_sounding) begin
      assert (end_record[9:0] == count)
        else $error("end record counts %0d groups, %0d arrived", end_record[9:0], count);
    end
    if (!rst && state == RECORD) begin
      assert (!convert_active && !converter_valid && converted_index == 2'd0)
        else $error("tone codes still converting at the record");
    end
  end

endmodule
