// ----------------------------------------------------------------------------
// fp32_divider.sv
// Restoring divider and FP32 rounding of one quotient
// ----------------------------------------------------------------------------

module fp32_divider (
    input  logic         clock,
    input  logic         load,
    input  logic [111:0] numerator_normal,
    input  logic [6:0]   numerator_shift,
    input  logic         numerator_negative,
    input  logic [111:0] divisor_normal,
    input  logic [6:0]   divisor_shift,
    input  logic         step,
    input  logic         first_step,
    output logic [31:0]  result
);

    // Both operands arrive with bit 111 set (or zero), so the quotient lies
    // in (1/2, 2) and 26 steps give the 24-bit significand, the guard bit and
    // one more bit for the case below 1.
    logic [111:0] remainder;
    logic [25:0]  quotient;
    logic [6:0]   shift;
    logic         negative;
    logic         zero;

    // Division step
    // Bit 112 of the 113-bit difference is the borrow, since the shifted
    // remainder stays below twice the divisor.
    logic [112:0] shifted;
    logic [111:0] difference;
    logic         borrow;
    logic         fits;

    assign shifted = first_step ? {1'b0, remainder} : {remainder, 1'b0};
    assign {borrow, difference} = shifted - {1'b0, divisor_normal};
    assign fits = !borrow;

    always_ff @(posedge clock) begin
        if (load) begin
            remainder <= numerator_normal;
            quotient <= '0;
            shift <= numerator_shift;
            negative <= numerator_negative;
            zero <= !numerator_normal[111];
        end else if (step) begin
            remainder <= fits ? difference : shifted[111:0];
            quotient <= {quotient[24:0], fits};
        end
    end

    // Rounding to nearest even
    logic        integer_bit;
    logic [22:0] fraction;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [22:0] rounded;
    logic        carry;
    logic [7:0]  exponent;

    assign integer_bit = quotient[25];
    assign fraction = integer_bit ? quotient[24:2] : quotient[23:1];
    assign guard = integer_bit ? quotient[1] : quotient[0];
    assign sticky = (integer_bit && quotient[0]) || (remainder != 0);
    assign round_up = guard && (sticky || fraction[0]);
    assign {carry, rounded} = {1'b0, fraction} + 24'(round_up);
    assign exponent = 8'd127 + 8'(divisor_shift) - 8'(shift) - 8'(!integer_bit) + 8'(carry);

    // A fraction that rounds up past all ones leaves zero and a carry into
    // the exponent.
    always_comb begin
        if (!divisor_normal[111]) begin
            result = 32'h7FC0_0000;
        end else if (zero) begin
            result = 32'h0000_0000;
        end else begin
            result = {negative, exponent, rounded};
        end
    end

endmodule
