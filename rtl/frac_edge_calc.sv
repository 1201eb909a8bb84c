// ----------------------------------------------------------------------
// frac_edge_calc.sv    Edge slope and band entry
// ----------------------------------------------------------------------

module frac_edge_calc (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         record_valid,
    output logic         record_pop,
    input  logic [125:0] record,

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
    output logic [17:0]  edge_tile
);

    localparam logic [1:0] KIND_EDGE = 2'd0;

    // ==================================================================
    // Ends and differences
    // ==================================================================

    // The fetched record is registered with the differences of its two
    // ends, taken from the top end. A kept edge is never horizontal, so
    // end a is on top exactly when yb - ya is positive.
    logic        ends_valid;
    logic        ends_take;
    logic [1:0]  ends_kind;
    logic [7:0]  ends_index;
    logic [28:0] ends_xa;
    logic [28:0] ends_ya;
    logic [28:0] ends_xb;
    logic [28:0] ends_yb;
    logic        ends_a_top;
    logic [27:0] ends_dy;
    logic [27:0] ends_adx;
    logic [28:0] ends_dx;

    logic [28:0] xa;
    logic [28:0] ya;
    logic [28:0] xb;
    logic [28:0] yb;
    logic [28:0] dy_ab;
    logic [27:0] dy_ba;
    logic [28:0] dx_ab;
    logic [28:0] dx_ba;

    assign xa = record[86:58];
    assign ya = record[115:87];
    assign xb = record[28:0];
    assign yb = record[57:29];

    assign dy_ab = yb - ya;
    assign dy_ba = 28'(ya - yb);
    assign dx_ab = xb - xa;
    assign dx_ba = xa - xb;

    assign record_pop = record_valid & (~ends_valid | ends_take);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ends_valid <= 1'b0;
        end else if (record_pop) begin
            ends_valid <= 1'b1;
        end else if (ends_take) begin
            ends_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (record_pop) begin
            ends_kind  <= record[125:124];
            ends_index <= record[123:116];
            ends_xa    <= xa;
            ends_ya    <= ya;
            ends_xb    <= xb;
            ends_yb    <= yb;
            ends_a_top <= ~dy_ab[28];
            ends_dy    <= dy_ab[28] ? dy_ba : dy_ab[27:0];
            ends_adx   <= dx_ab[28] ? dx_ba[27:0] : dx_ab[27:0];
            ends_dx    <= dy_ab[28] ? dx_ba : dx_ab;
        end
    end

    // ==================================================================
    // Staged record
    // ==================================================================

    // The edge is registered with everything its divisions start from, so
    // a unit starts them in the cycle that it takes the edge.
    logic [28:0] y_top;
    logic [27:0] y_bottom;
    logic [4:0]  dy_length;
    logic [4:0]  adx_length;

    // position of the highest set bit, from a one-hot of that bit, so the
    // depth grows with the log of the width
    function automatic logic [4:0] bit_length(input logic [27:0] value);
        bit_length = 5'd0;
        for (int b = 0; b < 28; b++) begin
            if (value[b] && (value >> (b + 1)) == 28'd0) begin
                bit_length = bit_length | 5'(b + 1);
            end
        end
    endfunction

    // The integer part of a quotient has at most bitlen(N) - bitlen(D) + 1
    // bits, so a division steps through half as many integer digits. Both
    // lengths are 28 at most, so the count is 14 at most.
    function automatic logic [3:0] integer_digits(input logic [4:0] numerator_length,
                                                  input logic [4:0] divisor_length);
        logic [6:0] excess;
        excess = {2'd0, numerator_length} - {2'd0, divisor_length} + 7'd2;
        if (excess[6] || excess < 7'd2) begin
            integer_digits = 4'd0;
        end else begin
            integer_digits = excess[4:1];
        end
    endfunction

    assign y_top      = ends_a_top ? ends_ya : ends_yb;
    assign y_bottom   = ends_a_top ? ends_yb[27:0] : ends_ya[27:0];
    assign dy_length  = bit_length(ends_dy);
    assign adx_length = bit_length(ends_adx);

    logic        staged_valid;
    logic        staged_take;
    logic [1:0]  staged_kind;
    logic [7:0]  staged_index;
    logic [17:0] staged_tile;
    logic [28:0] staged_x_top;
    logic [28:0] staged_y_top;
    logic [28:0] staged_dx;
    logic [27:0] staged_dy;
    logic [27:0] staged_adx;
    logic [29:0] staged_dy3;
    logic [4:0]  staged_dy_length;
    logic [3:0]  staged_slope_digits;
    logic [27:0] staged_depth;
    logic [8:0]  staged_start_y;
    logic [8:0]  staged_end_y;
    logic        staged_vert;
    logic        staged_diag;
    logic        staged_general;
    logic        staged_above;

    assign ends_take = ends_valid & (~staged_valid | staged_take);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staged_valid <= 1'b0;
        end else if (ends_take) begin
            staged_valid <= 1'b1;
        end else if (staged_take) begin
            staged_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (ends_take) begin
            staged_kind           <= ends_kind;
            staged_index          <= ends_index;
            staged_tile           <= ends_xa[17:0];
            staged_x_top          <= ends_a_top ? ends_xa : ends_xb;
            staged_y_top          <= y_top;
            staged_dx             <= ends_dx;
            staged_dy             <= ends_dy;
            staged_adx            <= ends_adx;
            staged_dy3            <= {2'd0, ends_dy} + {1'b0, ends_dy, 1'b0};
            staged_dy_length      <= dy_length;
            staged_slope_digits   <= integer_digits(adx_length, dy_length);
            staged_depth          <= 28'(29'd0 - y_top);
            staged_start_y        <= y_top[28] ? 9'd0 : y_top[8:0];
            staged_end_y          <= (|y_bottom[27:8]) ? 9'd256 : y_bottom[8:0];
            staged_vert           <= ends_adx == 28'd0;
            staged_diag           <= ends_adx == ends_dy;
            staged_general        <= (ends_kind == KIND_EDGE) & (ends_adx != 28'd0) & (ends_adx != ends_dy);
            staged_above          <= y_top[28];
        end
    end

    // ==================================================================
    // Two edge units, filled and emptied in turn
    // ==================================================================

    // A general edge holds its unit for its divisions, so two units keep
    // two such edges in work while records still leave in order.
    logic        fill_unit;
    logic        drain_unit;
    logic [1:0]  fill_target;
    logic [1:0]  load;
    logic [1:0]  release_edge;
    logic [1:0]  held;
    logic [1:0]  done;
    logic        skid_valid;
    logic        drain_now;

    logic [1:0]  u_kind [2];
    logic [7:0]  u_index [2];
    logic [17:0] u_tile [2];
    logic [28:0] u_x_top [2];
    logic [28:0] u_y_top [2];
    logic [28:0] u_dx [2];
    logic [27:0] u_dy [2];
    logic [8:0]  u_start_y [2];
    logic [8:0]  u_end_y [2];
    logic [1:0]  u_vert;
    logic [48:0] u_slope [2];
    logic [48:0] u_anchor [2];

    assign drain_now   = done[drain_unit] & ~skid_valid;
    assign staged_take = staged_valid & (~held[fill_unit] | release_edge[fill_unit]);

    always_comb begin
        fill_target  = 2'b00;
        load         = 2'b00;
        release_edge = 2'b00;
        fill_target[fill_unit]   = staged_valid;
        load[fill_unit]          = staged_take;
        release_edge[drain_unit] = drain_now;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_unit  <= 1'b0;
            drain_unit <= 1'b0;
        end else begin
            fill_unit  <= fill_unit ^ staged_take;
            drain_unit <= drain_unit ^ drain_now;
        end
    end

    for (genvar u = 0; u < 2; u++) begin : g_unit
        frac_edge_unit u_unit (
            .clk               (clk),
            .rst_n             (rst_n),
            .fill_target       (fill_target[u]),
            .load              (load[u]),
            .in_kind           (staged_kind),
            .in_index          (staged_index),
            .in_tile           (staged_tile),
            .in_x_top          (staged_x_top),
            .in_y_top          (staged_y_top),
            .in_dx             (staged_dx),
            .in_dy             (staged_dy),
            .in_adx            (staged_adx),
            .in_dy3            (staged_dy3),
            .in_dy_length      (staged_dy_length),
            .in_slope_digits   (staged_slope_digits),
            .in_depth          (staged_depth),
            .in_start_y        (staged_start_y),
            .in_end_y          (staged_end_y),
            .in_vert           (staged_vert),
            .in_diag           (staged_diag),
            .in_general        (staged_general),
            .in_above          (staged_above),
            .release_edge      (release_edge[u]),
            .held              (held[u]),
            .done              (done[u]),
            .kind              (u_kind[u]),
            .index             (u_index[u]),
            .tile              (u_tile[u]),
            .x_top             (u_x_top[u]),
            .y_top             (u_y_top[u]),
            .dx                (u_dx[u]),
            .dy                (u_dy[u]),
            .start_y           (u_start_y[u]),
            .end_y             (u_end_y[u]),
            .vert              (u_vert[u]),
            .slope             (u_slope[u]),
            .anchor            (u_anchor[u])
        );
    end

    // ==================================================================
    // Output register and skid
    // ==================================================================

    // A record leaves its unit only while the skid entry is empty, so
    // edge_ready from the sweep reaches nothing but the output register
    // and the two valid flags.
    logic        out_load;
    logic [1:0]  skid_kind;
    logic [7:0]  skid_index;
    logic [8:0]  skid_ys;
    logic [8:0]  skid_ye;
    logic [48:0] skid_xa;
    logic [48:0] skid_s;
    logic        skid_vert;
    logic [28:0] skid_xt;
    logic [28:0] skid_yt;
    logic [28:0] skid_dx;
    logic [27:0] skid_dy;
    logic [17:0] skid_tile;

    assign out_load = ~edge_valid | edge_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_load) begin
            edge_valid <= skid_valid | drain_now;
            skid_valid <= 1'b0;
        end else if (drain_now) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_now) begin
            skid_kind  <= u_kind[drain_unit];
            skid_index <= u_index[drain_unit];
            skid_ys    <= u_start_y[drain_unit];
            skid_ye    <= u_end_y[drain_unit];
            skid_xa    <= u_anchor[drain_unit];
            skid_s     <= u_slope[drain_unit];
            skid_vert  <= u_vert[drain_unit];
            skid_xt    <= u_x_top[drain_unit];
            skid_yt    <= u_y_top[drain_unit];
            skid_dx    <= u_dx[drain_unit];
            skid_dy    <= u_dy[drain_unit];
            skid_tile  <= u_tile[drain_unit];
        end
    end

    // The output register takes its reset so that synthesis gives it no
    // clock gate, whose enable would then come from edge_ready.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_kind  <= 2'd0;
            edge_index <= 8'd0;
            edge_ys    <= 9'd0;
            edge_ye    <= 9'd0;
            edge_xa    <= 49'd0;
            edge_s     <= 49'd0;
            edge_vert  <= 1'b0;
            edge_xt    <= 29'd0;
            edge_yt    <= 29'd0;
            edge_dx    <= 29'd0;
            edge_dy    <= 28'd0;
            edge_tile  <= 18'd0;
        end else if (out_load) begin
            edge_kind  <= skid_valid ? skid_kind  : u_kind[drain_unit];
            edge_index <= skid_valid ? skid_index : u_index[drain_unit];
            edge_ys    <= skid_valid ? skid_ys    : u_start_y[drain_unit];
            edge_ye    <= skid_valid ? skid_ye    : u_end_y[drain_unit];
            edge_xa    <= skid_valid ? skid_xa    : u_anchor[drain_unit];
            edge_s     <= skid_valid ? skid_s     : u_slope[drain_unit];
            edge_vert  <= skid_valid ? skid_vert  : u_vert[drain_unit];
            edge_xt    <= skid_valid ? skid_xt    : u_x_top[drain_unit];
            edge_yt    <= skid_valid ? skid_yt    : u_y_top[drain_unit];
            edge_dx    <= skid_valid ? skid_dx    : u_dx[drain_unit];
            edge_dy    <= skid_valid ? skid_dy    : u_dy[drain_unit];
            edge_tile  <= skid_valid ? skid_tile  : u_tile[drain_unit];
        end
    end

endmodule
