// ------------------------------------------------------------------
// merge_lane.sv: HDR merge of one Bayer column parity
// ------------------------------------------------------------------

module merge_lane #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        in_valid,
    input  logic        in_first,
    input  logic [10:0] in_line,
    input  logic [11:0] in_long,
    input  logic [11:0] in_short,

    input  logic [47:0] cfg_black,
    input  logic [2:0]  cfg_ratio_shift,
    input  logic [7:0]  cfg_slope,
    input  logic [11:0] cfg_thresh,

    output logic        hdr_valid,
    output logic        hdr_first,
    output logic [10:0] hdr_line,
    output logic [17:0] hdr_pixel
);

    localparam int STAGES = 10;

    // ------------------------------------------------------------
    // Stage valids, gates and line flags
    // ------------------------------------------------------------

    logic [STAGES:0] valid;
    logic [STAGES:1] stage_clk;
    logic            lane_busy;
    logic            unit_clk;

    assign valid[0] = in_valid;

    // open from an arriving sample until the last stage has drained
    assign lane_busy = |valid;

    clock_gate u_unit_gate (
        .clk       (clk),
        .enable    (lane_busy),
        .test_mode (test_mode),
        .gclk      (unit_clk)
    );

    // the valid chain holds while every stage is full
    logic valid_change;
    logic valid_clk;

    assign valid_change = ~&valid;

    clock_gate u_valid_gate (
        .clk       (unit_clk),
        .enable    (valid_change),
        .test_mode (test_mode),
        .gclk      (valid_clk)
    );

    always_ff @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid[STAGES:1] <= '0;
        end else begin
            valid[STAGES:1] <= valid[STAGES-1:0];
        end
    end

    for (genvar k = 1; k <= STAGES; k++) begin : g_stage
        clock_gate u_gate (
            .clk       (unit_clk),
            .enable    (valid[k-1]),
            .test_mode (test_mode),
            .gclk      (stage_clk[k])
        );
    end

    // line start flags and rows travel with the samples
    logic        first1;
    logic        first2;
    logic        first3;
    logic        first4;
    logic        first5;
    logic        first6;
    logic        first7;
    logic        first8;
    logic        first9;
    logic        first10;
    logic [10:0] line1;
    logic [10:0] line2;
    logic [10:0] line3;
    logic [10:0] line4;
    logic [10:0] line5;
    logic [10:0] line6;
    logic [10:0] line7;
    logic [10:0] line8;
    logic [10:0] line9;
    logic [10:0] line10;

    // ------------------------------------------------------------
    // Stage 1: black level
    // ------------------------------------------------------------

    logic [11:0] black;
    logic [12:0] long_less;
    logic [12:0] short_less;
    logic [11:0] long1;
    logic [11:0] short1;

    // color index is twice the row parity plus the column parity
    assign black      = in_line[0] ? cfg_black[12*(2+LANE) +: 12] : cfg_black[12*LANE +: 12];
    assign long_less  = {1'b0, in_long} - {1'b0, black};
    assign short_less = {1'b0, in_short} - {1'b0, black};

    always_ff @(posedge stage_clk[1]) begin
        first1 <= in_first;
        line1  <= in_line;
        long1  <= long_less[12] ? 12'd0 : long_less[11:0];
        short1 <= short_less[12] ? 12'd0 : short_less[11:0];
    end

    // ------------------------------------------------------------
    // Stages 2 to 4: weight ramp
    // ------------------------------------------------------------

    logic [12:0] ramp_less;
    logic [11:0] ramp_span2;
    logic [7:0]  slope2;
    logic [11:0] long2;
    logic [11:0] short2;

    assign ramp_less = {1'b0, long1} - {1'b0, cfg_thresh};

    always_ff @(posedge stage_clk[2]) begin
        first2     <= first1;
        line2      <= line1;
        ramp_span2 <= ramp_less[12] ? 12'd0 : ramp_less[11:0];
        slope2     <= cfg_slope;
        long2      <= long1;
        short2     <= short1;
    end

    // slope split in nibbles, summed in stage 4
    logic [15:0] ramp_low3;
    logic [15:0] ramp_high3;
    logic [11:0] long3;
    logic [11:0] short3;

    always_ff @(posedge stage_clk[3]) begin
        first3     <= first2;
        line3      <= line2;
        ramp_low3  <= ramp_span2 * slope2[3:0];
        ramp_high3 <= ramp_span2 * slope2[7:4];
        long3      <= long2;
        short3     <= short2;
    end

    logic [19:0] ramp_sum;
    logic [8:0]  weight4;
    logic [11:0] long4;
    logic [11:0] short4;

    assign ramp_sum = {4'd0, ramp_low3} + {ramp_high3, 4'd0};

    always_ff @(posedge stage_clk[4]) begin
        first4  <= first3;
        line4   <= line3;
        weight4 <= (ramp_sum[19:12] != 8'd0) ? 9'd256 : {1'b0, ramp_sum[11:4]};
        long4   <= long3;
        short4  <= short3;
    end

    // ------------------------------------------------------------
    // Stages 5 to 8: weight smoother
    // ------------------------------------------------------------

    // Weights of samples i+2 down to i-2 sit in stages 4 to 8 when
    // sample i is in stage 6. Samples of a line arrive in consecutive
    // cycles, so a neighbor belongs to the line exactly when the flags
    // between it and the centre show no line start and no empty stage.
    logic [8:0]  weight5;
    logic [8:0]  weight6;
    logic [8:0]  weight7;
    logic [8:0]  weight8;
    logic [11:0] long5;
    logic [11:0] short5;

    always_ff @(posedge stage_clk[5]) begin
        first5  <= first4;
        line5   <= line4;
        weight5 <= weight4;
        long5   <= long4;
        short5  <= short4;
    end

    logic [2:0]  ratio;
    logic [11:0] long6;
    logic [17:0] scaled6;

    always_comb begin
        if (cfg_ratio_shift < 3'd2) begin
            ratio = 3'd2;
        end else if (cfg_ratio_shift > 3'd6) begin
            ratio = 3'd6;
        end else begin
            ratio = cfg_ratio_shift;
        end
    end

    always_ff @(posedge stage_clk[6]) begin
        first6  <= first5;
        line6   <= line5;
        weight6 <= weight5;
        long6   <= long5;
        scaled6 <= {6'd0, short5} << ratio;
    end

    // tap select with line-end replication
    logic       left_one;
    logic       left_two;
    logic       right_one;
    logic       right_two;
    logic [8:0] tap_outer_left;
    logic [8:0] tap_inner_left;
    logic [8:0] tap_inner_right;
    logic [8:0] tap_outer_right;

    assign left_one  = ~first6;
    assign left_two  = ~first6 & ~first7;
    assign right_one = valid[5] & ~first5;
    assign right_two = right_one & valid[4] & ~first4;

    assign tap_inner_left  = left_one  ? weight7 : weight6;
    assign tap_outer_left  = left_two  ? weight8 : tap_inner_left;
    assign tap_inner_right = right_one ? weight5 : weight6;
    assign tap_outer_right = right_two ? weight4 : tap_inner_right;

    logic [9:0]  outer7;
    logic [9:0]  inner7;
    logic [8:0]  centre7;
    logic [11:0] long7;
    logic [18:0] delta7;

    always_ff @(posedge stage_clk[7]) begin
        first7  <= first6;
        line7   <= line6;
        weight7 <= weight6;
        outer7  <= tap_outer_left + tap_outer_right;
        inner7  <= tap_inner_left + tap_inner_right;
        centre7 <= weight6;
        long7   <= long6;
        delta7  <= {1'b0, scaled6} - {7'd0, long6};
    end

    // 1-4-6-4-1 sum, rounded half up to sixteenths
    logic [12:0] smooth_sum;
    logic [8:0]  smooth8;
    logic [11:0] long8;
    logic [18:0] delta8;

    assign smooth_sum = {3'd0, outer7} + {1'b0, inner7, 2'd0} + {2'd0, centre7, 2'd0}
                      + {3'd0, centre7, 1'b0} + 13'd8;

    always_ff @(posedge stage_clk[8]) begin
        first8  <= first7;
        line8   <= line7;
        weight8 <= weight7;
        smooth8 <= smooth_sum[12:4];
        long8   <= long7;
        delta8  <= delta7;
    end

    // ------------------------------------------------------------
    // Stages 9 and 10: blend
    // ------------------------------------------------------------

    // weight split 5 + 4 bits, summed in stage 10
    logic signed [24:0] blend_low9;
    logic signed [24:0] blend_high9;
    logic [11:0]        long9;

    always_ff @(posedge stage_clk[9]) begin
        first9      <= first8;
        line9       <= line8;
        blend_low9  <= $signed(delta8) * $signed({1'b0, smooth8[4:0]});
        blend_high9 <= $signed(delta8) * $signed({1'b0, smooth8[8:5]});
        long9       <= long8;
    end

    // Lb * 256 + 128 needs no adder, so it joins the partial products.
    logic signed [30:0] blend_sum;
    logic signed [22:0] blend_value;

    assign blend_sum   = 31'(blend_low9) + (31'(blend_high9) <<< 5) + $signed({11'd0, long9, 8'h80});
    assign blend_value = blend_sum[30:8];

    always_ff @(posedge stage_clk[10]) begin
        first10 <= first9;
        line10  <= line9;
        if (blend_value < 0) begin
            hdr_pixel <= 18'd0;
        end else if (blend_value > 23'sd262143) begin
            hdr_pixel <= 18'h3FFFF;
        end else begin
            hdr_pixel <= blend_value[17:0];
        end
    end

    assign hdr_valid = valid[STAGES];
    assign hdr_first = first10;
    assign hdr_line  = line10;

endmodule
