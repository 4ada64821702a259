// ------------------------------------------------------------------
// tile_encoder.sv: row pairing, prediction and Rice coding of tiles
// ------------------------------------------------------------------

module tile_encoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [5:0]  cfg_line_tiles,
    input  logic [15:0] frame_count,
    input  logic        px_valid,
    input  logic        px_first,
    input  logic [10:0] px_line,
    input  logic [23:0] px_data,
    input  logic        beat_seen,
    output logic        pass_start,
    output logic [9:0]  pass_pair,
    output logic [1:0]  word_valid,
    output logic [63:0] word_data0,
    output logic [63:0] word_data1,
    output logic        pass_end,
    output logic [23:0] pass_info,
    output logic        err_protocol,
    output logic        row_pending
);

    localparam logic [13:0] FLUSH_IDLE_CYCLES = 14'd11840;
    localparam logic [11:0] FILL_VALUE        = 12'd2048;
    localparam logic [3:0]  FIRST_RICE_K      = 4'd4;

    typedef struct packed {
        logic pass_first;
        logic pass_last;
        logic first_tile;
        logic tile_start;
        logic tile_end;
    } position_t;

    // smallest k with 64 * 2^k >= sum, else 11
    function automatic logic [3:0] rice_parameter(input logic [18:0] sum);
        logic [3:0] k;
        k = 4'd11;
        for (int i = 10; i >= 0; i--) begin
            if (sum <= (19'd64 << i)) begin
                k = 4'(i);
            end
        end
        return k;
    endfunction

    // ------------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------------

    logic input_valid;
    logic pass_active;
    logic live_on;
    logic pending_valid;
    logic idle_done;
    logic fetch_valid;
    logic align_valid;
    logic residual_valid;
    logic total_valid;
    logic code_valid;
    logic packer_busy;
    logic encoder_busy;
    logic unit_clk;

    // A pending row due for its flush opens the gate for the cycle that
    // starts the pass. The flush timer itself runs on the free clock.
    assign encoder_busy = px_valid | input_valid | pass_active | live_on | (pending_valid & idle_done)
                        | fetch_valid | align_valid | residual_valid | total_valid | code_valid
                        | err_protocol | packer_busy;

    clock_gate u_unit_gate (
        .clk       (clk),
        .enable    (encoder_busy),
        .test_mode (test_mode),
        .gclk      (unit_clk)
    );

    // Within a line and a pass the valid and pairing flops hold. Beat 15 of
    // each tile, in either counter, is clocked as if it could end the row,
    // which keeps the tile count compares out of the enable.
    logic [9:0]  pass_count;
    logic [9:0]  live_count;
    logic        input_first;
    logic        valid_uniform;
    logic        pass_steady;
    logic        live_steady;
    logic        encoder_steady;
    logic        state_clk;

    assign valid_uniform = {pass_active, fetch_valid, align_valid, residual_valid, total_valid}
                        == {fetch_valid, align_valid, residual_valid, total_valid, code_valid};
    assign pass_steady   = ~pass_active | (pass_count[3:0] != 4'hF);
    assign live_steady   = ~live_on | (input_valid & (live_count[3:0] != 4'hF));

    assign encoder_steady = (px_valid == input_valid) & ~px_first & ~input_first & ~idle_done & ~err_protocol
                          & valid_uniform & pass_steady & live_steady;

    clock_gate u_state_gate (
        .clk       (unit_clk),
        .enable    (~encoder_steady),
        .test_mode (test_mode),
        .gclk      (state_clk)
    );

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    logic [10:0] input_line;
    logic [5:0]  input_tiles;
    logic [23:0] input_data;
    logic        input_clk;
    logic        line_clk;

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end else begin
            input_valid <= px_valid;
            input_first <= px_valid & px_first;
        end
    end

    clock_gate u_input_gate (
        .clk       (unit_clk),
        .enable    (px_valid),
        .test_mode (test_mode),
        .gclk      (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_data <= px_data;
    end

    clock_gate u_line_gate (
        .clk       (unit_clk),
        .enable    (px_valid & px_first),
        .test_mode (test_mode),
        .gclk      (line_clk)
    );

    // the line width is taken with the line, off the register bus
    always_ff @(posedge line_clk) begin
        input_line  <= px_line;
        input_tiles <= cfg_line_tiles;
    end

    // ------------------------------------------------------------------
    // Row pairing
    // ------------------------------------------------------------------

    logic [10:0] pending_line;
    logic [5:0]  pending_tiles;

    logic [5:0]  pass_tiles;
    logic        pass_even_stored;
    logic        pass_odd_stored;
    logic        pass_odd_live;
    logic        pass_odd_missing;
    logic [15:0] pass_frame;
    logic [9:0]  pass_index;
    logic [23:0] pass_summary;

    logic [5:0]  live_tiles;
    logic [10:0] live_line;
    logic        live_store;

    logic [13:0] idle_count;

    logic        line_start;
    logic        line_accept;
    logic        pair_match;
    logic        store_only;
    logic        fill_pass;
    logic        pair_pass;
    logic        stale_pass;
    logic        idle_pass;
    logic        pass_go;
    logic        store_go;

    // a line of fewer than 16 beats has no tile and is ignored
    assign line_start  = input_first & (input_tiles != 6'd0);
    assign line_accept = line_start & ~pass_active;

    assign pair_match = pending_valid
                      & ~pending_line[0]
                      & input_line[0]
                      & (pending_line[10:1] == input_line[10:1])
                      & (pending_tiles == input_tiles);

    assign store_only = line_accept & ~pending_valid & ~input_line[0];
    assign fill_pass  = line_accept & ~pending_valid & input_line[0];
    assign pair_pass  = line_accept & pair_match;
    assign stale_pass = line_accept & pending_valid & ~pair_match;
    assign idle_pass  = idle_done & pending_valid & ~pass_active & ~live_on & ~input_first;
    assign pass_go    = fill_pass | pair_pass | stale_pass | idle_pass;
    assign store_go   = store_only | stale_pass;

    // pass settings, taken from the decision in the pass's first cycle
    logic        go_even_stored;
    logic        go_odd_stored;
    logic        go_odd_live;
    logic [5:0]  go_tiles;
    logic [9:0]  go_index;

    assign go_even_stored = pair_pass | ((stale_pass | idle_pass) & ~pending_line[0]);
    assign go_odd_stored  = (stale_pass | idle_pass) & pending_line[0];
    assign go_odd_live    = fill_pass | pair_pass;
    assign go_tiles       = go_odd_live ? input_tiles : pending_tiles;
    assign go_index       = go_odd_live ? input_line[10:1] : pending_line[10:1];

    logic        now_even_stored;
    logic        now_odd_stored;
    logic        now_odd_live;
    logic        now_missing;

    assign now_even_stored = pass_go ? go_even_stored : pass_even_stored;
    assign now_odd_stored  = pass_go ? go_odd_stored : pass_odd_stored;
    assign now_odd_live    = pass_go ? go_odd_live : pass_odd_live;
    assign now_missing     = pass_go ? 1'b0 : pass_odd_missing;

    // live row beats
    logic        live_beat;
    logic [9:0]  live_index;
    logic        live_store_now;
    logic        live_last;
    logic        store_done;

    assign live_beat      = line_accept | (live_on & input_valid & ~input_first);
    assign live_index     = line_accept ? 10'd0 : live_count;
    assign live_store_now = line_accept ? store_go : live_store;

    // A row has at least 16 beats, so its first beat is never its last and
    // the end test needs only registered values.
    assign live_last      = ~line_accept & (live_count[9:4] == live_tiles - 6'd1) & (&live_count[3:0]);
    assign store_done     = live_beat & live_last & live_store_now;

    // pass beats
    logic        beat_valid;
    logic        beat_last;
    logic        beat_missing;
    logic        odd_missing;
    position_t   beat_position;

    assign beat_valid   = pass_go | pass_active;
    assign beat_last    = pass_active & (pass_count[9:4] == pass_tiles - 6'd1) & (&pass_count[3:0]);
    assign beat_missing = beat_valid & now_odd_live & ~live_beat;
    assign odd_missing  = now_missing | beat_missing;

    assign beat_position.pass_first = pass_count == 10'd0;
    assign beat_position.pass_last  = beat_last;
    assign beat_position.first_tile = pass_count[9:4] == 6'd0;
    assign beat_position.tile_start = pass_count[3:0] == 4'd0;
    assign beat_position.tile_end   = &pass_count[3:0];

    // pairing state
    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pass_active   <= 1'b0;
            live_on       <= 1'b0;
            err_protocol  <= 1'b0;
        end else begin
            if (store_done) begin
                pending_valid <= 1'b1;
            end else if (pair_pass | stale_pass | idle_pass) begin
                pending_valid <= 1'b0;
            end
            pass_active  <= beat_valid & ~beat_last;
            live_on      <= live_beat & ~live_last;
            err_protocol <= line_start & pass_active;
        end
    end

    assign row_pending = pending_valid;

    logic pending_clk;

    clock_gate u_pending_gate (
        .clk       (unit_clk),
        .enable    (store_done),
        .test_mode (test_mode),
        .gclk      (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        pending_line  <= live_line;
        pending_tiles <= live_tiles;
    end

    // pass counter and settings
    logic pass_count_clk;
    logic pass_setup_clk;
    logic pass_missing_clk;
    logic pass_summary_clk;

    clock_gate u_pass_count_gate (
        .clk       (unit_clk),
        .enable    (beat_valid),
        .test_mode (test_mode),
        .gclk      (pass_count_clk)
    );

    always_ff @(posedge pass_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_count <= 10'd0;
        end else if (beat_last) begin
            pass_count <= 10'd0;
        end else begin
            pass_count <= pass_count + 10'd1;
        end
    end

    clock_gate u_pass_setup_gate (
        .clk       (unit_clk),
        .enable    (pass_go),
        .test_mode (test_mode),
        .gclk      (pass_setup_clk)
    );

    always_ff @(posedge pass_setup_clk) begin
        pass_tiles       <= go_tiles;
        pass_even_stored <= go_even_stored;
        pass_odd_stored  <= go_odd_stored;
        pass_odd_live    <= go_odd_live;
        pass_frame       <= frame_count;
        pass_index       <= go_index;
    end

    // set by a missing beat, cleared at the next pass's start
    clock_gate u_pass_missing_gate (
        .clk       (unit_clk),
        .enable    (pass_go | beat_missing),
        .test_mode (test_mode),
        .gclk      (pass_missing_clk)
    );

    always_ff @(posedge pass_missing_clk) begin
        pass_odd_missing <= odd_missing;
    end

    clock_gate u_pass_summary_gate (
        .clk       (unit_clk),
        .enable    (beat_valid & beat_last),
        .test_mode (test_mode),
        .gclk      (pass_summary_clk)
    );

    // {frame, tiles, odd present, even present}
    always_ff @(posedge pass_summary_clk) begin
        pass_summary <= {pass_frame,
                         pass_tiles,
                         now_odd_stored | (now_odd_live & ~odd_missing),
                         now_even_stored};
    end

    // live row counter and settings
    logic live_count_clk;
    logic live_setup_clk;

    clock_gate u_live_count_gate (
        .clk       (unit_clk),
        .enable    (live_beat),
        .test_mode (test_mode),
        .gclk      (live_count_clk)
    );

    always_ff @(posedge live_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            live_count <= 10'd0;
        end else begin
            live_count <= live_index + 10'd1;
        end
    end

    clock_gate u_live_setup_gate (
        .clk       (unit_clk),
        .enable    (line_accept),
        .test_mode (test_mode),
        .gclk      (live_setup_clk)
    );

    always_ff @(posedge live_setup_clk) begin
        live_tiles <= input_tiles;
        live_line  <= input_line;
        live_store <= store_go;
    end

    // idle timer for the flush of a pending row
    logic idle_clk;

    logic idle_change;

    assign idle_done   = idle_count == FLUSH_IDLE_CYCLES;
    assign idle_change = beat_seen ? (idle_count != 14'd0) : ~idle_done;

    clock_gate u_idle_gate (
        .clk       (clk),
        .enable    (idle_change),
        .test_mode (test_mode),
        .gclk      (idle_clk)
    );

    // A row becomes pending only after beats have restarted the count,
    // so the timer leaves reset expired and stays still while idle.
    always_ff @(posedge idle_clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= FLUSH_IDLE_CYCLES;
        end else if (beat_seen) begin
            idle_count <= 14'd0;
        end else begin
            idle_count <= idle_count + 14'd1;
        end
    end

    // ------------------------------------------------------------------
    // Row SRAM
    // ------------------------------------------------------------------

    logic        ram_read;
    logic        ram_write;
    logic [8:0]  ram_address;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;
    logic [23:0] fetch_data;

    // Reads take even beats and writes odd beats of the same count, so
    // word a of a stale row is read in the cycle before the new row's
    // word a overwrites it.
    assign ram_read    = beat_valid & (now_even_stored | now_odd_stored) & ~pass_count[0];
    assign ram_write   = live_beat & live_store_now & live_index[0];
    assign ram_address = ram_write ? live_index[9:1] : pass_count[9:1];
    assign ram_wdata   = {4'd0, input_data[23:12], 4'd0, input_data[11:0],
                          4'd0, fetch_data[23:12], 4'd0, fetch_data[11:0]};

    sram_512x64 u_row_ram (
        .macro_clk (clk),
        .clk       (unit_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .read      (ram_read),
        .write     (ram_write),
        .addr      (ram_address),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata)
    );

    // ------------------------------------------------------------------
    // Fetch and align stages (SRAM latency)
    // ------------------------------------------------------------------

    position_t   fetch_position;
    logic        fetch_half;
    logic        fetch_even_stored;
    logic        fetch_odd_stored;
    logic        fetch_odd_live;
    logic        fetch_live_ok;
    logic        fetch_data_clk;
    logic        fetch_clk;

    position_t   align_position;
    logic        align_half;
    logic        align_even_stored;
    logic        align_odd_stored;
    logic        align_odd_live;
    logic        align_live_ok;
    logic [23:0] align_data;
    logic        align_clk;

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            align_valid <= 1'b0;
        end else begin
            fetch_valid <= beat_valid;
            align_valid <= fetch_valid;
        end
    end

    // the previous beat is also the low half of an SRAM write
    clock_gate u_fetch_data_gate (
        .clk       (unit_clk),
        .enable    (input_valid),
        .test_mode (test_mode),
        .gclk      (fetch_data_clk)
    );

    always_ff @(posedge fetch_data_clk) begin
        fetch_data <= input_data;
    end

    clock_gate u_fetch_gate (
        .clk       (unit_clk),
        .enable    (beat_valid),
        .test_mode (test_mode),
        .gclk      (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
        fetch_position    <= beat_position;
        fetch_half        <= pass_count[0];
        fetch_even_stored <= now_even_stored;
        fetch_odd_stored  <= now_odd_stored;
        fetch_odd_live    <= now_odd_live;
        fetch_live_ok     <= live_beat;
    end

    clock_gate u_align_gate (
        .clk       (unit_clk),
        .enable    (fetch_valid),
        .test_mode (test_mode),
        .gclk      (align_clk)
    );

    always_ff @(posedge align_clk) begin
        align_position    <= fetch_position;
        align_half        <= fetch_half;
        align_even_stored <= fetch_even_stored;
        align_odd_stored  <= fetch_odd_stored;
        align_odd_live    <= fetch_odd_live;
        align_live_ok     <= fetch_live_ok;
        align_data        <= fetch_data;
    end

    // ------------------------------------------------------------------
    // Pixel select and residual mapping
    // ------------------------------------------------------------------

    logic [11:0] stored_even_column;
    logic [11:0] stored_odd_column;
    logic [11:0] select_pixel [4];
    logic [11:0] predicted    [4];
    logic [12:0] difference   [4];
    logic [12:0] mapped       [4];

    position_t   residual_position;
    logic [3:0][11:0] residual_pixel;
    logic [3:0][12:0] residual_mapped;
    logic        residual_clk;

    assign stored_even_column = align_half ? ram_rdata[43:32] : ram_rdata[11:0];
    assign stored_odd_column  = align_half ? ram_rdata[59:48] : ram_rdata[27:16];

    // pixel order: even row 2j, even row 2j+1, odd row 2j, odd row 2j+1
    always_comb begin
        select_pixel[0] = align_even_stored ? stored_even_column : FILL_VALUE;
        select_pixel[1] = align_even_stored ? stored_odd_column : FILL_VALUE;
        if (align_odd_live & align_live_ok) begin
            select_pixel[2] = align_data[11:0];
            select_pixel[3] = align_data[23:12];
        end else if (align_odd_stored) begin
            select_pixel[2] = stored_even_column;
            select_pixel[3] = stored_odd_column;
        end else begin
            select_pixel[2] = FILL_VALUE;
            select_pixel[3] = FILL_VALUE;
        end
    end

    // left neighbour of the same color, mid-scale at a tile start
    for (genvar i = 0; i < 4; i++) begin : g_residual
        assign predicted[i]  = align_position.tile_start ? FILL_VALUE : residual_pixel[i];
        assign difference[i] = {1'b0, select_pixel[i]} - {1'b0, predicted[i]};
        assign mapped[i]     = difference[i][12] ? {~difference[i][11:0], 1'b1}
                                                 : {difference[i][11:0], 1'b0};
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_valid <= 1'b0;
        end else begin
            residual_valid <= align_valid;
        end
    end

    clock_gate u_residual_gate (
        .clk       (unit_clk),
        .enable    (align_valid),
        .test_mode (test_mode),
        .gclk      (residual_clk)
    );

    always_ff @(posedge residual_clk) begin
        residual_position <= align_position;
        for (int i = 0; i < 4; i++) begin
            residual_pixel[i]  <= select_pixel[i];
            residual_mapped[i] <= mapped[i];
        end
    end

    // ------------------------------------------------------------------
    // Tile sum and Rice parameter
    // ------------------------------------------------------------------

    logic [14:0] beat_sum;

    position_t   total_position;
    logic [3:0][11:0] total_pixel;
    logic [3:0][12:0] total_mapped;
    logic [14:0] total_beat_sum;
    logic        total_clk;

    logic [18:0] tile_sum;
    logic [18:0] tile_accumulator;
    logic        accumulator_clk;

    assign beat_sum = {2'd0, residual_mapped[0]}
                    + {2'd0, residual_mapped[1]}
                    + {2'd0, residual_mapped[2]}
                    + {2'd0, residual_mapped[3]};

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            total_valid <= 1'b0;
        end else begin
            total_valid <= residual_valid;
        end
    end

    clock_gate u_total_gate (
        .clk       (unit_clk),
        .enable    (residual_valid),
        .test_mode (test_mode),
        .gclk      (total_clk)
    );

    always_ff @(posedge total_clk) begin
        total_position <= residual_position;
        total_beat_sum <= beat_sum;
        total_pixel    <= residual_pixel;
        total_mapped   <= residual_mapped;
    end

    // The first beat's four codes are predicted from mid-scale, not from a
    // neighbour, so they are left out of the sum that sets the next k.
    assign tile_sum = total_position.tile_start ? 19'd0 : tile_accumulator + {4'd0, total_beat_sum};

    clock_gate u_accumulator_gate (
        .clk       (unit_clk),
        .enable    (total_valid),
        .test_mode (test_mode),
        .gclk      (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
        tile_accumulator <= tile_sum;
    end

    // ------------------------------------------------------------------
    // Rice coding
    // ------------------------------------------------------------------

    position_t   code_position;
    logic [3:0][11:0] code_pixel;
    logic [3:0][12:0] code_mapped;
    logic [3:0]  code_k;
    logic        code_clk;

    logic [91:0] beat_codes;
    logic [19:0] beat_lengths;

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
        end else begin
            code_valid <= total_valid;
        end
    end

    clock_gate u_code_gate (
        .clk       (unit_clk),
        .enable    (total_valid),
        .test_mode (test_mode),
        .gclk      (code_clk)
    );

    // While a tile's first beat is in the total stage, the accumulator
    // still holds the whole sum of the tile before it, so the k rule gets
    // a cycle of its own after the last add.
    always_ff @(posedge code_clk) begin
        code_position <= total_position;
        code_pixel    <= total_pixel;
        code_mapped   <= total_mapped;
        if (total_position.tile_start) begin
            code_k <= total_position.first_tile ? FIRST_RICE_K : rice_parameter(tile_accumulator);
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_rice
        rice_coder u_rice_coder (
            .mapped (code_mapped[i]),
            .pixel  (code_pixel[i]),
            .rice_k (code_k),
            .code   (beat_codes[23*i +: 23]),
            .length (beat_lengths[5*i +: 5])
        );
    end

    // ------------------------------------------------------------------
    // Bit packer
    // ------------------------------------------------------------------

    bit_packer u_bit_packer (
        .clk          (unit_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .beat_valid   (code_valid),
        .beat_codes   (beat_codes),
        .beat_lengths (beat_lengths),
        .tile_k       (code_k),
        .tile_start   (code_position.tile_start),
        .tile_end     (code_position.tile_end),
        .pass_first   (code_position.pass_first),
        .pass_last    (code_position.pass_last),
        .pair_index   (pass_index),
        .pair_summary (pass_summary),
        .pass_start   (pass_start),
        .pass_pair    (pass_pair),
        .word_valid   (word_valid),
        .word_data0   (word_data0),
        .word_data1   (word_data1),
        .pass_end     (pass_end),
        .pass_info    (pass_info),
        .busy         (packer_busy)
    );

endmodule
