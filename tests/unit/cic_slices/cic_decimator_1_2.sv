// ----------------------------------------------------------------------------
// cic_decimator.sv
// Five-stage CIC decimator with rounded, saturated output
// ----------------------------------------------------------------------------

module cic_decimator (
    input  logic               clock,
    input  logic               reset_n,
    input  logic               scan_enable,
    input  logic               arm,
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
    // Integrators
    // ------------------------------------------------------------------------

    // Stage k takes sample n in the cycle after stage k - 1, so every stage
    // adds the new value of the one before it.
    logic signed [WIDTH-1:0] integrator [ORDER];

    always_ff @(posedge clock) begin
        integrator[0] <= (integrator_first[0] ? '0 : integrator[0]) + WIDTH'(sample);
        for (int stage = 1; stage < ORDER; stage++) begin
            integrator[stage] <= (integrator_first[stage] ? '0 : integrator[stage]) + integrator[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Combs on gated clocks
    // ------------------------------------------------------------------------

    logic [ORDER-1:0] comb_clock;

    for (genvar stage = 0; stage < ORDER; stage++) begin : comb_stage
        logic signed [WIDTH-1:0] comb_input;
        logic signed [WIDTH-1:0] comb_delay;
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

        always_ff @(posedge comb_clock[stage]) begin
            if (comb_clear[stage]) begin
                comb_delay <= '0;
                comb_output <= '0;
            end else begin
                comb_delay <= comb_input;
                comb_output <= comb_input - comb_delay;
            end
        end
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

    clip_with_result : assert property (@(posedge clock)
        !clip_event || result_valid);

    one_below_is_below : assert property (@(posedge clock)
        !(round_strobe && scaled_one_below) || scaled_below);

endmodule
