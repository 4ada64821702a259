// ------------------------------------------------------------------
// whinchat_hdr.sv: HDR line merger and tile writer, top level
// ------------------------------------------------------------------

module whinchat_hdr #(
    parameter int KNEES = 8
) (
    input  logic        core_clk,
    input  logic        cfg_clk,
    input  logic        core_rst_n,
    input  logic        cfg_rst_n,

    input  logic [23:0] s_axis_tdata,
    input  logic [12:0] s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,

    output logic [31:0] m_axi_awaddr,
    output logic [7:0]  m_axi_awlen,
    output logic [2:0]  m_axi_awsize,
    output logic [1:0]  m_axi_awburst,
    output logic [3:0]  m_axi_awcache,
    output logic [2:0]  m_axi_awprot,
    output logic        m_axi_awvalid,
    input  logic        m_axi_awready,
    output logic [63:0] m_axi_wdata,
    output logic [7:0]  m_axi_wstrb,
    output logic        m_axi_wlast,
    output logic        m_axi_wvalid,
    input  logic        m_axi_wready,
    input  logic [1:0]  m_axi_bresp,
    input  logic        m_axi_bvalid,
    output logic        m_axi_bready,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic        irq,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // chains are stitched by the flow
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------

    logic core_reset_n;
    logic core_sync_reset_n;
    logic cfg_reset_n;
    logic cfg_sync_reset_n;
    logic core_reset_cfg_n;

    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_in_n   (core_rst_n),
        .test_mode  (test_mode),
        .rst_n      (core_reset_n),
        .rst_sync_n (core_sync_reset_n)
    );

    reset_sync u_cfg_reset (
        .clk        (cfg_clk),
        .rst_in_n   (cfg_rst_n),
        .test_mode  (test_mode),
        .rst_n      (cfg_reset_n),
        .rst_sync_n (cfg_sync_reset_n)
    );

    // the slave's own view of the core reset, on cfg_clk
    reset_sync u_core_reset_cfg (
        .clk        (cfg_clk),
        .rst_in_n   (core_rst_n),
        .test_mode  (test_mode),
        .rst_n      (),
        .rst_sync_n (core_reset_cfg_n)
    );

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    logic                 reg_wr;
    logic                 reg_rd;
    logic [9:0]           reg_addr;
    logic [31:0]          reg_wdata;
    logic [3:0]           reg_wstrb;
    logic [31:0]          knee_rdata;
    logic                 commit_load;

    logic                 cfg_enable;
    logic [47:0]          cfg_black;
    logic [2:0]           cfg_ratio_shift;
    logic [7:0]           cfg_slope;
    logic [11:0]          cfg_thresh;
    logic [5:0]           cfg_line_tiles;
    logic [24:0]          cfg_fb_base;
    logic [28:0]          cfg_rec_base;
    logic [15:0]          frame_count;

    logic [KNEES*18-1:0]  knee_x;
    logic [KNEES*12-1:0]  knee_y;
    logic [KNEES*16-1:0]  knee_g;

    logic                 frame_start;
    logic                 err_skew;
    logic                 err_no_long;
    logic                 err_protocol_rx;
    logic                 err_protocol_encoder;
    logic                 err_overflow;
    logic                 err_axi;
    logic                 row_pending;

    reg_file u_reg_file (
        .core_clk             (core_clk),
        .core_rst_n           (core_reset_n),
        .core_sync_rst_n      (core_sync_reset_n),
        .cfg_clk              (cfg_clk),
        .cfg_rst_n            (cfg_reset_n),
        .cfg_sync_rst_n       (cfg_sync_reset_n),
        .core_rst_cfg_n       (core_reset_cfg_n),
        .test_mode            (test_mode),
        .s_axil_awaddr        (s_axil_awaddr),
        .s_axil_awvalid       (s_axil_awvalid),
        .s_axil_awready       (s_axil_awready),
        .s_axil_wdata         (s_axil_wdata),
        .s_axil_wstrb         (s_axil_wstrb),
        .s_axil_wvalid        (s_axil_wvalid),
        .s_axil_wready        (s_axil_wready),
        .s_axil_bresp         (s_axil_bresp),
        .s_axil_bvalid        (s_axil_bvalid),
        .s_axil_bready        (s_axil_bready),
        .s_axil_araddr        (s_axil_araddr),
        .s_axil_arvalid       (s_axil_arvalid),
        .s_axil_arready       (s_axil_arready),
        .s_axil_rdata         (s_axil_rdata),
        .s_axil_rresp         (s_axil_rresp),
        .s_axil_rvalid        (s_axil_rvalid),
        .s_axil_rready        (s_axil_rready),
        .irq                  (irq),
        .reg_wr               (reg_wr),
        .reg_rd               (reg_rd),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_wstrb            (reg_wstrb),
        .knee_rdata           (knee_rdata),
        .commit_load          (commit_load),
        .cfg_enable           (cfg_enable),
        .cfg_black            (cfg_black),
        .cfg_ratio_shift      (cfg_ratio_shift),
        .cfg_slope            (cfg_slope),
        .cfg_thresh           (cfg_thresh),
        .cfg_line_tiles       (cfg_line_tiles),
        .cfg_fb_base          (cfg_fb_base),
        .cfg_rec_base         (cfg_rec_base),
        .frame_count          (frame_count),
        .frame_start          (frame_start),
        .err_skew             (err_skew),
        .err_no_long          (err_no_long),
        .err_protocol_rx      (err_protocol_rx),
        .err_protocol_encoder (err_protocol_encoder),
        .err_overflow         (err_overflow),
        .err_axi              (err_axi),
        .row_pending          (row_pending)
    );

    knee_table #(
        .KNEES (KNEES)
    ) u_knee_table (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .reg_wr      (reg_wr),
        .reg_rd      (reg_rd),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_wstrb   (reg_wstrb),
        .commit_load (commit_load),
        .knee_rdata  (knee_rdata),
        .knee_x      (knee_x),
        .knee_y      (knee_y),
        .knee_g      (knee_g)
    );

    // ------------------------------------------------------------------
    // Pixel input and line store
    // ------------------------------------------------------------------

    logic        rx_valid;
    logic        rx_first;
    logic        rx_last;
    logic        rx_short;
    logic [10:0] rx_line;
    logic [9:0]  rx_beat;
    logic [23:0] rx_data;
    logic        beat_seen;

    pix_rx u_pix_rx (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .test_mode      (test_mode),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tvalid  (s_axis_tvalid),
        .cfg_enable     (cfg_enable),
        .cfg_line_tiles (cfg_line_tiles),
        .rx_valid       (rx_valid),
        .rx_first       (rx_first),
        .rx_last        (rx_last),
        .rx_short       (rx_short),
        .rx_line        (rx_line),
        .rx_beat        (rx_beat),
        .rx_data        (rx_data),
        .frame_start    (frame_start),
        .err_protocol   (err_protocol_rx),
        .beat_seen      (beat_seen)
    );

    logic        mg_valid;
    logic        mg_first;
    logic [10:0] mg_line;
    logic [23:0] mg_long;
    logic [23:0] mg_short;

    line_store u_line_store (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .rx_valid    (rx_valid),
        .rx_first    (rx_first),
        .rx_last     (rx_last),
        .rx_short    (rx_short),
        .rx_line     (rx_line),
        .rx_beat     (rx_beat),
        .rx_data     (rx_data),
        .mg_valid    (mg_valid),
        .mg_first    (mg_first),
        .mg_line     (mg_line),
        .mg_long     (mg_long),
        .mg_short    (mg_short),
        .err_skew    (err_skew),
        .err_no_long (err_no_long)
    );

    // ------------------------------------------------------------------
    // Merge lanes and companders, lane 0 even columns
    // ------------------------------------------------------------------

    logic        hdr_valid0;
    logic        hdr_first0;
    logic [10:0] hdr_line0;
    logic [17:0] hdr_pixel0;
    logic        hdr_valid1;
    logic        hdr_first1;
    logic [10:0] hdr_line1;
    logic [17:0] hdr_pixel1;

    merge_lane #(
        .LANE (0)
    ) u_merge_lane0 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_mode       (test_mode),
        .in_valid        (mg_valid),
        .in_first        (mg_first),
        .in_line         (mg_line),
        .in_long         (mg_long[11:0]),
        .in_short        (mg_short[11:0]),
        .cfg_black       (cfg_black),
        .cfg_ratio_shift (cfg_ratio_shift),
        .cfg_slope       (cfg_slope),
        .cfg_thresh      (cfg_thresh),
        .hdr_valid       (hdr_valid0),
        .hdr_first       (hdr_first0),
        .hdr_line        (hdr_line0),
        .hdr_pixel       (hdr_pixel0)
    );

    merge_lane #(
        .LANE (1)
    ) u_merge_lane1 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .test_mode       (test_mode),
        .in_valid        (mg_valid),
        .in_first        (mg_first),
        .in_line         (mg_line),
        .in_long         (mg_long[23:12]),
        .in_short        (mg_short[23:12]),
        .cfg_black       (cfg_black),
        .cfg_ratio_shift (cfg_ratio_shift),
        .cfg_slope       (cfg_slope),
        .cfg_thresh      (cfg_thresh),
        .hdr_valid       (hdr_valid1),
        .hdr_first       (hdr_first1),
        .hdr_line        (hdr_line1),
        .hdr_pixel       (hdr_pixel1)
    );

    logic        px_valid;
    logic        px_first;
    logic [10:0] px_line;
    logic [23:0] px_data;

    // lane 1 carries the same valid, first and line as lane 0
    compander #(
        .KNEES (KNEES)
    ) u_compander0 (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .test_mode (test_mode),
        .hdr_valid (hdr_valid0),
        .hdr_first (hdr_first0),
        .hdr_line  (hdr_line0),
        .hdr_pixel (hdr_pixel0),
        .knee_x    (knee_x),
        .knee_y    (knee_y),
        .knee_g    (knee_g),
        .px_valid  (px_valid),
        .px_first  (px_first),
        .px_line   (px_line),
        .px_pixel  (px_data[11:0])
    );

    compander #(
        .KNEES (KNEES)
    ) u_compander1 (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .test_mode (test_mode),
        .hdr_valid (hdr_valid1),
        .hdr_first (hdr_first1),
        .hdr_line  (hdr_line1),
        .hdr_pixel (hdr_pixel1),
        .knee_x    (knee_x),
        .knee_y    (knee_y),
        .knee_g    (knee_g),
        .px_valid  (),
        .px_first  (),
        .px_line   (),
        .px_pixel  (px_data[23:12])
    );

    // ------------------------------------------------------------------
    // Tile encoder and write master
    // ------------------------------------------------------------------

    logic        pass_start;
    logic [9:0]  pass_pair;
    logic [1:0]  word_valid;
    logic [63:0] word_data0;
    logic [63:0] word_data1;
    logic        pass_end;
    logic [23:0] pass_info;

    tile_encoder u_tile_encoder (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .cfg_line_tiles (cfg_line_tiles),
        .frame_count    (frame_count),
        .px_valid       (px_valid),
        .px_first       (px_first),
        .px_line        (px_line),
        .px_data        (px_data),
        .beat_seen      (beat_seen),
        .pass_start     (pass_start),
        .pass_pair      (pass_pair),
        .word_valid     (word_valid),
        .word_data0     (word_data0),
        .word_data1     (word_data1),
        .pass_end       (pass_end),
        .pass_info      (pass_info),
        .err_protocol   (err_protocol_encoder),
        .row_pending    (row_pending)
    );

    write_master u_write_master (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .cfg_fb_base   (cfg_fb_base),
        .cfg_rec_base  (cfg_rec_base),
        .pass_start    (pass_start),
        .pass_pair     (pass_pair),
        .word_valid    (word_valid),
        .word_data0    (word_data0),
        .word_data1    (word_data1),
        .pass_end      (pass_end),
        .pass_info     (pass_info),
        .err_overflow  (err_overflow),
        .err_axi       (err_axi),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_awsize  (m_axi_awsize),
        .m_axi_awburst (m_axi_awburst),
        .m_axi_awcache (m_axi_awcache),
        .m_axi_awprot  (m_axi_awprot),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_bresp   (m_axi_bresp),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready)
    );

endmodule
