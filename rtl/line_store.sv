// ------------------------------------------------------------------
// line_store.sv: long-line store, skew check and read-back
// ------------------------------------------------------------------

module line_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        rx_valid,
    input  logic        rx_first,
    input  logic        rx_last,
    input  logic        rx_short,
    input  logic [10:0] rx_line,
    input  logic [9:0]  rx_beat,
    input  logic [23:0] rx_data,

    output logic        mg_valid,
    output logic        mg_first,
    output logic [10:0] mg_line,
    output logic [23:0] mg_long,
    output logic [23:0] mg_short,

    output logic        err_skew,
    output logic        err_no_long
);

    // ------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------

    logic valid1;
    logic valid2;
    logic line_busy;
    logic unit_clk;

    // open for a beat, the read pipeline and the error pulses
    assign line_busy = rx_valid | valid1 | valid2 | mg_valid | err_skew | err_no_long;

    clock_gate u_unit_gate (
        .clk       (clk),
        .enable    (line_busy),
        .test_mode (test_mode),
        .gclk      (unit_clk)
    );

    logic [1:0] slot;
    logic       long_beat;
    logic       short_beat;

    assign slot       = rx_line[1:0];
    assign long_beat  = rx_valid & ~rx_short;
    assign short_beat = rx_valid & rx_short;

    // Tags, errors and valids change only at a line's first or last beat or
    // while the read pipeline fills or drains. A first beat opens the gate
    // whatever its lookup finds, which keeps the tag compare out of the enable.
    logic merge_active;
    logic state_change;
    logic state_clk;

    assign state_change = (rx_valid & (rx_first | rx_last)) | err_skew | err_no_long
                        | ((short_beat & merge_active) != valid1) | (valid1 != valid2) | (valid2 != mg_valid);

    clock_gate u_state_gate (
        .clk       (unit_clk),
        .enable    (state_change),
        .test_mode (test_mode),
        .gclk      (state_clk)
    );

    // ------------------------------------------------------------
    // Slot tags
    // ------------------------------------------------------------

    logic [3:0]  tag_valid;
    logic [10:0] tag_row [4];
    logic        long_start;
    logic        long_done;

    assign long_start = long_beat & rx_first;
    assign long_done  = long_beat & rx_last;

    for (genvar k = 0; k < 4; k++) begin : g_tag
        logic        tag_load;
        logic        tag_clk;
        logic [10:0] row;

        assign tag_load = long_start & (slot == 2'(k));

        clock_gate u_tag_gate (
            .clk       (unit_clk),
            .enable    (tag_load),
            .test_mode (test_mode),
            .gclk      (tag_clk)
        );

        always_ff @(posedge tag_clk) begin
            row <= rx_line;
        end

        assign tag_row[k] = row;
    end

    // Valid only once the whole line is stored. Long row 0 starts a frame
    // and clears every slot, so a short row 0 whose long row was lost finds
    // no stale row of the last frame and reports no long line, not skew.
    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 4'd0;
        end else if (long_start & (rx_line == 11'd0)) begin
            tag_valid <= 4'd0;
        end else if (long_start) begin
            tag_valid[slot] <= 1'b0;
        end else if (long_done) begin
            tag_valid[slot] <= 1'b1;
        end
    end

    // ------------------------------------------------------------
    // Lookup at the first beat of a short line
    // ------------------------------------------------------------

    logic        lookup;
    logic        hit_valid;
    logic [10:0] hit_row;
    logic        row_match;
    logic        row_newer;
    logic        accept;
    logic        merging;

    assign lookup    = short_beat & rx_first;
    assign hit_valid = tag_valid[slot];
    assign hit_row   = tag_row[slot];
    assign row_match = hit_row == rx_line;
    assign row_newer = hit_row > rx_line;
    assign accept    = hit_valid & row_match;
    assign merging   = short_beat & (rx_first ? accept : merge_active);

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_active <= 1'b0;
            err_skew     <= 1'b0;
            err_no_long  <= 1'b0;
        end else begin
            if (lookup) begin
                merge_active <= accept;
            end
            err_skew    <= lookup & hit_valid & row_newer;
            err_no_long <= lookup & ~(hit_valid & (row_match | row_newer));
        end
    end

    // ------------------------------------------------------------
    // SRAM access, one word per two beats
    // ------------------------------------------------------------

    // Word a holds columns 4a to 4a+3, column 4a+i in bits 16i+11:16i.
    logic [23:0]      even_data;
    logic             even_clk;
    logic [63:0]      ram_wdata;
    logic [3:0][63:0] ram_rdata;

    clock_gate u_even_gate (
        .clk       (unit_clk),
        .enable    (long_beat & ~rx_beat[0]),
        .test_mode (test_mode),
        .gclk      (even_clk)
    );

    always_ff @(posedge even_clk) begin
        even_data <= rx_data;
    end

    assign ram_wdata = {4'd0, rx_data[23:12], 4'd0, rx_data[11:0],
                        4'd0, even_data[23:12], 4'd0, even_data[11:0]};

    sram_512x64 u_ram0 (
        .macro_clk (clk),
        .clk       (unit_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .read      (merging & ~rx_beat[0] & (slot == 2'd0)),
        .write     (long_beat & rx_beat[0] & (slot == 2'd0)),
        .addr      (rx_beat[9:1]),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[0])
    );

    sram_512x64 u_ram1 (
        .macro_clk (clk),
        .clk       (unit_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .read      (merging & ~rx_beat[0] & (slot == 2'd1)),
        .write     (long_beat & rx_beat[0] & (slot == 2'd1)),
        .addr      (rx_beat[9:1]),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[1])
    );

    sram_512x64 u_ram2 (
        .macro_clk (clk),
        .clk       (unit_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .read      (merging & ~rx_beat[0] & (slot == 2'd2)),
        .write     (long_beat & rx_beat[0] & (slot == 2'd2)),
        .addr      (rx_beat[9:1]),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[2])
    );

    sram_512x64 u_ram3 (
        .macro_clk (clk),
        .clk       (unit_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .read      (merging & ~rx_beat[0] & (slot == 2'd3)),
        .write     (long_beat & rx_beat[0] & (slot == 2'd3)),
        .addr      (rx_beat[9:1]),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[3])
    );

    // ------------------------------------------------------------
    // Short beat delay to meet the read data
    // ------------------------------------------------------------

    // A word read at an even beat is captured two edges later and
    // serves that beat and the odd beat after it.
    logic        first1;
    logic [10:0] line1;
    logic [23:0] short1;
    logic [1:0]  slot1;
    logic        odd1;
    logic        delay1_clk;
    logic        first2;
    logic [10:0] line2;
    logic [23:0] short2;
    logic [1:0]  slot2;
    logic        odd2;
    logic        delay2_clk;

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1   <= 1'b0;
            valid2   <= 1'b0;
            mg_valid <= 1'b0;
        end else begin
            valid1   <= merging;
            valid2   <= valid1;
            mg_valid <= valid2;
        end
    end

    clock_gate u_delay1_gate (
        .clk       (unit_clk),
        .enable    (merging),
        .test_mode (test_mode),
        .gclk      (delay1_clk)
    );

    always_ff @(posedge delay1_clk) begin
        first1 <= rx_first;
        line1  <= rx_line;
        short1 <= rx_data;
        slot1  <= slot;
        odd1   <= rx_beat[0];
    end

    clock_gate u_delay2_gate (
        .clk       (unit_clk),
        .enable    (valid1),
        .test_mode (test_mode),
        .gclk      (delay2_clk)
    );

    always_ff @(posedge delay2_clk) begin
        first2 <= first1;
        line2  <= line1;
        short2 <= short1;
        slot2  <= slot1;
        odd2   <= odd1;
    end

    // ------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------

    logic [63:0] read_word;
    logic [23:0] read_pair;
    logic        output_clk;

    assign read_word = ram_rdata[slot2];
    assign read_pair = odd2 ? {read_word[59:48], read_word[43:32]} : {read_word[27:16], read_word[11:0]};

    clock_gate u_output_gate (
        .clk       (unit_clk),
        .enable    (valid2),
        .test_mode (test_mode),
        .gclk      (output_clk)
    );

    always_ff @(posedge output_clk) begin
        mg_first <= first2;
        mg_line  <= line2;
        mg_long  <= read_pair;
        mg_short <= short2;
    end

endmodule
