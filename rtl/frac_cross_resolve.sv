// ----------------------------------------------------------------------
// frac_cross_resolve.sv    Exact sign of a crossing slice's correction
// ----------------------------------------------------------------------

module frac_cross_resolve (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_en,

    input  logic              start,
    input  logic              upper,
    input  logic [5:0]        column,
    input  logic [32:0]       rest,
    input  logic [1:0][24:0]  weight,
    input  logic [1:0][49:0]  excess,
    input  logic [1:0][48:0]  divisor,

    input  logic [54:0]       r0,
    input  logic [8:0]        delta,
    input  logic              rho_sign,
    input  logic              lambda_sign,

    output logic              done,
    output logic              decision
);

    // Every input except start is held by the rasterizer until done. Side 0
    // is the left side and side 1 the right one, as in the lanes. Only
    // column, r0, delta and the divisors are read in the start cycle;
    // upper, rest, weight, excess and the slope signs are read from the
    // cycle after it, so the rasterizer may give them through a register.
    // The unit keeps its own copy of the two signs, which drive every bit
    // of the sigma trial, next to it.

    // ==================================================================
    // Phases
    // ==================================================================

    localparam logic [3:0] IDLE     = 4'd0;
    localparam logic [3:0] PRODUCT  = 4'd1;
    localparam logic [3:0] APEX     = 4'd2;
    localparam logic [3:0] FIRST    = 4'd3;
    localparam logic [3:0] SECOND   = 4'd4;
    localparam logic [3:0] OPERAND  = 4'd5;
    localparam logic [3:0] HORNER   = 4'd6;
    localparam logic [3:0] SWITCH   = 4'd7;
    localparam logic [3:0] ABSOLUTE = 4'd8;
    localparam logic [3:0] COMPARE  = 4'd9;
    localparam logic [3:0] RESULT   = 4'd10;

    // Bit positions 2^125 down to 2^-148, and 2^0 at count 148
    localparam logic [8:0] COMPARE_LAST = 9'd273;
    localparam logic [8:0] UNIT_COUNT   = 9'd148;

    logic [3:0]             phase;
    logic [8:0]             count;
    logic                   work_clk;

    // Before the Horner passes, numerator 0 holds the boundary offset
    // X - r0 and numerator 1 |rho| delta and then the apex quotient. Both
    // passes accumulate in numerator 1, and the left one's magnitude moves
    // to numerator 0. Remainder 0 holds each pass's Horner multiplier.
    logic [1:0][125:0]      numerator;
    logic [1:0][52:0]       remainder;
    logic [49:0]            remainder_sigma;
    logic [1:0]             negative;
    logic                   pass;

    logic [1:0]             beyond;
    logic [1:0]             inside_left;
    logic [1:0]             inside_right;

    logic signed [4:0]      level;
    logic                   positive;

    // Multiplier and dividend bits are looked up a cycle ahead, so that
    // the index muxes stay off the adders.
    logic                   rho_negative;
    logic                   lambda_negative;

    logic                   multiplier_bit;
    logic                   weight_bit;
    logic                   square_bit;
    logic                   rest_bit;
    logic                   rest_negative;

    // The unit is idle for all but a few pixels, so only the phase
    // register runs on the free clock.
    frac_icg u_icg (
        .clk         (clk),
        .enable      (start | (phase != IDLE)),
        .test_enable (test_en),
        .gated_clk   (work_clk)
    );

    // ==================================================================
    // Adders and divider steps
    // ==================================================================

    // a + b + carry_in as one add
    function automatic logic [125:0] add_wide(
        input logic [125:0] a,
        input logic [125:0] b,
        input logic         carry_in
    );
        logic [126:0] total;

        total = {a, 1'b1} + {b, carry_in};
        return total[126:1];
    endfunction

    function automatic logic [52:0] add_offset(
        input logic [57:0] a,
        input logic [57:0] b
    );
        logic [58:0] total;

        total = {a, 1'b1} + {b, 1'b1};
        return total[53:1];
    endfunction

    // One restoring step, with the quotient bit above the remainder
    function automatic logic [49:0] divide_side(
        input logic [48:0] remainder_in,
        input logic        dividend_bit,
        input logic [48:0] denominator
    );
        logic [49:0] partial;
        logic [50:0] trial;

        partial = {remainder_in, dividend_bit};
        trial   = {1'b0, partial} - {2'b00, denominator};
        return trial[50] ? {1'b0, partial[48:0]} : {1'b1, trial[48:0]};
    endfunction

    // ==================================================================
    // Sigma divider, shared by the apex and the compare
    // ==================================================================

    // sigma = rho - lambda is never held. The trial subtracts both signed
    // slopes from the partial remainder in one carry-save level and one
    // add, which is no longer than the subtract of a held sigma.
    logic                   sigma_bit;
    logic [50:0]            sigma_partial;
    logic [52:0]            trial_partial;
    logic [52:0]            trial_right;
    logic [52:0]            trial_left;
    logic [52:0]            trial_sum;
    logic [52:0]            trial_carry;
    logic [52:0]            sigma_trial;
    logic                   sigma_quotient;
    logic [49:0]            sigma_remainder;

    assign sigma_bit     = (phase == APEX) ? numerator[1][56] : square_bit;
    assign sigma_partial = {remainder_sigma, sigma_bit};

    // partial - rho + lambda, with the negations' ones as carry ins
    assign trial_partial = {2'b00, sigma_partial};
    assign trial_right   = rho_negative ? {4'd0, divisor[1]} : ~{4'd0, divisor[1]};
    assign trial_left    = lambda_negative ? ~{4'd0, divisor[0]} : {4'd0, divisor[0]};
    assign trial_sum     = trial_partial ^ trial_right ^ trial_left;
    assign trial_carry   = {(trial_partial[51:0] & trial_right[51:0])
                          | (trial_partial[51:0] & trial_left[51:0])
                          | (trial_right[51:0] & trial_left[51:0]),
                            !rho_negative};
    assign sigma_trial   = trial_sum + trial_carry + {52'd0, lambda_negative};

    assign sigma_quotient  = !sigma_trial[52];
    assign sigma_remainder = sigma_quotient ? sigma_trial[49:0] : sigma_partial[49:0];

    // ==================================================================
    // Span and apex tests of one boundary
    // ==================================================================

    // With (q, r) = divmod(|rho| delta, sigma), X > xc is X - r0 > q for
    // rho >= 0, and X - r0 > -q - (r != 0) for rho < 0.
    logic signed [57:0]     offset;
    logic signed [57:0]     left_offset;
    logic signed [57:0]     apex_distance;
    logic                   apex_zero;
    logic                   test_beyond;
    logic                   test_right;
    logic                   test_left;

    assign offset        = 58'($signed(numerator[0][56:0]));
    assign apex_distance = rho_negative ? offset + 58'(numerator[1][56:0]) : offset - 58'(numerator[1][56:0]);
    assign apex_zero     = apex_distance == '0;
    assign test_beyond   = !apex_distance[57] & (!apex_zero | (rho_negative & (|remainder_sigma)));

    assign test_right  = rho_negative ? (test_beyond & offset[57])
                                  : (!offset[57] & (|offset) & !test_beyond);
    assign left_offset = offset - $signed({49'd0, delta});
    assign test_left   = lambda_negative ? (test_beyond & left_offset[57])
                                     : (!left_offset[57] & (|left_offset) & !test_beyond);

    // ==================================================================
    // Horner multipliers
    // ==================================================================

    // Both boundaries in a span give 2^24 (x0 + x1), one gives x^2, with
    // x = X - r0 on the right and X - r0 - delta on the left. Numerator 0
    // holds X1 - r0 until the right pass starts. The multiplier is |A - C|,
    // with its sign known from the side's direction, formed for the left
    // side as its pass starts and for the right side at the switch.
    logic [1:0][1:0]        in_span;
    logic [1:0]             span_both;
    logic [1:0]             span_any;
    logic                   operand_right;
    logic [57:0]            operand_term;
    logic [57:0]            operand_constant;
    logic                   operand_flip;
    logic [52:0]            multiplier;

    assign in_span[0]   = inside_left;
    assign in_span[1]   = inside_right;
    assign span_both[0] = &inside_left;
    assign span_both[1] = &inside_right;
    assign span_any[0]  = |inside_left;
    assign span_any[1]  = |inside_right;

    assign operand_right = phase == SWITCH;
    assign operand_term  = span_both[operand_right] ? {numerator[0][56:0], 1'b0} : numerator[0][57:0];
    assign operand_flip  = operand_right ? rho_negative : lambda_negative;

    always_comb begin
        if (operand_right) begin
            operand_constant = in_span[1][1] & !span_both[1] ? 58'd0 : 58'h100_0000;
        end else if (span_both[0]) begin
            operand_constant = 58'h100_0000 + {48'd0, delta, 1'b0};
        end else if (in_span[0][1]) begin
            operand_constant = {49'd0, delta};
        end else begin
            operand_constant = 58'h100_0000 + {49'd0, delta};
        end
    end

    // s ? C - A : A - C as one add with a carry in
    assign multiplier = add_offset(operand_flip ? ~operand_term : operand_term,
                                   operand_flip ? operand_constant : ~operand_constant);

    // ==================================================================
    // Numerator adder
    // ==================================================================

    // N <- 2 N + b a + s b' (w e), with the two products as carry-save
    // terms and their negations as carry ins, then one 126-bit add. The
    // passes run one after the other on numerator 1. The same add forms
    // |rho| delta before the apex and |N| after each pass.
    logic [125:0]           numerator_next;
    logic                   square_negative;
    logic [72:0]            square_factor;
    logic                   excess_negative;
    logic [49:0]            pass_excess;
    logic [125:0]           square_term;
    logic [125:0]           excess_term;
    logic [125:0]           doubled;
    logic [125:0]           sum_vector;
    logic [125:0]           carry_vector;
    logic [125:0]           addend_a;
    logic [125:0]           addend_b;
    logic                   carry_in;

    always_comb begin
        if (phase == PRODUCT) begin
            square_negative = 1'b0;
            square_factor   = {24'd0, divisor[1]};
        end else begin
            square_negative = pass ? (span_both[1] ? rho_negative : in_span[1][0])
                                   : (span_both[0] ? !lambda_negative : in_span[0][1]);
            square_factor   = span_both[pass] ? 73'd1 << 44 : {remainder[0], 20'd0};
        end
    end

    assign excess_negative = pass;
    assign pass_excess     = pass ? excess[1] : excess[0];

    assign square_term = multiplier_bit ? ({53'd0, square_factor} ^ {126{square_negative}}) : '0;
    assign excess_term = weight_bit ? ({76'd0, pass_excess} ^ {126{excess_negative}}) : '0;
    assign doubled     = {numerator[1][124:0], 1'b0};

    assign sum_vector   = doubled ^ square_term ^ excess_term;
    assign carry_vector = {(doubled[124:0] & square_term[124:0])
                         | (doubled[124:0] & excess_term[124:0])
                         | (square_term[124:0] & excess_term[124:0]),
                           multiplier_bit & square_negative};

    always_comb begin
        if (phase == SWITCH || phase == ABSOLUTE) begin
            addend_a = numerator[1] ^ {126{numerator[1][125]}};
            addend_b = '0;
            carry_in = numerator[1][125];
        end else begin
            addend_a = sum_vector;
            addend_b = carry_vector;
            carry_in = weight_bit & excess_negative;
        end
    end

    assign numerator_next = add_wide(addend_a, addend_b, carry_in);

    // ==================================================================
    // Side dividers
    // ==================================================================

    // A vertical side's |S| is taken as 1, and its numerator is zero.
    logic [1:0]             quotient;
    logic [1:0][48:0]       remainder_next;

    for (genvar side = 0; side < 2; side++) begin : g_divider
        logic [48:0] denominator;

        assign denominator = (divisor[side] == '0) ? 49'd1 : divisor[side];
        assign {quotient[side], remainder_next[side]} = divide_side(remainder[side][48:0], numerator[side][125], denominator);
    end

    // ==================================================================
    // Online sign test
    // ==================================================================

    // T_K is k below 2^37 in the lower window and k - 2^37 in the upper
    // one, where k has ones in 36:33, so its digits are rest and a -1 at
    // 2^33.
    logic signed [4:0]      level_next;
    logic [7:0]             stop_choice;
    logic [7:0]             positive_choice;
    logic [2:0]             late_bits;
    logic                   stop;
    logic                   positive_next;

    // One digit of the test, from the quotient bits of a compare step
    function automatic logic signed [3:0] test_digit(
        input logic [1:0] side_quotient,
        input logic [1:0] side_negative,
        input logic       sigma_bit_in,
        input logic       rest_bit_in,
        input logic       rest_negative_in
    );
        logic signed [3:0] sum;

        sum = 4'sd0;
        for (int side = 0; side < 2; side++) begin
            if (side_quotient[side]) begin
                sum = side_negative[side] ? sum - 4'sd1 : sum + 4'sd1;
            end
        end
        if (sigma_bit_in) begin
            sum = sum + 4'sd1;
        end
        if (rest_bit_in) begin
            sum = sum + 4'sd1;
        end
        if (rest_negative_in) begin
            sum = sum - 4'sd1;
        end
        return sum;
    endfunction

    // Undecided, the level lies within -3 .. 3, so the next one fits
    assign level_next = (level <<< 1) + 5'(test_digit(quotient, negative, sigma_quotient, rest_bit, rest_negative));

    // The three quotient bits come last, from the dividers' adds. The stop
    // test and the decision are formed from the registers for each of
    // their eight values, and the quotient bits choose one.
    always_comb begin
        for (int value = 0; value < 8; value++) begin
            logic signed [4:0] trial_level;

            trial_level = (level <<< 1)
                        + 5'(test_digit(2'(value), negative, value[2], rest_bit, rest_negative));
            stop_choice[value]     = trial_level >= 5'sd4 || trial_level <= -5'sd4;
            positive_choice[value] = trial_level > -5'sd4;
        end
    end

    assign late_bits     = {sigma_quotient, quotient};
    assign stop          = stop_choice[late_bits];
    assign positive_next = positive_choice[late_bits];

    // ==================================================================
    // Bits of the next cycle
    // ==================================================================

    // 2^20 delta^2 has its bits at 2^20 to 2^37
    logic [8:0]             count_down;
    logic [17:0]            delta_square;
    logic                   sigma_active;
    logic [4:0]             square_index;
    logic [5:0]             rest_index;

    assign count_down   = count - 9'd1;
    assign delta_square = delta * delta;
    assign sigma_active = beyond[1] & !beyond[0];
    assign square_index = 5'(count_down - 9'd168);
    assign rest_index   = 6'(count_down - UNIT_COUNT);

    always_ff @(posedge work_clk) begin
        multiplier_bit <= 1'b0;
        weight_bit     <= 1'b0;
        square_bit     <= 1'b0;
        rest_bit       <= 1'b0;
        rest_negative  <= 1'b0;
        case (phase)
            IDLE: begin
                multiplier_bit <= delta[8];
            end
            PRODUCT: begin
                multiplier_bit <= (count != '0) & delta[count_down[3:0]];
            end
            OPERAND: begin
                multiplier_bit <= span_any[0] & multiplier[52];
            end
            HORNER: begin
                multiplier_bit <= span_any[pass] & (count != '0) & remainder[0][count_down[5:0]];
                weight_bit     <= (count != '0) & (count_down <= 9'd24)
                                  & (pass ? weight[1][count_down[4:0]] : weight[0][count_down[4:0]]);
            end
            SWITCH: begin
                multiplier_bit <= span_any[1] & multiplier[52];
            end
            COMPARE: begin
                square_bit    <= sigma_active && count_down >= 9'd168 && count_down <= 9'd185
                                 && delta_square[square_index];
                rest_bit      <= count_down >= UNIT_COUNT && count_down <= 9'd180 && rest[rest_index];
                rest_negative <= upper && count_down == 9'd181;
            end
            default: begin
            end
        endcase
    end

    // ==================================================================
    // Sequence
    // ==================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= PRODUCT;
                    end
                end
                PRODUCT: begin
                    if (count == '0) begin
                        phase <= APEX;
                    end
                end
                APEX: begin
                    if (count == '0) begin
                        phase <= FIRST;
                    end
                end
                FIRST: begin
                    phase <= SECOND;
                end
                SECOND: begin
                    phase <= OPERAND;
                end
                OPERAND: begin
                    phase <= HORNER;
                end
                HORNER: begin
                    if (count == '0) begin
                        phase <= pass ? ABSOLUTE : SWITCH;
                    end
                end
                SWITCH: begin
                    phase <= HORNER;
                end
                ABSOLUTE: begin
                    phase <= COMPARE;
                end
                COMPARE: begin
                    if (count == '0 || stop) begin
                        phase <= RESULT;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge work_clk) begin
        case (phase)
            IDLE: begin
                if (start) begin
                    rho_negative    <= rho_sign;
                    lambda_negative <= lambda_sign;
                    numerator[0]    <= 126'($signed({27'd0, column, 24'd0} - {r0[54], r0[54], r0}));
                    numerator[1]    <= '0;
                    remainder_sigma <= '0;
                    count           <= 9'd8;
                end
            end
            PRODUCT: begin
                numerator[1] <= numerator_next;
                count        <= count - 9'd1;
                if (count == '0) begin
                    count <= 9'd56;
                end
            end
            APEX: begin
                remainder_sigma    <= sigma_remainder;
                numerator[1][56:0] <= {numerator[1][55:0], sigma_quotient};
                count              <= count - 9'd1;
            end
            FIRST: begin
                beyond[0]       <= test_beyond;
                inside_right[0] <= test_right;
                inside_left[0]  <= test_left;
                numerator[0]    <= 126'($signed(numerator[0][56:0] + 57'h100_0000));
            end
            SECOND: begin
                beyond[1]       <= test_beyond;
                inside_right[1] <= test_right;
                inside_left[1]  <= test_left;
            end
            OPERAND: begin
                remainder[0] <= multiplier;
                numerator[1] <= '0;
                pass         <= 1'b0;
                count        <= 9'd52;
            end
            HORNER: begin
                numerator[1] <= numerator_next;
                count        <= count - 9'd1;
            end
            SWITCH: begin
                numerator[0] <= numerator_next;
                negative[0]  <= numerator[1][125];
                numerator[1] <= '0;
                remainder[0] <= multiplier;
                pass         <= 1'b1;
                count        <= 9'd52;
            end
            ABSOLUTE: begin
                numerator[1]    <= numerator_next;
                negative[1]     <= numerator[1][125];
                remainder       <= '0;
                remainder_sigma <= '0;
                level           <= '0;
                count           <= COMPARE_LAST;
            end
            COMPARE: begin
                for (int side = 0; side < 2; side++) begin
                    numerator[side] <= {numerator[side][124:0], 1'b0};
                    remainder[side] <= {4'd0, remainder_next[side]};
                end
                remainder_sigma <= sigma_remainder;
                count           <= count - 9'd1;
                level           <= level_next;
                positive        <= positive_next;
            end
            default: begin
            end
        endcase
    end

    // Still undecided at 2^-148 means Ec = 0
    assign done     = phase == RESULT;
    assign decision = positive;

endmodule
