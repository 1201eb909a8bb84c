// ----------------------------------------------------------------------
// frac_height_divider.sv    Crossing height as quotient and remainder
// ----------------------------------------------------------------------

module frac_height_divider (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         start,
    input  logic [52:0]  distance,
    input  logic [48:0]  divisor,

    output logic         busy,
    output logic         done,
    output logic [24:0]  quotient,
    output logic [48:0]  remainder
);

    // quotient, remainder = divmod(distance 2^20, divisor), for a quotient
    // below 2^25. Thirteen radix-4 digits, one a cycle, against D, 2D and
    // 3D in parallel. The dividend's 20 low zeros and the six low bits of
    // the distance enter as the digits' low bits.

    localparam int DIGITS = 13;

    logic [48:0]  divisor_q;
    logic [50:0]  divisor3_q;
    logic [48:0]  partial;
    logic [25:0]  low_bits;
    logic [25:0]  digits;
    logic [3:0]   count;

    // ==================================================================
    // Digit step
    // ==================================================================

    logic [50:0] shifted;
    logic [51:0] less1;
    logic [51:0] less2;
    logic [51:0] less3;
    logic [1:0]  digit;
    logic [48:0] partial_next;

    assign shifted = {partial, low_bits[25:24]};
    assign less1   = {1'b0, shifted} - {3'd0, divisor_q};
    assign less2   = {1'b0, shifted} - {2'd0, divisor_q, 1'b0};
    assign less3   = {1'b0, shifted} - {1'b0, divisor3_q};

    // The largest candidate that is not negative is below D, so its bits
    // above 48 are zero.
    always_comb begin
        if (less3[51:49] == 3'd0) begin
            digit        = 2'd3;
            partial_next = less3[48:0];
        end else if (less2[51:49] == 3'd0) begin
            digit        = 2'd2;
            partial_next = less2[48:0];
        end else if (less1[51:49] == 3'd0) begin
            digit        = 2'd1;
            partial_next = less1[48:0];
        end else begin
            digit        = 2'd0;
            partial_next = shifted[48:0];
        end
    end

    // ==================================================================
    // Iteration
    // ==================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy & (count == 4'd1);
            if (start) begin
                busy <= 1'b1;
            end else if (count == 4'd1) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            divisor_q  <= divisor;
            divisor3_q <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
            partial    <= 49'(distance[52:6]);
            low_bits   <= {distance[5:0], 20'd0};
            count      <= 4'(DIGITS);
        end else if (busy) begin
            partial  <= partial_next;
            low_bits <= {low_bits[23:0], 2'b00};
            digits   <= {digits[23:0], digit};
            count    <= count - 4'd1;
        end
    end

    assign quotient  = digits[24:0];
    assign remainder = partial;

endmodule
