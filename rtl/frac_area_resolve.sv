// ----------------------------------------------------------------------
// frac_area_resolve.sv    Exact remainder compare across two slopes
// ----------------------------------------------------------------------

module frac_area_resolve (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         start,
    input  logic         strict,
    input  logic [25:0]  gap,
    input  logic [24:0]  weight_a,
    input  logic [49:0]  excess_a,
    input  logic [48:0]  divisor_a,
    input  logic [24:0]  weight_b,
    input  logic [49:0]  excess_b,
    input  logic [48:0]  divisor_b,

    output logic         done,
    output logic         decision
);

    // With n = weight excess and d = |S|, taken as 1 for a vertical side
    // (only side b can be one, since side a has a non-zero excess),
    // decision = n_a / d_a - n_b / d_b > gap (strict) or >= gap, from the
    // sign of Z = d_b (n_a - gap d_a) - n_b d_a. The first pass forms
    // u = n_a - gap d_a and v = n_b over the 26 bits of weight and gap, the
    // second Z over the 49 bits of d_b and d_a, both most significant bit
    // first. Z is kept in carry-save form and added up in two halves.

    localparam logic [1:0] IDLE   = 2'd0;
    localparam logic [1:0] FIRST  = 2'd1;
    localparam logic [1:0] SECOND = 2'd2;
    localparam logic [1:0] ADD    = 2'd3;

    logic [1:0]   phase;
    logic [5:0]   count;
    logic [25:0]  weight_a_q;
    logic [25:0]  weight_b_q;
    logic [25:0]  gap_q;
    logic [49:0]  excess_a_q;
    logic [49:0]  excess_b_q;
    logic [48:0]  divisor_a_q;
    logic [48:0]  divisor_b_q;
    logic [48:0]  bits_a;
    logic [48:0]  bits_b;
    logic [76:0]  u;
    logic [76:0]  v;
    logic [127:0] sum;
    logic [127:0] carry;
    logic [65:0]  low_total;
    logic [127:0] total;

    // ==================================================================
    // Carry-save step of the second pass
    // ==================================================================

    logic [127:0] term_u;
    logic [127:0] term_v;
    logic [127:0] sum1;
    logic [127:0] carry1;
    logic [127:0] sum2;
    logic [127:0] carry2;

    // -v is ~v + 1, and the ones added up over the pass come to d_a, which
    // the final add takes in.
    assign term_u = bits_b[48] ? {{51{u[76]}}, u} : '0;
    assign term_v = bits_a[48] ? ~{{51{v[76]}}, v} : '0;
    assign sum1   = {sum[126:0], 1'b0} ^ {carry[126:0], 1'b0} ^ term_u;
    assign carry1 = {(({sum[125:0], 1'b0} & {carry[125:0], 1'b0})
                    | ({sum[125:0], 1'b0} & term_u[126:0])
                    | ({carry[125:0], 1'b0} & term_u[126:0])), 1'b0};
    assign sum2   = sum1 ^ carry1 ^ term_v;
    assign carry2 = {((sum1[126:0] & carry1[126:0]) | (sum1[126:0] & term_v[126:0])
                    | (carry1[126:0] & term_v[126:0])), 1'b0};

    // ==================================================================
    // Sequence
    // ==================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= FIRST;
                    end
                end
                FIRST: begin
                    if (count == 6'd0) begin
                        phase <= SECOND;
                    end
                end
                SECOND: begin
                    if (count == 6'd0) begin
                        phase <= ADD;
                    end
                end
                default: begin
                    if (count == 6'd0) begin
                        phase <= IDLE;
                        done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (phase)
            IDLE: begin
                if (start) begin
                    weight_a_q  <= {1'b0, weight_a};
                    weight_b_q  <= {1'b0, weight_b};
                    gap_q       <= gap;
                    excess_a_q  <= excess_a;
                    excess_b_q  <= excess_b;
                    divisor_a_q <= divisor_a;
                    divisor_b_q <= (divisor_b == '0) ? 49'd1 : divisor_b;
                    u           <= '0;
                    v           <= '0;
                    count       <= 6'd25;
                end
            end
            FIRST: begin
                u <= {u[75:0], 1'b0} + (weight_a_q[25] ? 77'(excess_a_q) : '0)
                                     - (gap_q[25] ? 77'(divisor_a_q) : '0);
                v <= {v[75:0], 1'b0} + (weight_b_q[25] ? 77'(excess_b_q) : '0);
                weight_a_q <= {weight_a_q[24:0], 1'b0};
                weight_b_q <= {weight_b_q[24:0], 1'b0};
                gap_q      <= {gap_q[24:0], 1'b0};
                count      <= count - 6'd1;
                if (count == 6'd0) begin
                    bits_a <= divisor_a_q;
                    bits_b <= divisor_b_q;
                    sum    <= '0;
                    carry  <= '0;
                    count  <= 6'd48;
                end
            end
            SECOND: begin
                sum    <= sum2;
                carry  <= carry2;
                bits_a <= {bits_a[47:0], 1'b0};
                bits_b <= {bits_b[47:0], 1'b0};
                count  <= count - 6'd1;
                if (count == 6'd0) begin
                    count <= 6'd1;
                end
            end
            default: begin
                count <= count - 6'd1;
                if (count == 6'd1) begin
                    low_total <= {2'b00, sum[63:0]} + {2'b00, carry[63:0]} + 66'(divisor_a_q);
                end else begin
                    total <= {sum[127:64] + carry[127:64] + 64'(low_total[65:64]), low_total[63:0]};
                end
            end
        endcase
    end

    assign decision = strict ? (!total[127] & (|total)) : !total[127];

endmodule
