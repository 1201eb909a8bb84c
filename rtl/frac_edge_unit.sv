// ----------------------------------------------------------------------
// frac_edge_unit.sv    One edge held for its slope divisions
// ----------------------------------------------------------------------

module frac_edge_unit (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fill_target,
    input  logic        load,
    input  logic [1:0]  in_kind,
    input  logic [7:0]  in_index,
    input  logic [17:0] in_tile,
    input  logic [28:0] in_x_top,
    input  logic [28:0] in_y_top,
    input  logic [28:0] in_dx,
    input  logic [27:0] in_dy,
    input  logic [27:0] in_adx,
    input  logic [29:0] in_dy3,
    input  logic [4:0]  in_dy_length,
    input  logic [3:0]  in_slope_digits,
    input  logic [27:0] in_depth,
    input  logic [8:0]  in_start_y,
    input  logic [8:0]  in_end_y,
    input  logic        in_vert,
    input  logic        in_diag,
    input  logic        in_general,
    input  logic        in_above,

    input  logic        release_edge,
    output logic        held,
    output logic        done,
    output logic [1:0]  kind,
    output logic [7:0]  index,
    output logic [17:0] tile,
    output logic [28:0] x_top,
    output logic [28:0] y_top,
    output logic [28:0] dx,
    output logic [27:0] dy,
    output logic [8:0]  start_y,
    output logic [8:0]  end_y,
    output logic        vert,
    output logic [48:0] slope,
    output logic [48:0] anchor
);

    // ==================================================================
    // Held edge
    // ==================================================================

    logic [4:0]  dy_length;
    logic [27:0] depth;
    logic        diag;
    logic        above;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held <= 1'b0;
        end else if (load) begin
            held <= 1'b1;
        end else if (release_edge) begin
            held <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            kind      <= in_kind;
            index     <= in_index;
            tile      <= in_tile;
            x_top     <= in_x_top;
            y_top     <= in_y_top;
            dx        <= in_dx;
            dy        <= in_dy;
            dy_length <= in_dy_length;
            depth     <= in_depth;
            start_y   <= in_start_y;
            end_y     <= in_end_y;
            vert      <= in_vert;
            diag      <= in_diag;
            above     <= in_above;
        end
    end

    // ==================================================================
    // Multiply and divide
    // ==================================================================

    // The divisions and the multiply start as the edge is taken, from the
    // staged values. The slope divider also forms the band entry once the
    // slope is saved and the product is ready, which saves a third divider.
    logic        entry_pending;
    logic        work_start;
    logic        entry_start;
    logic        multiply_busy;
    logic [55:0] product;
    logic        product_ready;
    logic [3:0]  entry_digits;
    logic        slope_busy;
    logic [48:0] slope_result;
    logic [48:0] slope_saved;

    assign work_start  = load & in_general;
    assign entry_start = held & entry_pending & product_ready & ~multiply_busy & ~slope_busy;

    assign done = held & ~entry_pending & ~multiply_busy & ~slope_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_pending <= 1'b0;
        end else begin
            if (work_start) begin
                entry_pending <= in_above;
            end else if (entry_start) begin
                entry_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (entry_start) begin
            slope_saved <= slope_result;
        end
    end

    // The integer part of a quotient has at most bitlen(N) - bitlen(D) + 1
    // bits, so a division steps through half as many integer digits.
    function automatic logic [3:0] integer_digits(input logic [5:0] numerator_length,
                                                  input logic [4:0] divisor_length);
        logic [6:0] excess;
        excess = {1'b0, numerator_length} - {2'd0, divisor_length} + 7'd2;
        if (excess[6] || excess < 7'd2) begin
            integer_digits = 4'd0;
        end else if (excess > 7'd29) begin
            integer_digits = 4'd14;
        end else begin
            integer_digits = excess[4:1];
        end
    endfunction

    // position of the highest set bit, from a one-hot of that bit, so the
    // depth grows with the log of the width
    function automatic logic [5:0] bit_length(input logic [55:0] value);
        bit_length = 6'd0;
        for (int b = 0; b < 56; b++) begin
            if (value[b] && (value >> (b + 1)) == 56'd0) begin
                bit_length = bit_length | 6'(b + 1);
            end
        end
    endfunction

    // the band entry starts a cycle after the product settles, once its
    // digit count is registered
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_ready <= 1'b0;
        end else begin
            product_ready <= ~multiply_busy;
        end
    end

    always_ff @(posedge clk) begin
        entry_digits <= integer_digits(bit_length(product), dy_length);
    end

    // |DX| * -yT for the band entry
    frac_multiplier u_entry_product (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (work_start & in_above),
        .multiplicand (in_depth),
        .multiplier   (in_adx),
        .busy         (multiply_busy),
        .product      (product)
    );

    // |DX| * F / DY, then |DX| * -yT * F / DY by the same DY, whose
    // quotient stays below 2^48 because -yT < DY
    frac_divider u_slope (
        .clk            (clk),
        .rst_n          (rst_n),
        .divisor_load   (work_start),
        .divisor        (in_dy),
        .divisor3       (in_dy3),
        .prime          ((fill_target & in_general) | entry_pending),
        .start          (work_start | entry_start),
        .remainder_init (entry_pending ? product[55:28] : 28'd0),
        .dividend_low   (entry_pending ? product[27:0] : in_adx),
        .digits         (entry_pending ? entry_digits : in_slope_digits),
        .negate         (entry_pending ? dx[28] : in_dx[28]),
        .busy           (slope_busy),
        .result         (slope_result)
    );

    // ==================================================================
    // Signed results
    // ==================================================================

    // Vertical and 45-degree edges take their S here, so the output only
    // selects between the two units
    localparam logic [47:0] ONE       = 48'h000000100000;
    localparam logic [48:0] MINUS_ONE = 49'h1fffffff00000;

    logic        negative;
    logic [48:0] slope_value;

    assign negative    = dx[28];
    assign slope_value = above ? slope_saved : slope_result;

    always_comb begin
        if (vert) begin
            slope = 49'd0;
        end else if (diag) begin
            slope = negative ? MINUS_ONE : {1'b0, ONE};
        end else begin
            slope = slope_value;
        end
    end

    // ==================================================================
    // Band entry
    // ==================================================================

    // x_top * F has no fraction bits, so the band entry adds only the
    // integer part of the offset. A 45-degree edge moves by -yT exactly.
    logic        offset_used;
    logic [28:0] offset_upper;
    logic        offset_carry;
    logic [28:0] anchor_upper;
    logic [19:0] anchor_lower;

    assign offset_used  = above & ~vert;
    assign offset_upper = diag ? (negative ? ~{1'b0, depth} : {1'b0, depth}) : slope_result[48:20];
    assign offset_carry = offset_used & diag & negative;
    assign anchor_upper = x_top + (offset_used ? offset_upper : 29'd0) + {28'd0, offset_carry};
    assign anchor_lower = (offset_used & ~diag) ? slope_result[19:0] : 20'd0;
    assign anchor       = {anchor_upper, anchor_lower};

endmodule
