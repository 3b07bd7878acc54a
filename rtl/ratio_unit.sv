// ----------------------------------------------------------------------------
// ratio_unit.sv
// Exact complex ratio b/a as two FP32 words
// ----------------------------------------------------------------------------

module ratio_unit (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        point_ready,
    input  logic [55:0] reference_real,
    input  logic [55:0] reference_imag,
    input  logic [55:0] test_real,
    input  logic [55:0] test_imag,
    output logic        result_valid,
    output logic [63:0] result_data
);

    // ========================================================================
    // Sequence
    // ========================================================================

    // Counted from the cycle after point_ready:
    //   0 to 23   six 56x56 products, one 14-bit digit each cycle
    //   26        numerator magnitudes, coarse normalization of D
    //   27 to 29  fine normalization of D, Nr and Ni into the dividers
    // then 26 division steps and one rounding cycle. The averager holds its
    // sums for at least 4R >= 32 cycles, which covers the reads up to 23.
    localparam int LAST_LAUNCH = 23;
    localparam int LAST_MULTIPLY = 29;
    localparam int LAST_STEP = 25;
    localparam int ROUND_STEP = 26;

    logic       multiply_busy;
    logic [4:0] multiply_count;
    logic       divide_busy;
    logic [4:0] divide_count;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            multiply_busy <= 1'b0;
            multiply_count <= '0;
        end else if (point_ready) begin
            multiply_busy <= 1'b1;
            multiply_count <= '0;
        end else if (multiply_busy) begin
            multiply_busy <= multiply_count != 5'(LAST_MULTIPLY);
            multiply_count <= multiply_count + 5'd1;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            divide_busy <= 1'b0;
            divide_count <= '0;
            result_valid <= 1'b0;
        end else begin
            if (multiply_busy && multiply_count == 5'(LAST_MULTIPLY)) begin
                divide_busy <= 1'b1;
                divide_count <= '0;
            end else if (divide_busy) begin
                divide_busy <= divide_count != 5'(ROUND_STEP);
                divide_count <= divide_count + 5'd1;
            end
            result_valid <= divide_busy && divide_count == 5'(ROUND_STEP);
        end
    end

    logic ratio_clock;

    clock_gate ratio_gate (
        .clock       (clock),
        .enable      (point_ready || multiply_busy || divide_busy),
        .test_enable (scan_enable),
        .gated_clock (ratio_clock)
    );

    // ========================================================================
    // Multiplier
    // ========================================================================

    // Products in launch order: Ar Ar, Ai Ai into D, Br Ar, Bi Ai into Nr,
    // Bi Ar, -Br Ai into Ni. The digit always comes from Ar or Ai.
    logic        launch;
    logic [2:0]  product;
    logic [1:0]  digit_index;
    logic [55:0] multiplicand;
    logic [55:0] multiplier;
    logic [13:0] digit_bits;
    logic [14:0] digit;

    assign launch = multiply_busy && multiply_count <= 5'(LAST_LAUNCH);
    assign product = multiply_count[4:2];
    assign digit_index = multiply_count[1:0];

    always_comb begin
        case (product)
            3'd0:    multiplicand = reference_real;
            3'd1:    multiplicand = reference_imag;
            3'd2:    multiplicand = test_real;
            3'd3:    multiplicand = test_imag;
            3'd4:    multiplicand = test_imag;
            default: multiplicand = test_real;
        endcase
    end

    assign multiplier = product[0] ? reference_imag : reference_real;
    assign digit_bits = multiplier[14*digit_index +: 14];

    // The top digit carries the sign, the others are unsigned.
    assign digit = (digit_index == 2'd3) ? {digit_bits[13], digit_bits} : {1'b0, digit_bits};

    // Stage 1: two partial products of a 56x15 multiply
    logic signed [63:0] partial_low;
    logic signed [63:0] partial_high;
    logic               stage1_valid;
    logic [1:0]         stage1_target;
    logic [1:0]         stage1_digit;
    logic               stage1_first;
    logic               stage1_subtract;

    always_ff @(posedge ratio_clock or negedge reset_n) begin
        if (!reset_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= launch;
        end
    end

    always_ff @(posedge ratio_clock) begin
        partial_low <= 64'($signed(multiplicand) * $signed({1'b0, digit[6:0]}));
        partial_high <= 64'($signed(multiplicand) * $signed(digit[14:7]));
        stage1_target <= (product <= 3'd1) ? 2'd0 : (product <= 3'd3) ? 2'd1 : 2'd2;
        stage1_digit <= digit_index;
        stage1_first <= !product[0] && digit_index == 2'd0;
        stage1_subtract <= product == 3'd5;
    end

    // Stage 2: digit product
    logic signed [70:0] digit_product;
    logic               stage2_valid;
    logic [1:0]         stage2_target;
    logic [1:0]         stage2_digit;
    logic               stage2_first;
    logic               stage2_subtract;

    always_ff @(posedge ratio_clock or negedge reset_n) begin
        if (!reset_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge ratio_clock) begin
        digit_product <= 71'(partial_low) + (71'(partial_high) <<< 7);
        stage2_target <= stage1_target;
        stage2_digit <= stage1_digit;
        stage2_first <= stage1_first;
        stage2_subtract <= stage1_subtract;
    end

    // Stage 3: accumulate at the digit's weight
    logic signed [112:0] weighted;
    logic signed [112:0] accumulated;
    logic signed [112:0] base;
    logic signed [112:0] denominator;
    logic signed [112:0] numerator_real;
    logic signed [112:0] numerator_imag;

    assign weighted = 113'(digit_product) <<< (14 * stage2_digit);

    always_comb begin
        case (stage2_target)
            2'd0:    base = denominator;
            2'd1:    base = numerator_real;
            default: base = numerator_imag;
        endcase
        if (stage2_first) begin
            base = '0;
        end
    end

    assign accumulated = stage2_subtract ? base - weighted : base + weighted;

    logic magnitude_step;
    logic real_negative;
    logic imag_negative;

    assign magnitude_step = multiply_busy && multiply_count == 5'd26;

    always_ff @(posedge ratio_clock) begin
        if (stage2_valid && stage2_target == 2'd0) begin
            denominator <= accumulated;
        end
        if (stage2_valid && stage2_target == 2'd1) begin
            numerator_real <= accumulated;
        end else if (magnitude_step && numerator_real[112]) begin
            numerator_real <= -numerator_real;
        end
        if (stage2_valid && stage2_target == 2'd2) begin
            numerator_imag <= accumulated;
        end else if (magnitude_step && numerator_imag[112]) begin
            numerator_imag <= -numerator_imag;
        end
        if (magnitude_step) begin
            real_negative <= numerator_real[112];
            imag_negative <= numerator_imag[112];
        end
    end

    // ========================================================================
    // Normalization
    // ========================================================================

    // Every magnitude is at most 2^111, so 112 bits hold it. One shifter in
    // two stages serves D, Nr and Ni in turn. A zero input leaves bit 111
    // clear.
    logic [111:0] coarse_input;
    logic [111:0] coarse_value;
    logic [6:0]   coarse_shift;
    logic [111:0] fine_value;
    logic [6:0]   fine_shift;

    always_comb begin
        case (multiply_count[1:0])
            2'd2:    coarse_input = denominator[111:0];
            2'd3:    coarse_input = numerator_real[111:0];
            default: coarse_input = numerator_imag[111:0];
        endcase
    end

    logic [111:0] coarse_next;
    logic [6:0]   coarse_amount;

    always_comb begin
        coarse_next = coarse_input;
        coarse_amount = '0;
        if (coarse_next[111:48] == '0) begin
            coarse_next = coarse_next << 64;
            coarse_amount[6] = 1'b1;
        end
        if (coarse_next[111:80] == '0) begin
            coarse_next = coarse_next << 32;
            coarse_amount[5] = 1'b1;
        end
        if (coarse_next[111:96] == '0) begin
            coarse_next = coarse_next << 16;
            coarse_amount[4] = 1'b1;
        end
    end

    always_ff @(posedge ratio_clock) begin
        coarse_value <= coarse_next;
        coarse_shift <= coarse_amount;
    end

    always_comb begin
        fine_value = coarse_value;
        fine_shift = coarse_shift;
        if (fine_value[111:104] == '0) begin
            fine_value = fine_value << 8;
            fine_shift[3] = 1'b1;
        end
        if (fine_value[111:108] == '0) begin
            fine_value = fine_value << 4;
            fine_shift[2] = 1'b1;
        end
        if (fine_value[111:110] == '0) begin
            fine_value = fine_value << 2;
            fine_shift[1] = 1'b1;
        end
        if (!fine_value[111]) begin
            fine_value = fine_value << 1;
            fine_shift[0] = 1'b1;
        end
    end

    logic [111:0] divisor_normal;
    logic [6:0]   divisor_shift;
    logic         load_divisor;
    logic         load_real;
    logic         load_imag;

    assign load_divisor = multiply_busy && multiply_count == 5'd27;
    assign load_real = multiply_busy && multiply_count == 5'd28;
    assign load_imag = multiply_busy && multiply_count == 5'd29;

    always_ff @(posedge ratio_clock) begin
        if (load_divisor) begin
            divisor_normal <= fine_value;
            divisor_shift <= fine_shift;
        end
    end

    // ========================================================================
    // Division and result
    // ========================================================================

    logic        step;
    logic        first_step;
    logic [31:0] real_result;
    logic [31:0] imag_result;

    assign step = divide_busy && divide_count <= 5'(LAST_STEP);
    assign first_step = divide_busy && divide_count == 5'd0;

    fp32_divider real_divider (
        .clock              (ratio_clock),
        .load               (load_real),
        .numerator_normal   (fine_value),
        .numerator_shift    (fine_shift),
        .numerator_negative (real_negative),
        .divisor_normal     (divisor_normal),
        .divisor_shift      (divisor_shift),
        .step               (step),
        .first_step         (first_step),
        .result             (real_result)
    );

    fp32_divider imag_divider (
        .clock              (ratio_clock),
        .load               (load_imag),
        .numerator_normal   (fine_value),
        .numerator_shift    (fine_shift),
        .numerator_negative (imag_negative),
        .divisor_normal     (divisor_normal),
        .divisor_shift      (divisor_shift),
        .step               (step),
        .first_step         (first_step),
        .result             (imag_result)
    );

    always_ff @(posedge ratio_clock) begin
        if (divide_busy && divide_count == 5'(ROUND_STEP)) begin
            result_data <= {imag_result, real_result};
        end
    end

    // Points come at least 32 cycles apart, so the stages never overlap.
    assert property (@(posedge clock) !(point_ready && multiply_busy));
    assert property (@(posedge clock) !(multiply_busy && multiply_count == 5'(LAST_MULTIPLY) && divide_busy));

endmodule
