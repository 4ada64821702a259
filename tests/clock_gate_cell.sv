// ------------------------------------------------------------------
// clock_gate_cell.sv: sg13g2_slgcp_1 model for Verilator runs
// ------------------------------------------------------------------

// The kit's model needs UDPs, and Liberty-derived models leave the
// integrated clock gate out, so Verilator runs take this one.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
