// ----------------------------------------------------------------------
// frac_lane.sv    Covered area of one pixel per cycle
// ----------------------------------------------------------------------

module frac_lane (
    input  logic              clk,
    input  logic              test_en,
    input  logic              enable,
    input  logic              crossing,

    input  logic [1:0][3:0]   choice,
    input  logic [1:0][73:0]  y0,
    input  logic [1:0][73:0]  y1,

    input  logic [4:0]        height,
    input  logic [4:0]        final_height,
    input  logic [1:0][49:0]  p_area,
    input  logic [1:0][49:0]  q_area,
    input  logic [1:0][48:0]  p_remainder,
    input  logic [1:0][48:0]  q_remainder,
    input  logic [1:0][24:0]  p_width,
    input  logic [1:0][24:0]  q_width,

    output logic [12:0]       area,
    output logic              near_low,
    output logic              near_high,
    output logic              crossed,
    output logic [32:0]       rest_low,
    output logic [1:0][24:0]  weight,
    output logic [1:0][49:0]  excess
);

    logic lane_clk;

    frac_icg u_icg (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_en),
        .gated_clk   (lane_clk)
    );

    // ==================================================================
    // Stages 1 to 3: crossed columns while the shared products finish
    // ==================================================================

    logic [1:0][3:0]    stage1_choice;
    logic [1:0][25:0]   stage1_crossed;
    logic [1:0][49:0]   stage1_excess;
    logic [1:0][3:0]    stage2_choice;
    logic [1:0][25:0]   stage2_crossed;
    logic [1:0][49:0]   stage2_excess;
    logic [1:0][3:0]    stage3_choice;
    logic [1:0][25:0]   stage3_crossed;
    logic [1:0][49:0]   stage3_excess;

    // A crossed column holds 16 (2 h - Ya - Yb), scaled later, less the
    // two remainders over |S|.
    for (genvar side = 0; side < 2; side++) begin : g_crossed
        always_ff @(posedge lane_clk) begin
            stage1_choice[side]  <= choice[side];
            stage1_crossed[side] <= {height, 21'd0} - {1'b0, y0[side][73:49]} - {1'b0, y1[side][73:49]};
            stage1_excess[side]  <= {1'b0, y0[side][48:0]} + {1'b0, y1[side][48:0]};
            stage2_choice[side]  <= stage1_choice[side];
            stage2_crossed[side] <= stage1_crossed[side];
            stage2_excess[side]  <= stage1_excess[side];
            stage3_choice[side]  <= stage2_choice[side];
            stage3_crossed[side] <= stage2_crossed[side];
            stage3_excess[side]  <= stage2_excess[side];
        end
    end

    // ==================================================================
    // Stage 4: areas left of each side
    // ==================================================================

    // Twice the area left of each side is side_area - weight excess / |S|,
    // in units of 2^-40 square sixteenths, where the second term is below
    // 2^25.
    logic [1:0][49:0]   side_area;
    logic [1:0][24:0]   side_weight;
    logic [1:0][49:0]   side_excess;

    for (genvar side = 0; side < 2; side++) begin : g_area
        assign side_area[side] = ({50{stage3_choice[side][0]}} & {final_height, 45'd0})
                               | ({50{stage3_choice[side][1]}} & {stage3_crossed[side], 24'd0})
                               | ({50{stage3_choice[side][2]}} & p_area[side])
                               | ({50{stage3_choice[side][3]}} & q_area[side]);

        assign side_weight[side] = ({25{stage3_choice[side][1]}} & 25'h100_0000)
                                 | ({25{stage3_choice[side][2]}} & p_width[side])
                                 | ({25{stage3_choice[side][3]}} & q_width[side]);

        assign side_excess[side] = ({50{stage3_choice[side][1]}} & stage3_excess[side])
                                 | ({50{stage3_choice[side][2]}} & {1'b0, p_remainder[side]})
                                 | ({50{stage3_choice[side][3]}} & {1'b0, q_remainder[side]});
    end

    // The unit is 2^37. A difference whose low 37 bits lie within 2^25 of
    // a unit boundary can be carried across it by the remainders, and is
    // flagged for exact resolution on the side that could do so. In a slice
    // whose sides cross, the area of the inverted triangle can also carry it
    // up from as far as 2^33 below the boundary.
    logic [50:0] difference;
    logic [13:0] units;
    logic [36:0] rest;

    assign difference = {1'b0, side_area[1]} - {1'b0, side_area[0]};
    assign units      = difference[50:37];
    assign rest       = difference[36:0];

    always_ff @(posedge lane_clk) begin
        area      <= units[13] ? 13'd0 : units[12:0];
        near_low  <= (rest[36:25] == '0) & (|side_excess[1]) & !units[13] & (|units[12:0]);
        near_high <= crossing ? (&rest[36:33]) & !units[13] : (&rest[36:25]) & (|side_excess[0]) & !units[13];
        crossed   <= crossing;
        rest_low  <= rest[32:0];
        weight    <= side_weight;
        excess    <= side_excess;
    end

endmodule
