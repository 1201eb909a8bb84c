// ----------------------------------------------------------------------
// frac_slice.sv    Polygon fracturing and rasterizer slice, top level
// ----------------------------------------------------------------------

module frac_slice #(
    parameter int LANES       = 2,
    parameter int SCAN_CHAINS = 48
) (
    input  logic                   core_clk,
    input  logic                   cfg_clk,
    input  logic                   core_rst_n,
    input  logic                   cfg_rst_n,

    input  logic [127:0]           s_axis_vtx_tdata,
    input  logic                   s_axis_vtx_tvalid,
    output logic                   s_axis_vtx_tready,
    input  logic                   s_axis_vtx_tlast,
    input  logic [17:0]            s_axis_vtx_tuser,

    output logic [19:0]            m_axis_pix_tdata,
    output logic                   m_axis_pix_tvalid,
    input  logic                   m_axis_pix_tready,
    output logic                   m_axis_pix_tlast,
    output logic [17:0]            m_axis_pix_tuser,

    input  logic [7:0]             ring_in_data,
    input  logic                   ring_in_valid,
    output logic [7:0]             ring_out_data,
    output logic                   ring_out_valid,

    input  logic                   scan_en,
    input  logic                   test_mode,
    // Scan is inserted by the flow, so scan_in is unread and scan_out tied low here
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // ==================================================================
    // Resets and test
    // ==================================================================

    logic core_rst_sync_n;
    logic cfg_rst_sync_n;
    logic test_en;

    frac_rst_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_rst_sync_n)
    );

    frac_rst_sync u_cfg_rst_sync (
        .clk       (cfg_clk),
        .rst_in_n  (cfg_rst_n),
        .rst_out_n (cfg_rst_sync_n)
    );

    assign test_en  = scan_en | test_mode;
    assign scan_out = '0;

    // ==================================================================
    // Configuration and status
    // ==================================================================

    logic [23:0]      cfg_band_top;
    logic [23:0]      cfg_field_origin;
    logic [LANES-1:0] cfg_lane_en;
    logic             raster_empty;
    logic             clear_busy;
    logic             err_edges;
    logic             err_verts;
    logic             err_frame;
    logic [2:0]       err_overflow_count;
    logic             tile_drained;

    // ==================================================================
    // Front end
    // ==================================================================

    logic         edge_valid;
    logic         edge_ready;
    logic [1:0]   edge_kind;
    logic [7:0]   edge_index;
    logic [8:0]   edge_ys;
    logic [8:0]   edge_ye;
    logic [48:0]  edge_xa;
    logic [48:0]  edge_s;
    logic         edge_vert;
    logic [28:0]  edge_xt;
    logic [28:0]  edge_yt;
    logic [28:0]  edge_dx;
    logic [27:0]  edge_dy;
    logic [17:0]  edge_tile;

    frac_front u_front (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .test_en           (test_en),
        .s_axis_vtx_tdata  (s_axis_vtx_tdata),
        .s_axis_vtx_tvalid (s_axis_vtx_tvalid),
        .s_axis_vtx_tready (s_axis_vtx_tready),
        .s_axis_vtx_tlast  (s_axis_vtx_tlast),
        .s_axis_vtx_tuser  (s_axis_vtx_tuser),
        .clear_busy        (clear_busy),
        .cfg_band_top      (cfg_band_top),
        .cfg_field_origin  (cfg_field_origin),
        .edge_valid        (edge_valid),
        .edge_ready        (edge_ready),
        .edge_kind         (edge_kind),
        .edge_index        (edge_index),
        .edge_ys           (edge_ys),
        .edge_ye           (edge_ye),
        .edge_xa           (edge_xa),
        .edge_s            (edge_s),
        .edge_vert         (edge_vert),
        .edge_xt           (edge_xt),
        .edge_yt           (edge_yt),
        .edge_dx           (edge_dx),
        .edge_dy           (edge_dy),
        .edge_tile         (edge_tile),
        .err_verts         (err_verts),
        .err_frame         (err_frame)
    );

    // ==================================================================
    // Sweep and trapezoid queue
    // ==================================================================

    logic         q_wr_valid;
    logic         q_wr_ready;
    logic [191:64] q_wr_data;
    logic         q_rd_valid;
    logic         q_rd_ready;
    logic [191:64] q_rd_data;

    frac_sweep u_sweep (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .test_en    (test_en),
        .edge_valid (edge_valid),
        .edge_ready (edge_ready),
        .edge_kind  (edge_kind),
        .edge_index (edge_index),
        .edge_ys    (edge_ys),
        .edge_ye    (edge_ye),
        .edge_xa    (edge_xa),
        .edge_s     (edge_s),
        .edge_vert  (edge_vert),
        .edge_xt    (edge_xt),
        .edge_yt    (edge_yt),
        .edge_dx    (edge_dx),
        .edge_dy    (edge_dy),
        .edge_tile  (edge_tile),
        .q_wr_valid (q_wr_valid),
        .q_wr_ready (q_wr_ready),
        .q_wr_data  (q_wr_data),
        .err_edges  (err_edges)
    );

    frac_queue u_queue (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .test_en    (test_en),
        .q_wr_valid (q_wr_valid),
        .q_wr_ready (q_wr_ready),
        .q_wr_data  (q_wr_data),
        .q_rd_valid (q_rd_valid),
        .q_rd_ready (q_rd_ready),
        .q_rd_data  (q_rd_data)
    );

    // ==================================================================
    // Clipper and rasterizer
    // ==================================================================

    logic             span_valid;
    logic             span_ready;
    logic             span_eot;
    logic [17:0]      span_tag;
    logic [4:0]       span_height;
    logic [5:0]       span_first;
    logic [5:0]       span_last;
    logic [5:0]       span_width;
    logic [1:0][30:0] span_p;
    logic [1:0][30:0] span_q;
    logic [1:0][48:0] span_divisor;
    logic [1:0][6:0]  span_lag;
    logic [1:0][73:0] span_start;
    logic [1:0][4:1][73:0] span_step;
    logic             span_cross;
    logic [5:0]       span_cross_first;
    logic [5:0]       span_cross_last;
    logic [54:0]      span_r0;
    logic [8:0]       span_delta;
    logic             span_rho_sign;
    logic             span_lambda_sign;

    frac_clip u_clip (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .test_en          (test_en),
        .q_rd_valid       (q_rd_valid),
        .q_rd_ready       (q_rd_ready),
        .q_rd_data        (q_rd_data),
        .span_valid       (span_valid),
        .span_ready       (span_ready),
        .span_eot         (span_eot),
        .span_tag         (span_tag),
        .span_height      (span_height),
        .span_first       (span_first),
        .span_last        (span_last),
        .span_width       (span_width),
        .span_p           (span_p),
        .span_q           (span_q),
        .span_divisor     (span_divisor),
        .span_lag         (span_lag),
        .span_start       (span_start),
        .span_step        (span_step),
        .span_cross       (span_cross),
        .span_cross_first (span_cross_first),
        .span_cross_last  (span_cross_last),
        .span_r0          (span_r0),
        .span_delta       (span_delta),
        .span_rho_sign    (span_rho_sign),
        .span_lambda_sign (span_lambda_sign)
    );

    logic         pix_valid;
    logic         pix_ready;
    logic         pix_eot;
    logic [17:0]  pix_tile;
    logic [3:0]   pix_row;
    logic [5:0]   pix_col;
    logic [3:0]   pix_mask;
    logic [51:0]  pix_area;

    frac_raster #(
        .LANES (LANES)
    ) u_raster (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .test_en          (test_en),
        .cfg_lane_en      (cfg_lane_en),
        .raster_empty     (raster_empty),
        .span_valid       (span_valid),
        .span_ready       (span_ready),
        .span_eot         (span_eot),
        .span_tag         (span_tag),
        .span_height      (span_height),
        .span_first       (span_first),
        .span_last        (span_last),
        .span_width       (span_width),
        .span_p           (span_p),
        .span_q           (span_q),
        .span_divisor     (span_divisor),
        .span_lag         (span_lag),
        .span_start       (span_start),
        .span_step        (span_step),
        .span_cross       (span_cross),
        .span_cross_first (span_cross_first),
        .span_cross_last  (span_cross_last),
        .span_r0          (span_r0),
        .span_delta       (span_delta),
        .span_rho_sign    (span_rho_sign),
        .span_lambda_sign (span_lambda_sign),
        .pix_valid        (pix_valid),
        .pix_ready        (pix_ready),
        .pix_eot          (pix_eot),
        .pix_tile         (pix_tile),
        .pix_row          (pix_row),
        .pix_col          (pix_col),
        .pix_mask         (pix_mask),
        .pix_area         (pix_area)
    );

    // ==================================================================
    // Accumulator and drain
    // ==================================================================

    frac_accum u_accum (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .test_en            (test_en),
        .pix_valid          (pix_valid),
        .pix_ready          (pix_ready),
        .pix_eot            (pix_eot),
        .pix_tile           (pix_tile),
        .pix_row            (pix_row),
        .pix_col            (pix_col),
        .pix_mask           (pix_mask),
        .pix_area           (pix_area),
        .m_axis_pix_tdata   (m_axis_pix_tdata),
        .m_axis_pix_tvalid  (m_axis_pix_tvalid),
        .m_axis_pix_tready  (m_axis_pix_tready),
        .m_axis_pix_tlast   (m_axis_pix_tlast),
        .m_axis_pix_tuser   (m_axis_pix_tuser),
        .clear_busy         (clear_busy),
        .err_overflow_count (err_overflow_count),
        .tile_drained       (tile_drained)
    );

    // ==================================================================
    // Ring node, configuration and counters
    // ==================================================================

    frac_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_sync_n),
        .cfg_clk            (cfg_clk),
        .cfg_rst_n          (cfg_rst_sync_n),
        .ring_in_data       (ring_in_data),
        .ring_in_valid      (ring_in_valid),
        .ring_out_data      (ring_out_data),
        .ring_out_valid     (ring_out_valid),
        .cfg_band_top       (cfg_band_top),
        .cfg_field_origin   (cfg_field_origin),
        .cfg_lane_en        (cfg_lane_en),
        .raster_empty       (raster_empty),
        .err_edges          (err_edges),
        .err_verts          (err_verts),
        .err_frame          (err_frame),
        .err_overflow_count (err_overflow_count),
        .tile_drained       (tile_drained)
    );

endmodule
