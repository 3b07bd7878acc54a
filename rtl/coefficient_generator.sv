// ----------------------------------------------------------------------------
// coefficient_generator.sv
// Boxcar convolution coefficients written to the idle bank
// ----------------------------------------------------------------------------

module coefficient_generator #(
    parameter int LANES = 16
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        pulse_write,
    input  logic [15:0] pulse_period,
    input  logic [7:0]  pulse_duty,
    input  logic [7:0]  fir2_length,
    output logic        generator_busy,
    output logic        generator_done,
    output logic        generator_refused,
    output logic        generator_low_enable,
    output logic        generator_low_write,
    output logic [7:0]  generator_low_address,
    output logic [63:0] generator_low_data,
    output logic [63:0] generator_low_mask,
    input  logic [63:0] generator_low_read_data,
    output logic        generator_high_enable,
    output logic        generator_high_write,
    output logic [7:0]  generator_high_address,
    output logic [63:0] generator_high_data,
    output logic [63:0] generator_high_mask,
    input  logic [63:0] generator_high_read_data
);

    localparam int G = LANES / 4;
    localparam int LOW_FIELDS = (G + 1) / 2;
    localparam int HIGH_FIELDS = G - LOW_FIELDS;
    localparam int FIELD_BITS = (LOW_FIELDS > 1) ? $clog2(LOW_FIELDS) : 1;
    localparam int DIVIDE_STEPS = 18;

    // Widths at the largest accepted period of order four (P = 16384). A tap
    // of order k is below 256 P^(k-1), and the taps of order k sum to P^k.
    localparam int SOURCE_WIDTH = 36;
    localparam int WINDOW_WIDTH = 43;
    localparam int VALUE_WIDTH = 50;
    localparam int DIVISOR_WIDTH = 57;
    localparam int REMAINDER_WIDTH = DIVISOR_WIDTH - 1;
    localparam int DATA_WIDTH = (VALUE_WIDTH > 18 * LOW_FIELDS) ? VALUE_WIDTH : 18 * LOW_FIELDS;

    typedef enum logic [3:0] {
        IDLE,
        CHECK,
        BOXCAR,
        PASS,
        DRAIN,
        TAP_READ,
        TAP_WAIT,
        TAP_DIVIDE,
        TAP_ROUND,
        TAP_WRITE
    } state_t;

    // ------------------------------------------------------------------------
    // Boxcar and order
    // ------------------------------------------------------------------------

    logic [7:0] full_taps;
    logic [7:0] partial_tap;
    logic [7:0] boxcar_span;
    logic [1:0] passes_needed;
    logic [9:0] response_span;
    logic       refuse;

    assign full_taps = pulse_period[15:8];
    assign partial_tap = pulse_period[7:0];
    assign boxcar_span = full_taps - 8'd1 + 8'(partial_tap != 8'd0);

    always_comb begin
        if (pulse_duty[7]) begin
            passes_needed = 2'd0;
        end else if (pulse_duty[6]) begin
            passes_needed = 2'd1;
        end else if (pulse_duty[5]) begin
            passes_needed = 2'd2;
        end else begin
            passes_needed = 2'd3;
        end
    end

    // Response length minus one, K (Lb - 1)
    always_comb begin
        case (passes_needed)
            2'd0:    response_span = 10'(boxcar_span);
            2'd1:    response_span = {1'b0, boxcar_span, 1'b0};
            2'd2:    response_span = {1'b0, boxcar_span, 1'b0} + 10'(boxcar_span);
            default: response_span = {boxcar_span, 2'b00};
        endcase
    end

    logic [7:0] length;

    assign refuse = (pulse_period < 16'd512) || (response_span >= 10'(length));

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    state_t                 state;
    logic                   busy;
    logic [7:0]             index;
    logic                   second_read;
    logic [7:0]             write_index;
    logic [7:0]             source_length;
    logic [7:0]             output_length;
    logic [1:0]             passes_left;
    logic                   array_high;
    logic [4:0]             step;
    logic [FIELD_BITS-1:0]  field;
    logic [4:1]             tag_valid;
    logic [4:1]             tag_second;
    logic [4:1]             tag_in_range;
    logic                   stage1_valid;
    logic                   stage2_valid;
    logic                   stage3_valid;
    logic                   accumulate;
    logic                   pass_end;
    logic                   pass_begin;

    logic [7:0]             top_address;
    logic [7:0]             tap_address;
    logic                   fetch;
    logic                   fetch_in_range;
    logic [7:0]             fetch_address;
    logic                   fill;
    logic [7:0]             fill_address;
    logic                   field_low;
    logic                   field_high;
    logic [8:0]             field_low_address;
    logic [8:0]             field_high_address;

    assign output_length = source_length + boxcar_span;
    assign top_address = length - 8'd1;
    assign tap_address = top_address - index;
    assign pass_end = accumulate && write_index == output_length;
    assign pass_begin = (state == BOXCAR && index == boxcar_span && passes_left != 2'd0)
                      || (state == DRAIN && pass_end && passes_left != 2'd1);

    // Reads of the current array
    always_comb begin
        fetch = 1'b0;
        fetch_in_range = 1'b0;
        fetch_address = top_address - index;
        if (state == PASS) begin
            fetch = 1'b1;
            if (second_read) begin
                fetch_in_range = index >= full_taps;
                fetch_address = top_address - index + full_taps;
            end else begin
                fetch_in_range = index < source_length;
            end
        end else if (state == TAP_READ) begin
            fetch = index < source_length;
            fetch_in_range = 1'b1;
        end
    end

    // Full-word writes of the next array
    assign fill = (state == BOXCAR) | stage3_valid;
    assign fill_address = (state == BOXCAR) ? top_address - index : top_address - write_index;

    // Coefficient fields, one per group, dropped above the last address
    assign field_low_address = 9'(tap_address) + 9'(2 * field);
    assign field_high_address = 9'(tap_address) + 9'(2 * LOW_FIELDS) + 9'(2 * field);
    assign field_low = (state == TAP_WRITE) && !field_low_address[8];
    assign field_high = (state == TAP_WRITE) && (32'(field) < HIGH_FIELDS) && !field_high_address[8];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= IDLE;
            busy <= 1'b0;
            generator_done <= 1'b0;
            generator_refused <= 1'b0;
            index <= '0;
            second_read <= 1'b0;
            write_index <= '0;
            source_length <= '0;
            passes_left <= '0;
            array_high <= 1'b0;
            step <= '0;
            field <= '0;
            tag_valid <= '0;
            tag_second <= '0;
            tag_in_range <= '0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            accumulate <= 1'b0;
        end else if (pulse_write) begin
            state <= CHECK;
            busy <= 1'b1;
            generator_done <= 1'b0;
            generator_refused <= 1'b0;
            tag_valid <= '0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            accumulate <= 1'b0;
        end else begin
            generator_done <= 1'b0;

            // Read latency and product stages
            tag_valid <= {tag_valid[3:1], fetch};
            tag_second <= {tag_second[3:1], second_read};
            tag_in_range <= {tag_in_range[3:1], fetch_in_range};
            stage1_valid <= tag_valid[4] & tag_second[4] & (state == PASS || state == DRAIN);
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            accumulate <= stage3_valid;
            if (stage3_valid) begin
                write_index <= write_index + 8'd1;
            end

            case (state)
                CHECK: begin
                    if (refuse) begin
                        generator_refused <= 1'b1;
                        busy <= 1'b0;
                        state <= IDLE;
                    end else begin
                        passes_left <= passes_needed;
                        source_length <= boxcar_span + 8'd1;
                        array_high <= 1'b1;
                        index <= '0;
                        state <= BOXCAR;
                    end
                end

                BOXCAR: begin
                    if (index == boxcar_span) begin
                        array_high <= 1'b0;
                        index <= '0;
                        second_read <= 1'b0;
                        write_index <= '0;
                        state <= (passes_left == 2'd0) ? TAP_READ : PASS;
                    end else begin
                        index <= index + 8'd1;
                    end
                end

                PASS: begin
                    second_read <= ~second_read;
                    if (second_read) begin
                        if (index == output_length - 8'd1) begin
                            state <= DRAIN;
                        end else begin
                            index <= index + 8'd1;
                        end
                    end
                end

                DRAIN: begin
                    if (pass_end) begin
                        source_length <= output_length;
                        array_high <= ~array_high;
                        passes_left <= passes_left - 2'd1;
                        index <= '0;
                        second_read <= 1'b0;
                        write_index <= '0;
                        state <= (passes_left == 2'd1) ? TAP_READ : PASS;
                    end
                end

                TAP_READ: begin
                    state <= fetch ? TAP_WAIT : TAP_ROUND;
                end

                TAP_WAIT: begin
                    if (tag_valid[4]) begin
                        step <= '0;
                        state <= TAP_DIVIDE;
                    end
                end

                TAP_DIVIDE: begin
                    step <= step + 5'd1;
                    if (step == 5'(DIVIDE_STEPS - 1)) begin
                        state <= TAP_ROUND;
                    end
                end

                TAP_ROUND: begin
                    field <= '0;
                    state <= TAP_WRITE;
                end

                TAP_WRITE: begin
                    if (32'(field) == LOW_FIELDS - 1) begin
                        if (index == top_address) begin
                            generator_done <= 1'b1;
                            busy <= 1'b0;
                            state <= IDLE;
                        end else begin
                            index <= index + 8'd1;
                            state <= TAP_READ;
                        end
                    end else begin
                        field <= field + 1'b1;
                    end
                end

                default: ;
            endcase
        end
    end

    assign generator_busy = busy;

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    logic                  low_enable;
    logic                  low_write;
    logic [7:0]            low_address;
    logic                  high_enable;
    logic                  high_write;
    logic [7:0]            high_address;
    logic                  mask_full;
    logic [FIELD_BITS-1:0] mask_field;
    logic [63:0]           write_mask;
    logic [DATA_WIDTH-1:0] data;

    // The current array sits in one SRAM and the next one is filled in the
    // other, so reads and full-word writes never meet on a port.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            low_enable <= 1'b0;
            low_write <= 1'b0;
            low_address <= '0;
            high_enable <= 1'b0;
            high_write <= 1'b0;
            high_address <= '0;
            mask_full <= 1'b0;
            mask_field <= '0;
        end else if (pulse_write) begin
            low_enable <= 1'b0;
            high_enable <= 1'b0;
        end else begin
            low_enable <= (array_high ? fill : fetch) | field_low;
            low_write <= (array_high & fill) | field_low;
            high_enable <= (array_high ? fetch : fill) | field_high;
            high_write <= (~array_high & fill) | field_high;
            if (state == TAP_WRITE) begin
                low_address <= field_low_address[7:0];
                high_address <= field_high_address[7:0];
            end else begin
                low_address <= array_high ? fill_address : fetch_address;
                high_address <= array_high ? fetch_address : fill_address;
            end
            mask_full <= state != TAP_WRITE;
            mask_field <= field;
        end
    end

    always_comb begin
        write_mask = mask_full ? '1 : '0;
        for (int f = 0; f < LOW_FIELDS; f++) begin
            if (mask_full || 32'(mask_field) == f) begin
                write_mask[18*f +: 18] = '1;
            end
        end
    end

    assign generator_low_enable = low_enable;
    assign generator_low_write = low_write;
    assign generator_low_address = low_address;
    assign generator_low_data = 64'(data);
    assign generator_low_mask = write_mask;
    assign generator_high_enable = high_enable;
    assign generator_high_write = high_write;
    assign generator_high_address = high_address;
    assign generator_high_data = 64'(data);
    assign generator_high_mask = write_mask;

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    logic                       datapath_clock;
    logic [63:0]                array_read_data;
    logic [SOURCE_WIDTH-1:0]    source_value;
    logic [WINDOW_WIDTH-1:0]    window;
    logic [SOURCE_WIDTH-1:0]    oldest;
    logic [SOURCE_WIDTH+3:0]    product_low;
    logic [SOURCE_WIDTH+3:0]    product_high;
    logic [WINDOW_WIDTH-2:0]    window_copy;
    logic [VALUE_WIDTH-1:0]     partial;
    logic [SOURCE_WIDTH+3:0]    high_copy;
    logic [DIVISOR_WIDTH-1:0]   total;
    logic [REMAINDER_WIDTH-1:0] remainder;
    logic [DIVIDE_STEPS-1:0]    quotient;
    logic [DIVISOR_WIDTH:0]     difference;
    logic                       round_up;
    logic [17:0]                rounded;

    clock_gate datapath_gate (
        .clock       (clock),
        .enable      (busy | pulse_write),
        .test_enable (scan_enable),
        .gated_clock (datapath_clock)
    );

    assign array_read_data = array_high ? generator_high_read_data : generator_low_read_data;
    assign source_value = tag_in_range[4] ? array_read_data[SOURCE_WIDTH-1:0] : '0;

    // h[i] = 256 S[i] + f h'[i - n], S the sum of the n newest source taps
    always_ff @(posedge datapath_clock) begin
        if (pulse_write) begin
            length <= fir2_length;
        end

        if (pass_begin) begin
            window <= '0;
        end else if (tag_valid[4] && (state == PASS || state == DRAIN)) begin
            if (tag_second[4]) begin
                window <= window - WINDOW_WIDTH'(source_value);
                oldest <= source_value;
            end else begin
                window <= window + WINDOW_WIDTH'(source_value);
            end
        end

        if (stage1_valid) begin
            product_low <= oldest * partial_tap[3:0];
            product_high <= oldest * partial_tap[7:4];
            window_copy <= window[WINDOW_WIDTH-2:0];
        end

        if (stage2_valid) begin
            partial <= {window_copy, 8'd0} + VALUE_WIDTH'(product_low);
            high_copy <= product_high;
        end

        if (stage3_valid) begin
            data <= DATA_WIDTH'(partial + VALUE_WIDTH'({high_copy, 4'd0}));
        end else if (state == BOXCAR) begin
            data <= (index < full_taps) ? DATA_WIDTH'(256) : DATA_WIDTH'(partial_tap);
        end else if (state == TAP_ROUND) begin
            data <= DATA_WIDTH'({LOW_FIELDS{rounded}});
        end

        // The taps of the last array sum to P^K, the divisor.
        if (state == CHECK) begin
            total <= DIVISOR_WIDTH'(pulse_period);
        end else if (pass_begin) begin
            total <= '0;
        end else if (accumulate) begin
            total <= total + DIVISOR_WIDTH'(data);
        end

        if (state == TAP_READ && !fetch) begin
            remainder <= '0;
            quotient <= '0;
        end else if (state == TAP_WAIT) begin
            remainder <= REMAINDER_WIDTH'(array_read_data[VALUE_WIDTH-1:0]);
            quotient <= '0;
        end else if (state == TAP_DIVIDE) begin
            if (!difference[DIVISOR_WIDTH]) begin
                remainder <= difference[REMAINDER_WIDTH-1:0];
                quotient <= {quotient[DIVIDE_STEPS-2:0], 1'b1};
            end else begin
                remainder <= {remainder[REMAINDER_WIDTH-2:0], 1'b0};
                quotient <= {quotient[DIVIDE_STEPS-2:0], 1'b0};
            end
        end
    end

    // Restoring division of h 2^18 by P^K, then round half to even
    assign difference = {1'b0, remainder, 1'b0} - {1'b0, total};
    assign round_up = quotient[0] & (quotient[1] | (remainder != '0));
    assign rounded = 18'(quotient[DIVIDE_STEPS-1:1]) + 18'(round_up);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    a_dividend_below_divisor : assert property (@(posedge clock) disable iff (!reset_n)
        !(state == TAP_DIVIDE && step == '0) || 57'(remainder) < total);

    a_tap_fits : assert property (@(posedge clock) disable iff (!reset_n)
        state != TAP_ROUND || rounded < 18'h20000);

    a_one_access_per_port : assert property (@(posedge clock) disable iff (!reset_n)
        !((array_high ? fill : fetch) && field_low) && !((array_high ? fetch : fill) && field_high));

endmodule
