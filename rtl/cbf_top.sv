// ----------------------------------------------------------------
// cbf_top.sv  Compressed beamforming feedback engine
// ----------------------------------------------------------------
module cbf_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [95:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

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

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic rst;
  logic hrst;
  logic rst_seen_hclk;
  logic hrst_seen_clk;
  logic both_reset;

  cbf_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst           (rst),
    .hrst          (hrst),
    .rst_seen_hclk (rst_seen_hclk),
    .hrst_seen_clk (hrst_seen_clk),
    .both_reset    (both_reset)
  );

  // Registers and crossings
  logic [1:0] config_codebook;
  logic [9:0] config_offset;
  logic       config_write;
  logic       config_pending;
  logic [3:0] irq_events;
  logic [1:0] cfg_codebook;
  logic [9:0] cfg_offset;
  logic       cfg_valid;
  logic [3:0] report_events;

  cbf_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hrst            (hrst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .config_codebook (config_codebook),
    .config_offset   (config_offset),
    .config_write    (config_write),
    .config_pending  (config_pending),
    .irq_events      (irq_events)
  );

  cbf_config_crossing u_config_crossing (
    .hclk            (hclk),
    .hrst            (hrst),
    .rst_seen_hclk   (rst_seen_hclk),
    .config_codebook (config_codebook),
    .config_offset   (config_offset),
    .config_write    (config_write),
    .config_pending  (config_pending),
    .clk             (clk),
    .rst             (rst),
    .hrst_seen_clk   (hrst_seen_clk),
    .cfg_codebook    (cfg_codebook),
    .cfg_offset      (cfg_offset),
    .cfg_valid       (cfg_valid)
  );

  cbf_event_crossing u_event_crossing (
    .clk           (clk),
    .rst           (rst),
    .hrst_seen_clk (hrst_seen_clk),
    .report_events (report_events),
    .hclk          (hclk),
    .hrst          (hrst),
    .rst_seen_hclk (rst_seen_hclk),
    .irq_events    (irq_events)
  );

  // Gram unit and ring
  logic         gram_ready;
  logic         record_in_valid;
  logic [255:0] record_in_data;
  logic         record_in_ready;
  logic         record_valid;
  logic [255:0] record_data;
  logic         record_ready;

  cbf_gram_unit u_gram_unit (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .both_reset   (both_reset),
    .cfg_valid    (cfg_valid),
    .cfg_codebook (cfg_codebook),
    .cfg_offset   (cfg_offset),
    .s_tdata      (s_axis_tdata),
    .s_tvalid     (s_axis_tvalid),
    .s_tlast      (s_axis_tlast),
    .ready        (gram_ready),
    .rec_valid    (record_in_valid),
    .rec_data     (record_in_data),
    .rec_ready    (record_in_ready)
  );

  // The ready flop already holds rst and cfg_valid; the gate keeps the port low in reset
  assign s_axis_tready = gram_ready & ~rst;

  cbf_gram_buffer u_gram_buffer (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .rec_valid (record_in_valid),
    .rec_data  (record_in_data),
    .rec_ready (record_in_ready),
    .out_valid (record_valid),
    .out_data  (record_data),
    .out_ready (record_ready)
  );

  // Jacobi engine
  logic         rsv_valid;
  logic         rsv_is_end;
  logic         rsv_ready;
  logic         res_valid;
  logic         res_is_end;
  logic [255:0] res_word0;
  logic [255:0] res_word1;
  logic [23:0]  res_end;

  cbf_jacobi_engine u_engine (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .rsv_valid    (rsv_valid),
    .rsv_is_end   (rsv_is_end),
    .rsv_ready    (rsv_ready),
    .res_valid    (res_valid),
    .res_is_end   (res_is_end),
    .res_word0    (res_word0),
    .res_word1    (res_word1),
    .res_end      (res_end)
  );

  // Tile buffer and feedback
  logic [1:0][15:0]  group_landed;
  logic              place_release;
  logic              place_bank;
  logic [3:0]        place_index;
  logic              end_ready;
  logic [23:0]       end_record;
  logic [4:0]        end_groups;
  logic [1:0]        end_tile;
  logic              end_release;
  logic              access_request;
  logic              access_write;
  logic              access_bank;
  logic [5:0]        access_address;
  logic [255:0]      access_data;
  logic              access_grant;
  logic [255:0]      read_data;

  cbf_tile_buffer u_tile_buffer (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .rsv_valid        (rsv_valid),
    .rsv_is_end       (rsv_is_end),
    .rsv_ready        (rsv_ready),
    .res_valid        (res_valid),
    .res_is_end       (res_is_end),
    .res_word0        (res_word0),
    .res_word1        (res_word1),
    .res_end          (res_end),
    .group_landed     (group_landed),
    .place_release    (place_release),
    .place_bank       (place_bank),
    .place_index      (place_index),
    .end_ready        (end_ready),
    .end_record       (end_record),
    .end_groups       (end_groups),
    .end_tile         (end_tile),
    .end_release      (end_release),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_bank      (access_bank),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_grant     (access_grant),
    .read_data        (read_data)
  );

  logic        item_valid;
  logic        item_ready;
  logic [3:0]  item_type;
  logic        item_wide;
  logic        item_last;
  logic [95:0] item_payload;

  cbf_feedback_unit u_feedback_unit (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .group_landed     (group_landed),
    .place_release    (place_release),
    .place_bank       (place_bank),
    .place_index      (place_index),
    .end_ready        (end_ready),
    .end_record       (end_record),
    .end_groups       (end_groups),
    .end_tile         (end_tile),
    .end_release      (end_release),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_bank      (access_bank),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_grant     (access_grant),
    .read_data        (read_data),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_type        (item_type),
    .item_wide        (item_wide),
    .item_last        (item_last),
    .item_payload     (item_payload)
  );

  // Report stream
  logic report_tvalid;

  cbf_report_stream u_report_stream (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_type        (item_type),
    .item_wide        (item_wide),
    .item_last        (item_last),
    .item_payload     (item_payload),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (report_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .event_done       (report_events[0]),
    .event_overflow   (report_events[1]),
    .event_partial    (report_events[2]),
    .event_reset_seen (report_events[3])
  );

  assign m_axis_tvalid = report_tvalid & ~rst;

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
