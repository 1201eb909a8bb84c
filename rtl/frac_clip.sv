// ----------------------------------------------------------------------
// frac_clip.sv    Slice sides evaluated and cut to the field
// ----------------------------------------------------------------------

module frac_clip (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_en,

    input  logic              q_rd_valid,
    output logic              q_rd_ready,
    input  logic [191:64]     q_rd_data,

    output logic              span_valid,
    input  logic              span_ready,
    output logic              span_eot,
    output logic [17:0]       span_tag,
    output logic [4:0]        span_height,
    output logic [5:0]        span_first,
    output logic [5:0]        span_last,
    output logic [5:0]        span_width,
    output logic [1:0][30:0]  span_p,
    output logic [1:0][30:0]  span_q,
    output logic [1:0][48:0]  span_divisor,
    output logic [1:0][6:0]   span_lag,
    output logic [1:0][73:0]  span_start,
    output logic [1:0][4:1][73:0] span_step,

    output logic              span_cross,
    output logic [5:0]        span_cross_first,
    output logic [5:0]        span_cross_last,
    output logic [54:0]       span_r0,
    output logic [8:0]        span_delta,
    output logic              span_rho_sign,
    output logic              span_lambda_sign
);

    // ==================================================================
    // Constants
    // ==================================================================

    localparam logic [1:0]  KIND_SLICE   = 2'd0;
    localparam logic [1:0]  KIND_EDGE    = 2'd1;
    localparam logic [1:0]  KIND_END     = 2'd2;

    localparam logic [30:0] FIELD_END    = 31'h4000_0000;
    localparam logic [48:0] UNIT_SLOPE   = 49'h10_0000;

    // ==================================================================
    // Entry registers
    // ==================================================================

    // A spare register behind the entry register lets q_rd_ready come from a
    // flop, so the stall of the clipper and rasterizer never reaches the
    // queue's read in the same cycle.

    logic           entry_valid;
    logic [191:64]  entry;
    logic [1:0][15:0] entry_slot;
    logic [191:64]  next_entry;
    logic           spare_valid;
    logic [191:64]  spare;
    logic           accept;
    logic           entry_free;
    logic           entry_pass;
    logic           entry_load;
    logic           spare_load;
    logic           advance;
    logic           drain;
    logic           entry_clk;
    logic           spare_clk;

    logic [6:1]     stage_valid;

    logic           dividing;
    logic           crossing_hold;

    assign entry_pass = entry_valid & ((entry[191:190] == KIND_SLICE) | (entry[191:190] == KIND_END));
    assign drain      = !stage_valid[6] | span_ready;
    assign advance    = drain & !dividing & !crossing_hold;

    // Edge definitions never wait for the pipeline, because they only write a slot.
    assign entry_free = !entry_pass | advance;
    assign q_rd_ready = !spare_valid;
    assign accept     = q_rd_valid & !spare_valid;
    assign entry_load = entry_free & (spare_valid | accept);
    assign spare_load = accept & !entry_free;

    frac_icg u_entry_icg (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (test_en),
        .gated_clk   (entry_clk)
    );

    frac_icg u_spare_icg (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (test_en),
        .gated_clk   (spare_clk)
    );

    // The slot reads of stage 1 take one-hot selects, so that no select
    // line drives every bit of a 16-way mux.
    assign next_entry = spare_valid ? spare : q_rd_data;

    always_ff @(posedge entry_clk) begin
        entry <= next_entry;
        for (int slot = 0; slot < 16; slot++) begin
            entry_slot[0][slot] <= next_entry[176:173] == 4'(slot);
            entry_slot[1][slot] <= next_entry[172:169] == 4'(slot);
        end
    end

    always_ff @(posedge spare_clk) begin
        spare <= q_rd_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (entry_free) begin
            entry_valid <= spare_valid | accept;
            spare_valid <= 1'b0;
        end else if (accept) begin
            spare_valid <= 1'b1;
        end
    end

    // ==================================================================
    // Slot copies
    // ==================================================================

    wire  [15:0][7:0]   slot_start;
    wire  [15:0][48:0]  slot_anchor;
    wire  [15:0][48:0]  slot_slope;

    logic           slot_write;

    // The G field of an edge entry is not kept.
    assign slot_write = entry_valid & (entry[191:190] == KIND_EDGE);

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        logic        slot_load;
        logic        slot_clk;
        logic [7:0]  start;
        logic [48:0] anchor;
        logic [48:0] slope;

        assign slot_load = slot_write & (entry[189:186] == 4'(slot));

        frac_icg u_slot_icg (
            .clk         (clk),
            .enable      (slot_load),
            .test_enable (test_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            start   <= entry[184:177];
            anchor  <= entry[167:119];
            slope   <= entry[118:70];
        end

        assign slot_start[slot]   = start;
        assign slot_anchor[slot]  = anchor;
        assign slot_slope[slot]   = slope;
    end

    // ==================================================================
    // Pipeline valid and clock gates
    // ==================================================================

    logic [6:1]     stage_clk;
    logic [6:1]     stage_load;

    // Stages 5 and 6 keep draining while a division holds stage 4 and the
    // stages behind it, so stage 5 takes a bubble then.
    assign stage_load[4:1] = {stage_valid[3:1], entry_pass} & {4{advance}};
    assign stage_load[5]   = stage_valid[4] & advance;
    assign stage_load[6]   = stage_valid[5] & drain;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            if (advance) begin
                stage_valid[5:1] <= {stage_valid[4:1], entry_pass};
            end else if (drain) begin
                stage_valid[5] <= 1'b0;
            end
            if (drain) begin
                stage_valid[6] <= stage_valid[5];
            end
        end
    end

    for (genvar stage = 1; stage <= 6; stage++) begin : g_stage_icg
        frac_icg u_icg (
            .clk         (clk),
            .enable      (stage_load[stage]),
            .test_enable (test_en),
            .gated_clk   (stage_clk[stage])
        );
    end

    // ==================================================================
    // Stage 1: slot read
    // ==================================================================

    logic [7:0]     slice_top;

    logic [1:0][48:0]   stage1_anchor;
    logic [1:0][48:0]   stage1_slope;
    logic [1:0][7:0]    stage1_offset;
    logic [4:0]         stage1_height;
    logic [17:0]        stage1_tag;
    logic               stage1_eot;

    assign slice_top = entry[189:182];

    for (genvar side = 0; side < 2; side++) begin : g_stage1
        logic [7:0]  start;
        logic [48:0] anchor;
        logic [48:0] slope;

        always_comb begin
            start  = '0;
            anchor = '0;
            slope  = '0;
            for (int slot = 0; slot < 16; slot++) begin
                start  = start  | ({8{entry_slot[side][slot]}}  & slot_start[slot]);
                anchor = anchor | ({49{entry_slot[side][slot]}} & slot_anchor[slot]);
                slope  = slope  | ({49{entry_slot[side][slot]}} & slot_slope[slot]);
            end
        end

        always_ff @(posedge stage_clk[1]) begin
            stage1_anchor[side]  <= anchor;
            stage1_slope[side]   <= slope;
            stage1_offset[side]  <= slice_top - start;
        end
    end

    always_ff @(posedge stage_clk[1]) begin
        stage1_height <= entry[181:177];
        stage1_eot    <= entry[191:190] == KIND_END;
        stage1_tag    <= (entry[191:190] == KIND_END) ? entry[189:172] : {14'd0, entry[189:186]};
    end

    // ==================================================================
    // Stage 2: slope products
    // ==================================================================

    logic [1:0][53:0]   stage2_near;
    logic [1:0][52:0]   stage2_far;
    logic [1:0][53:0]   stage2_rise;
    logic [1:0][48:0]   stage2_slope;
    logic [4:0]         stage2_height;
    logic [17:0]        stage2_tag;
    logic               stage2_eot;

    for (genvar side = 0; side < 2; side++) begin : g_stage2
        logic signed [53:0] near_product;
        logic signed [52:0] far_product;
        logic signed [53:0] rise_product;

        assign near_product = $signed(stage1_slope[side]) * $signed({1'b0, stage1_offset[side][3:0]});
        assign far_product  = $signed(stage1_slope[side]) * $signed({1'b0, stage1_offset[side][7:4]});
        assign rise_product = $signed(stage1_slope[side]) * $signed({1'b0, stage1_height});

        always_ff @(posedge stage_clk[2]) begin
            stage2_near[side]    <= near_product + 54'($signed(stage1_anchor[side]));
            stage2_far[side]     <= far_product;
            stage2_rise[side]    <= rise_product;
            stage2_slope[side]   <= stage1_slope[side];
        end
    end

    always_ff @(posedge stage_clk[2]) begin
        stage2_height <= stage1_height;
        stage2_tag    <= stage1_tag;
        stage2_eot    <= stage1_eot;
    end

    // ==================================================================
    // Stage 3: side x at slice top and bottom
    // ==================================================================

    logic [1:0][57:0]   stage3_low;
    logic [1:0][57:0]   stage3_high;
    logic [1:0][48:0]   stage3_divisor;
    logic [1:0]         stage3_falling;
    logic [4:0]         stage3_height;
    logic [17:0]        stage3_tag;
    logic               stage3_eot;

    for (genvar side = 0; side < 2; side++) begin : g_stage3
        logic signed [57:0] near;
        logic signed [57:0] far;
        logic signed [57:0] rise;
        logic signed [57:0] x_top;
        logic signed [57:0] x_bottom;
        logic               falling;

        assign near     = 58'($signed(stage2_near[side]));
        assign far      = 58'($signed(stage2_far[side])) <<< 4;
        assign rise     = 58'($signed(stage2_rise[side]));
        assign x_top    = near + far;
        assign x_bottom = near + far + rise;
        assign falling  = stage2_rise[side][53];

        always_ff @(posedge stage_clk[3]) begin
            stage3_low[side]     <= falling ? x_bottom : x_top;
            stage3_high[side]    <= falling ? x_top : x_bottom;
            stage3_divisor[side] <= falling ? -stage2_slope[side] : stage2_slope[side];
            stage3_falling[side] <= falling;
        end
    end

    always_ff @(posedge stage_clk[3]) begin
        stage3_height <= stage2_height;
        stage3_tag    <= stage2_tag;
        stage3_eot    <= stage2_eot;
    end

    // ==================================================================
    // Crossing sides
    // ==================================================================

    // The sides cross when the gap between them changes sign from the
    // slice top to its bottom. The inverted end E is the one with the
    // negative gap, and the sides are taken from E into the slice.
    logic [1:0][57:0]   x_top;
    logic [1:0][57:0]   x_bottom;
    logic signed [58:0] gap_top;
    logic signed [58:0] gap_bottom;
    logic               top_inverted;
    logic signed [58:0] gap_inverted;
    logic               crossing;
    logic [57:0]        base;
    logic [54:0]        base_saturated;
    logic [1:0]         rising;
    logic               rho_sign;
    logic               lambda_sign;

    for (genvar side = 0; side < 2; side++) begin : g_ends
        assign x_top[side]    = stage3_falling[side] ? stage3_high[side] : stage3_low[side];
        assign x_bottom[side] = stage3_falling[side] ? stage3_low[side] : stage3_high[side];
        assign rising[side]   = !stage3_falling[side] & (|stage3_divisor[side]);
    end

    assign gap_top      = 59'($signed(x_top[1])) - 59'($signed(x_top[0]));
    assign gap_bottom   = 59'($signed(x_bottom[1])) - 59'($signed(x_bottom[0]));
    assign top_inverted = gap_top[58];
    assign gap_inverted = top_inverted ? gap_top : gap_bottom;

    // A depth of 384 or more cannot come from a simple polygon
    assign crossing = (top_inverted ? (!gap_bottom[58] & (|gap_bottom)) : (gap_bottom[58] & (|gap_top)))
                    & (&gap_inverted[58:9]) & (gap_inverted[8:0] > 9'd128);

    assign base        = top_inverted ? x_top[1] : x_bottom[1];
    assign rho_sign    = top_inverted ? stage3_falling[1] : rising[1];
    assign lambda_sign = top_inverted ? stage3_falling[0] : rising[0];

    // Columns that the inverted triangle can touch, from xt_lo = min(r0,
    // max(lo_L, lo_R)) to xt_hi = max(l0, min(hi_L, hi_R)). Column indices
    // follow x in order, so each end is first reduced to an 8-bit column,
    // negative left of the field and above 63 right of it, and the min and
    // max are taken on those.
    function automatic logic signed [7:0] column_floor(
        input logic [57:0] x
    );
        if (x[57]) begin
            return -8'sd1;
        end else if (|x[56:31]) begin
            return 8'sd65;
        end
        return 8'($signed({1'b0, x[30:24]}));
    endfunction

    // floor((x - 1) / 16 F), the last column that x reaches
    function automatic logic signed [7:0] column_ceiling(
        input logic [57:0] x
    );
        return column_floor(x) - 8'($signed({1'b0, x[23:0] == '0}));
    endfunction

    logic signed [7:0]  range_low;
    logic signed [7:0]  range_high;
    logic signed [7:0]  reach_low;
    logic signed [7:0]  reach_high;
    logic signed [7:0]  base_low;
    logic signed [7:0]  base_high;
    logic               range_inside;

    assign reach_low  = (column_floor(stage3_low[0]) > column_floor(stage3_low[1]))
                      ? column_floor(stage3_low[0]) : column_floor(stage3_low[1]);
    assign reach_high = (column_ceiling(stage3_high[0]) < column_ceiling(stage3_high[1]))
                      ? column_ceiling(stage3_high[0]) : column_ceiling(stage3_high[1]);
    assign base_low   = top_inverted ? column_floor(x_top[1]) : column_floor(x_bottom[1]);
    assign base_high  = top_inverted ? column_ceiling(x_top[0]) : column_ceiling(x_bottom[0]);
    assign range_low  = (base_low < reach_low) ? base_low : reach_low;
    assign range_high = (base_high > reach_high) ? base_high : reach_high;

    // xt_hi <= 0 or xt_lo >= 1024 F
    assign range_inside = !range_high[7] & (range_low < 8'sd64);

    always_comb begin
        if (!base[57] && (|base[56:54])) begin
            base_saturated = {1'b0, {54{1'b1}}};
        end else if (base[57] && !(&base[56:54])) begin
            base_saturated = {1'b1, 54'd0};
        end else begin
            base_saturated = base[54:0];
        end
    end

    logic               stage4_cross;
    logic [5:0]         stage4_cross_first;
    logic [5:0]         stage4_cross_last;
    logic [54:0]        stage4_r0;
    logic [8:0]         stage4_delta;
    logic               stage4_rho_sign;
    logic               stage4_lambda_sign;

    always_ff @(posedge stage_clk[4]) begin
        stage4_cross       <= crossing & range_inside & !stage3_eot;
        stage4_cross_first <= range_low[7] ? 6'd0 : 6'(range_low);
        stage4_cross_last  <= (range_high > 8'sd63) ? 6'd63 : 6'(range_high);
        stage4_r0          <= base_saturated;
        stage4_delta       <= -gap_inverted[8:0];
        stage4_rho_sign    <= rho_sign;
        stage4_lambda_sign <= lambda_sign;
    end

    // ==================================================================
    // Stage 4: field cut and walk start
    // ==================================================================

    // The cut is registered, so that a pending division stalls the pipeline
    // from flops. The slice waits here while its divisions run.

    logic [1:0][30:0]   stage4_p;
    logic [1:0][30:0]   stage4_q;
    logic [1:0][52:0]   stage4_low;
    logic [1:0][48:0]   stage4_divisor;
    logic [1:0][6:0]    stage4_walk;
    logic [1:0]         stage4_start_need;
    logic [1:0]         stage4_step_need;
    logic [1:0]         stage4_unit;
    logic [4:0]         stage4_height;
    logic [17:0]        stage4_tag;
    logic               stage4_eot;

    for (genvar side = 0; side < 2; side++) begin : g_cut
        logic [57:0] low;
        logic [57:0] high;
        logic        left_of_field;
        logic        right_of_field;
        logic        low_inside;
        logic        high_inside;
        logic        p_cut;
        logic        q_cut;
        logic [30:0] cut_p;
        logic [30:0] cut_q;
        logic [6:0]  walk;

        assign low  = stage3_low[side];
        assign high = stage3_high[side];

        // hi <= 0, lo >= 1024 F, lo >= 0, hi <= 1024 F
        assign left_of_field  = high[57] | (high == '0);
        assign right_of_field = !low[57] & (|low[56:30]);
        assign low_inside     = !low[57];
        assign high_inside    = !high[57] & (high[56:0] <= 57'(FIELD_END));

        assign p_cut = !left_of_field & !right_of_field & !low_inside;
        assign q_cut = !left_of_field & !right_of_field & !high_inside;

        always_comb begin
            if (left_of_field) begin
                cut_p = '0;
            end else if (right_of_field) begin
                cut_p = FIELD_END;
            end else if (low_inside) begin
                cut_p = low[30:0];
            end else begin
                cut_p = '0;
            end
        end

        always_comb begin
            if (left_of_field) begin
                cut_q = '0;
            end else if (right_of_field) begin
                cut_q = FIELD_END;
            end else if (high_inside) begin
                cut_q = high[30:0];
            end else begin
                cut_q = FIELD_END;
            end
        end

        // The walk starts at the first column boundary right of p, or at p
        // itself where the field cuts the side. Its height needs a division
        // when that boundary lies before q, or at a cut q. The step needs
        // one when the walk reaches a second boundary.
        assign walk = p_cut ? 7'd0 : cut_p[30:24] + 7'd1;

        always_ff @(posedge stage_clk[4]) begin
            stage4_p[side]          <= cut_p;
            stage4_q[side]          <= cut_q;
            stage4_low[side]        <= low[52:0];
            stage4_divisor[side]    <= stage3_divisor[side];
            stage4_walk[side]       <= walk;
            stage4_start_need[side] <= p_cut | q_cut | ({walk, 24'd0} < cut_q);
            stage4_step_need[side]  <= (p_cut | q_cut | ({walk, 24'd0} < cut_q)) & ({walk + 7'd1, 24'd0} <= cut_q);
            stage4_unit[side]       <= stage3_divisor[side] == UNIT_SLOPE;
        end
    end

    always_ff @(posedge stage_clk[4]) begin
        stage4_height <= stage3_height;
        stage4_tag    <= stage3_tag;
        stage4_eot    <= stage3_eot;
    end

    // ==================================================================
    // Walk heights by division
    // ==================================================================

    // The height at a column boundary X is (X - lo) 2^20 / |S| exactly,
    // because hi - lo = |S| h. Each side has its own divider, which forms
    // the walk start and then, where needed, the step 2^44 / |S| while
    // stage 4 holds the slice. A slope of exactly one sixteenth per
    // sixteenth needs neither.

    logic [1:0]         side_pending;
    logic [1:0][52:0]   walk_distance;
    logic [1:0][73:0]   start_height;
    logic [1:0][73:0]   step_height;

    for (genvar side = 0; side < 2; side++) begin : g_divide
        logic        start_wanted;
        logic        step_wanted;
        logic        start_done;
        logic        step_done;
        logic        running;
        logic        launch;
        logic        busy;
        logic        done;
        logic [24:0] quotient;
        logic [48:0] remainder;

        assign walk_distance[side] = 53'({stage4_walk[side], 24'd0}) - stage4_low[side];

        assign start_wanted = stage_valid[4] & !stage4_eot & stage4_start_need[side] & !stage4_unit[side];
        assign step_wanted  = stage_valid[4] & !stage4_eot & stage4_step_need[side] & !stage4_unit[side];
        assign launch       = !running & ((start_wanted & !start_done) | (step_wanted & start_done & !step_done));

        assign side_pending[side] = (start_wanted & !start_done) | (step_wanted & !step_done);

        frac_height_divider u_divider (
            .clk       (clk),
            .rst_n     (rst_n),
            .start     (launch),
            .distance  (start_done ? 53'h100_0000 : walk_distance[side]),
            .divisor   (stage4_divisor[side]),
            .busy      (busy),
            .done      (done),
            .quotient  (quotient),
            .remainder (remainder)
        );

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                running    <= 1'b0;
                start_done <= 1'b0;
                step_done  <= 1'b0;
            end else if (advance) begin
                running    <= 1'b0;
                start_done <= 1'b0;
                step_done  <= 1'b0;
            end else begin
                if (launch) begin
                    running <= 1'b1;
                end else if (done) begin
                    running <= 1'b0;
                end
                if (done & !start_done) begin
                    start_done <= 1'b1;
                end
                if (done & start_done) begin
                    step_done <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (done & !start_done) begin
                start_height[side] <= {quotient, remainder};
            end
        end

        assign step_height[side] = {quotient, remainder};
    end

    assign dividing = |side_pending;

    // ==================================================================
    // Stage 5: walk start, step and column span
    // ==================================================================

    // q + r / |S| sums with r below |S|, quotient in 73:49
    function automatic logic [73:0] height_sum(
        input logic [73:0] a,
        input logic [73:0] b,
        input logic [48:0] divisor
    );
        logic [49:0] sum;
        logic [50:0] over;

        // both in parallel, the second as one carry-save sum
        sum  = {1'b0, a[48:0]} + {1'b0, b[48:0]};
        over = {2'b00, a[48:0]} + {2'b00, b[48:0]} - {2'b00, divisor};
        if (!over[50]) begin
            return {a[73:49] + b[73:49] + 25'd1, over[48:0]};
        end
        return {a[73:49] + b[73:49], sum[48:0]};
    endfunction

    logic [1:0][30:0]   stage5_p;
    logic [1:0][30:0]   stage5_q;
    logic [1:0][48:0]   stage5_divisor;
    logic [1:0][6:0]    stage5_lag;
    logic [1:0][73:0]   stage5_start;
    logic [1:0][73:0]   stage5_step;
    logic [1:0][73:0]   stage5_step2;
    logic [5:0]         stage5_first;
    logic [5:0]         stage5_last;
    logic [4:0]         stage5_height;
    logic [17:0]        stage5_tag;
    logic               stage5_eot;

    logic               stage5_cross;

    logic [1:0][6:0]    column_p;
    logic [1:0][6:0]    column_q;
    logic [6:0]         column_low;
    logic [6:0]         column_high;
    logic [5:0]         first;
    logic [5:0]         last;

    for (genvar side = 0; side < 2; side++) begin : g_columns
        assign column_p[side] = stage4_p[side][30:24];
        assign column_q[side] = stage4_q[side][30:24] + {6'd0, |stage4_q[side][23:0]};
    end

    assign column_low  = (column_p[0] < column_p[1]) ? column_p[0] : column_p[1];
    assign column_high = (column_q[0] > column_q[1]) ? column_q[0] : column_q[1];
    assign first       = column_low[6] ? 6'd63 : column_low[5:0];

    // column_high is at most 64, so column_high - 1 needs no limit at 63
    always_comb begin
        if (column_high == '0) begin
            last = first;
        end else if (column_high - 7'd1 < {1'b0, first}) begin
            last = first;
        end else begin
            last = 6'(column_high - 7'd1);
        end
    end

    // Without a division the start boundary can only be q = hi, at height
    // h. With a unit slope the height is the distance itself.
    for (genvar side = 0; side < 2; side++) begin : g_stage5
        logic [73:0] start;
        logic [73:0] step;

        always_comb begin
            if (!stage4_start_need[side]) begin
                start = {stage4_height, 20'd0, 49'd0};
            end else if (stage4_unit[side]) begin
                start = {walk_distance[side][24:0], 49'd0};
            end else begin
                start = start_height[side];
            end
        end

        assign step = stage4_unit[side] ? {25'h100_0000, 49'd0} : step_height[side];

        always_ff @(posedge stage_clk[5]) begin
            stage5_p[side]       <= stage4_p[side];
            stage5_q[side]       <= stage4_q[side];
            stage5_divisor[side] <= stage4_divisor[side];
            stage5_lag[side]     <= (stage4_walk[side] > {1'b0, first}) ? stage4_walk[side] - {1'b0, first} : 7'd0;
            stage5_start[side]   <= start;
            stage5_step[side]    <= step;
            stage5_step2[side]   <= height_sum(step, step, stage4_divisor[side]);
        end
    end

    always_ff @(posedge stage_clk[5]) begin
        stage5_first  <= first;
        stage5_last   <= last;
        stage5_height <= stage4_height;
        stage5_tag    <= stage4_tag;
        stage5_eot    <= stage4_eot;
    end

    always_ff @(posedge stage_clk[5]) begin
        stage5_cross <= stage4_cross;
    end

    // ==================================================================
    // Crossing record
    // ==================================================================

    // One record serves stages 5 and 6, loaded as a crossing slice enters
    // stage 5. A second crossing slice waits in stage 4 until the first has
    // left stage 6, as a division does. A stream without crossings never waits.
    logic               record_load;
    logic               record_clk;

    assign crossing_hold = stage_valid[4] & stage4_cross
                         & ((stage_valid[5] & stage5_cross) | (stage_valid[6] & span_cross));
    assign record_load   = stage_load[5] & stage4_cross;

    frac_icg u_record_icg (
        .clk         (clk),
        .enable      (record_load),
        .test_enable (test_en),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
        span_cross_first <= stage4_cross_first;
        span_cross_last  <= stage4_cross_last;
        span_r0          <= stage4_r0;
        span_delta       <= stage4_delta;
        span_rho_sign    <= stage4_rho_sign;
        span_lambda_sign <= stage4_lambda_sign;
    end

    // ==================================================================
    // Stage 6: step multiples, slice held for the lanes
    // ==================================================================

    for (genvar side = 0; side < 2; side++) begin : g_stage6
        always_ff @(posedge stage_clk[6]) begin
            span_start[side]   <= stage5_start[side];
            span_step[side][1] <= stage5_step[side];
            span_step[side][2] <= stage5_step2[side];
            span_step[side][3] <= height_sum(stage5_step2[side], stage5_step[side], stage5_divisor[side]);
            span_step[side][4] <= height_sum(stage5_step2[side], stage5_step2[side], stage5_divisor[side]);
            span_divisor[side] <= stage5_divisor[side];
            span_p[side]       <= stage5_p[side];
            span_q[side]       <= stage5_q[side];
            span_lag[side]     <= stage5_lag[side];
        end
    end

    always_ff @(posedge stage_clk[6]) begin
        span_first  <= stage5_first;
        span_last   <= stage5_last;
        span_width  <= stage5_last - stage5_first;
        span_height <= stage5_height;
        span_tag    <= stage5_tag;
        span_eot    <= stage5_eot;
    end

    always_ff @(posedge stage_clk[6]) begin
        span_cross <= stage5_cross;
    end

    assign span_valid = stage_valid[6];

endmodule
