// ----------------------------------------------------------------------------
// cic_decimator.sv
// Five-stage CIC decimator with rounded, saturated output
// ----------------------------------------------------------------------------

module cic_decimator (
    input  logic               clock,
    input  logic               reset_n,
    input  logic               scan_enable,
    input  logic               arm,
    input  logic [12:0]        cic_ratio,
    input  logic [5:0]         cic_shift,
    input  logic signed [23:0] sample,
    input  logic               sample_first,
    input  logic               sample_last,
    output logic signed [23:0] result,
    output logic               result_valid,
    output logic               clip_event
);

    localparam int WIDTH = 84;
    localparam int ORDER = 5;
    localparam logic signed [23:0] SAMPLE_MAXIMUM = 24'sh7FFFFF;
    localparam logic signed [23:0] SAMPLE_MINIMUM = 24'sh800000;
    localparam logic signed [WIDTH-1:0] ONE_BELOW_MINIMUM = WIDTH'(SAMPLE_MINIMUM) - 1;

    // ------------------------------------------------------------------------
    // Stage flags
    // ------------------------------------------------------------------------

    // The flags arrive one cycle ahead of the sample. Every stage has its
    // own flag registers, so that no flag drives more than one stage.
    logic [ORDER-1:0] integrator_first;
    logic [ORDER-1:0] integrator_last;
    logic [ORDER-1:0] comb_clear;
    logic [ORDER-1:0] comb_strobe;
    logic             scale_strobe;
    logic             round_strobe;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            integrator_first <= '0;
            integrator_last <= '0;
            comb_clear <= '0;
            comb_strobe <= '0;
            scale_strobe <= 1'b0;
            round_strobe <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            integrator_first <= {integrator_first[ORDER-2:0], sample_first & arm};
            integrator_last <= {integrator_last[ORDER-2:0], sample_last} & {ORDER{arm}};
            comb_clear <= {comb_clear[ORDER-2:0], integrator_first[ORDER-1]} & {ORDER{arm}};
            comb_strobe <= {comb_strobe[ORDER-2:0], integrator_last[ORDER-1]} & {ORDER{arm}};
            scale_strobe <= comb_strobe[ORDER-1] & arm;
            round_strobe <= scale_strobe & arm;
            result_valid <= round_strobe & arm;
        end
    end

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    // Bits 0 to 38 serve R = 8. Each slice above is switched on once the
    // bit growth of the ratio, 24 + 5 ceil(log2 R), reaches it.
    localparam int BASE_BITS  = 39;
    localparam int SLICES     = 3;
    localparam int SLICE_BITS = 15;

    // The ratio is fixed while armed, so the enables load only while
    // disarmed and no path from the register file reaches the datapath.
    logic [SLICES-1:0] slice_on;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            slice_on <= '1;
        end else if (!arm) begin
            slice_on <= {cic_ratio > 13'd512, cic_ratio > 13'd64, cic_ratio > 13'd8};
        end
    end

    // ------------------------------------------------------------------------
    // Integrators
    // ------------------------------------------------------------------------

    // Stage k takes sample n in the cycle after stage k - 1, so every stage
    // adds the new value of the one before it.
    logic [BASE_BITS-1:0]  integrator_base [ORDER];
    logic [ORDER-1:0]      base_carry;
    logic signed [WIDTH-1:0] integrator [ORDER];

    for (genvar stage = 0; stage < ORDER; stage++) begin : integrator_stage
        logic [BASE_BITS-1:0] addend;
        logic [BASE_BITS-1:0] base_sum;

        if (stage == 0) begin : from_sample
            assign addend = BASE_BITS'(sample);
        end else begin : from_stage
            assign addend = integrator_base[stage-1];
        end

        assign {base_carry[stage], base_sum} = {1'b0, integrator_first[stage] ? '0 : integrator_base[stage]}
                                             + {1'b0, addend};

        always_ff @(posedge clock) begin
            integrator_base[stage] <= base_sum;
        end

        assign integrator[stage] = {integrator_slice_block[2].stage_block[stage].value,
                                    integrator_slice_block[1].stage_block[stage].value,
                                    integrator_slice_block[0].stage_block[stage].value,
                                    integrator_base[stage]};
    end

    // A slice that is off keeps its clock stopped and its carry and sample
    // sign held at zero. The restart clocks every slice, and each stage then
    // clears to the zero of the stage before it, which cleared a cycle earlier.
    logic [SLICES-1:0] integrator_clock;

    for (genvar slice = 0; slice < SLICES; slice++) begin : integrator_slice_block
        logic [ORDER-1:0] carry_in;
        logic [ORDER-1:0] carry_out;

        clock_gate gate (
            .clock       (clock),
            .enable      (slice_on[slice] | (|integrator_first)),
            .test_enable (scan_enable),
            .gated_clock (integrator_clock[slice])
        );

        for (genvar stage = 0; stage < ORDER; stage++) begin : stage_block
            logic [SLICE_BITS-1:0] value;
            logic [SLICE_BITS-1:0] addend;
            logic [SLICE_BITS-1:0] slice_sum;

            if (slice == 0) begin : above_base
                assign carry_in[stage] = base_carry[stage] & slice_on[slice];
            end else begin : above_slice
                assign carry_in[stage] = integrator_slice_block[slice-1].carry_out[stage] & slice_on[slice];
            end

            if (stage == 0) begin : from_sample
                assign addend = {SLICE_BITS{sample[23] & slice_on[slice]}};
            end else begin : from_stage
                assign addend = stage_block[stage-1].value;
            end

            assign {carry_out[stage], slice_sum} = {1'b0, integrator_first[stage] ? '0 : value}
                                                 + {1'b0, addend} + (SLICE_BITS+1)'(carry_in[stage]);

            always_ff @(posedge integrator_clock[slice]) begin
                value <= slice_sum;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Combs on gated clocks
    // ------------------------------------------------------------------------

    // The last stage's output takes the sign of the top working bit into
    // every slice that is off, once per R cycles, so the scale and flag
    // registers below still see the full 84-bit value.
    logic [ORDER-1:0] comb_clock;

    for (genvar stage = 0; stage < ORDER; stage++) begin : comb_stage
        logic [WIDTH-1:0]      comb_input;
        logic [BASE_BITS-1:0]  delay_base;
        logic [BASE_BITS-1:0]  output_base;
        logic [BASE_BITS-1:0]  difference_base;
        logic                  base_borrow;
        logic [SLICE_BITS-1:0] difference_slice [SLICES];
        logic [SLICES:0]       borrow;
        logic [SLICES-1:0]     slice_clock;
        logic signed [WIDTH-1:0] comb_output;

        if (stage == 0) begin : from_integrator
            assign comb_input = integrator[ORDER-1];
        end else begin : from_comb
            assign comb_input = comb_stage[stage-1].comb_output;
        end

        clock_gate gate (
            .clock       (clock),
            .enable      (comb_strobe[stage] | comb_clear[stage]),
            .test_enable (scan_enable),
            .gated_clock (comb_clock[stage])
        );

        assign {base_borrow, difference_base} = {1'b0, comb_input[BASE_BITS-1:0]} - {1'b0, delay_base};
        assign borrow[0] = base_borrow;

        for (genvar slice = 0; slice < SLICES; slice++) begin : slice_block
            localparam int LOW = BASE_BITS + SLICE_BITS * slice;

            logic [SLICE_BITS-1:0] delay;

            assign {borrow[slice+1], difference_slice[slice]} =
                {1'b0, comb_input[LOW +: SLICE_BITS]} - {1'b0, delay}
                - (SLICE_BITS+1)'(borrow[slice] & slice_on[slice]);

            clock_gate gate (
                .clock       (clock),
                .enable      ((comb_strobe[stage] & slice_on[slice]) | comb_clear[stage]),
                .test_enable (scan_enable),
                .gated_clock (slice_clock[slice])
            );

            always_ff @(posedge slice_clock[slice]) begin
                if (comb_clear[stage]) begin
                    delay <= '0;
                end else begin
                    delay <= comb_input[LOW +: SLICE_BITS];
                end
            end
        end

        always_ff @(posedge comb_clock[stage]) begin
            if (comb_clear[stage]) begin
                delay_base <= '0;
                output_base <= '0;
            end else begin
                delay_base <= comb_input[BASE_BITS-1:0];
                output_base <= difference_base;
            end
        end

        logic [SLICE_BITS-1:0] output_slice [SLICES];

        if (stage < ORDER - 1) begin : inner
            for (genvar slice = 0; slice < SLICES; slice++) begin : output_block
                logic [SLICE_BITS-1:0] value;

                always_ff @(posedge slice_clock[slice]) begin
                    if (comb_clear[stage]) begin
                        value <= '0;
                    end else begin
                        value <= difference_slice[slice];
                    end
                end

                assign output_slice[slice] = value;
            end
        end else begin : last
            logic top_bit;

            assign top_bit = slice_on[2] ? difference_slice[2][SLICE_BITS-1]
                           : slice_on[1] ? difference_slice[1][SLICE_BITS-1]
                           : slice_on[0] ? difference_slice[0][SLICE_BITS-1]
                           : difference_base[BASE_BITS-1];

            for (genvar slice = 0; slice < SLICES; slice++) begin : output_block
                logic [SLICE_BITS-1:0] value;

                always_ff @(posedge comb_clock[stage]) begin
                    if (comb_clear[stage]) begin
                        value <= '0;
                    end else if (slice_on[slice]) begin
                        value <= difference_slice[slice];
                    end else begin
                        value <= {SLICE_BITS{top_bit}};
                    end
                end

                assign output_slice[slice] = value;
            end
        end

        assign comb_output = {output_slice[2], output_slice[1], output_slice[0], output_base};
    end

    logic signed [WIDTH-1:0] comb_result;

    assign comb_result = comb_stage[ORDER-1].comb_output;

    // ------------------------------------------------------------------------
    // Shift, round bit and range
    // ------------------------------------------------------------------------

    // Only the low 24 bits of the shifted value are kept, with flags for a
    // value beyond the 24-bit range on either side.
    logic [WIDTH-1:0]        below_mask;
    logic [WIDTH-1:0]        half_bit;
    logic signed [WIDTH-1:0] shifted;
    logic [23:0]             scaled;
    logic                    scaled_up;
    logic                    scaled_above;
    logic                    scaled_below;
    logic                    scale_clock;

    assign below_mask = ~({WIDTH{1'b1}} << cic_shift);
    assign half_bit = (WIDTH'(1) << cic_shift) >> 1;
    assign shifted = comb_result >>> cic_shift;

    clock_gate scale_gate (
        .clock       (clock),
        .enable      (scale_strobe),
        .test_enable (scan_enable),
        .gated_clock (scale_clock)
    );

    always_ff @(posedge scale_clock) begin
        scaled <= shifted[23:0];
        scaled_up <= |(comb_result & half_bit) & (|(comb_result & below_mask & ~half_bit) | shifted[0]);
        scaled_above <= !shifted[WIDTH-1] && (shifted[WIDTH-2:23] != '0);
        scaled_below <= shifted[WIDTH-1] && (shifted[WIDTH-2:23] != '1);
    end

    // Flags the one value below the range that rounds up onto -2^23. It
    // loads in every cycle, so at the round edge it still matches the scale
    // registers, which took the same shifted value one edge earlier.
    //
    // The bits at and above the shift are compared with the constant moved
    // up by the shift, which keeps the shifter off this path. From a shift
    // of 60 the shifted value stays within 24 bits and never matches, while
    // the moved constant would lose its sign bits, so the compare is held off.
    logic [WIDTH-1:0] one_below_pattern;
    logic             one_below_reachable;
    logic             scaled_one_below;

    assign one_below_pattern = ONE_BELOW_MINIMUM << cic_shift;
    assign one_below_reachable = cic_shift < 6'd60;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            scaled_one_below <= 1'b0;
        end else begin
            scaled_one_below <= one_below_reachable && (comb_result & ~below_mask) == one_below_pattern;
        end
    end

    // ------------------------------------------------------------------------
    // Round and saturate to 24 bits
    // ------------------------------------------------------------------------

    // The underflow is tested before the carry, because -2^23 - 1 rounding
    // up also carries into bit 23 and lands on -2^23.
    logic [23:0] rounded;
    logic        round_clock;
    logic        round_carry;
    logic        saturated;

    assign rounded = scaled + 24'(scaled_up);
    assign round_carry = !scaled[23] && rounded[23];
    assign saturated = scaled_above
                     || (scaled_below && !(scaled_one_below && scaled_up))
                     || (!scaled_below && round_carry);

    clock_gate round_gate (
        .clock       (clock),
        .enable      (round_strobe),
        .test_enable (scan_enable),
        .gated_clock (round_clock)
    );

    always_ff @(posedge round_clock) begin
        if (scaled_below) begin
            result <= SAMPLE_MINIMUM;
        end else if (scaled_above || round_carry) begin
            result <= SAMPLE_MAXIMUM;
        end else begin
            result <= rounded;
        end
    end

    // Clip event, one cycle with result_valid
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clip_event <= 1'b0;
        end else begin
            clip_event <= round_strobe & arm & saturated;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    clear_apart_from_strobe : assert property (@(posedge clock)
        !(comb_strobe[0] && comb_clear[0]));

    slices_nest : assert property (@(posedge clock)
        (!slice_on[2] || slice_on[1]) && (!slice_on[1] || slice_on[0]));

    ratio_held_while_armed : assert property (@(posedge clock)
        !arm || slice_on == {cic_ratio > 13'd512, cic_ratio > 13'd64, cic_ratio > 13'd8});

    clip_with_result : assert property (@(posedge clock)
        !clip_event || result_valid);

    one_below_is_below : assert property (@(posedge clock)
        !(round_strobe && scaled_one_below) || scaled_below);

endmodule
