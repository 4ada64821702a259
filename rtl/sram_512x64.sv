// ------------------------------------------------------------------
// sram_512x64.sv: 512 x 64 single-port SRAM with read capture
// ------------------------------------------------------------------

module sram_512x64 (
    input  logic        macro_clk,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        read,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic        access;
    logic        read_pending;
    logic        capture_clk;
    logic [63:0] macro_dout;

    // memory is idle in shift and in every cycle without an access
    assign access = (read | write) & ~scan_en;

    // The macro stays on the free-running clock, so that the clock tree
    // can move A_CLK early along its buffers. The capture logic runs on
    // the unit's clock, which is open whenever the macro is accessed.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (access),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({9{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read & ~write & ~scan_en;
        end
    end

    // The macro reads in up to 6.7 ns, so its output goes straight into
    // these flops and nothing else happens in that cycle.
    clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_pending),
        .test_mode (test_mode),
        .gclk      (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rdata <= macro_dout;
    end

endmodule
