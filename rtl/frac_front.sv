// ----------------------------------------------------------------------
// frac_front.sv    Front end: ingress, vertex sorter, edge builder
// ----------------------------------------------------------------------

module frac_front (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_en,

    input  logic [127:0] s_axis_vtx_tdata,
    input  logic         s_axis_vtx_tvalid,
    output logic         s_axis_vtx_tready,
    input  logic         s_axis_vtx_tlast,
    input  logic [17:0]  s_axis_vtx_tuser,

    input  logic         clear_busy,
    input  logic [23:0]  cfg_band_top,
    input  logic [23:0]  cfg_field_origin,

    output logic         edge_valid,
    input  logic         edge_ready,
    output logic [1:0]   edge_kind,
    output logic [7:0]   edge_index,
    output logic [8:0]   edge_ys,
    output logic [8:0]   edge_ye,
    output logic [48:0]  edge_xa,
    output logic [48:0]  edge_s,
    output logic         edge_vert,
    output logic [28:0]  edge_xt,
    output logic [28:0]  edge_yt,
    output logic [28:0]  edge_dx,
    output logic [27:0]  edge_dy,
    output logic [17:0]  edge_tile,

    output logic         err_verts,
    output logic         err_frame
);

    // ==================================================================
    // Ingress
    // ==================================================================

    logic        item_valid;
    logic        item_ready;
    logic [1:0]  item_mask;
    logic [7:0]  item_index;
    logic [57:0] item_vertex0;
    logic [57:0] item_vertex1;
    logic [28:0] item_last_y;
    logic        item_span;
    logic        item_start;
    logic        item_commit;
    logic        item_drop;
    logic [8:0]  item_count;
    logic        item_tile_end;
    logic [17:0] item_tile;

    frac_ingress u_ingress (
        .clk               (clk),
        .rst_n             (rst_n),
        .s_axis_vtx_tdata  (s_axis_vtx_tdata),
        .s_axis_vtx_tvalid (s_axis_vtx_tvalid),
        .s_axis_vtx_tready (s_axis_vtx_tready),
        .s_axis_vtx_tlast  (s_axis_vtx_tlast),
        .s_axis_vtx_tuser  (s_axis_vtx_tuser),
        .clear_busy        (clear_busy),
        .cfg_band_top      (cfg_band_top),
        .cfg_field_origin  (cfg_field_origin),
        .item_valid        (item_valid),
        .item_ready        (item_ready),
        .item_mask         (item_mask),
        .item_index        (item_index),
        .item_vertex0      (item_vertex0),
        .item_vertex1      (item_vertex1),
        .item_last_y       (item_last_y),
        .item_span         (item_span),
        .item_start        (item_start),
        .item_commit       (item_commit),
        .item_drop         (item_drop),
        .item_count        (item_count),
        .item_tile_end     (item_tile_end),
        .item_tile         (item_tile),
        .err_verts         (err_verts),
        .err_frame         (err_frame)
    );

    // ==================================================================
    // Vertex load
    // ==================================================================

    logic [1:0]   load_request;
    logic [6:0]   load_word0;
    logic [6:0]   load_word1;
    logic [57:0]  load_vertex0;
    logic [57:0]  load_vertex1;
    logic         load_grant;

    logic         job_push;
    logic         job_room;
    logic         job_tile_end;
    logic [17:0]  job_tile;
    logic         job_region;
    logic         job_span;
    logic [8:0]   job_count;
    logic [8:0]   job_edges;

    logic [7:0]   list_head0;
    logic [7:0]   list_head1;
    logic [1:0]   list_pop;
    logic [1:0]   region_release;

    frac_vertex_load u_load (
        .clk            (clk),
        .rst_n          (rst_n),
        .item_valid     (item_valid),
        .item_ready     (item_ready),
        .item_mask      (item_mask),
        .item_index     (item_index),
        .item_vertex0   (item_vertex0),
        .item_vertex1   (item_vertex1),
        .item_last_y    (item_last_y),
        .item_span      (item_span),
        .item_start     (item_start),
        .item_commit    (item_commit),
        .item_drop      (item_drop),
        .item_count     (item_count),
        .item_tile_end  (item_tile_end),
        .item_tile      (item_tile),
        .write_request  (load_request),
        .write_word0    (load_word0),
        .write_word1    (load_word1),
        .write_vertex0  (load_vertex0),
        .write_vertex1  (load_vertex1),
        .write_grant    (load_grant),
        .job_push       (job_push),
        .job_room       (job_room),
        .job_tile_end   (job_tile_end),
        .job_tile       (job_tile),
        .job_region     (job_region),
        .job_span       (job_span),
        .job_count      (job_count),
        .job_edges      (job_edges),
        .list_head0     (list_head0),
        .list_head1     (list_head1),
        .list_pop       (list_pop),
        .region_release (region_release)
    );

    // ==================================================================
    // Job queue
    // ==================================================================

    localparam int JOB_WIDTH = 39;

    logic [JOB_WIDTH-1:0] job_in;
    logic [JOB_WIDTH-1:0] job_head;
    logic [1:0]           job_count_queued;
    logic                 job_valid;
    logic                 job_pop;

    assign job_in = {job_tile_end, job_tile, job_region, job_span, job_count, job_edges};

    frac_fifo #(
        .WIDTH (JOB_WIDTH),
        .DEPTH (2)
    ) u_jobs (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (job_push),
        .push_data (job_in),
        .pop       (job_pop),
        .head      (job_head),
        .count     (job_count_queued)
    );

    assign job_valid = job_count_queued != 2'd0;
    assign job_room  = job_count_queued != 2'd2;

    // ==================================================================
    // Sort engine
    // ==================================================================

    localparam int RECORD_DEPTH = 4;

    logic [1:0]   engine_request;
    logic [1:0]   engine_claim;
    logic [1:0]   engine_yield;
    logic         engine_grant;
    logic [1:0]   engine_write;
    logic [7:0]   engine_addr0;
    logic [7:0]   engine_addr1;
    logic [63:0]  engine_wdata0;
    logic [63:0]  engine_wdata1;
    logic [63:0]  ram_rdata0;
    logic [63:0]  ram_rdata1;

    logic         fetch_push;
    logic [125:0] fetch_record;
    logic [2:0]   fetch_count;
    logic [125:0] record;
    logic         record_valid;
    logic         record_pop;

    frac_sort_engine #(
        .RECORD_DEPTH (RECORD_DEPTH)
    ) u_engine (
        .clk            (clk),
        .rst_n          (rst_n),
        .job_valid      (job_valid),
        .job_pop        (job_pop),
        .job_tile_end   (job_head[38]),
        .job_tile       (job_head[37:20]),
        .job_region     (job_head[19]),
        .job_span       (job_head[18]),
        .job_count      (job_head[17:9]),
        .job_edges      (job_head[8:0]),
        .list_head0     (list_head0),
        .list_head1     (list_head1),
        .list_pop       (list_pop),
        .region_release (region_release),
        .ram_request    (engine_request),
        .ram_claim      (engine_claim),
        .ram_yield      (engine_yield),
        .ram_grant      (engine_grant),
        .ram_write      (engine_write),
        .ram_addr0      (engine_addr0),
        .ram_addr1      (engine_addr1),
        .ram_wdata0     (engine_wdata0),
        .ram_wdata1     (engine_wdata1),
        .ram_rdata0     (ram_rdata0),
        .ram_rdata1     (ram_rdata1),
        .fetch_push     (fetch_push),
        .fetch_record   (fetch_record),
        .fetch_count    (fetch_count)
    );

    frac_fifo #(
        .WIDTH (126),
        .DEPTH (RECORD_DEPTH)
    ) u_records (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (fetch_push),
        .push_data (fetch_record),
        .pop       (record_pop),
        .head      (record),
        .count     (fetch_count)
    );

    assign record_valid = fetch_count != 3'd0;

    // ==================================================================
    // Sorter SRAMs
    // ==================================================================

    // A vertex write wins over a fetch read, so the next polygon is ready
    // when the fetch ends. The first pass and run reads always win, and the
    // engine claims their SRAMs from shallow state so that the load's
    // grant stays short. Every access is registered before it reaches the
    // macro, so each clock gate is enabled straight from a flop.
    logic [1:0]  engine_use;
    logic [1:0]  load_use;
    logic [1:0]  load_select;
    logic [1:0]  access;
    logic [1:0]  access_write;
    logic [7:0]  access_addr [2];
    logic [63:0] access_wdata [2];
    logic [1:0]  ram_enable;
    logic [1:0]  ram_write;
    logic [7:0]  ram_addr [2];
    logic [63:0] ram_wdata [2];
    logic        ram_clk0;
    logic        ram_clk1;

    assign load_grant   = ~|(load_request & engine_claim);
    assign engine_grant = ~|(load_request & engine_yield);
    assign load_use     = load_grant ? load_request : 2'b00;
    assign engine_use   = engine_grant ? engine_request : 2'b00;

    // A load request on an SRAM that the engine has not claimed either
    // wins it or leaves it idle, since fetch reads never fall in a cycle
    // with a claim. It selects the address and data without the grant.
    assign load_select     = load_request & ~engine_claim;
    assign access          = engine_use | load_use;
    assign access_write    = load_use | engine_write;
    assign access_addr[0]  = load_select[0] ? {1'b0, load_word0} : engine_addr0;
    assign access_addr[1]  = load_select[1] ? {1'b0, load_word1} : engine_addr1;
    assign access_wdata[0] = load_select[0] ? {6'd0, load_vertex0} : engine_wdata0;
    assign access_wdata[1] = load_select[1] ? {6'd0, load_vertex1} : engine_wdata1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 2'b00;
        end else begin
            ram_enable <= access;
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            if (load_request[r] | engine_request[r]) begin
                ram_write[r] <= access_write[r];
                ram_addr[r]  <= access_addr[r];
                ram_wdata[r] <= access_wdata[r];
            end
        end
    end

    frac_icg u_sort_gate0 (
        .clk         (clk),
        .enable      (ram_enable[0]),
        .test_enable (test_en),
        .gated_clk   (ram_clk0)
    );

    frac_icg u_sort_gate1 (
        .clk         (clk),
        .enable      (ram_enable[1]),
        .test_enable (test_en),
        .gated_clk   (ram_clk1)
    );

    frac_sram_sp256x64 u_sort_ram0 (
        .clk    (ram_clk0),
        .enable (ram_enable[0]),
        .write  (ram_write[0]),
        .addr   (ram_addr[0]),
        .wdata  (ram_wdata[0]),
        .rdata  (ram_rdata0)
    );

    frac_sram_sp256x64 u_sort_ram1 (
        .clk    (ram_clk1),
        .enable (ram_enable[1]),
        .write  (ram_write[1]),
        .addr   (ram_addr[1]),
        .wdata  (ram_wdata[1]),
        .rdata  (ram_rdata1)
    );

    // ==================================================================
    // Edge builder arithmetic
    // ==================================================================

    frac_edge_calc u_calc (
        .clk          (clk),
        .rst_n        (rst_n),
        .record_valid (record_valid),
        .record_pop   (record_pop),
        .record       (record),
        .edge_valid   (edge_valid),
        .edge_ready   (edge_ready),
        .edge_kind    (edge_kind),
        .edge_index   (edge_index),
        .edge_ys      (edge_ys),
        .edge_ye      (edge_ye),
        .edge_xa      (edge_xa),
        .edge_s       (edge_s),
        .edge_vert    (edge_vert),
        .edge_xt      (edge_xt),
        .edge_yt      (edge_yt),
        .edge_dx      (edge_dx),
        .edge_dy      (edge_dy),
        .edge_tile    (edge_tile)
    );

endmodule
