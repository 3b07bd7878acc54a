// ----------------------------------------------------------------------------
// point_averager.sv
// Complex sums of the outputs of one point
// ----------------------------------------------------------------------------

module point_averager (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic [95:0] release_data,
    input  logic        sum_load,
    input  logic        sum_add,
    input  logic        sum_done,
    input  logic        sum_started,
    output logic        point_ready,
    output logic [55:0] reference_real,
    output logic [55:0] reference_imag,
    output logic [55:0] test_real,
    output logic [55:0] test_imag
);

    logic sum_clock;
    logic sum_enable;

    assign sum_enable = sum_load || sum_add;

    clock_gate sum_gate (
        .clock       (clock),
        .enable      (sum_enable),
        .test_enable (scan_enable),
        .gated_clock (sum_clock)
    );

    // Channel sums
    logic [55:0] sums  [4];
    logic [55:0] terms [4];

    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            terms[channel] = 56'(signed'(release_data[24*channel +: 24]));
        end
    end

    // The gated clock runs only on a load or an add, and a load comes only
    // before the point has started, so the started copy selects in place of
    // sum_load and the select starts at a register.
    always_ff @(posedge sum_clock) begin
        for (int channel = 0; channel < 4; channel++) begin
            sums[channel] <= sum_started ? sums[channel] + terms[channel] : terms[channel];
        end
    end

    load_before_start : assert property (@(posedge clock) !sum_enable || (sum_load == !sum_started));

    assign reference_real = sums[0];
    assign reference_imag = sums[1];
    assign test_real = sums[2];
    assign test_imag = sums[3];

    // The sums hold until the next point loads, at least 4R cycles later.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            point_ready <= 1'b0;
        end else begin
            point_ready <= sum_done;
        end
    end

endmodule
