// ------------------------------------------------------------------
// pix_rx.sv: pixel input register and line protocol checks
// ------------------------------------------------------------------

module pix_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic [23:0] s_axis_tdata,
    input  logic [12:0] s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,

    input  logic        cfg_enable,
    input  logic [5:0]  cfg_line_tiles,

    output logic        rx_valid,
    output logic        rx_first,
    output logic        rx_last,
    output logic        rx_short,
    output logic [10:0] rx_line,
    output logic [9:0]  rx_beat,
    output logic [23:0] rx_data,

    output logic        frame_start,
    output logic        err_protocol,
    output logic        beat_seen
);

    // ------------------------------------------------------------
    // Unit clock
    // ------------------------------------------------------------

    logic in_valid;
    logic in_last;
    logic line_open;
    logic line_ok;
    logic rx_busy;
    logic unit_clk;

    // An arriving beat opens the gate in the cycle it is sampled, so the
    // input is never missed. A line in progress keeps it open for the gap
    // check, and each event flop gets the edge that clears it.
    assign rx_busy = s_axis_tvalid | in_valid | line_open | rx_valid | frame_start | err_protocol;

    clock_gate u_unit_gate (
        .clk       (clk),
        .enable    (rx_busy),
        .test_mode (test_mode),
        .gclk      (unit_clk)
    );

    // Mid-line beats leave the line and event flops as they are. The beat
    // after each tile's beat 14 is clocked as if it could be the line's last,
    // which keeps the adder of the exact check out of the enable.
    logic line_steady;
    logic event_clk;

    assign line_steady = s_axis_tvalid & in_valid & line_open & line_ok & ~in_last & (rx_beat[3:0] != 4'hE)
                       & rx_valid & ~frame_start & ~err_protocol;

    clock_gate u_event_gate (
        .clk       (unit_clk),
        .enable    (~line_steady),
        .test_mode (test_mode),
        .gclk      (event_clk)
    );

    // ------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------

    logic [23:0] in_data;
    logic [12:0] in_user;
    logic        input_clk;

    clock_gate u_input_gate (
        .clk       (unit_clk),
        .enable    (s_axis_tvalid),
        .test_mode (test_mode),
        .gclk      (input_clk)
    );

    always_ff @(posedge input_clk) begin
        in_data <= s_axis_tdata;
        in_user <= s_axis_tuser;
        in_last <= s_axis_tlast;
    end

    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= s_axis_tvalid;
        end
    end

    assign beat_seen = in_valid;

    // ------------------------------------------------------------
    // Line framing and checks
    // ------------------------------------------------------------

    logic       first_beat;
    logic       frame_mismatch;
    logic [9:0] next_beat;
    logic [9:0] final_beat;
    logic       at_final;
    logic       start_ok;
    logic       start_error;
    logic       continue_beat;
    logic       continue_ok;
    logic       continue_error;
    logic       gap_error;
    logic       forward;

    // line_open: a line has started and its tlast is still to come
    // line_ok: that line is accepted and has shown no error so far
    assign first_beat     = in_valid & ~line_open;
    assign frame_mismatch = in_user[1] != (in_user[12:2] == 11'd0);

    assign next_beat  = rx_beat + 10'd1;
    assign final_beat = {cfg_line_tiles - 6'd1, 4'hF};
    assign at_final   = next_beat == final_beat;

    // A first beat never carries tlast, because a line is at least 16 beats.
    assign start_ok    = first_beat & cfg_enable & ~frame_mismatch & ~in_last;
    assign start_error = first_beat & cfg_enable & (frame_mismatch | in_last);

    assign continue_beat  = in_valid & line_open & line_ok;
    assign continue_ok    = continue_beat & (in_last == at_final);
    assign continue_error = continue_beat & (in_last != at_final);
    assign gap_error      = ~in_valid & line_open & line_ok;

    assign forward = start_ok | continue_ok;

    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_open <= 1'b0;
            line_ok   <= 1'b0;
        end else begin
            if (in_valid) begin
                line_open <= ~in_last;
            end
            line_ok <= forward & ~in_last;
        end
    end

    // ------------------------------------------------------------
    // Beat stream to the line store
    // ------------------------------------------------------------

    logic beat_clk;
    logic start_clk;

    clock_gate u_beat_gate (
        .clk       (unit_clk),
        .enable    (forward),
        .test_mode (test_mode),
        .gclk      (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        rx_first <= start_ok;
        rx_last  <= in_last;
        rx_beat  <= start_ok ? 10'd0 : next_beat;
        rx_data  <= in_data;
    end

    // row and exposure, held for the whole line
    clock_gate u_start_gate (
        .clk       (unit_clk),
        .enable    (start_ok),
        .test_mode (test_mode),
        .gclk      (start_clk)
    );

    always_ff @(posedge start_clk) begin
        rx_line  <= in_user[12:2];
        rx_short <= in_user[0];
    end

    // ------------------------------------------------------------
    // Events
    // ------------------------------------------------------------

    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid     <= 1'b0;
            frame_start  <= 1'b0;
            err_protocol <= 1'b0;
        end else begin
            rx_valid     <= forward;
            frame_start  <= start_ok & ~in_user[0] & in_user[1];
            err_protocol <= start_error | continue_error | gap_error;
        end
    end

endmodule
