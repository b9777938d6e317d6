// ----------------------------------------------------------------
// cbf_ahb_regs.sv  AHB-Lite register block
// ----------------------------------------------------------------
module cbf_ahb_regs (
  input  logic        hclk,
  input  logic        hrst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  output logic [1:0]  config_codebook,
  output logic [9:0]  config_offset,
  output logic        config_write,
  input  logic        config_pending,
  input  logic [3:0]  irq_events
);

  // ------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------
  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_CONFIG     = 10'h001;
  localparam logic [9:0]  WORD_STATUS     = 10'h002;
  localparam logic [9:0]  WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'h004;
  localparam logic [31:0] ID_VALUE        = 32'h4342_4631;
  localparam logic [2:0]  SIZE_WORD       = 3'd2;

  logic       address_phase;
  logic       access_valid;
  logic       access_write;
  logic       access_word;
  logic [9:0] access_address;
  logic       write_word;
  logic       status_write;
  logic       enable_write;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (hrst) begin
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_word    <= 1'b0;
      access_address <= '0;
    end else begin
      access_valid <= address_phase;
      if (address_phase) begin
        access_write   <= ahb_hwrite;
        access_word    <= (ahb_hsize == SIZE_WORD);
        access_address <= ahb_haddr[11:2];
      end
    end
  end

  // ------------------------------------------------------------
  // Data phase writes
  // ------------------------------------------------------------
  // Word writes only
  assign write_word   = access_valid & access_write & access_word;
  assign config_write = write_word & (access_address == WORD_CONFIG);
  assign status_write = write_word & (access_address == WORD_IRQ_STATUS);
  assign enable_write = write_word & (access_address == WORD_IRQ_ENABLE);

  // Staging copy
  always_ff @(posedge hclk) begin
    if (hrst) begin
      config_codebook <= '0;
      config_offset   <= '0;
    end else if (config_write) begin
      config_codebook <= ahb_hwdata[1:0];
      config_offset   <= ahb_hwdata[25:16];
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq_enable <= '0;
    end else if (enable_write) begin
      irq_enable <= ahb_hwdata[3:0];
    end
  end

  // An event in the same cycle as a write-one-to-clear of its bit wins,
  // to avoid losing it.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq_status <= '0;
    end else if (status_write) begin
      irq_status <= (irq_status & ~ahb_hwdata[3:0]) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------
  // Read data is decoded in the data phase, so a read right behind a
  // write to the same register returns the new value.
  always_comb begin
    ahb_hrdata = '0;
    if (access_valid && !access_write) begin
      case (access_address)
        WORD_ID:         ahb_hrdata = ID_VALUE;
        WORD_CONFIG:     ahb_hrdata = {6'd0, config_offset, 14'd0, config_codebook};
        WORD_STATUS:     ahb_hrdata = {31'd0, config_pending};
        WORD_IRQ_STATUS: ahb_hrdata = {28'd0, irq_status};
        WORD_IRQ_ENABLE: ahb_hrdata = {28'd0, irq_enable};
        default:         ahb_hrdata = '0;
      endcase
    end
  end

endmodule
