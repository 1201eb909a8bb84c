// ----------------------------------------------------------------------
// frac_raster.sv    Column walk over slices and lane array
// ----------------------------------------------------------------------

module frac_raster #(
    parameter int LANES = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_en,

    input  logic [LANES-1:0]  cfg_lane_en,
    output logic              raster_empty,

    input  logic              span_valid,
    output logic              span_ready,
    input  logic              span_eot,
    input  logic [17:0]       span_tag,
    input  logic [4:0]        span_height,
    input  logic [5:0]        span_first,
    input  logic [5:0]        span_last,
    input  logic [5:0]        span_width,
    input  logic [1:0][30:0]  span_p,
    input  logic [1:0][30:0]  span_q,
    input  logic [1:0][48:0]  span_divisor,
    input  logic [1:0][6:0]   span_lag,
    input  logic [1:0][73:0]  span_start,
    input  logic [1:0][4:1][73:0] span_step,

    input  logic              span_cross,
    input  logic [5:0]        span_cross_first,
    input  logic [5:0]        span_cross_last,
    input  logic [54:0]       span_r0,
    input  logic [8:0]        span_delta,
    input  logic              span_rho_sign,
    input  logic              span_lambda_sign,

    output logic              pix_valid,
    input  logic              pix_ready,
    output logic              pix_eot,
    output logic [17:0]       pix_tile,
    output logic [3:0]        pix_row,
    output logic [5:0]        pix_col,
    output logic [3:0]        pix_mask,
    output logic [51:0]       pix_area
);

    // Crossing heights are exact, as a quotient in 73:49 in units of
    // 2^-20 sixteenth and a remainder in 48:0 over the side's |S|.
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

    // ==================================================================
    // Lane enables
    // ==================================================================

    logic [LANES-1:0]       lane_on;
    logic [2:0]             lane_count;
    logic [LANES-1:0][1:0]  lane_rank;
    logic [LANES-1:0]       requested;
    logic [2:0]             requested_count;
    logic [LANES-1:0][1:0]  requested_rank;
    logic [5:0]             valid;

    assign requested    = cfg_lane_en | LANES'(1);
    assign raster_empty = !span_valid & !(|valid);

    always_comb begin
        requested_count = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            requested_rank[lane] = requested_count[1:0];
            requested_count      = requested_count + {2'd0, requested[lane]};
        end
    end

    // For each step count t of the walk, whether t lanes or more are on and
    // lane_count - t, kept beside lane_count so that the walk's step
    // selects compare the lag with a register instead of a difference.
    logic [LANES:1]         lane_reach;
    logic [LANES:1][2:0]    lane_back;
    logic [LANES:1]         lane_below;
    logic [LANES:1]         lane_at;
    logic [LANES:1][3:0]    lane_twice_back;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_on    <= '1;
            lane_count <= 3'(LANES);
            for (int lane = 0; lane < LANES; lane++) begin
                lane_rank[lane] <= 2'(lane);
            end
            for (int t = 1; t <= LANES; t++) begin
                lane_reach[t]      <= 1'b1;
                lane_back[t]       <= 3'(LANES - t);
                lane_below[t]      <= t < LANES;
                lane_at[t]         <= t == LANES;
                lane_twice_back[t] <= 4'(2 * LANES - t);
            end
        end else if (raster_empty) begin
            lane_on    <= requested;
            lane_count <= requested_count;
            lane_rank  <= requested_rank;
            for (int t = 1; t <= LANES; t++) begin
                lane_reach[t]      <= (3'(t) <= requested_count);
                lane_back[t]       <= requested_count - 3'(t);
                lane_below[t]      <= (3'(t) < requested_count);
                lane_at[t]         <= (3'(t) == requested_count);
                lane_twice_back[t] <= {requested_count, 1'b0} - 4'(t);
            end
        end
    end

    // ==================================================================
    // Column walk
    // ==================================================================

    logic                   advance;
    logic                   issue;
    logic                   cross_wait;
    logic                   cross_release;
    logic                   last_group;
    logic                   first_group;
    logic                   walk_started;
    logic [5:0]             walk_column;
    logic                   walk_last;
    logic [5:0]             first_remaining;
    logic [1:0][6:0]        walk_lag;
    logic [1:0][73:0]       walk_height;
    logic [1:0][73:0]       walk_step;

    logic [5:0]             column;
    logic [5:0]             remaining;
    logic [3:0]             mask;
    logic [1:0][6:0]        lag;
    logic [1:0][73:0]       base;
    logic [1:0][LANES:0]    below;
    logic [1:0][LANES:1][73:0] increment;

    assign column          = first_group ? span_first : walk_column;
    assign remaining       = span_last - column;
    assign first_remaining = span_width;

    // span_ready feeds the clipper's stall, so the last group of a slice is
    // known from registers before the walk's muxes settle. It takes the
    // first-group flag from its own register, kept in the opposite sense, so
    // that the fanout of first_group to the walk stays off this path.
    assign last_group = span_eot | (walk_started ? walk_last : (first_remaining < 6'(lane_count)));
    assign issue      = span_valid & advance & !cross_wait;

    // A slice whose sides cross stays in the clipper after its last group
    // until the group pipeline is empty, because the crossing resolver reads
    // its record there.
    assign cross_release = cross_wait & !(|valid);
    assign span_ready    = (issue & last_group & !span_cross) | cross_release;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cross_wait <= 1'b0;
        end else if (issue & last_group & span_cross) begin
            cross_wait <= 1'b1;
        end else if (cross_release) begin
            cross_wait <= 1'b0;
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            mask[k] = (k < LANES) && !span_eot && (3'(k) < lane_count) && (6'(k) <= remaining);
        end
    end

    // Boundaries left of the walk start are 0, and boundary j at or right of
    // it adds j - lag steps to the base height. The walk keeps the height at
    // the next group's first boundary and the step that the issue after it
    // adds, so its own loop is one add. Heights past q are never used, so
    // they may wrap.
    for (genvar side = 0; side < 2; side++) begin : g_walk
        logic [73:0] multiple [LANES+1];
        logic [73:0] first_step;
        logic [73:0] next_step;
        logic [73:0] stride;
        logic [6:0]  next_lag;

        assign lag[side]  = first_group ? span_lag[side] : walk_lag[side];
        assign base[side] = first_group ? span_start[side] : walk_height[side];

        always_comb begin
            multiple[0] = '0;
            for (int t = 1; t <= LANES; t++) begin
                multiple[t] = span_step[side][t];
            end
        end

        for (genvar index = 0; index <= LANES; index++) begin : g_below
            assign below[side][index] = lag[side] > 7'(index);
        end

        for (genvar index = 1; index <= LANES; index++) begin : g_increment
            always_comb begin
                increment[side][index] = '0;
                for (int t = 0; t <= index; t++) begin
                    if (lag[side] == 7'(index - t)) begin
                        increment[side][index] = multiple[t];
                    end
                end
            end
        end

        // steps to the next group's first boundary, lane_count - lag of them
        always_comb begin
            first_step = '0;
            next_step  = '0;
            for (int t = 1; t <= LANES; t++) begin
                if (lane_reach[t] && span_lag[side] == {4'd0, lane_back[t]}) begin
                    first_step = multiple[t];
                end
                // next_lag = lane_count - t, from lag without its subtract
                if ((lane_below[t] && lag[side] == {3'd0, lane_twice_back[t]})
                    || (lane_at[t] && lag[side] <= 7'(lane_count))) begin
                    next_step = multiple[t];
                end
            end
        end

        assign next_lag = (lag[side] > 7'(lane_count)) ? lag[side] - 7'(lane_count) : 7'd0;
        assign stride   = first_group ? first_step : walk_step[side];

        always_ff @(posedge clk) begin
            if (issue) begin
                walk_lag[side]    <= next_lag;
                walk_height[side] <= height_sum(base[side], stride, span_divisor[side]);
                walk_step[side]   <= next_step;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_group  <= 1'b1;
            walk_started <= 1'b0;
        end else if (issue) begin
            first_group  <= last_group;
            walk_started <= !last_group;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            walk_column <= column + 6'(lane_count);
            walk_last   <= {1'b0, remaining} < {3'd0, lane_count, 1'b0};
        end
    end

    // ==================================================================
    // Group pipeline
    // ==================================================================

    logic                   tick;
    logic                   group_clk;

    assign tick = advance & ((span_valid & !cross_wait) | (|valid[4:0]));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else if (advance) begin
            valid <= {valid[4:0], issue};
        end
    end

    frac_icg u_group_icg (
        .clk         (clk),
        .enable      (tick),
        .test_enable (test_en),
        .gated_clk   (group_clk)
    );

    // ==================================================================
    // Group register
    // ==================================================================

    logic                   group_eot;
    logic                   group_cross;
    logic [17:0]            group_tag;
    logic [5:0]             group_column;
    logic [3:0]             group_mask;
    logic [4:0]             group_height;
    logic [1:0][48:0]       group_divisor;
    logic [1:0][6:0]        group_p_column;
    logic [1:0][23:0]       group_p_fraction;
    logic [1:0][6:0]        group_q_column;
    logic [1:0][23:0]       group_q_fraction;
    logic [1:0][73:0]       group_base;
    logic [1:0][LANES:0]    group_below;
    logic [1:0][LANES:1][73:0] group_increment;

    always_ff @(posedge group_clk) begin
        group_eot       <= span_eot;
        group_cross     <= span_cross;
        group_tag       <= span_tag;
        group_column    <= column;
        group_mask      <= mask;
        group_height    <= span_height;
        group_divisor   <= span_divisor;
        group_base      <= base;
        group_below     <= below;
        group_increment <= increment;
    end

    for (genvar side = 0; side < 2; side++) begin : g_group_side
        always_ff @(posedge group_clk) begin
            group_p_column[side]   <= span_p[side][30:24];
            group_p_fraction[side] <= span_p[side][23:0];
            group_q_column[side]   <= span_q[side][30:24];
            group_q_fraction[side] <= span_q[side][23:0];
        end
    end

    // ==================================================================
    // Boundary heights and column cases
    // ==================================================================

    logic                   bound_eot;
    logic                   bound_cross;
    logic [17:0]            bound_tag;
    logic [5:0]             bound_column;
    logic [3:0]             bound_mask;
    logic [4:0]             bound_height;
    logic [1:0][48:0]       bound_divisor;
    logic [1:0][LANES:0][73:0] bound_boundary;
    logic [1:0][LANES-1:0][3:0] bound_choice;
    logic [1:0][LANES:0]    bound_p_select;
    logic [1:0][LANES:0]    bound_q_select;
    logic [1:0]             bound_single;
    logic [1:0][24:0]       bound_p_width;
    logic [1:0][24:0]       bound_q_width;

    for (genvar side = 0; side < 2; side++) begin : g_bound
        logic signed [7:0] p_offset;
        logic signed [7:0] q_offset;
        logic              p_inside;
        logic              q_inside;
        logic              single;

        for (genvar index = 0; index <= LANES; index++) begin : g_height
            logic [73:0] sum;

            if (index == 0) begin : g_base
                assign sum = group_base[side];
            end else begin : g_step
                assign sum = height_sum(group_base[side], group_increment[side][index], group_divisor[side]);
            end

            always_ff @(posedge group_clk) begin
                bound_boundary[side][index] <= group_below[side][index] ? '0 : sum;
            end
        end

        assign p_inside = |group_p_fraction[side];
        assign q_inside = |group_q_fraction[side];
        assign single   = p_inside & q_inside & (group_p_column[side] == group_q_column[side]);
        assign p_offset = $signed({1'b0, group_p_column[side]}) - $signed({2'b00, group_column});
        assign q_offset = $signed({1'b0, group_q_column[side]}) - $signed({2'b00, group_column});

        // How the side meets the column of each lane rank, with X0 and X1
        // the column's boundaries. The lane gets one select line for each
        // source of the side's area (full, crossed, p column, q column), and
        // none for an empty column.
        for (genvar rank = 0; rank < LANES; rank++) begin : g_case
            logic right_of_column;
            logic left_of_column;
            logic p_here;
            logic q_here;

            // q <= X0 and p >= X1
            assign right_of_column = (q_offset < rank) | ((q_offset == rank) & !q_inside);
            assign left_of_column  = p_offset > rank;
            assign p_here          = (p_offset == rank) & p_inside;
            assign q_here          = (q_offset == rank) & q_inside;

            always_ff @(posedge group_clk) begin
                if (right_of_column) begin
                    bound_choice[side][rank] <= 4'b0000;
                end else if (left_of_column) begin
                    bound_choice[side][rank] <= 4'b0001;
                end else if (q_here) begin
                    bound_choice[side][rank] <= 4'b1000;
                end else if (p_here) begin
                    bound_choice[side][rank] <= 4'b0100;
                end else begin
                    bound_choice[side][rank] <= 4'b0010;
                end
            end
        end

        // A p column needs the height at its right boundary, a q column the
        // height at its left one. A column holding both p and q uses the q
        // product for h (p + q).
        always_ff @(posedge group_clk) begin
            for (int index = 0; index <= LANES; index++) begin
                bound_p_select[side][index] <= p_offset == 8'(index - 1);
                bound_q_select[side][index] <= q_offset == 8'(index);
            end
            bound_single[side]  <= single;
            bound_p_width[side] <= 25'h100_0000 - {1'b0, group_p_fraction[side]};
            bound_q_width[side] <= single ? {1'b0, group_p_fraction[side]} + {1'b0, group_q_fraction[side]}
                                          : {1'b0, group_q_fraction[side]};
        end
    end

    always_ff @(posedge group_clk) begin
        bound_eot     <= group_eot;
        bound_cross   <= group_cross;
        bound_tag     <= group_tag;
        bound_column  <= group_column;
        bound_mask    <= group_mask;
        bound_height  <= group_height;
        bound_divisor <= group_divisor;
    end

    // ==================================================================
    // Stages 1 to 4: shared products and group fields
    // ==================================================================

    logic [4:1]             delay_eot;
    logic [3:1]             delay_cross;
    logic [4:1][17:0]       delay_tag;
    logic [4:1][5:0]        delay_column;
    logic [4:1][3:0]        delay_mask;
    logic [3:1][4:0]        delay_height;
    logic [4:1][1:0][48:0]  delay_divisor;

    always_ff @(posedge group_clk) begin
        delay_eot     <= {delay_eot[3:1], bound_eot};
        delay_cross   <= {delay_cross[2:1], bound_cross};
        delay_tag     <= {delay_tag[3:1], bound_tag};
        delay_column  <= {delay_column[3:1], bound_column};
        delay_mask    <= {delay_mask[3:1], bound_mask};
        delay_height  <= {delay_height[2:1], bound_height};
        delay_divisor <= {delay_divisor[3:1], bound_divisor};
    end

    // Only the columns holding p or q need a product, and a side has at most
    // one of each in a group. Each side's two products serve whichever lanes
    // hold those columns, so the lanes themselves only add and select. The
    // remainders and widths beside them are only needed where a result lies
    // next to a unit boundary.

    logic [1:0][49:0]       p_area;
    logic [1:0][49:0]       q_area;
    logic [3:1][1:0][48:0]  p_remainder;
    logic [3:1][1:0][48:0]  q_remainder;
    logic [3:1][1:0][24:0]  p_width;
    logic [3:1][1:0][24:0]  q_width;

    for (genvar side = 0; side < 2; side++) begin : g_product
        logic [73:0] p_boundary;
        logic [73:0] q_boundary;
        logic [24:0] q_height;

        always_comb begin
            p_boundary = '0;
            q_boundary = '0;
            for (int index = 0; index <= LANES; index++) begin
                p_boundary = p_boundary | ({74{bound_p_select[side][index]}} & bound_boundary[side][index]);
                q_boundary = q_boundary | ({74{bound_q_select[side][index]}} & bound_boundary[side][index]);
            end
        end

        // A q strictly inside a column is hi, where the height is h.
        assign q_height = bound_single[side] ? {bound_height, 20'd0} : {bound_height, 20'd0} - q_boundary[73:49];

        // h 2^45 - (X1 - p) Yb and (q - X0) (h 2^20 - Ya)
        frac_area_product u_p_product (
            .clk          (group_clk),
            .multiplicand (bound_p_width[side]),
            .multiplier   (p_boundary[73:49]),
            .negate       (1'b1),
            .offset       (bound_height),
            .result       (p_area[side])
        );

        frac_area_product u_q_product (
            .clk          (group_clk),
            .multiplicand (bound_q_width[side]),
            .multiplier   (q_height),
            .negate       (1'b0),
            .offset       (5'd0),
            .result       (q_area[side])
        );

        always_ff @(posedge group_clk) begin
            p_remainder[1][side] <= p_boundary[48:0];
            q_remainder[1][side] <= bound_single[side] ? '0 : q_boundary[48:0];
            p_width[1][side]     <= bound_p_width[side];
            q_width[1][side]     <= bound_q_width[side];
        end
    end

    always_ff @(posedge group_clk) begin
        p_remainder[3:2] <= p_remainder[2:1];
        q_remainder[3:2] <= q_remainder[2:1];
        p_width[3:2]     <= p_width[2:1];
        q_width[3:2]     <= q_width[2:1];
    end

    // ==================================================================
    // Lanes
    // ==================================================================

    logic [LANES-1:0][12:0]       lane_area;
    logic [LANES-1:0]             lane_low;
    logic [LANES-1:0]             lane_high;
    logic [LANES-1:0]             lane_in_range;
    logic [LANES-1:0]             lane_crossed;
    logic [LANES-1:0][32:0]       lane_rest;
    logic [LANES-1:0][1:0][24:0]  lane_weight;
    logic [LANES-1:0][1:0][49:0]  lane_excess;

    // Only the columns that the inverted triangle can touch take the
    // crossing windows. The slice's record stays in the clipper's last
    // stage while its groups are in the pipeline.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_range
        logic [5:0] lane_column;

        assign lane_column         = delay_column[3] + 6'(lane_rank[lane]);
        assign lane_in_range[lane] = delay_cross[3] & (lane_column >= span_cross_first)
                                   & (lane_column <= span_cross_last);
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        frac_lane u_lane (
            .clk          (clk),
            .test_en      (test_en),
            .enable       (tick & lane_on[lane]),
            .crossing     (lane_in_range[lane]),
            .choice       ({bound_choice[1][lane_rank[lane]], bound_choice[0][lane_rank[lane]]}),
            .y0           ({bound_boundary[1][lane_rank[lane]], bound_boundary[0][lane_rank[lane]]}),
            .y1           ({bound_boundary[1][{1'b0, lane_rank[lane]} + 3'd1], bound_boundary[0][{1'b0, lane_rank[lane]} + 3'd1]}),
            .height       (bound_height),
            .final_height (delay_height[3]),
            .p_area       (p_area),
            .q_area       (q_area),
            .p_remainder  (p_remainder[3]),
            .q_remainder  (q_remainder[3]),
            .p_width      (p_width[3]),
            .q_width      (q_width[3]),
            .area         (lane_area[lane]),
            .near_low     (lane_low[lane]),
            .near_high    (lane_high[lane]),
            .crossed      (lane_crossed[lane]),
            .rest_low     (lane_rest[lane]),
            .weight       (lane_weight[lane]),
            .excess       (lane_excess[lane])
        );
    end

    // ==================================================================
    // Exact resolution next to a unit boundary
    // ==================================================================

    // A lane result within 2^-12 unit of a unit boundary, where a remainder
    // could carry it across, holds the pipeline while the resolver compares
    // the two sides' remainders exactly, about 80 cycles a pixel. In the
    // crossing columns of a slice whose sides cross, the crossing resolver
    // decides it instead, in about 290 cycles and 452 for a tie.

    logic [LANES-1:0]       near;
    logic [LANES-1:0]       resolved;
    logic [LANES-1:0]       adjust;
    logic [LANES-1:0]       pending;
    logic                   resolving;
    localparam int JOB_BITS = (LANES > 2) ? 2 : 1;

    logic [JOB_BITS-1:0]    job;
    logic                   job_low;
    logic [25:0]            job_gap;
    logic                   resolve_start;
    logic                   resolve_done;
    logic                   resolve_decision;
    logic                   area_done;
    logic                   area_decision;
    logic                   cross_done;
    logic                   cross_decision;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_near
        assign near[lane]    = (lane_low[lane] | lane_high[lane]) & lane_on[lane] & delay_mask[4][lane_rank[lane]];
        assign pending[lane] = valid[5] & near[lane] & !resolved[lane];
    end

    always_comb begin
        job = '0;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (pending[lane]) begin
                job = JOB_BITS'(lane);
            end
        end
    end

    // The job cannot change while a pixel is resolved: the pipeline and the
    // lanes hold (advance is low while a lane is pending), and only the
    // job's own resolved bit is set, at the end. The crossing resolver,
    // which reads its operands from the cycle after its start, takes them
    // through a register copy of the job, so that the priority select
    // stays off its numerator adder.
    logic [JOB_BITS-1:0]    cross_job;

    always_ff @(posedge clk) begin
        if (resolve_start) begin
            cross_job <= job;
        end
    end

    assign job_low       = lane_low[job];
    assign job_gap       = job_low ? lane_rest[job][25:0] : 26'(-lane_rest[job][25:0]);
    assign resolve_start = !resolving & (|pending);

    // The lower unit applies where the right side's excess passes the gap,
    // the upper where the left side's reaches it.
    frac_area_resolve u_resolve (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (resolve_start & !lane_crossed[job]),
        .strict    (job_low),
        .gap       (job_gap),
        .weight_a  (job_low ? lane_weight[job][1] : lane_weight[job][0]),
        .excess_a  (job_low ? lane_excess[job][1] : lane_excess[job][0]),
        .divisor_a (job_low ? delay_divisor[4][1] : delay_divisor[4][0]),
        .weight_b  (job_low ? lane_weight[job][0] : lane_weight[job][1]),
        .excess_b  (job_low ? lane_excess[job][0] : lane_excess[job][1]),
        .divisor_b (job_low ? delay_divisor[4][0] : delay_divisor[4][1]),
        .done      (area_done),
        .decision  (area_decision)
    );

    // Ec >= 0 raises the upper window's result and keeps the lower one's
    frac_cross_resolve u_cross (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_en     (test_en),
        .start       (resolve_start & lane_crossed[job]),
        .upper       (!lane_low[cross_job]),
        .column      (delay_column[4] + 6'(lane_rank[job])),
        .rest        (lane_rest[cross_job]),
        .weight      (lane_weight[cross_job]),
        .excess      (lane_excess[cross_job]),
        .divisor     (delay_divisor[4]),
        .r0          (span_r0),
        .delta       (span_delta),
        .rho_sign    (span_rho_sign),
        .lambda_sign (span_lambda_sign),
        .done        (cross_done),
        .decision    (cross_decision)
    );

    assign resolve_done     = lane_crossed[job] ? cross_done : area_done;
    assign resolve_decision = lane_crossed[job] ? (cross_decision ^ job_low) : area_decision;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            resolving <= 1'b0;
            resolved  <= '0;
        end else if (advance) begin
            resolving <= 1'b0;
            resolved  <= '0;
        end else if (resolve_start) begin
            resolving <= 1'b1;
        end else if (resolve_done) begin
            resolving     <= 1'b0;
            resolved[job] <= 1'b1;
            adjust[job]   <= resolve_decision;
        end
    end

    // ==================================================================
    // Pixel order and output skid
    // ==================================================================

    logic [LANES-1:0][12:0] final_area;
    logic [51:0]            ordered_area;
    logic                   hold_valid;
    logic                   hold_eot;
    logic [17:0]            hold_tag;
    logic [5:0]             hold_column;
    logic [3:0]             hold_mask;
    logic [51:0]            hold_area;
    logic [17:0]            out_tag;
    logic                   deliver;
    logic                   arrive;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_final
        always_comb begin
            if (!(resolved[lane] & adjust[lane])) begin
                final_area[lane] = lane_area[lane];
            end else if (lane_low[lane]) begin
                final_area[lane] = lane_area[lane] - 13'd1;
            end else begin
                final_area[lane] = lane_area[lane] + 13'd1;
            end
        end
    end

    // pixel k from the k-th enabled lane
    always_comb begin
        ordered_area = '0;
        for (int k = 0; k < LANES; k++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_on[lane] && lane_rank[lane] == 2'(k)) begin
                    ordered_area[13*k +: 13] = final_area[lane];
                end
            end
        end
    end

    assign advance = !hold_valid & !(|pending);
    assign arrive  = valid[5] & advance;
    assign deliver = !pix_valid | pix_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pix_valid  <= 1'b0;
            hold_valid <= 1'b0;
        end else if (deliver) begin
            pix_valid  <= hold_valid | arrive;
            hold_valid <= 1'b0;
        end else if (arrive) begin
            hold_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (deliver && hold_valid) begin
            pix_eot  <= hold_eot;
            out_tag  <= hold_tag;
            pix_col  <= hold_column;
            pix_mask <= hold_mask;
            pix_area <= hold_area;
        end else if (deliver && arrive) begin
            pix_eot  <= delay_eot[4];
            out_tag  <= delay_tag[4];
            pix_col  <= delay_column[4];
            pix_mask <= delay_mask[4];
            pix_area <= ordered_area;
        end
    end

    always_ff @(posedge clk) begin
        if (!deliver && arrive) begin
            hold_eot    <= delay_eot[4];
            hold_tag    <= delay_tag[4];
            hold_column <= delay_column[4];
            hold_mask   <= delay_mask[4];
            hold_area   <= ordered_area;
        end
    end

    assign pix_tile = out_tag;
    assign pix_row  = out_tag[3:0];

endmodule
