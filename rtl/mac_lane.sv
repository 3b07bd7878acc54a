// ----------------------------------------------------------------------------
// mac_lane.sv
// One channel's multiplier, five accumulators and rounding
// ----------------------------------------------------------------------------

module mac_lane (
    input  logic                clock,
    input  logic                reset_n,
    input  logic [4:0]          accumulator_clocks,
    input  logic [4:0]          accumulate_enable,
    input  logic                fir1_clock,
    input  logic                fir2_clock,
    input  logic                select_history,
    input  logic [1:0]          slot,
    input  logic [23:0]         history_sample,
    input  logic [3:0][23:0]    cic_samples,
    input  logic signed [17:0]  coefficient,
    input  logic                load,
    input  logic [1:0]          round_select,
    input  logic                fir1_capture,
    input  logic                fir2_capture,
    output logic [23:0]         fir1_result,
    output logic [23:0]         fir2_result,
    output logic                fir1_clip_event,
    output logic                fir2_clip_event
);

    logic        [23:0] sample;
    logic signed [29:0] partial_high;
    logic signed [29:0] partial_low;
    logic signed [41:0] product;
    logic signed [47:0] addend;
    logic        [47:0] accumulators [5];
    logic        [47:0] completed;
    logic        [23:0] rounded;
    logic               saturated;

    // Operand select
    always_ff @(posedge clock) begin
        if (select_history) begin
            sample <= history_sample;
        end else begin
            sample <= cic_samples[slot];
        end
    end

    // Multiply, stage one: two 12 x 18 partial products
    always_ff @(posedge clock) begin
        partial_high <= $signed(sample[23:12]) * coefficient;
        partial_low <= $signed({1'b0, sample[11:0]}) * coefficient;
    end

    // Multiply, stage two: 42-bit product
    always_ff @(posedge clock) begin
        product <= (42'(partial_high) <<< 12) + 42'(partial_low);
    end

    // Accumulate
    // Each accumulator runs on its own gated clock, so only the selected one
    // takes the sum and none needs a hold multiplexer. The idle ones see a
    // zero operand, so that their adders stay still while the product moves.
    assign addend = 48'(product);

    for (genvar index = 0; index < 5; index++) begin : accumulator_block
        logic [47:0] value;
        logic [47:0] operand;

        assign operand = addend & {48{accumulate_enable[index]}};

        always_ff @(posedge accumulator_clocks[index]) begin
            if (load) begin
                value <= operand;
            end else begin
                value <= value + operand;
            end
        end

        assign accumulators[index] = value;
    end

    // Round the completed sum
    assign completed = fir2_capture ? accumulators[4] : accumulators[{1'b0, round_select}];

    fir_rounding rounding (
        .sum       (completed),
        .result    (rounded),
        .saturated (saturated)
    );

    // Results on the group's capture clocks
    always_ff @(posedge fir1_clock) begin
        fir1_result <= rounded;
    end

    always_ff @(posedge fir2_clock) begin
        fir2_result <= rounded;
    end

    // Clip events, one cycle per captured output
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fir1_clip_event <= 1'b0;
            fir2_clip_event <= 1'b0;
        end else begin
            fir1_clip_event <= fir1_capture & saturated;
            fir2_clip_event <= fir2_capture & saturated;
        end
    end

    // One rounding unit serves both captures.
    captures_apart : assert property (@(posedge clock) disable iff (!reset_n)
        !(fir1_capture && fir2_capture));

endmodule
