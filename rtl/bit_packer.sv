// ------------------------------------------------------------------
// bit_packer.sv: four-code bit packer and coded word queue
// ------------------------------------------------------------------

module bit_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        beat_valid,
    input  logic [91:0] beat_codes,
    input  logic [19:0] beat_lengths,
    input  logic [3:0]  tile_k,
    input  logic        tile_start,
    input  logic        tile_end,
    input  logic        pass_first,
    input  logic        pass_last,
    input  logic [9:0]  pair_index,
    input  logic [23:0] pair_summary,
    output logic        pass_start,
    output logic [9:0]  pass_pair,
    output logic [1:0]  word_valid,
    output logic [63:0] word_data0,
    output logic [63:0] word_data1,
    output logic        pass_end,
    output logic [23:0] pass_info,
    output logic        busy
);

    // ------------------------------------------------------------------
    // Merge stage: header and four codes into one beat vector
    // ------------------------------------------------------------------

    logic        merge_valid;
    logic [22:0] merge_code   [4];
    logic [4:0]  merge_length [4];
    logic [3:0]  merge_k;
    logic        merge_tile_start;
    logic        merge_tile_end;
    logic        merge_pass_first;
    logic        merge_pass_last;
    logic        merge_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= beat_valid;
        end
    end

    clock_gate u_merge_gate (
        .clk       (clk),
        .enable    (beat_valid),
        .test_mode (test_mode),
        .gclk      (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        for (int i = 0; i < 4; i++) begin
            merge_code[i]   <= beat_codes[23*i +: 23];
            merge_length[i] <= beat_lengths[5*i +: 5];
        end
        merge_k          <= tile_k;
        merge_tile_start <= tile_start;
        merge_tile_end   <= tile_end;
        merge_pass_first <= pass_first;
        merge_pass_last  <= pass_last;
    end

    logic [45:0] low_codes;
    logic [45:0] high_codes;
    logic [5:0]  low_length;
    logic [91:0] all_codes;
    logic [95:0] beat_bits;
    logic [6:0]  beat_length;

    assign low_codes   = {23'd0, merge_code[0]} | ({23'd0, merge_code[1]} << merge_length[0]);
    assign high_codes  = {23'd0, merge_code[2]} | ({23'd0, merge_code[3]} << merge_length[2]);
    assign low_length  = {1'b0, merge_length[0]} + {1'b0, merge_length[1]};
    assign all_codes   = {46'd0, low_codes} | ({46'd0, high_codes} << low_length);
    assign beat_bits   = merge_tile_start ? {all_codes, merge_k} : {4'd0, all_codes};
    assign beat_length = (merge_tile_start ? 7'd4 : 7'd0)
                       + {2'd0, merge_length[0]}
                       + {2'd0, merge_length[1]}
                       + {2'd0, merge_length[2]}
                       + {2'd0, merge_length[3]};

    // ------------------------------------------------------------------
    // Pointer stage: single-cycle bit-pointer loop
    // ------------------------------------------------------------------

    logic        pointer_valid;
    logic [95:0] pointer_bits;
    logic [6:0]  pointer_length;
    logic        pointer_tile_end;
    logic        pointer_pass_first;
    logic        pointer_pass_last;
    logic        pointer_clk;

    logic [5:0]  bit_pointer;
    logic [7:0]  bit_total;
    logic [1:0]  full_words;
    logic        bit_pointer_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_valid <= 1'b0;
        end else begin
            pointer_valid <= merge_valid;
        end
    end

    clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (merge_valid),
        .test_mode (test_mode),
        .gclk      (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
        pointer_bits       <= beat_bits;
        pointer_length     <= beat_length;
        pointer_tile_end   <= merge_tile_end;
        pointer_pass_first <= merge_pass_first;
        pointer_pass_last  <= merge_pass_last;
    end

    // a tile ends on a word boundary, so its last beat rounds up
    assign bit_total  = {2'd0, bit_pointer} + {1'b0, pointer_length};
    assign full_words = bit_total[7:6] + {1'b0, pointer_tile_end & (bit_total[5:0] != 6'd0)};

    clock_gate u_bit_pointer_gate (
        .clk       (clk),
        .enable    (pointer_valid),
        .test_mode (test_mode),
        .gclk      (bit_pointer_clk)
    );

    always_ff @(posedge bit_pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_pointer <= 6'd0;
        end else if (pointer_tile_end) begin
            bit_pointer <= 6'd0;
        end else begin
            bit_pointer <= bit_total[5:0];
        end
    end

    // ------------------------------------------------------------------
    // Window stage: beat shifted behind the residual bits
    // ------------------------------------------------------------------

    logic         window_valid;
    logic [95:0]  window_bits;
    logic [5:0]   window_offset;
    logic [1:0]   window_words;
    logic         window_pass_first;
    logic         window_pass_last;
    logic         window_clk;

    logic [159:0] window;
    logic [63:0]  residual;
    logic [63:0]  next_residual;
    logic         residual_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= pointer_valid;
        end
    end

    clock_gate u_window_gate (
        .clk       (clk),
        .enable    (pointer_valid),
        .test_mode (test_mode),
        .gclk      (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_bits       <= pointer_bits;
        window_offset     <= bit_pointer;
        window_words      <= full_words;
        window_pass_first <= pointer_pass_first;
        window_pass_last  <= pointer_pass_last;
    end

    // Bits above the written length are zero, so the word after the last
    // full one is the residual. After a padded tile end that word is
    // beyond the window and the residual clears.
    assign window = {96'd0, residual} | ({64'd0, window_bits} << window_offset);

    always_comb begin
        case (window_words)
            2'd0:    next_residual = window[63:0];
            2'd1:    next_residual = window[127:64];
            2'd2:    next_residual = {32'd0, window[159:128]};
            default: next_residual = 64'd0;
        endcase
    end

    clock_gate u_residual_gate (
        .clk       (clk),
        .enable    (window_valid),
        .test_mode (test_mode),
        .gclk      (residual_clk)
    );

    always_ff @(posedge residual_clk or negedge rst_n) begin
        if (!rst_n) begin
            residual <= 64'd0;
        end else begin
            residual <= next_residual;
        end
    end

    // ------------------------------------------------------------------
    // Word queue
    // ------------------------------------------------------------------

    // Eight words hold the two quiet cycles at a pass boundary (pass_end,
    // then pass_start) plus the padded word of an escaped last tile.
    logic [63:0] queue_word [8];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [3:0]  end_pointer;
    logic        pass_open;
    logic        start_marked;
    logic        end_marked;
    logic [9:0]  next_pair;
    logic [23:0] end_summary;

    logic [7:0]  head_select;
    logic [63:0] head_word;
    logic [63:0] second_word;
    logic [1:0]  push_count;
    logic [3:0]  remaining;
    logic        start_now;
    logic        end_now;
    logic [1:0]  pop_count;

    // beats in the stages, words in the queue, or an output to clear
    assign busy = merge_valid | pointer_valid | window_valid | pass_open | start_marked | end_marked
                | pass_start | pass_end | (word_valid != 2'b00);

    assign push_count = window_valid ? window_words : 2'd0;

    for (genvar e = 0; e < 8; e++) begin : g_queue
        logic [2:0]  slot;
        logic        load;
        logic        entry_clk;
        logic [63:0] entry_word;

        assign slot = 3'(e) - write_pointer[2:0];
        assign load = window_valid & ({1'b0, slot} < {2'd0, window_words});

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (load),
            .test_mode (test_mode),
            .gclk      (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            case (slot[1:0])
                2'd0:    entry_word <= window[63:0];
                2'd1:    entry_word <= window[127:64];
                default: entry_word <= {32'd0, window[159:128]};
            endcase
        end

        assign queue_word[e] = entry_word;
    end

    // ------------------------------------------------------------------
    // Output sequencing
    // ------------------------------------------------------------------

    // pass_end follows the last word and pass_start precedes the first,
    // each in a cycle of its own
    assign remaining = end_marked ? end_pointer - read_pointer : write_pointer - read_pointer;
    assign end_now   = pass_open & end_marked & (remaining == 4'd0);
    assign start_now = ~pass_open & start_marked;
    assign pop_count = (pass_open & ~end_now) ? ((remaining > 4'd1) ? 2'd2 : remaining[1:0]) : 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            pass_open     <= 1'b0;
            start_marked  <= 1'b0;
            end_marked    <= 1'b0;
            pass_start    <= 1'b0;
            pass_end      <= 1'b0;
            word_valid    <= 2'b00;
            head_select   <= 8'd1;
        end else begin
            write_pointer <= write_pointer + {2'd0, push_count};
            read_pointer  <= read_pointer + {2'd0, pop_count};
            case (pop_count)
                2'd1:    head_select <= {head_select[6:0], head_select[7]};
                2'd2:    head_select <= {head_select[5:0], head_select[7:6]};
                default: head_select <= head_select;
            endcase
            if (start_now) begin
                pass_open <= 1'b1;
            end else if (end_now) begin
                pass_open <= 1'b0;
            end
            if (window_valid & window_pass_first) begin
                start_marked <= 1'b1;
            end else if (start_now) begin
                start_marked <= 1'b0;
            end
            if (window_valid & window_pass_last) begin
                end_marked <= 1'b1;
            end else if (end_now) begin
                end_marked <= 1'b0;
            end
            pass_start <= start_now;
            pass_end   <= end_now;
            word_valid <= {pop_count[1], pop_count != 2'd0};
        end
    end

    logic start_clk;
    logic end_clk;
    logic output_clk;

    clock_gate u_start_gate (
        .clk       (clk),
        .enable    ((window_valid & window_pass_first) | start_now),
        .test_mode (test_mode),
        .gclk      (start_clk)
    );

    always_ff @(posedge start_clk) begin
        if (window_valid & window_pass_first) begin
            next_pair <= pair_index;
        end
        if (start_now) begin
            pass_pair <= next_pair;
        end
    end

    clock_gate u_end_gate (
        .clk       (clk),
        .enable    ((window_valid & window_pass_last) | end_now),
        .test_mode (test_mode),
        .gclk      (end_clk)
    );

    always_ff @(posedge end_clk) begin
        if (window_valid & window_pass_last) begin
            end_pointer <= write_pointer + {2'd0, window_words};
            end_summary <= pair_summary;
        end
        if (end_now) begin
            pass_info <= end_summary;
        end
    end

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (pop_count != 2'd0),
        .test_mode (test_mode),
        .gclk      (output_clk)
    );

    // One-hot head select, because a binary read pointer fanning out to
    // the 8:1 word multiplexers is the slowest path of the unit.
    always_comb begin
        head_word   = 64'd0;
        second_word = 64'd0;
        for (int e = 0; e < 8; e++) begin
            head_word   = head_word | (queue_word[e] & {64{head_select[e]}});
            second_word = second_word | (queue_word[(e + 1) % 8] & {64{head_select[e]}});
        end
    end

    always_ff @(posedge output_clk) begin
        word_data0 <= head_word;
        word_data1 <= second_word;
    end

endmodule
