// ------------------------------------------------------------------
// reset_sync.sv: reset synchronizer with test bypass
// ------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_n,
    output logic rst_sync_n
);

    logic [1:0] async_stage;
    logic [1:0] sync_stage;

    // asynchronous assert, synchronous release
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            async_stage <= 2'b00;
        end else begin
            async_stage <= {async_stage[0], 1'b1};
        end
    end

    // Synchronous assert and release, for flops whose outputs cross to
    // the other clock. Their reset must land on a clock edge, because an
    // asynchronous clear there could change a crossing signal inside the
    // capturing flop's setup window.
    always_ff @(posedge clk) begin
        sync_stage <= {sync_stage[0], async_stage[1]};
    end

    // scan bypass
    assign rst_n      = test_mode ? rst_in_n : async_stage[1];
    assign rst_sync_n = test_mode ? rst_in_n : sync_stage[1];

endmodule
