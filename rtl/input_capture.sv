// ----------------------------------------------------------------------------
// input_capture.sv
// ADC pin capture, trigger and strobe delay, gate
// ----------------------------------------------------------------------------

module input_capture (
    input  logic        clock,
    input  logic        reset_n,
    input  logic [15:0] adc_reference_data,
    input  logic [15:0] adc_test_data,
    input  logic        trigger_in,
    input  logic        strobe_in,
    output logic        trigger_out,
    output logic        strobe_out,
    input  logic        arm,
    input  logic        windowed,
    input  logic [12:0] cic_ratio,
    input  logic [15:0] gate_delay,
    input  logic [15:0] gate_width,
    input  logic [2:0]  strobe_delay,
    output logic [15:0] reference_sample,
    output logic [15:0] test_sample,
    output logic        sample_running,
    output logic        sample_first,
    output logic        sample_last,
    output logic        point_strobe,
    output logic [17:0] strobe_block
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    logic [15:0] reference_pin;
    logic [15:0] test_pin;
    logic        trigger_pin;
    logic        strobe_pin;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reference_pin <= '0;
            test_pin <= '0;
            trigger_pin <= 1'b0;
            strobe_pin <= 1'b0;
        end else begin
            reference_pin <= adc_reference_data;
            test_pin <= adc_test_data;
            trigger_pin <= trigger_in;
            strobe_pin <= strobe_in;
        end
    end

    assign trigger_out = trigger_pin;
    assign strobe_out = strobe_pin;

    // ------------------------------------------------------------------------
    // Trigger delay
    // ------------------------------------------------------------------------

    // Every trigger reloads the counter and so replaces one still waiting.
    // A trigger in the pin register also cancels an action registered in
    // the same cycle, so that a trigger replaces every earlier one that has
    // not yet acted on a captured word.
    logic        trigger_pending;
    logic [15:0] delay_count;
    logic        delayed_trigger;
    logic        trigger_action;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            trigger_pending <= 1'b0;
            delay_count <= '0;
            delayed_trigger <= 1'b0;
        end else begin
            if (trigger_pin) begin
                trigger_pending <= 1'b1;
                delay_count <= gate_delay;
            end else if (trigger_pending) begin
                if (delay_count == '0) begin
                    trigger_pending <= 1'b0;
                end else begin
                    delay_count <= delay_count - 16'd1;
                end
            end
            delayed_trigger <= trigger_pending & (delay_count == '0) & ~trigger_pin;
        end
    end

    assign trigger_action = delayed_trigger & ~trigger_pin;

    // ------------------------------------------------------------------------
    // Run and window state of the word in the pin register
    // ------------------------------------------------------------------------

    logic        capture_running;
    logic        capture_first;
    logic        capture_open;
    logic [15:0] window_left;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            capture_running <= 1'b0;
            capture_first <= 1'b0;
            capture_open <= 1'b0;
            window_left <= '0;
        end else if (!arm) begin
            capture_running <= 1'b0;
            capture_first <= 1'b0;
            capture_open <= 1'b0;
            window_left <= '0;
        end else begin
            capture_running <= capture_running | trigger_action;
            capture_first <= trigger_action & ~capture_running;
            if (!windowed) begin
                capture_open <= capture_running | trigger_action;
            end else if (trigger_action) begin
                capture_open <= gate_width != '0;
                window_left <= gate_width - 16'(gate_width != '0);
            end else if (window_left != '0) begin
                capture_open <= 1'b1;
                window_left <= window_left - 16'd1;
            end else begin
                capture_open <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Strobe delay
    // ------------------------------------------------------------------------

    // strobe_line[k] is strobe_in delayed by k + 2 cycles
    logic [9:0] strobe_line;
    logic       strobe_tap;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            strobe_line <= '0;
        end else begin
            strobe_line <= {strobe_line[8:0], strobe_pin};
        end
    end

    assign strobe_tap = strobe_line[4'(strobe_delay) + 4'd2];

    // ------------------------------------------------------------------------
    // Gate
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        reference_sample <= capture_open ? reference_pin : '0;
        test_sample <= capture_open ? test_pin : '0;
    end

    // ------------------------------------------------------------------------
    // Sample flags and block count at the gate output
    // ------------------------------------------------------------------------

    logic [12:0] samples_left;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sample_running <= 1'b0;
            sample_first <= 1'b0;
            sample_last <= 1'b0;
            point_strobe <= 1'b0;
            samples_left <= '0;
            strobe_block <= '0;
        end else begin
            sample_running <= capture_running & arm;
            sample_first <= capture_first & arm;
            point_strobe <= strobe_tap & capture_running & arm;
            sample_last <= capture_running & ~capture_first & arm & (samples_left == 13'd1);
            if (capture_first) begin
                samples_left <= cic_ratio - 13'd1;
                strobe_block <= '0;
            end else if (samples_left == '0) begin
                samples_left <= cic_ratio - 13'd1;
                strobe_block <= strobe_block + 18'd1;
            end else begin
                samples_left <= samples_left - 13'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    ratio_in_range : assert property (@(posedge clock)
        !capture_first || (cic_ratio >= 13'd8 && cic_ratio <= 13'd4096));

endmodule
