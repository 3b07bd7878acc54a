// ----------------------------------------------------------------------------
// front_end.sv
// Capture, gate, NCO, mixers and CIC decimators
// ----------------------------------------------------------------------------

module front_end (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic [15:0] adc_reference_data,
    input  logic [15:0] adc_test_data,
    input  logic        trigger_in,
    input  logic        strobe_in,
    output logic        trigger_out,
    output logic        strobe_out,
    input  logic        arm,
    input  logic        windowed,
    input  logic [31:0] nco_frequency,
    input  logic [12:0] cic_ratio,
    input  logic [5:0]  cic_shift,
    input  logic [15:0] gate_delay,
    input  logic [15:0] gate_width,
    input  logic [2:0]  strobe_delay,
    output logic        running,
    output logic        restart,
    output logic        cic_valid,
    output logic [95:0] cic_data,
    output logic        point_strobe,
    output logic [17:0] strobe_block,
    output logic        cic_clip_event
);

    // Cycles from the gate output to the NCO output and through a mixer
    localparam int NCO_LATENCY   = 9;
    localparam int MIXER_LATENCY = 3;
    localparam int FLAG_DELAY    = NCO_LATENCY + MIXER_LATENCY - 1;

    // ------------------------------------------------------------------------
    // Capture and gate
    // ------------------------------------------------------------------------

    logic [15:0] reference_sample;
    logic [15:0] test_sample;
    logic        sample_last;

    input_capture capture (
        .clock              (clock),
        .reset_n            (reset_n),
        .adc_reference_data (adc_reference_data),
        .adc_test_data      (adc_test_data),
        .trigger_in         (trigger_in),
        .strobe_in          (strobe_in),
        .trigger_out        (trigger_out),
        .strobe_out         (strobe_out),
        .arm                (arm),
        .windowed           (windowed),
        .cic_ratio          (cic_ratio),
        .gate_delay         (gate_delay),
        .gate_width         (gate_width),
        .strobe_delay       (strobe_delay),
        .reference_sample   (reference_sample),
        .test_sample        (test_sample),
        .sample_running     (running),
        .sample_first       (restart),
        .sample_last        (sample_last),
        .point_strobe       (point_strobe),
        .strobe_block       (strobe_block)
    );

    // ------------------------------------------------------------------------
    // NCO
    // ------------------------------------------------------------------------

    logic signed [17:0] cosine;
    logic signed [17:0] negative_sine;

    nco oscillator (
        .clock         (clock),
        .reset_n       (reset_n),
        .restart       (restart),
        .frequency     (nco_frequency),
        .cosine        (cosine),
        .negative_sine (negative_sine)
    );

    // ------------------------------------------------------------------------
    // Sample and flag delay to the NCO
    // ------------------------------------------------------------------------

    logic [15:0] reference_delay [NCO_LATENCY];
    logic [15:0] test_delay [NCO_LATENCY];

    always_ff @(posedge clock) begin
        reference_delay[0] <= reference_sample;
        test_delay[0] <= test_sample;
        for (int stage = 1; stage < NCO_LATENCY; stage++) begin
            reference_delay[stage] <= reference_delay[stage-1];
            test_delay[stage] <= test_delay[stage-1];
        end
    end

    logic [FLAG_DELAY-1:0] first_delay;
    logic [FLAG_DELAY-1:0] last_delay;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_delay <= '0;
            last_delay <= '0;
        end else begin
            first_delay <= {first_delay[FLAG_DELAY-2:0], restart} & {FLAG_DELAY{arm}};
            last_delay <= {last_delay[FLAG_DELAY-2:0], sample_last} & {FLAG_DELAY{arm}};
        end
    end

    // ------------------------------------------------------------------------
    // Mixers
    // ------------------------------------------------------------------------

    logic signed [23:0] channel [4];

    mixer reference_mixer (
        .clock         (clock),
        .sample        (reference_delay[NCO_LATENCY-1]),
        .cosine        (cosine),
        .negative_sine (negative_sine),
        .in_phase      (channel[0]),
        .quadrature    (channel[1])
    );

    mixer test_mixer (
        .clock         (clock),
        .sample        (test_delay[NCO_LATENCY-1]),
        .cosine        (cosine),
        .negative_sine (negative_sine),
        .in_phase      (channel[2]),
        .quadrature    (channel[3])
    );

    // ------------------------------------------------------------------------
    // CIC decimators
    // ------------------------------------------------------------------------

    logic [3:0] channel_valid;
    logic [3:0] channel_clip_event;

    for (genvar index = 0; index < 4; index++) begin : decimator
        cic_decimator cic (
            .clock        (clock),
            .reset_n      (reset_n),
            .scan_enable  (scan_enable),
            .arm          (arm),
            .cic_ratio    (cic_ratio),
            .cic_shift    (cic_shift),
            .sample       (channel[index]),
            .sample_first (first_delay[FLAG_DELAY-1]),
            .sample_last  (last_delay[FLAG_DELAY-1]),
            .result       (cic_data[24*index +: 24]),
            .result_valid (channel_valid[index]),
            .clip_event   (channel_clip_event[index])
        );
    end

    assign cic_valid = channel_valid[0];

    // Clip events of the four channels, counted while running
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cic_clip_event <= 1'b0;
        end else begin
            cic_clip_event <= running & (|channel_clip_event);
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    channels_in_step : assert property (@(posedge clock)
        channel_valid == {4{channel_valid[0]}});

endmodule
