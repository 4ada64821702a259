// ------------------------------------------------------------------
// rice_coder.sv: Rice code with escape for one residual
// ------------------------------------------------------------------

module rice_coder (
    input  logic [12:0] mapped,
    input  logic [11:0] pixel,
    input  logic [3:0]  rice_k,
    output logic [22:0] code,
    output logic [4:0]  length
);

    localparam logic [4:0] ESCAPE_LENGTH = 5'd23;

    logic [12:0] quotient;
    logic        escape;
    logic [10:0] remainder;
    logic [10:0] unary;
    logic [22:0] suffix;

    assign quotient  = mapped >> rice_k;
    assign escape    = quotient > 13'd10;

    // k is at most 11, so the remainder fits in 11 bits
    assign remainder = mapped[10:0] & ~(11'h7FF << rice_k);
    assign unary     = ~(11'h7FF << quotient[3:0]);
    assign suffix    = {11'd0, remainder, 1'b0} << quotient[3:0];

    // code bits in stream order, first bit in bit 0
    assign code   = escape ? {pixel, 11'h7FF} : (suffix | {12'd0, unary});
    assign length = escape ? ESCAPE_LENGTH : quotient[4:0] + 5'd1 + {1'b0, rice_k};

endmodule
