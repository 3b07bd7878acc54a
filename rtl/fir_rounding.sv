// ----------------------------------------------------------------------------
// fir_rounding.sv
// FIR sum rounded half even and saturated to 24 bits
// ----------------------------------------------------------------------------

module fir_rounding (
    input  logic [47:0] sum,
    output logic [23:0] result,
    output logic        saturated
);

    logic [30:0] quotient;
    logic [16:0] remainder;
    logic        round_up;
    logic [31:0] rounded;
    logic        in_range;

    // Divide by 2^17, ties to even
    assign quotient = sum[47:17];
    assign remainder = sum[16:0];
    assign round_up = remainder[16] & ((|remainder[15:0]) | quotient[0]);
    assign rounded = {quotient[30], quotient} + {31'b0, round_up};

    // Clamp to 24 bits
    assign in_range = (&rounded[31:23]) | ~(|rounded[31:23]);
    assign saturated = ~in_range;

    always_comb begin
        if (in_range) begin
            result = rounded[23:0];
        end else if (rounded[31]) begin
            result = 24'h800000;
        end else begin
            result = 24'h7fffff;
        end
    end

endmodule
