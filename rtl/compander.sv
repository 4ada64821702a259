// ------------------------------------------------------------------
// compander.sv: piecewise-linear map from 18 to 12 bits
// ------------------------------------------------------------------

module compander #(
    parameter int KNEES = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,

    input  logic                  hdr_valid,
    input  logic                  hdr_first,
    input  logic [10:0]           hdr_line,
    input  logic [17:0]           hdr_pixel,

    input  logic [KNEES*18-1:0]   knee_x,
    input  logic [KNEES*12-1:0]   knee_y,
    input  logic [KNEES*16-1:0]   knee_g,

    output logic                  px_valid,
    output logic                  px_first,
    output logic [10:0]           px_line,
    output logic [11:0]           px_pixel
);

    localparam int STAGES = 6;
    localparam int GROUP  = 8;
    localparam int GROUPS = (KNEES + GROUP - 1) / GROUP;
    localparam int SLOTS  = GROUPS * GROUP;

    // ------------------------------------------------------------
    // Stage valids, gates and line flags
    // ------------------------------------------------------------

    logic [STAGES:0] valid;
    logic [STAGES:1] stage_clk;
    logic            map_busy;
    logic            unit_clk;

    assign valid[0] = hdr_valid;

    // open from an arriving sample until the last stage has drained
    assign map_busy = |valid;

    clock_gate u_unit_gate (
        .clk       (clk),
        .enable    (map_busy),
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
    logic [10:0] line1;
    logic [10:0] line2;
    logic [10:0] line3;
    logic [10:0] line4;
    logic [10:0] line5;
    logic [10:0] line6;

    // knee fields, padded to whole groups
    logic [17:0] start_x [SLOTS];
    logic [11:0] start_y [SLOTS];
    logic [15:0] slope_g [SLOTS];

    for (genvar k = 0; k < SLOTS; k++) begin : g_field
        if (k < KNEES) begin : g_used
            assign start_x[k] = knee_x[18*k +: 18];
            assign start_y[k] = knee_y[12*k +: 12];
            assign slope_g[k] = knee_g[16*k +: 16];
        end else begin : g_pad
            assign start_x[k] = 18'd0;
            assign start_y[k] = 12'd0;
            assign slope_g[k] = 16'd0;
        end
    end

    // ------------------------------------------------------------
    // Stage 1: knee comparators
    // ------------------------------------------------------------

    logic [SLOTS-1:0] at_or_above1;
    logic [17:0]      pixel1;

    always_ff @(posedge stage_clk[1]) begin
        first1 <= hdr_first;
        line1  <= hdr_line;
        for (int k = 0; k < SLOTS; k++) begin
            at_or_above1[k] <= (k < KNEES) && (hdr_pixel >= start_x[k]);
        end
        pixel1 <= hdr_pixel;
    end

    // ------------------------------------------------------------
    // Stages 2 and 3: highest knee at or below the pixel
    // ------------------------------------------------------------

    // Priority within groups of eight first, then across groups, to
    // keep each stage to a few logic levels at 32 knees.
    logic [GROUPS-1:0]      group_any;
    logic [GROUPS-1:0][2:0] group_index;
    logic [GROUPS-1:0]      group_any2;
    logic [GROUPS-1:0][2:0] group_index2;
    logic [17:0]            pixel2;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_any[g]   = 1'b0;
            group_index[g] = 3'd0;
            for (int j = 0; j < GROUP; j++) begin
                if (at_or_above1[g*GROUP + j]) begin
                    group_any[g]   = 1'b1;
                    group_index[g] = 3'(j);
                end
            end
        end
    end

    always_ff @(posedge stage_clk[2]) begin
        first2       <= first1;
        line2        <= line1;
        group_any2   <= group_any;
        group_index2 <= group_index;
        pixel2       <= pixel1;
    end

    // knee fields of each group's winner, then the highest group
    logic [17:0] group_x [GROUPS];
    logic [11:0] group_y [GROUPS];
    logic [15:0] group_g [GROUPS];
    logic [17:0] chosen_x;
    logic [11:0] chosen_y;
    logic [15:0] chosen_g;
    logic        none;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_x[g] = start_x[g*GROUP + 32'(group_index2[g])];
            group_y[g] = start_y[g*GROUP + 32'(group_index2[g])];
            group_g[g] = slope_g[g*GROUP + 32'(group_index2[g])];
        end
    end

    // With no knee at or below the pixel, knee 0 is used with a zero
    // span, which gives P = Y_0.
    always_comb begin
        none     = 1'b1;
        chosen_x = start_x[0];
        chosen_y = start_y[0];
        chosen_g = slope_g[0];
        for (int g = 0; g < GROUPS; g++) begin
            if (group_any2[g]) begin
                none     = 1'b0;
                chosen_x = group_x[g];
                chosen_y = group_y[g];
                chosen_g = group_g[g];
            end
        end
    end

    logic [17:0] knee_x3;
    logic [11:0] knee_y3;
    logic [15:0] knee_g3;
    logic        none3;
    logic [17:0] pixel3;

    always_ff @(posedge stage_clk[3]) begin
        first3  <= first2;
        line3   <= line2;
        knee_x3 <= chosen_x;
        knee_y3 <= chosen_y;
        knee_g3 <= chosen_g;
        none3   <= none;
        pixel3  <= pixel2;
    end

    // ------------------------------------------------------------
    // Stage 4: multiplier operands
    // ------------------------------------------------------------

    logic [17:0] span4;
    logic [15:0] slope4;
    logic [11:0] base4;

    always_ff @(posedge stage_clk[4]) begin
        first4 <= first3;
        line4  <= line3;
        span4  <= none3 ? 18'd0 : pixel3 - knee_x3;
        slope4 <= knee_g3;
        base4  <= knee_y3;
    end

    // ------------------------------------------------------------
    // Stages 5 and 6: multiply, round and saturate
    // ------------------------------------------------------------

    logic [25:0] product_low5;
    logic [25:0] product_high5;
    logic [11:0] base5;

    always_ff @(posedge stage_clk[5]) begin
        first5        <= first4;
        line5         <= line4;
        product_low5  <= span4 * slope4[7:0];
        product_high5 <= span4 * slope4[15:8];
        base5         <= base4;
    end

    // Y_k * 4096 + 2048 needs no adder, so it joins the partial products.
    logic [34:0] mapped_sum;

    assign mapped_sum = {9'd0, product_low5} + {1'b0, product_high5, 8'd0} + {11'd0, base5, 12'h800};

    always_ff @(posedge stage_clk[6]) begin
        first6   <= first5;
        line6    <= line5;
        px_pixel <= (mapped_sum[34:24] != 11'd0) ? 12'hFFF : mapped_sum[23:12];
    end

    assign px_valid = valid[STAGES];
    assign px_first = first6;
    assign px_line  = line6;

endmodule
