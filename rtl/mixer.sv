// ----------------------------------------------------------------------------
// mixer.sv
// Complex mixer rounded half-even to 24 bits
// ----------------------------------------------------------------------------

module mixer (
    input  logic               clock,
    input  logic signed [15:0] sample,
    input  logic signed [17:0] cosine,
    input  logic signed [17:0] negative_sine,
    output logic signed [23:0] in_phase,
    output logic signed [23:0] quadrature
);

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // The 18-bit factor is split at bit 9 into a signed high part and an
    // unsigned low part. The high product is kept modulo 2^24, which is all
    // that reaches the 33-bit sum after the shift by 9.
    logic signed [23:0] cosine_high_product;
    logic signed [24:0] cosine_low_product;
    logic signed [23:0] sine_high_product;
    logic signed [24:0] sine_low_product;

    always_ff @(posedge clock) begin
        cosine_high_product <= sample * signed'(cosine[17:9]);
        cosine_low_product <= sample * signed'({1'b0, cosine[8:0]});
        sine_high_product <= sample * signed'(negative_sine[17:9]);
        sine_low_product <= sample * signed'({1'b0, negative_sine[8:0]});
    end

    // ------------------------------------------------------------------------
    // Product sum
    // ------------------------------------------------------------------------

    // |sample x factor| < 2^32 because the NCO outputs stay within 131065
    logic signed [32:0] in_phase_product;
    logic signed [32:0] quadrature_product;

    always_ff @(posedge clock) begin
        in_phase_product <= (33'(cosine_high_product) <<< 9) + 33'(cosine_low_product);
        quadrature_product <= (33'(sine_high_product) <<< 9) + 33'(sine_low_product);
    end

    // ------------------------------------------------------------------------
    // Round half-even by 9 bits
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        in_phase <= 24'((in_phase_product + 33'd255 + 33'(in_phase_product[9])) >> 9);
        quadrature <= 24'((quadrature_product + 33'd255 + 33'(quadrature_product[9])) >> 9);
    end

endmodule
