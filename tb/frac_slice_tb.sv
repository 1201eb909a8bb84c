// ----------------------------------------------------------------------
// frac_slice_tb.sv    Self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module frac_slice_tb;

    // ==================================================================
    // Constants
    // ==================================================================

    localparam int SCAN_CHAINS  = 48;

    localparam int MAX_BEATS    = 32768;
    localparam int MAX_TILES    = 256;
    localparam int MAX_SEGMENTS = 64;
    localparam int TILE_BEATS   = 256;
    localparam int RING_MAX     = 32;
    localparam int MAX_MISSES   = 256;

    localparam real CFG_PERIOD_NS = 8.0;
    localparam real CFG_PHASE_NS  = 1.37;

    // Inputs change 50 ps after the sampling edge to avoid races with the design's flops.
    localparam real DRIVE_DELAY   = 0.05;

    localparam logic [6:0] REG_ID           = 7'h00;
    localparam logic [6:0] REG_BAND_TOP     = 7'h01;
    localparam logic [6:0] REG_FIELD_ORIGIN = 7'h02;
    localparam logic [6:0] REG_LANE_EN      = 7'h03;
    localparam logic [6:0] REG_COMMIT       = 7'h04;
    localparam logic [6:0] REG_ACTIVE_BAND  = 7'h05;
    localparam logic [6:0] REG_ACTIVE_FIELD = 7'h06;
    localparam logic [6:0] REG_ACTIVE_LANES = 7'h07;
    localparam logic [6:0] REG_ERR_EDGES    = 7'h08;
    localparam logic [6:0] REG_ERR_VERTS    = 7'h09;
    localparam logic [6:0] REG_ERR_FRAME    = 7'h0A;
    localparam logic [6:0] REG_ERR_OVERFLOW = 7'h0B;
    localparam logic [6:0] REG_TILES        = 7'h0C;

    localparam logic [31:0] ID_VALUE   = 32'h4652_4143;

    // Holding values that are never committed
    localparam logic [31:0] HOLD_BAND  = 32'h000A_BCDE;
    localparam logic [31:0] HOLD_FIELD = 32'h0001_2345;
    localparam logic [31:0] HOLD_LANES = 32'h0000_0006;

    // Vertex flags in slot 0
    localparam int FLAG_FIRST    = 56;
    localparam int FLAG_LAST     = 57;
    localparam int FLAG_VALID    = 58;
    localparam int FLAG_TILE     = 59;
    localparam int FLAG_RESERVED = 60;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_SLOW   = 2;

    // Two synchronizer stages, the clear pass and the port flop put the first
    // possible transfer at core_clk edge READY_EDGES after core_rst_n rises.
    localparam int  CLEAR_CYCLES = 128;
    localparam int  READY_EDGES  = 132;
    localparam int  STALL_LIMIT  = 20000;
    localparam real TIME_LIMIT   = 2.0e6;
    localparam int  POLL_LIMIT   = 8;
    localparam int  COMMIT_POLLS = 3;
    localparam int  LANE_CYCLES  = 8000;

    // ==================================================================
    // Device under test
    // ==================================================================

    logic                   core_clk;
    logic                   cfg_clk;
    logic                   core_rst_n;
    logic                   cfg_rst_n;
    logic [127:0]           s_axis_vtx_tdata;
    logic                   s_axis_vtx_tvalid;
    logic                   s_axis_vtx_tready;
    logic                   s_axis_vtx_tlast;
    logic [17:0]            s_axis_vtx_tuser;
    logic [19:0]            m_axis_pix_tdata;
    logic                   m_axis_pix_tvalid;
    logic                   m_axis_pix_tready;
    logic                   m_axis_pix_tlast;
    logic [17:0]            m_axis_pix_tuser;
    logic [7:0]             ring_in_data;
    logic                   ring_in_valid;
    logic [7:0]             ring_out_data;
    logic                   ring_out_valid;
    logic                   scan_en;
    logic                   test_mode;
    logic [SCAN_CHAINS-1:0] scan_in;
    logic [SCAN_CHAINS-1:0] scan_out;

    frac_slice dut (
        .core_clk          (core_clk),
        .cfg_clk           (cfg_clk),
        .core_rst_n        (core_rst_n),
        .cfg_rst_n         (cfg_rst_n),
        .s_axis_vtx_tdata  (s_axis_vtx_tdata),
        .s_axis_vtx_tvalid (s_axis_vtx_tvalid),
        .s_axis_vtx_tready (s_axis_vtx_tready),
        .s_axis_vtx_tlast  (s_axis_vtx_tlast),
        .s_axis_vtx_tuser  (s_axis_vtx_tuser),
        .m_axis_pix_tdata  (m_axis_pix_tdata),
        .m_axis_pix_tvalid (m_axis_pix_tvalid),
        .m_axis_pix_tready (m_axis_pix_tready),
        .m_axis_pix_tlast  (m_axis_pix_tlast),
        .m_axis_pix_tuser  (m_axis_pix_tuser),
        .ring_in_data      (ring_in_data),
        .ring_in_valid     (ring_in_valid),
        .ring_out_data     (ring_out_data),
        .ring_out_valid    (ring_out_valid),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ==================================================================
    // Clocks
    // ==================================================================

    real core_period_ns;

    initial begin : core_clock
        core_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 0.941;
        end
        forever begin
            #(core_period_ns / 2.0);
            core_clk = 1'b1;
            #(core_period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    // cfg_clk starts off the core grid, and 8 ns is no multiple of the core period.
    initial begin : cfg_clock
        cfg_clk = 1'b0;
        #(CFG_PHASE_NS);
        forever begin
            cfg_clk = 1'b1;
            #(CFG_PERIOD_NS / 2.0);
            cfg_clk = 1'b0;
            #(CFG_PERIOD_NS / 2.0);
        end
    end

    // ==================================================================
    // Failure and progress
    // ==================================================================

    int progress_count = 0;

    task automatic fail(input string message);
        $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
        $error("%s", message);
        $finish;
    endtask

    initial begin : time_limit
        #(TIME_LIMIT);
        fail("watchdog: time limit reached");
    end

    // ==================================================================
    // Random numbers
    // ==================================================================

    int unsigned rng_input;
    int unsigned rng_output;

    function automatic int unsigned xorshift(input int unsigned state);
        int unsigned next;
        next = state;
        next = next ^ (next << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    // ==================================================================
    // Case data
    // ==================================================================

    logic [159:0] vtx_mem  [MAX_BEATS];
    logic [39:0]  pix_mem  [MAX_TILES * TILE_BEATS];
    logic [31:0]  seg_mem  [MAX_SEGMENTS * 5];
    logic [31:0]  tile_mem [MAX_TILES];
    logic [31:0]  err_mem  [4];
    logic [31:0]  len_mem  [3];
    logic [39:0]  miss_mem [1 + 2 * MAX_MISSES];

    string case_name;
    int    beat_total;
    int    segment_total;
    int    tile_total;

    // Listed misses by pixel beat index
    logic [38:0] listed_beat    [int];
    int          listed_arrived [int];
    int          listed_seen    [int];
    int          listed_misses  = 0;
    int          listed_doses   = 0;
    bit          case_played    = 1'b0;

    task automatic load_case(input string name);
        string prefix;
        case_name = name;
        prefix = {"tests/cases/", name};
        for (int i = 0; i < 3; i++) begin
            len_mem[i] = '1;
        end
        for (int i = 0; i < 4; i++) begin
            err_mem[i] = '1;
        end
        $readmemh({prefix, ".len.hex"}, len_mem);
        if (len_mem[2] === '1) begin
            fail({"case ", name, " is missing or incomplete"});
        end
        beat_total    = len_mem[0];
        segment_total = len_mem[1];
        tile_total    = len_mem[2];
        if (beat_total < 1 || beat_total > MAX_BEATS || segment_total < 1 ||
            segment_total > MAX_SEGMENTS || tile_total < 1 || tile_total > MAX_TILES) begin
            fail($sformatf("case %s: sizes %0d %0d %0d out of range", name,
                           beat_total, segment_total, tile_total));
        end

        $readmemh({prefix, ".vtx.hex"},   vtx_mem);
        $readmemh({prefix, ".seg.hex"},   seg_mem);
        $readmemh({prefix, ".pix.hex"},   pix_mem);
        $readmemh({prefix, ".tiles.hex"}, tile_mem);
        $readmemh({prefix, ".err.hex"},   err_mem);
        if (err_mem[3] === '1) begin
            fail({"case ", name, ": error counts missing"});
        end

        // Listed misses, an explicit count first
        for (int i = 0; i < 1 + 2 * MAX_MISSES; i++) begin
            miss_mem[i] = '1;
        end
        $readmemh({prefix, ".miss.hex"}, miss_mem);
        if (miss_mem[0] === '1 || miss_mem[0] > 40'(MAX_MISSES)) begin
            fail({"case ", name, ": listed misses missing or too many"});
        end
        listed_beat.delete();
        listed_arrived.delete();
        listed_seen.delete();
        for (int k = 0; k < int'(miss_mem[0]); k++) begin
            int index;
            if (miss_mem[2 + 2 * k] === '1) begin
                fail($sformatf("case %s: listed miss %0d incomplete", name, k));
            end
            index = int'(miss_mem[1 + 2 * k]);
            listed_beat[index]    = miss_mem[2 + 2 * k][38:0];
            listed_arrived[index] = 0;
            listed_seen[index]    = 0;
        end
        $display("case %s: %0d beats, %0d segments, %0d tiles, %0d listed beats", name,
                 beat_total, segment_total, tile_total, listed_beat.num());
    endtask

    function automatic logic [146:0] case_beat(input int index);
        return vtx_mem[index][146:0];
    endfunction

    function automatic int segment_band(input int segment);
        return seg_mem[5 * segment];
    endfunction

    function automatic int segment_field(input int segment);
        return seg_mem[5 * segment + 1];
    endfunction

    function automatic int segment_lanes(input int segment);
        return seg_mem[5 * segment + 2];
    endfunction

    function automatic int segment_first(input int segment);
        return seg_mem[5 * segment + 3];
    endfunction

    function automatic int segment_count(input int segment);
        return seg_mem[5 * segment + 4];
    endfunction

    // Tile ranges below hold for cases without framing faults only
    function automatic int tile_first(input int tile);
        return tile_mem[tile];
    endfunction

    function automatic int tile_length(input int tile);
        int next;
        next = (tile + 1 < tile_total) ? int'(tile_mem[tile + 1]) : beat_total;
        return next - int'(tile_mem[tile]);
    endfunction

    function automatic int tiles_in_segment(input int segment);
        int count;
        count = 0;
        for (int t = 0; t < tile_total; t++) begin
            if (tile_first(t) >= segment_first(segment) &&
                tile_first(t) < segment_first(segment) + segment_count(segment)) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int popcount(input logic [31:0] value);
        int count;
        count = 0;
        for (int i = 0; i < 32; i++) begin
            count += int'(value[i]);
        end
        return count;
    endfunction

    function automatic string doses_text(input logic [19:0] doses);
        return $sformatf("%0d %0d %0d %0d", doses[4:0], doses[9:5], doses[14:10], doses[19:15]);
    endfunction

    function automatic int doses_apart(input logic [19:0] first, input logic [19:0] second);
        int count;
        count = 0;
        for (int k = 0; k < 4; k++) begin
            count += int'(first[5 * k +: 5] != second[5 * k +: 5]);
        end
        return count;
    endfunction

    // ==================================================================
    // Core-side monitor
    // ==================================================================

    longint      core_cycle         = 0;
    bit          core_judging       = 1'b0;
    int          beats_accepted     = 0;
    longint      first_accept_cycle = -1;
    longint      last_accept_cycle  = -1;
    int          beats_out          = 0;
    longint      last_out_cycle     = -1;
    int          tiles_out          = 0;
    longint      tile_done_cycle [MAX_TILES];
    logic [38:0] expect_q [$];
    int          expect_index_q [$];
    int          expect_beat        = 0;
    bit          pix_stalled        = 1'b0;
    logic [38:0] pix_held           = '0;
    int          progress_seen      = 0;
    int          stall_cycles       = 0;
    int          release_edges      = -1;

    always @(posedge core_clk) begin : core_monitor
        logic [38:0] beat_out;
        logic [38:0] beat_expected;
        int          beat_index;
        bit          listed;
        string       listed_text;

        core_cycle <= core_cycle + 1;
        beat_out = {m_axis_pix_tuser, m_axis_pix_tlast, m_axis_pix_tdata};

        // Hang detection
        if (progress_count != progress_seen) begin
            progress_seen = progress_count;
            stall_cycles  = 0;
        end else begin
            stall_cycles++;
            if (stall_cycles > STALL_LIMIT) begin
                fail($sformatf("watchdog: no progress for %0d core cycles, %0d pixel beats still expected",
                               STALL_LIMIT, expect_q.size()));
            end
        end

        if (core_judging && !core_rst_n) begin
            if (s_axis_vtx_tready !== 1'b0) begin
                fail("s_axis_vtx_tready high at an edge with core_rst_n low");
            end
            if (m_axis_pix_tvalid !== 1'b0) begin
                fail("m_axis_pix_tvalid high at an edge with core_rst_n low");
            end

            // Tiles in flight are lost
            expect_q.delete();
            expect_index_q.delete();
            expect_beat = 0;
            pix_stalled = 1'b0;
            release_edges = 0;
        end else if (core_judging) begin
            if ($isunknown(s_axis_vtx_tready) || $isunknown(m_axis_pix_tvalid)) begin
                fail("handshake output unknown after reset");
            end

            // Ready at a fixed edge after the release
            if (release_edges >= 0) begin
                release_edges++;
                if (s_axis_vtx_tready === 1'b1 && release_edges != READY_EDGES) begin
                    fail($sformatf("s_axis_vtx_tready high at edge %0d after core_rst_n rose, expected %0d",
                                   release_edges, READY_EDGES));
                end
                if (release_edges == READY_EDGES) begin
                    if (s_axis_vtx_tready !== 1'b1) begin
                        fail($sformatf("s_axis_vtx_tready still low at edge %0d after core_rst_n rose",
                                       READY_EDGES));
                    end
                    release_edges = -1;
                end
            end

            // Polygon stream
            if (s_axis_vtx_tvalid && s_axis_vtx_tready) begin
                beats_accepted++;
                last_accept_cycle = core_cycle;
                if (first_accept_cycle < 0) begin
                    first_accept_cycle = core_cycle;
                end
                progress_count++;
            end

            // Pixel stream rules
            if (pix_stalled) begin
                if (m_axis_pix_tvalid !== 1'b1) begin
                    fail("m_axis_pix_tvalid dropped without a transfer");
                end
                if (beat_out !== pix_held) begin
                    fail($sformatf("pixel beat changed while stalled: %h then %h", pix_held, beat_out));
                end
            end

            // Pixel stream contents
            if (m_axis_pix_tvalid && m_axis_pix_tready) begin
                if (expect_q.size() == 0) begin
                    fail($sformatf("unexpected pixel beat tuser %h tlast %b doses %s",
                                   m_axis_pix_tuser, m_axis_pix_tlast, doses_text(m_axis_pix_tdata)));
                end
                beat_expected = expect_q.pop_front();
                beat_index    = expect_index_q.pop_front();
                listed        = listed_beat.exists(beat_index);
                if (listed) begin
                    listed_arrived[beat_index]++;
                end

                // A differing beat passes only as its listed miss
                if (beat_out !== beat_expected && listed && beat_out === listed_beat[beat_index]) begin
                    listed_seen[beat_index]++;
                    listed_misses++;
                    listed_doses += doses_apart(beat_out[19:0], beat_expected[19:0]);
                end else if (beat_out !== beat_expected) begin
                    listed_text = "";
                    if (listed) begin
                        listed_text = $sformatf(", listed as doses %s", doses_text(listed_beat[beat_index][19:0]));
                    end

                    // The text is built in parts, because the simulator reads a
                    // concatenated format string as a number.
                    fail({$sformatf("pixel beat %0d (row %0d, columns %0d to %0d): ", expect_beat,
                                    expect_beat / 16, 4 * (expect_beat % 16), 4 * (expect_beat % 16) + 3),
                          $sformatf("expected tuser %h tlast %b doses %s, got tuser %h tlast %b doses %s",
                                    beat_expected[38:21], beat_expected[20], doses_text(beat_expected[19:0]),
                                    m_axis_pix_tuser, m_axis_pix_tlast, doses_text(m_axis_pix_tdata)),
                          listed_text});
                end
                expect_beat = beat_expected[20] ? 0 : expect_beat + 1;
                beats_out++;
                last_out_cycle = core_cycle;
                if (m_axis_pix_tlast) begin
                    tile_done_cycle[tiles_out % MAX_TILES] = core_cycle;
                    tiles_out++;
                end
                progress_count++;
            end

            pix_stalled = m_axis_pix_tvalid && !m_axis_pix_tready;
            pix_held    = beat_out;
        end
    end

    // ==================================================================
    // Pixel stream ready
    // ==================================================================

    int pix_ready_mode = READY_ALWAYS;
    int ready_run      = 0;
    bit ready_level    = 1'b0;

    // Random mode alternates runs of 1 to 16 cycles to give long stalls as well as bursts.
    always @(posedge core_clk) begin : pix_ready_driver
        rng_output = xorshift(rng_output);
        case (pix_ready_mode)
            READY_ALWAYS: begin
                m_axis_pix_tready <= 1'b1;
            end
            READY_RANDOM: begin
                if (ready_run == 0) begin
                    ready_level = rng_output[8:6] < 3'd5;
                    ready_run   = 1 + int'(rng_output[3:0]);
                end
                ready_run--;
                m_axis_pix_tready <= ready_level;
            end
            default: begin
                m_axis_pix_tready <= (rng_output[1:0] == 2'b00);
            end
        endcase
    end

    // ==================================================================
    // Ring monitor
    // ==================================================================

    bit   cfg_judging        = 1'b0;
    bit   ring_follow_check  = 1'b0;
    logic ring_in_valid_seen = 1'b0;

    always @(posedge cfg_clk) begin : ring_monitor
        if (cfg_judging && !cfg_rst_n && ring_out_valid !== 1'b0) begin
            fail("ring_out_valid high at an edge with cfg_rst_n low");
        end
        if (cfg_judging && cfg_rst_n && $isunknown(ring_out_valid)) begin
            fail("ring_out_valid unknown after reset");
        end
        if (cfg_judging && cfg_rst_n && ring_follow_check && ring_out_valid !== ring_in_valid_seen) begin
            fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b",
                           ring_out_valid, ring_in_valid_seen));
        end
        ring_in_valid_seen = ring_in_valid;
    end

    // ==================================================================
    // Ring frames
    // ==================================================================

    logic       ring_tx_valid [RING_MAX];
    logic [7:0] ring_tx_data  [RING_MAX];
    logic       ring_ex_care  [RING_MAX];
    logic [7:0] ring_ex_data  [RING_MAX];
    logic       ring_rx_valid [RING_MAX];
    logic [7:0] ring_rx_data  [RING_MAX];

    task automatic ring_clear();
        for (int i = 0; i < RING_MAX; i++) begin
            ring_tx_valid[i] = 1'b0;
            ring_tx_data[i]  = 8'h00;
            ring_ex_care[i]  = 1'b1;
            ring_ex_data[i]  = 8'h00;
        end
    endtask

    // One frame in the byte stream, with its expected output
    task automatic ring_put_frame(input int position, input logic [7:0] hop, input logic [7:0] command,
                                  input logic [31:0] data, input int length);
        logic [7:0] value;
        bit         replaced;
        replaced = (hop == 8'h00) && !command[7];
        for (int i = 0; i < length; i++) begin
            case (i)
                0:       value = hop;
                1:       value = command;
                2:       value = data[7:0];
                3:       value = data[15:8];
                4:       value = data[23:16];
                5:       value = data[31:24];
                default: value = 8'hC0 + 8'(i);
            endcase
            ring_tx_valid[position + i] = 1'b1;
            ring_tx_data[position + i]  = value;
            ring_ex_data[position + i]  = (i == 0) ? hop - 8'd1 : value;
            ring_ex_care[position + i]  = !(replaced && i >= 2 && i <= 5);
        end
    endtask

    // Drive from the next edge, sample ring_out one cycle behind
    task automatic ring_drive(input int length);
        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        for (int i = 0; i <= length + 1; i++) begin
            if (i < length) begin
                ring_in_valid = ring_tx_valid[i];
                ring_in_data  = ring_tx_data[i];
            end else begin
                ring_in_valid = 1'b0;
                ring_in_data  = 8'h00;
            end
            @(posedge cfg_clk);
            progress_count++;
            if (i >= 1) begin
                ring_rx_valid[i - 1] = ring_out_valid;
                ring_rx_data[i - 1]  = ring_out_data;
            end
            #(DRIVE_DELAY);
        end
    endtask

    task automatic ring_check(input int length, input string what);
        for (int i = 0; i <= length; i++) begin
            if (ring_rx_valid[i] !== ring_tx_valid[i]) begin
                fail($sformatf("%s: ring_out_valid %b for byte %0d, expected %b", what,
                               ring_rx_valid[i], i, ring_tx_valid[i]));
            end
            if (ring_tx_valid[i] && ring_ex_care[i] && ring_rx_data[i] !== ring_ex_data[i]) begin
                fail($sformatf("%s: ring_out_data %h for byte %0d, expected %h", what,
                               ring_rx_data[i], i, ring_ex_data[i]));
            end
        end
    endtask

    // Every frame goes through this one process. Verilator inlines each task call,
    // so keeping the driving and checking here keeps the build short.
    bit          ring_job_start  = 1'b0;
    bit          ring_job_done   = 1'b0;
    bit          ring_job_single = 1'b0;
    int          ring_job_length = 0;
    logic [7:0]  ring_job_command;
    logic [31:0] ring_job_data;
    logic [31:0] ring_job_result;
    string       ring_job_what;

    initial begin : ring_agent
        forever begin
            wait (ring_job_start);
            if (ring_job_single) begin
                ring_clear();
                ring_put_frame(0, 8'h00, ring_job_command, ring_job_data, 6);
                ring_job_length = 6;
                ring_job_what = $sformatf("%s of register %h", ring_job_command[7] ? "write" : "read",
                                          ring_job_command[6:0]);
            end
            ring_drive(ring_job_length);
            ring_check(ring_job_length, ring_job_what);
            ring_job_result = {ring_rx_data[5], ring_rx_data[4], ring_rx_data[3], ring_rx_data[2]};
            ring_job_start  = 1'b0;
            ring_job_done   = 1'b1;
        end
    end

    task automatic ring_run(input int length, input string what);
        ring_job_single = 1'b0;
        ring_job_length = length;
        ring_job_what   = what;
        ring_job_done   = 1'b0;
        ring_job_start  = 1'b1;
        wait (ring_job_done);
    endtask

    task automatic ring_frame(input logic [7:0] command, input logic [31:0] data, output logic [31:0] result);
        ring_job_single  = 1'b1;
        ring_job_command = command;
        ring_job_data    = data;
        ring_job_done    = 1'b0;
        ring_job_start   = 1'b1;
        wait (ring_job_done);
        result = ring_job_result;
    endtask

    task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
        logic [31:0] unused;
        ring_frame({1'b1, address}, data, unused);
    endtask

    // Filler bytes show whether the node replaced the data.
    task automatic ring_read(input logic [6:0] address, output logic [31:0] data);
        ring_frame({1'b0, address}, 32'h5BB6_6DDB, data);
    endtask

    task automatic ring_expect(input logic [6:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        ring_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
        end
    endtask

    // Snapshot registers lag the core by up to 9 cfg_clk cycles.
    task automatic ring_poll(input logic [6:0] address, input logic [31:0] expected, input int limit,
                             input string what);
        logic [31:0] value;
        value = '0;
        for (int i = 0; i < limit; i++) begin
            ring_read(address, value);
            if (value === expected) begin
                return;
            end
        end
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    task automatic ring_poll_nonzero(input logic [6:0] address, input string what);
        logic [31:0] value;
        value = '0;
        for (int i = 0; i < POLL_LIMIT; i++) begin
            ring_read(address, value);
            if (value !== 32'd0) begin
                return;
            end
        end
        fail($sformatf("%s: register %h stays 0", what, address));
    endtask

    task automatic core_step();
        @(posedge core_clk);
        #(DRIVE_DELAY);
    endtask

    task automatic wait_cfg(input int cycles);
        repeat (cycles) begin
            @(posedge cfg_clk);
        end
    endtask

    // ==================================================================
    // Configuration
    // ==================================================================

    task automatic commit_config(input logic [31:0] band, input logic [31:0] field, input logic [31:0] lanes);
        ring_write(REG_BAND_TOP, band);
        ring_write(REG_FIELD_ORIGIN, field);
        ring_write(REG_LANE_EN, lanes);
        ring_write(REG_COMMIT, 32'd1);
        ring_poll(REG_COMMIT, 32'd0, COMMIT_POLLS, "commit");
    endtask

    task automatic commit_segment(input int segment);
        commit_config(segment_band(segment), segment_field(segment), segment_lanes(segment));
    endtask

    // LANES is a sizing parameter of 2 to 4. Its mask is read from LANE_EN after reset.
    logic [31:0] lane_mask = 32'h0000_000F;

    task automatic find_lanes();
        ring_read(REG_LANE_EN, lane_mask);
        if (lane_mask != 32'h3 && lane_mask != 32'h7 && lane_mask != 32'hF) begin
            fail($sformatf("LANE_EN reads %h after reset, not all ones of 2 to 4 lanes", lane_mask));
        end
    endtask

    function automatic logic [31:0] lanes_in_use(input logic [31:0] lane_enable);
        return (lane_enable | 32'd1) & lane_mask;
    endfunction

    task automatic check_active_set(input int segment);
        ring_poll(REG_ACTIVE_BAND, segment_band(segment) & 32'h00FF_FFFF, POLL_LIMIT, "ACTIVE_BAND");
        ring_poll(REG_ACTIVE_FIELD, segment_field(segment) & 32'h00FF_FFFF, POLL_LIMIT, "ACTIVE_FIELD");
    endtask

    // Lane enables wait for an empty rasterizer, so the limit counts core cycles
    task automatic check_active_lanes(input int segment);
        logic [31:0] expected;
        logic [31:0] value;
        longint      deadline;
        expected = lanes_in_use(segment_lanes(segment));
        deadline = core_cycle + LANE_CYCLES;
        do begin
            ring_read(REG_ACTIVE_LANES, value);
        end while (value !== expected && core_cycle < deadline);
        if (value !== expected) begin
            fail($sformatf("ACTIVE_LANES reads %h, expected %h", value, expected));
        end
    endtask

    task automatic check_counters(input logic [31:0] edges, input logic [31:0] verts, input logic [31:0] frame,
                                  input logic [31:0] overflow, input int tiles);
        ring_poll(REG_ERR_EDGES, edges, POLL_LIMIT, "ERR_EDGES");
        ring_poll(REG_ERR_VERTS, verts, POLL_LIMIT, "ERR_VERTS");
        ring_poll(REG_ERR_FRAME, frame, POLL_LIMIT, "ERR_FRAME");
        ring_poll(REG_ERR_OVERFLOW, overflow, POLL_LIMIT, "ERR_OVERFLOW");
        ring_poll(REG_TILES, tiles & 32'hFFFF, POLL_LIMIT, "TILES");
    endtask

    // ==================================================================
    // Polygon stream
    // ==================================================================

    bit input_gaps          = 1'b0;
    bit hold_tile_start     = 1'b0;
    bit held_at_tile_start  = 1'b0;
    bit presenting_mid_tile = 1'b0;
    bit stop_sending        = 1'b0;

    // Holds tvalid and the beat until a transfer, as AXI4-Stream requires.
    task automatic send_beat(input logic [146:0] beat);
        bit accepted;
        if (beat[FLAG_TILE] && hold_tile_start) begin
            s_axis_vtx_tvalid = 1'b0;
            held_at_tile_start = 1'b1;
            while (hold_tile_start) begin
                core_step();
            end
            held_at_tile_start = 1'b0;
        end
        if (input_gaps) begin
            rng_input = xorshift(rng_input);
            if (rng_input[1:0] == 2'b00) begin
                s_axis_vtx_tvalid = 1'b0;
                repeat (1 + int'(rng_input[6:4])) begin
                    core_step();
                end
            end
        end

        s_axis_vtx_tvalid = 1'b1;
        s_axis_vtx_tdata  = beat[127:0];
        s_axis_vtx_tlast  = beat[128];
        s_axis_vtx_tuser  = beat[146:129];
        presenting_mid_tile = !beat[FLAG_TILE] && !beat[128];
        do begin
            @(posedge core_clk);
            accepted = s_axis_vtx_tready === 1'b1;
            #(DRIVE_DELAY);
        end while (!accepted);
        presenting_mid_tile = 1'b0;
        s_axis_vtx_tvalid = 1'b0;
    endtask

    task automatic send_range(input int first, input int count);
        for (int i = first; i < first + count; i++) begin
            send_beat(case_beat(i));
        end
    endtask

    // Beats of the case keep their index for the listed misses, and other beats take -1.
    task automatic expect_push(input logic [38:0] beat, input int index);
        expect_q.push_back(beat);
        expect_index_q.push_back(index);
    endtask

    task automatic expect_tile(input int tile);
        for (int b = 0; b < TILE_BEATS; b++) begin
            expect_push(pix_mem[TILE_BEATS * tile + b][38:0], TILE_BEATS * tile + b);
        end
    endtask

    task automatic expect_empty_tile(input logic [17:0] tuser);
        for (int b = 0; b < TILE_BEATS; b++) begin
            expect_push({tuser, b == TILE_BEATS - 1, 20'd0}, -1);
        end
    endtask

    task automatic send_tile(input int tile);
        expect_tile(tile);
        send_range(tile_first(tile), tile_length(tile));
    endtask

    function automatic logic [146:0] empty_tile_beat(input logic [17:0] tuser, input bit reserved);
        logic [127:0] data;
        data = '0;
        data[FLAG_TILE]     = 1'b1;
        data[FLAG_RESERVED] = reserved;
        return {tuser, 1'b1, data};
    endfunction

    // Tiles of segment 0 repeated until stopped
    task automatic send_tiles_until_stopped(input int tiles);
        int tile;
        tile = 0;
        while (!stop_sending) begin
            send_tile(tile % tiles);
            tile++;
        end
    endtask

    task automatic wait_output_done();
        while (expect_q.size() != 0) begin
            @(posedge core_clk);
        end
        repeat (64) begin
            @(posedge core_clk);
        end
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) begin
            @(posedge core_clk);
        end
    endtask

    // ==================================================================
    // Whole case, segment by segment
    // ==================================================================

    task automatic run_case(input bit first_committed, input bit poll_active);
        int count_before;
        bit segment_sent;
        for (int b = 0; b < TILE_BEATS * tile_total; b++) begin
            expect_push(pix_mem[b][38:0], b);
        end
        case_played = 1'b1;

        // A commit waits until every beat sent so far is accepted.
        for (int s = 0; s < segment_total; s++) begin
            if (s > 0 || !first_committed) begin
                commit_segment(s);
            end
            count_before = beats_accepted;
            segment_sent = 1'b0;
            fork
                begin
                    send_range(segment_first(s), segment_count(s));
                    segment_sent = 1'b1;
                end
                if (poll_active) begin
                    while (beats_accepted == count_before) begin
                        @(posedge core_clk);
                    end
                    check_active_set(s);
                    while (!segment_sent) begin
                        @(posedge core_clk);
                    end
                    check_active_lanes(s);
                end
            join
        end

        wait_output_done();
    endtask

    task automatic check_case_counters();
        check_counters(err_mem[0], err_mem[1], err_mem[2], err_mem[3], tile_total);
    endtask

    // ==================================================================
    // Tiles built by the testbench
    // ==================================================================

    // Vertices are in tile-local sixteenths. The expected doses follow from
    // the geometry. Whole pixels give 16 or 0, and a side that leaves a column
    // boundary at the band top and drifts a quarter sixteenth a row covers
    // (2r + 1) / 128 of the pixel it enters in row r. That is dose
    // drift_dose(r), at least 1/8 of a dose from a tie.
    localparam longint COORD_LIMIT = 64'sd1 <<< 28;

    logic [146:0] built_beats [$];
    longint       built_x [$];
    longint       built_y [$];
    logic [4:0]   dose_map [16][64];
    logic [31:0]  frame_band  = 32'd0;
    logic [31:0]  frame_field = 32'd0;

    function automatic logic [4:0] drift_dose(input int row);
        return 5'((row + 2) / 4);
    endfunction

    task automatic built_clear();
        built_beats.delete();
        for (int r = 0; r < 16; r++) begin
            for (int c = 0; c < 64; c++) begin
                dose_map[r][c] = 5'd0;
            end
        end
    endtask

    task automatic dose_fill(input int row_first, input int row_last, input int column_first,
                             input int column_last, input logic [4:0] dose);
        for (int r = row_first; r <= row_last; r++) begin
            for (int c = column_first; c <= column_last; c++) begin
                dose_map[r][c] = dose;
            end
        end
    endtask

    task automatic vertex(input longint x, input longint y);
        built_x.push_back(x);
        built_y.push_back(y);
    endtask

    // The vertices so far become one polygon in the frame of tile tuser.
    task automatic polygon_close(input logic [17:0] tuser);
        logic [127:0] data;
        logic [63:0]  slot;
        longint       band_y0;
        longint       field_x0;
        longint       x;
        longint       y;
        int           count;

        count    = built_x.size();
        band_y0  = longint'(frame_band) * 16;
        field_x0 = longint'((frame_field + 32'(64 * int'(tuser))) & 32'h00FF_FFFF) * 16;
        data     = '0;
        for (int k = 0; k < count; k++) begin
            x = field_x0 + built_x[k];
            y = band_y0 + built_y[k];
            if (x < 0 || x >= COORD_LIMIT || y < 0 || y >= COORD_LIMIT) begin
                fail($sformatf("built vertex %0d of tile %h lies outside 28 bits", k, tuser));
            end
            slot             = '0;
            slot[27:0]       = x[27:0];
            slot[55:28]      = y[27:0];
            slot[FLAG_FIRST] = k == 0;
            slot[FLAG_LAST]  = k == count - 1;
            slot[FLAG_VALID] = 1'b1;
            data[64 * (k % 2) +: 64] = slot;
            if (k % 2 == 1 || k == count - 1) begin
                built_beats.push_back({tuser, 1'b0, data});
                data = '0;
            end
        end
        built_x.delete();
        built_y.delete();
    endtask

    task automatic built_tile_send(input logic [17:0] tuser);
        logic [146:0] beat;
        logic [19:0]  doses;

        if (built_beats.size() == 0) begin
            built_beats.push_back({tuser, 1'b0, 128'd0});
        end
        beat = built_beats[0];
        beat[FLAG_TILE] = 1'b1;
        built_beats[0] = beat;
        beat = built_beats[built_beats.size() - 1];
        beat[128] = 1'b1;
        built_beats[built_beats.size() - 1] = beat;

        for (int b = 0; b < TILE_BEATS; b++) begin
            for (int k = 0; k < 4; k++) begin
                doses[5 * k +: 5] = dose_map[b / 16][4 * (b % 16) + k];
            end
            expect_push({tuser, b == TILE_BEATS - 1, doses}, -1);
        end

        while (built_beats.size() != 0) begin
            send_beat(built_beats.pop_front());
        end
    endtask

    // Both sides lie on lines of slope 1/64 through column boundaries at the
    // band top, with ends at -height and +height. DX is height / 32, so the
    // heights set how many digits the band entry product takes.
    task automatic parallelogram(input logic [17:0] tuser, input int left_column, input longint left_height,
                                 input int right_column, input longint right_height, input bit lean_right);
        longint direction;
        direction = lean_right ? 64'sd1 : -64'sd1;
        vertex(16 * left_column - direction * (left_height / 64), -left_height);
        vertex(16 * right_column - direction * (right_height / 64), -right_height);
        vertex(16 * right_column + direction * (right_height / 64), right_height);
        vertex(16 * left_column + direction * (left_height / 64), left_height);
        polygon_close(tuser);

        for (int r = 0; r < 16; r++) begin
            if (lean_right) begin
                dose_map[r][left_column]  = 5'd16 - drift_dose(r);
                dose_map[r][right_column] = drift_dose(r);
            end else begin
                dose_map[r][left_column - 1]  = drift_dose(r);
                dose_map[r][right_column - 1] = 5'd16 - drift_dose(r);
            end
        end
        if (lean_right) begin
            dose_fill(0, 15, left_column + 1, right_column - 1, 5'd16);
        end else begin
            dose_fill(0, 15, left_column, right_column - 2, 5'd16);
        end
    endtask

    // Sides of DX = +-1 over 2^23 sixteenths have an inverse slope of 2^43,
    // beyond the clipper's 42 bits, and a slope that rounds to zero.
    task automatic near_vertical(input logic [17:0] tuser, input int left_column, input int right_column);
        vertex(16 * left_column, 0);
        vertex(16 * right_column, 0);
        vertex(16 * right_column + 1, 64'sd1 <<< 23);
        vertex(16 * left_column - 1, 64'sd1 <<< 23);
        polygon_close(tuser);
        dose_fill(0, 15, left_column, right_column - 1, 5'd16);
    endtask

    // Vertical sides of DY above 2^27 give the longest bit length of DY
    // against an empty one of DX.
    task automatic tall_rectangle(input logic [17:0] tuser, input int left_column, input int right_column);
        vertex(16 * left_column, -(64'sd1 <<< 26));
        vertex(16 * right_column, -(64'sd1 <<< 26));
        vertex(16 * right_column, (64'sd1 <<< 26) + (64'sd1 <<< 20));
        vertex(16 * left_column, (64'sd1 <<< 26) + (64'sd1 <<< 20));
        polygon_close(tuser);
        dose_fill(0, 15, left_column, right_column - 1, 5'd16);
    endtask

    // The left side passes through the tip of a notch at the band top, so the
    // comparator finds E = 0 for both notch sides away from a shared top end.
    // Section 5.2 of the specification still orders such a vertex on another
    // edge. Below row 0 the notch sides (dx/dy of 1 and 2) leave triangles of
    // 1/2, 1/4 and 3/4 in the pixels they cut. In row 0 the tip column holds
    // 190 and the next column 192 of 256 square sixteenths.
    task automatic touching_tile(input logic [17:0] tuser, input int column, input int right_column);
        vertex(16 * column - 4, -256);
        vertex(16 * right_column, -256);
        vertex(16 * right_column, 300);
        vertex(16 * column + 600, 300);
        vertex(16 * column, 0);
        vertex(16 * column + 300, 300);
        vertex(16 * column + 8, 512);
        polygon_close(tuser);

        dose_map[0][column]     = 5'd12;
        dose_map[0][column + 1] = 5'd12;
        dose_fill(0, 0, column + 2, right_column - 1, 5'd16);
        for (int r = 1; r < 16; r++) begin
            dose_map[r][column] = 5'd16 - drift_dose(r);
            dose_fill(r, r, column + 1, column + r - 1, 5'd16);
            dose_map[r][column + r]         = 5'd8;
            dose_map[r][column + 2 * r]     = 5'd4;
            dose_map[r][column + 2 * r + 1] = 5'd12;
            dose_fill(r, r, column + 2 * r + 2, right_column - 1, 5'd16);
        end
    endtask

    // A square with a square hole, joined by a cut of two coincident vertical
    // edges. The list starts at the foot of the cut, so other edges of row 2
    // lie between the two cut edges in key order, and the comparator orders
    // them by the index rule for equal slopes.
    task automatic keyhole_tile(input logic [17:0] tuser);
        vertex(320, 80);
        vertex(320, 32);
        vertex(480, 32);
        vertex(480, 192);
        vertex(160, 192);
        vertex(160, 32);
        vertex(320, 32);
        vertex(320, 80);
        vertex(256, 80);
        vertex(256, 144);
        vertex(384, 144);
        vertex(384, 80);
        polygon_close(tuser);
        dose_fill(2, 11, 10, 29, 5'd16);
        dose_fill(5, 8, 16, 23, 5'd0);
    endtask

    // One tooth of the comb below, two columns wide, rows 2 to 9
    task automatic comb_tooth(input int tooth);
        int left;
        left = 4 + 5 * (tooth - 1);
        vertex(16 * (left + 2), 32);
        vertex(16 * (left + 2), 160);
        vertex(16 * left, 160);
        vertex(16 * left, 32);
        dose_fill(2, 9, left, left + 1, 5'd16);
    endtask

    // Nine teeth hang from a spine in rows 0 and 1, so 18 edges cross row 2.
    // The vertex list starts at tooth 5, whose two sides then have the last
    // keys of row 2 and are both dropped. Every edge left in the table ends
    // at row 10, and the right side of tooth 5 steps out at row 12, so the
    // sweep meets an empty table with an edge still to come.
    task automatic comb_tile(input logic [17:0] tuser);
        vertex(16 * 24, 32);
        for (int tooth = 4; tooth >= 2; tooth--) begin
            comb_tooth(tooth);
        end

        // tooth 1 and the spine
        vertex(16 * 6, 32);
        vertex(16 * 6, 160);
        vertex(16 * 4, 160);
        vertex(16 * 4, 0);
        vertex(16 * 46, 0);
        vertex(16 * 46, 160);
        vertex(16 * 44, 160);
        vertex(16 * 44, 32);
        dose_fill(0, 1, 4, 45, 5'd16);
        dose_fill(2, 9, 4, 5, 5'd16);
        dose_fill(2, 9, 44, 45, 5'd16);

        for (int tooth = 8; tooth >= 6; tooth--) begin
            comb_tooth(tooth);
        end

        // tooth 5, which no slice covers
        vertex(16 * 26, 32);
        vertex(16 * 26, 192);
        vertex(16 * 27, 192);
        vertex(16 * 27, 240);
        vertex(16 * 24, 240);
        polygon_close(tuser);
    endtask

    // ==================================================================
    // Runs
    // ==================================================================

    task automatic run_workload();
        logic [31:0] lanes_read;
        longint      cycles;
        longint      previous;
        real         figure;
        int          lanes;

        load_case("workload");
        commit_segment(0);
        check_active_lanes(0);
        ring_read(REG_ACTIVE_LANES, lanes_read);
        lanes = popcount(lanes_read);

        first_accept_cycle = -1;
        beats_out = 0;
        tiles_out = 0;
        run_case(1'b1, 1'b0);

        cycles = last_out_cycle - first_accept_cycle + 1;
        figure = real'(4 * beats_out) / (real'(lanes) * real'(cycles));
        previous = first_accept_cycle;
        for (int t = 0; t < tiles_out && t < MAX_TILES; t++) begin
            $display("tile %0d  tuser %h  beats in %0d  cycles %0d", t, pix_mem[TILE_BEATS * t][38:21],
                     tile_length(t), tile_done_cycle[t] - previous);
            previous = tile_done_cycle[t];
        end
        $display("pixels %0d  lanes %0d  tiles %0d", 4 * beats_out, lanes, tiles_out);
        $display("FIGURE pixels_per_lane_cycle %0.4f", figure);
        $display("FIGURE cycles %0d", cycles);
        $display("FIGURE cycles_per_tile %0.1f", real'(cycles) / real'(tiles_out));

        check_case_counters();
        if (figure < 0.8) begin
            fail($sformatf("throughput %0.4f pixels per lane cycle is below 0.8", figure));
        end
    endtask

    task automatic run_plain(input string name);
        load_case(name);
        run_case(1'b0, 1'b0);
        check_case_counters();
    endtask

    task automatic run_errors();
        run_plain("errors");
        frame_band  = segment_band(segment_total - 1);
        frame_field = segment_field(segment_total - 1);

        // More than 16 edges, with the table emptied before the last edge
        built_clear();
        comb_tile(18'h00020);
        built_tile_send(18'h00020);

        // A polygon of 300 vertices, dropped whole, then a square
        built_clear();
        for (int k = 0; k < 300; k++) begin
            vertex(longint'((k % 2) * 480 + 16 + k), longint'(40 + k / 2));
        end
        polygon_close(18'h00021);
        vertex(800, 192);
        vertex(864, 192);
        vertex(864, 240);
        vertex(800, 240);
        polygon_close(18'h00021);
        dose_fill(12, 14, 50, 53, 5'd16);
        built_tile_send(18'h00021);

        wait_output_done();
        check_counters(err_mem[0] + 32'd2, err_mem[1] + 32'd1, err_mem[2], err_mem[3], tile_total + 2);
    endtask

    task automatic run_sides();
        frame_band  = 32'h0040_0010;
        frame_field = 32'h0003_0000;
        commit_config(frame_band, frame_field, lane_mask);

        // Sides from above the band with DX of 2^13, 2^17 and 2^21
        built_clear();
        parallelogram(18'h00000, 8, 64'sd1 <<< 18, 24, 64'sd1 <<< 22, 1'b1);
        built_tile_send(18'h00000);
        built_clear();
        parallelogram(18'h00001, 30, 64'sd1 <<< 26, 44, 64'sd1 <<< 18, 1'b0);
        built_tile_send(18'h00001);
        built_clear();
        parallelogram(18'h00002, 4, 64'sd1 <<< 22, 60, 64'sd1 <<< 26, 1'b1);
        built_tile_send(18'h00002);

        built_clear();
        near_vertical(18'h00003, 20, 41);
        tall_rectangle(18'h00003, 50, 56);
        built_tile_send(18'h00003);

        built_clear();
        touching_tile(18'h00004, 8, 60);
        built_tile_send(18'h00004);

        built_clear();
        keyhole_tile(18'h00005);
        built_tile_send(18'h00005);

        wait_output_done();
        check_counters(32'd0, 32'd0, 32'd0, 32'd0, 6);
    endtask

    task automatic run_backpressure();
        load_case("random3");
        input_gaps     = 1'b1;
        pix_ready_mode = READY_RANDOM;
        run_case(1'b0, 1'b0);
        input_gaps     = 1'b0;
        pix_ready_mode = READY_ALWAYS;
        check_case_counters();
    endtask

    task automatic run_lanes();
        load_case("lanes");
        run_case(1'b0, 1'b1);
        check_case_counters();
    endtask

    // ------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------

    // Called half a cycle after an edge. The reset falls a quarter cycle before the next edge.
    task automatic assert_core_reset();
        #(core_period_ns * 0.25);
        core_rst_n = 1'b0;
        #(0.01);
        if (s_axis_vtx_tready !== 1'b0 || m_axis_pix_tvalid !== 1'b0) begin
            fail("handshake outputs did not fall with core_rst_n");
        end
    endtask

    task automatic release_core_reset(output longint release_cycle);
        @(posedge core_clk);
        #(core_period_ns * 0.5);
        core_rst_n = 1'b1;
        release_cycle = core_cycle;
    endtask

    task automatic check_clear_pass(input longint release_cycle, input int accepted_before);
        while (beats_accepted == accepted_before) begin
            @(posedge core_clk);
        end
        if (last_accept_cycle - release_cycle < longint'(CLEAR_CYCLES)) begin
            fail($sformatf("beat accepted %0d cycles after the core reset, before the clear pass ended",
                           last_accept_cycle - release_cycle));
        end
    endtask

    task automatic run_core_reset();
        int          tiles;
        bit          resumed;
        bit          long_tile;
        int          resumed_tiles;
        int          accepted_before;
        longint      release_cycle;
        int          cycles;
        logic [17:0] first_tuser;

        load_case("workload");
        tiles = tiles_in_segment(0);
        long_tile = 1'b0;
        for (int t = 1; t < tiles; t++) begin
            long_tile |= tile_length(t) >= 3;
        end
        if (tiles < 2 || !long_tile) begin
            fail("core_reset needs at least two tiles in segment 0, one of three beats or more");
        end
        first_tuser = pix_mem[0][38:21];

        commit_segment(0);
        ring_write(REG_BAND_TOP, HOLD_BAND);
        ring_write(REG_FIELD_ORIGIN, HOLD_FIELD);

        // Reset in mid-traffic with a beat presented at the edge where it is seen
        resumed = 1'b0;
        resumed_tiles = 0;
        stop_sending = 1'b0;
        fork
            begin
                int tile;
                tile = 0;
                while (!stop_sending) begin
                    send_tile(tile % tiles);
                    tile++;
                    if (resumed) begin
                        resumed_tiles++;
                    end
                end
            end
            begin
                cycles = 0;
                forever begin
                    @(posedge core_clk);
                    #(core_period_ns * 0.5);
                    if (beats_out >= 32 && presenting_mid_tile && s_axis_vtx_tvalid === 1'b1 &&
                        s_axis_vtx_tready === 1'b1 && m_axis_pix_tvalid === 1'b1) begin
                        break;
                    end
                    cycles++;
                    if (cycles > 50000) begin
                        fail("core_reset: no cycle with a tile half sent and another draining");
                    end
                end
                hold_tile_start = 1'b1;
                assert_core_reset();
                $display("core reset 1 at %0.3f ns: tile half sent, %0d pixel beats out", $realtime, beats_out);
                wait_core(6);

                // Beat held across the reset, then the tail
                accepted_before = beats_accepted;
                release_core_reset(release_cycle);
                check_clear_pass(release_cycle, accepted_before);
                while (!held_at_tile_start) begin
                    @(posedge core_clk);
                end

                ring_expect(REG_BAND_TOP, HOLD_BAND, "BAND_TOP after core reset");
                ring_expect(REG_FIELD_ORIGIN, HOLD_FIELD, "FIELD_ORIGIN after core reset");
                check_counters(32'd0, 32'd0, 32'd0, 32'd0, 0);
                commit_segment(0);
                resumed = 1'b1;
                hold_tile_start = 1'b0;
                while (resumed_tiles < 3) begin
                    @(posedge core_clk);
                end
                stop_sending = 1'b1;
            end
        join
        wait_output_done();

        // Error count to be cleared
        expect_empty_tile(first_tuser);
        send_beat(empty_tile_beat(first_tuser, 1'b1));
        ring_poll_nonzero(REG_ERR_FRAME, "ERR_FRAME after a reserved flag bit");

        // Reset with the input idle and the pixel stream stalled
        pix_ready_mode = READY_SLOW;
        send_tile(0);
        send_tile(1);
        cycles = 0;
        forever begin
            @(posedge core_clk);
            #(core_period_ns * 0.5);
            if (m_axis_pix_tvalid === 1'b1 && m_axis_pix_tready === 1'b0 && s_axis_vtx_tvalid === 1'b0) begin
                break;
            end
            cycles++;
            if (cycles > 50000) begin
                fail("core_reset: no stalled pixel beat");
            end
        end
        assert_core_reset();
        $display("core reset 2 at %0.3f ns: pixel stream stalled, %0d pixel beats out", $realtime, beats_out);
        wait_core(5);
        pix_ready_mode = READY_ALWAYS;

        // An empty tile presented in the first cycle after the reset, then a full tile
        accepted_before = beats_accepted;
        release_core_reset(release_cycle);
        expect_empty_tile(first_tuser);
        send_beat(empty_tile_beat(first_tuser, 1'b0));
        check_clear_pass(release_cycle, accepted_before);
        commit_segment(0);
        send_tile(0);
        wait_output_done();

        ring_expect(REG_BAND_TOP, segment_band(0) & 32'h00FF_FFFF, "BAND_TOP after core reset");
        ring_expect(REG_FIELD_ORIGIN, segment_field(0) & 32'h00FF_FFFF, "FIELD_ORIGIN after core reset");
        check_counters(32'd0, 32'd0, 32'd0, 32'd0, 2);
    endtask

    // ------------------------------------------------------------------
    // Ring reset
    // ------------------------------------------------------------------

    // The node leaves reset at the second cfg_clk edge after cfg_rst_n rises.
    task automatic ring_reset_mid_frame();
        ring_follow_check = 1'b0;
        ring_clear();
        ring_put_frame(0, 8'h00, {1'b1, REG_BAND_TOP}, 32'h0000_0BAD, 6);

        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        for (int i = 0; i < 8; i++) begin
            ring_in_valid = i < 6;
            ring_in_data  = (i < 6) ? ring_tx_data[i] : 8'h00;
            if (i == 2) begin
                #(CFG_PERIOD_NS / 2.0);
                cfg_rst_n = 1'b0;
                #(0.01);
                if (ring_out_valid !== 1'b0) begin
                    fail("ring_out_valid did not fall with cfg_rst_n");
                end
            end
            @(posedge cfg_clk);
            progress_count++;
            if (i == 0 && ring_out_valid !== 1'b0) begin
                fail("ring_out_valid high before the cut frame");
            end
            if (i == 1 && (ring_out_valid !== 1'b1 || ring_out_data !== 8'hFF)) begin
                fail("first byte of the cut frame not forwarded with HOP - 1");
            end
            if (i >= 2 && ring_out_valid !== 1'b0) begin
                fail("cut frame forwarded after the ring reset");
            end
            #(DRIVE_DELAY);
        end

        // Idle in the last reset cycle, a read in the first cycle after
        #(CFG_PERIOD_NS / 2.0);
        cfg_rst_n = 1'b1;
        @(posedge cfg_clk);
        if (ring_out_valid !== 1'b0) begin
            fail("ring_out_valid high while leaving reset");
        end
        ring_follow_check = 1'b1;
        ring_clear();
        ring_put_frame(0, 8'h00, {1'b0, REG_LANE_EN}, 32'h0000_0000, 6);
        ring_run(6, "read in the first cycle after the ring reset");
        if ({ring_rx_data[5], ring_rx_data[4], ring_rx_data[3], ring_rx_data[2]} !== lane_mask) begin
            fail("read in the first cycle after the ring reset not executed or LANE_EN not at its default");
        end
    endtask

    task automatic ring_reset_late_frame();
        ring_follow_check = 1'b0;
        ring_clear();
        ring_put_frame(0, 8'h00, {1'b1, REG_BAND_TOP}, 32'h0000_0321, 6);

        @(posedge cfg_clk);
        #(CFG_PERIOD_NS / 2.0);
        cfg_rst_n = 1'b0;
        wait_cfg(3);
        #(CFG_PERIOD_NS / 2.0);
        cfg_rst_n = 1'b1;

        // Stray byte in the last reset cycle, then a whole frame
        @(posedge cfg_clk);
        #(DRIVE_DELAY);
        ring_in_valid = 1'b1;
        ring_in_data  = 8'h00;
        for (int i = 0; i < 10; i++) begin
            @(posedge cfg_clk);
            progress_count++;
            if (ring_out_valid !== 1'b0) begin
                fail("frame begun during the ring reset was forwarded");
            end
            #(DRIVE_DELAY);
            ring_in_valid = i < 6;
            ring_in_data  = (i < 6) ? ring_tx_data[i] : 8'h00;
        end
        ring_follow_check = 1'b1;
        ring_expect(REG_BAND_TOP, 32'd0, "frame begun during the ring reset");
    endtask

    task automatic run_ring_reset();
        int          tiles;
        logic [31:0] band;

        load_case("config");
        tiles = tiles_in_segment(0);
        if (tiles < 1) begin
            fail("ring_reset needs a tile in segment 0");
        end

        commit_segment(0);
        ring_write(REG_BAND_TOP, HOLD_BAND);
        ring_write(REG_FIELD_ORIGIN, HOLD_FIELD);
        ring_write(REG_LANE_EN, HOLD_LANES);

        // Ring resets while the core runs on its committed set
        pix_ready_mode = READY_RANDOM;
        stop_sending = 1'b0;
        fork
            send_tiles_until_stopped(tiles);
            begin
                while (beats_out < 16) begin
                    @(posedge core_clk);
                end
                ring_reset_mid_frame();
                ring_expect(REG_BAND_TOP, 32'd0, "BAND_TOP after ring reset");
                ring_expect(REG_FIELD_ORIGIN, 32'd0, "FIELD_ORIGIN after ring reset");
                ring_expect(REG_LANE_EN, lane_mask, "LANE_EN after ring reset");
                ring_expect(REG_COMMIT, 32'd0, "COMMIT after ring reset");
                check_active_set(0);
                check_active_lanes(0);
                if (expect_q.size() == 0) begin
                    fail("ring_reset: traffic ended before the ring resets");
                end
                ring_reset_late_frame();
                stop_sending = 1'b1;
            end
        join
        wait_output_done();
        pix_ready_mode = READY_ALWAYS;

        // Ring reset drops a commit held pending by a core reset
        band = (segment_band(0) + 32'd5) & 32'h00FF_FFFF;
        @(posedge core_clk);
        #(core_period_ns * 0.5);
        assert_core_reset();
        ring_write(REG_BAND_TOP, band);
        ring_write(REG_FIELD_ORIGIN, HOLD_FIELD);
        ring_write(REG_COMMIT, 32'd1);
        ring_expect(REG_COMMIT, 32'd1, "COMMIT pending while the core is in reset");
        ring_follow_check = 1'b0;
        @(posedge cfg_clk);
        #(CFG_PERIOD_NS / 2.0);
        cfg_rst_n = 1'b0;
        wait_cfg(3);
        #(CFG_PERIOD_NS / 2.0);
        cfg_rst_n = 1'b1;
        wait_cfg(3);
        ring_follow_check = 1'b1;
        ring_expect(REG_COMMIT, 32'd0, "COMMIT after ring reset");
        begin
            longint release_cycle;
            release_core_reset(release_cycle);
        end
        wait_cfg(30);
        ring_expect(REG_ACTIVE_BAND, 32'd0, "ACTIVE_BAND after a dropped commit");
        ring_expect(REG_ACTIVE_FIELD, 32'd0, "ACTIVE_FIELD after a dropped commit");

        // Whole case from the fresh core
        run_case(1'b0, 1'b0);
        check_case_counters();
    endtask

    // ------------------------------------------------------------------
    // Ring registers and frames
    // ------------------------------------------------------------------

    task automatic run_ring();
        logic [31:0] band;
        logic [31:0] field;
        longint      release_cycle;

        load_case("config");

        // Identity and reset values
        ring_expect(REG_ID, ID_VALUE, "ID");
        ring_expect(REG_BAND_TOP, 32'd0, "BAND_TOP reset value");
        ring_expect(REG_FIELD_ORIGIN, 32'd0, "FIELD_ORIGIN reset value");
        ring_expect(REG_LANE_EN, lane_mask, "LANE_EN reset value");
        ring_expect(REG_COMMIT, 32'd0, "COMMIT reset value");
        ring_expect(REG_ACTIVE_BAND, 32'd0, "ACTIVE_BAND reset value");
        ring_expect(REG_ACTIVE_FIELD, 32'd0, "ACTIVE_FIELD reset value");
        ring_expect(REG_ACTIVE_LANES, lane_mask, "ACTIVE_LANES reset value");
        ring_expect(REG_ERR_EDGES, 32'd0, "ERR_EDGES reset value");
        ring_expect(REG_ERR_VERTS, 32'd0, "ERR_VERTS reset value");
        ring_expect(REG_ERR_FRAME, 32'd0, "ERR_FRAME reset value");
        ring_expect(REG_ERR_OVERFLOW, 32'd0, "ERR_OVERFLOW reset value");
        ring_expect(REG_TILES, 32'd0, "TILES reset value");
        ring_expect(7'h0D, 32'd0, "unused address 0x0D");
        ring_expect(7'h40, 32'd0, "unused address 0x40");
        ring_expect(7'h7F, 32'd0, "unused address 0x7F");

        // Writes to read-only and unused addresses
        ring_write(REG_ID, 32'h0000_0000);
        ring_write(REG_ACTIVE_BAND, 32'h0012_3456);
        ring_write(REG_ACTIVE_LANES, 32'h0000_0000);
        ring_write(REG_ERR_FRAME, 32'h0000_0007);
        ring_write(REG_TILES, 32'h0000_0055);
        ring_write(7'h0D, 32'hFFFF_FFFF);
        ring_expect(REG_ID, ID_VALUE, "ID after a write");
        ring_expect(REG_ACTIVE_BAND, 32'd0, "ACTIVE_BAND after a write");
        ring_expect(REG_ACTIVE_LANES, lane_mask, "ACTIVE_LANES after a write");
        ring_expect(REG_ERR_FRAME, 32'd0, "ERR_FRAME after a write");
        ring_expect(REG_TILES, 32'd0, "TILES after a write");
        ring_expect(7'h0D, 32'd0, "unused address 0x0D after a write");

        // Register widths and the fixed lane
        ring_write(REG_BAND_TOP, 32'hFFFF_FFFF);
        ring_expect(REG_BAND_TOP, 32'h00FF_FFFF, "BAND_TOP width");
        ring_write(REG_FIELD_ORIGIN, 32'hA5FF_FFFF);
        ring_expect(REG_FIELD_ORIGIN, 32'h00FF_FFFF, "FIELD_ORIGIN width");
        ring_write(REG_LANE_EN, 32'h0000_0000);
        ring_expect(REG_LANE_EN, 32'h0000_0001, "LANE_EN bit 0");
        ring_write(REG_LANE_EN, 32'hFFFF_FFFE);
        ring_expect(REG_LANE_EN, lane_mask, "LANE_EN width");

        // Two frames one idle cycle apart
        ring_clear();
        ring_put_frame(0, 8'h00, {1'b1, REG_BAND_TOP}, 32'h0000_0111, 6);
        ring_put_frame(7, 8'h00, {1'b1, REG_FIELD_ORIGIN}, 32'h0000_0222, 6);
        ring_run(13, "frames one idle cycle apart");
        ring_expect(REG_BAND_TOP, 32'h0000_0111, "first of two frames");
        ring_expect(REG_FIELD_ORIGIN, 32'h0000_0222, "second of two frames");

        // COMMIT write with bit 0 clear, checked in the snapshot below
        ring_write(REG_COMMIT, 32'h0000_0002);

        // Frames of wrong length are forwarded and not executed
        ring_clear();
        ring_put_frame(0, 8'h00, {1'b1, REG_BAND_TOP}, 32'h000A_0A0A, 5);
        ring_put_frame(6, 8'h00, {1'b1, REG_BAND_TOP}, 32'h000B_0B0B, 7);
        ring_put_frame(14, 8'h00, {1'b1, REG_FIELD_ORIGIN}, 32'h000C_0C0C, 1);
        ring_put_frame(16, 8'h00, {1'b1, REG_FIELD_ORIGIN}, 32'h000D_0D0D, 2);
        ring_run(18, "frames of 5, 7, 1 and 2 bytes");
        ring_expect(REG_BAND_TOP, 32'h0000_0111, "BAND_TOP after frames of wrong length");
        ring_expect(REG_FIELD_ORIGIN, 32'h0000_0222, "FIELD_ORIGIN after frames of wrong length");

        // Reads of wrong length carry as many bytes of the value as they hold
        ring_clear();
        ring_put_frame(0, 8'h00, {1'b0, REG_ID}, 32'h5BB6_6DDB, 5);
        ring_put_frame(6, 8'h00, {1'b0, REG_ID}, 32'h5BB6_6DDB, 7);
        ring_put_frame(14, 8'h00, {1'b0, REG_ID}, 32'h5BB6_6DDB, 3);
        for (int i = 0; i < 4; i++) begin
            ring_ex_care[2 + i]  = 1'b1;
            ring_ex_care[8 + i]  = 1'b1;
            ring_ex_data[2 + i]  = ID_VALUE[8 * i +: 8];
            ring_ex_data[8 + i]  = ID_VALUE[8 * i +: 8];
        end
        ring_ex_care[16] = 1'b1;
        ring_ex_data[16] = ID_VALUE[7:0];
        ring_run(17, "reads of 5, 7 and 3 bytes");

        // Frames for other slices pass with HOP - 1
        ring_clear();
        ring_put_frame(0, 8'h01, {1'b1, REG_BAND_TOP}, 32'h000E_0E0E, 6);
        ring_put_frame(7, 8'h80, {1'b1, REG_BAND_TOP}, 32'h000F_0F0F, 6);
        ring_put_frame(14, 8'hFF, {1'b1, REG_FIELD_ORIGIN}, 32'h0001_0101, 6);
        ring_put_frame(21, 8'h03, {1'b0, REG_ID}, 32'h5BB6_6DDB, 6);
        ring_run(27, "frames for other slices");
        ring_expect(REG_BAND_TOP, 32'h0000_0111, "BAND_TOP after frames for other slices");
        ring_expect(REG_FIELD_ORIGIN, 32'h0000_0222, "FIELD_ORIGIN after frames for other slices");
        ring_expect(REG_ACTIVE_BAND, 32'd0, "ACTIVE_BAND after a COMMIT write of 0");
        ring_expect(REG_ACTIVE_FIELD, 32'd0, "ACTIVE_FIELD after a COMMIT write of 0");

        // Commit held pending by a core reset, second commit ignored
        band  = (segment_band(0) + 32'd3) & 32'h00FF_FFFF;
        field = (segment_field(0) + 32'd1) & 32'h00FF_FFFF;
        @(posedge core_clk);
        #(core_period_ns * 0.5);
        assert_core_reset();
        ring_write(REG_BAND_TOP, segment_band(0));
        ring_write(REG_FIELD_ORIGIN, segment_field(0));
        ring_write(REG_LANE_EN, segment_lanes(0));
        ring_write(REG_COMMIT, 32'd1);
        ring_expect(REG_COMMIT, 32'd1, "COMMIT pending while the core is in reset");
        ring_write(REG_BAND_TOP, band);
        ring_write(REG_FIELD_ORIGIN, field);
        ring_write(REG_COMMIT, 32'd1);
        ring_expect(REG_COMMIT, 32'd1, "COMMIT still pending");
        release_core_reset(release_cycle);
        ring_poll(REG_COMMIT, 32'd0, COMMIT_POLLS, "commit taken when the core leaves reset");
        ring_expect(REG_BAND_TOP, band, "holding BAND_TOP written while pending");

        // Segments with commits while earlier tiles drain
        run_case(1'b1, 1'b1);
        check_case_counters();
    endtask

    // ==================================================================
    // Main
    // ==================================================================

    initial begin : main
        string test_name;
        int    seed;

        core_rst_n         = 1'b1;
        cfg_rst_n          = 1'b1;
        s_axis_vtx_tdata   = '0;
        s_axis_vtx_tvalid  = 1'b0;
        s_axis_vtx_tlast   = 1'b0;
        s_axis_vtx_tuser   = '0;
        m_axis_pix_tready  = 1'b0;
        ring_in_data       = '0;
        ring_in_valid      = 1'b0;
        scan_en            = 1'b0;
        test_mode          = 1'b0;
        scan_in            = '0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        rng_input  = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
        rng_output = 32'h6C07_8965 ^ (32'(seed) * 32'h85EB_CA6B);
        if (rng_input == 0) begin
            rng_input = 1;
        end
        if (rng_output == 0) begin
            rng_output = 1;
        end

        // Both resets asserted, judged once they have acted
        #(0.1);
        core_rst_n = 1'b0;
        cfg_rst_n  = 1'b0;
        wait_cfg(2);
        core_judging = 1'b1;
        cfg_judging  = 1'b1;
        #(CFG_PERIOD_NS / 2.0);
        cfg_rst_n = 1'b1;
        @(posedge core_clk);
        #(core_period_ns / 2.0);
        core_rst_n = 1'b1;
        wait_cfg(3);
        ring_follow_check = 1'b1;
        find_lanes();

        $display("test %s, seed %0d, core_clk %0.3f ns, %0d lanes", test_name, seed, core_period_ns,
                 popcount(lane_mask));
        if (test_name == "workload") begin
            run_workload();
        end else if (test_name == "review") begin
            run_plain("review");
        end else if (test_name == "crossing") begin
            run_plain("crossing");
        end else if (test_name == "random") begin
            run_plain($sformatf("random%0d", seed));
        end else if (test_name == "backpressure") begin
            run_backpressure();
        end else if (test_name == "core_reset") begin
            run_core_reset();
        end else if (test_name == "ring_reset") begin
            run_ring_reset();
        end else if (test_name == "ring") begin
            run_ring();
        end else if (test_name == "lanes") begin
            run_lanes();
        end else if (test_name == "errors") begin
            run_errors();
        end else if (test_name == "sides") begin
            run_sides();
        end else begin
            fail({"unknown test ", test_name});
        end

        wait_core(64);
        if (expect_q.size() != 0) begin
            fail($sformatf("%0d pixel beats never arrived", expect_q.size()));
        end

        // Every listed miss that arrived, and each one of a whole case, must arrive as listed
        foreach (listed_beat[index]) begin
            if (listed_seen[index] != listed_arrived[index] || (case_played && listed_seen[index] == 0)) begin
                fail($sformatf("listed miss at pixel beat %0d of case %s arrived %0d times, %0d of them as listed",
                               index, case_name, listed_arrived[index], listed_seen[index]));
            end
        end

        $display("beats in %0d, pixel beats out %0d, tiles out %0d", beats_accepted, beats_out, tiles_out);
        $display("%0d listed misses, %0d doses", listed_misses, listed_doses);
        $display("BENCH PASS");
        $finish;
    end

endmodule
