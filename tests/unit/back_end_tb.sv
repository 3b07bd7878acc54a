// ----------------------------------------------------------------------------
// back_end_tb.sv
// Unit testbench of the back end
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module back_end_tb;

    localparam int LANES = 16;
    localparam int G = LANES / 4;
    localparam logic [1:0] OWN_ID = 2'd2;

    // ========================================================================
    // Clock, DUT and bench state
    // ========================================================================

    logic clock = 1'b0;
    always #4 clock = ~clock;

    logic        reset_n;
    logic        running;
    logic        restart;
    logic [12:0] cic_ratio;
    logic        fir2_valid;
    logic [95:0] fir2_data;
    logic        point_strobe;
    logic [17:0] strobe_block;
    logic [15:0] point_length;
    logic [15:0] settle_outputs;
    logic        bank_pending;
    logic        swap_request;
    logic [13:0] swap_pass;
    logic        point_active;
    logic        abort_event;
    logic        drop_event;
    logic [8:0]  result_count;
    logic [63:0] chain_in_data;
    logic [7:0]  chain_in_tag;
    logic        chain_in_valid;
    logic        chain_in_ready;
    logic [63:0] chain_out_data;
    logic [7:0]  chain_out_tag;
    logic        chain_out_valid;
    logic        chain_out_ready;

    back_end #(.LANES(LANES)) dut (
        .clock           (clock),
        .reset_n         (reset_n),
        .scan_enable     (1'b0),
        .running         (running),
        .restart         (restart),
        .cic_ratio       (cic_ratio),
        .fir2_valid      (fir2_valid),
        .fir2_data       (fir2_data),
        .point_strobe    (point_strobe),
        .strobe_block    (strobe_block),
        .point_length    (point_length),
        .settle_outputs  (settle_outputs),
        .instance_id     (OWN_ID),
        .bank_pending    (bank_pending),
        .swap_request    (swap_request),
        .swap_pass       (swap_pass),
        .point_active    (point_active),
        .abort_event     (abort_event),
        .drop_event      (drop_event),
        .result_count    (result_count),
        .chain_in_data   (chain_in_data),
        .chain_in_tag    (chain_in_tag),
        .chain_in_valid  (chain_in_valid),
        .chain_in_ready  (chain_in_ready),
        .chain_out_data  (chain_out_data),
        .chain_out_tag   (chain_out_tag),
        .chain_out_valid (chain_out_valid),
        .chain_out_ready (chain_out_ready)
    );

    longint cycle = 0;
    int     errors = 0;

    always @(posedge clock) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $fatal(1, "back_end too many errors");
        end
    endtask

    // ========================================================================
    // Exact FP32 quotient
    // ========================================================================

    function automatic int bit_length(input logic [319:0] value);
        int length = 0;
        for (int index = 0; index < 320; index++) begin
            if (value[index]) begin
                length = index + 1;
            end
        end
        return length;
    endfunction

    function automatic logic [31:0] fp32_quotient(input logic signed [127:0] numerator,
                                                  input logic [127:0] denominator);
        logic [319:0] magnitude;
        logic [319:0] divisor;
        logic [319:0] scaled_numerator;
        logic [319:0] scaled_divisor;
        logic [319:0] quotient;
        logic [319:0] remainder;
        int           exponent;
        int           shift;
        if (numerator == 0) begin
            return 32'h0000_0000;
        end
        magnitude = (numerator < 0) ? 320'(-numerator) : 320'(numerator);
        divisor = 320'(denominator);
        exponent = bit_length(magnitude) - bit_length(divisor);
        if (exponent >= 0) begin
            if (magnitude < (divisor << exponent)) begin
                exponent--;
            end
        end else if ((magnitude << -exponent) < divisor) begin
            exponent--;
        end
        shift = 23 - exponent;
        if (shift >= 0) begin
            scaled_numerator = magnitude << shift;
            scaled_divisor = divisor;
        end else begin
            scaled_numerator = magnitude;
            scaled_divisor = divisor << -shift;
        end
        quotient = scaled_numerator / scaled_divisor;
        remainder = scaled_numerator % scaled_divisor;
        if ((remainder << 1) > scaled_divisor || ((remainder << 1) == scaled_divisor && quotient[0])) begin
            quotient = quotient + 1;
        end
        if (quotient == (320'd1 << 24)) begin
            quotient = quotient >> 1;
            exponent++;
        end
        return {numerator < 0, 8'(exponent + 127), quotient[22:0]};
    endfunction

    function automatic logic [63:0] ratio_reference(input logic signed [55:0] reference_real,
                                                    input logic signed [55:0] reference_imag,
                                                    input logic signed [55:0] test_real,
                                                    input logic signed [55:0] test_imag);
        logic signed [127:0] a_real = 128'(reference_real);
        logic signed [127:0] a_imag = 128'(reference_imag);
        logic signed [127:0] b_real = 128'(test_real);
        logic signed [127:0] b_imag = 128'(test_imag);
        logic signed [127:0] denominator = a_real * a_real + a_imag * a_imag;
        logic signed [127:0] numerator_real = b_real * a_real + b_imag * a_imag;
        logic signed [127:0] numerator_imag = b_imag * a_real - b_real * a_imag;
        if (denominator == 0) begin
            return {32'h7FC0_0000, 32'h7FC0_0000};
        end
        return {fp32_quotient(numerator_imag, denominator), fp32_quotient(numerator_real, denominator)};
    endfunction

    // ========================================================================
    // Ratio unit alone, full 56-bit operands at the highest point rate
    // ========================================================================

    logic        alone_ready;
    logic [55:0] alone_operand [4];
    logic        alone_valid;
    logic [63:0] alone_data;
    logic [63:0] alone_expected [$];
    int          alone_checked = 0;
    int          alone_file;

    logic alone_reset_n;

    ratio_unit ratio_alone (
        .clock          (clock),
        .reset_n        (alone_reset_n),
        .scan_enable    (1'b0),
        .point_ready    (alone_ready),
        .reference_real (alone_operand[0]),
        .reference_imag (alone_operand[1]),
        .test_real      (alone_operand[2]),
        .test_imag      (alone_operand[3]),
        .result_valid   (alone_valid),
        .result_data    (alone_data)
    );

    function automatic logic [55:0] random_operand();
        logic [63:0] value = {$urandom, $urandom};
        int          width = $urandom_range(56, 1);
        case ($urandom_range(9))
            0:       return 56'(0);
            1:       return 56'h80_0000_0000_0000;
            2:       return 56'h7F_FFFF_FFFF_FFFF;
            3:       return 56'(signed'(value[7:0]));
            default: return 56'(signed'(value << (64 - width)) >>> (64 - width));
        endcase
    endfunction

    task automatic ratio_alone_case(input int kind);
        logic [55:0] a_real = random_operand();
        logic [55:0] a_imag = random_operand();
        logic [55:0] b_real = random_operand();
        logic [55:0] b_imag = random_operand();
        int          scale = $urandom_range(40);
        case (kind)
            // reference zero
            0: begin
                a_real = '0;
                a_imag = '0;
            end
            // test parallel to reference, Ni = 0
            1: begin
                a_real = 56'($signed(a_real) >>> 20);
                a_imag = 56'($signed(a_imag) >>> 20);
                b_real = 56'($signed(a_real) * 3);
                b_imag = 56'($signed(a_imag) * 3);
            end
            // power-of-two reference, exact ties are common
            2: begin
                a_real = 56'(1) << scale;
                a_imag = '0;
            end
            default: begin
            end
        endcase
        @(posedge clock);
        #1;
        alone_operand[0] = a_real;
        alone_operand[1] = a_imag;
        alone_operand[2] = b_real;
        alone_operand[3] = b_imag;
        alone_ready = 1'b1;
        alone_expected.push_back(ratio_reference(a_real, a_imag, b_real, b_imag));
        $fdisplay(alone_file, "%0d %0d %0d %0d %08x %08x", $signed(a_real), $signed(a_imag),
                  $signed(b_real), $signed(b_imag), alone_expected[$][31:0], alone_expected[$][63:32]);
        @(posedge clock);
        #1;
        alone_ready = 1'b0;
        repeat (30) @(posedge clock);
    endtask

    always @(negedge clock) begin
        if (alone_valid) begin
            if (alone_expected.size() == 0) begin
                fail("ratio unit result without a point");
            end else begin
                if (alone_data !== alone_expected[0]) begin
                    fail($sformatf("ratio unit %016x, expected %016x", alone_data, alone_expected[0]));
                end
                void'(alone_expected.pop_front());
                alone_checked++;
            end
        end
    end

    // ========================================================================
    // Filter outputs and strobes of one run
    // ========================================================================

    typedef struct {
        longint first;
        longint last;
    } point_t;

    int          ratio_value;
    longint      restart_cycle;
    bit          run_active = 0;
    longint      next_output;
    logic [95:0] outputs [longint];
    int          output_mode [longint];
    point_t      expected_points [$];
    point_t      current_point;
    bit          current_valid;
    int          expected_aborts = 0;
    int          seen_aborts = 0;
    int          strobes = 0;

    // One pass of G outputs per 4GR cycles, released a FIR2 pass after the
    // last CIC block that its outputs depend on.
    function automatic longint output_cycle(input longint index);
        longint pass_number = index / G;
        longint group = index % G;
        longint length = 2 * G * ratio_value;
        if (length > 250) begin
            length = 250;
        end
        return restart_cycle + (4 * (pass_number * G + G - 1) + 1) * ratio_value + 12 + 2 * length
               - 2 * (G - 1) + 2 * group + 5;
    endfunction

    function automatic logic [23:0] sample_value(input int mode, input int channel);
        case (mode)
            1:       return 24'(signed'(4'($urandom)));
            2:       return (channel < 2) ? 24'd0 : 24'($urandom);
            3:       return (channel >= 2) ? 24'd0 : 24'($urandom);
            4:       return (channel == 0) ? 24'd1 << 12 : (channel == 1) ? 24'd0 : 24'($urandom);
            5:       return ($urandom_range(1) != 0) ? 24'h80_0000 : 24'h7F_FFFF;
            default: return 24'($urandom);
        endcase
    endfunction

    int mode_now;

    always @(posedge clock) begin
        #1;
        fir2_valid = 1'b0;
        if (run_active && cycle == output_cycle(next_output)) begin
            mode_now = output_mode.exists(next_output) ? output_mode[next_output] : 0;
            for (int channel = 0; channel < 4; channel++) begin
                fir2_data[24*channel +: 24] = sample_value(mode_now, channel);
            end
            outputs[next_output] = fir2_data;
            fir2_valid = 1'b1;
            next_output++;
        end
    end

    // Expected swap requests
    typedef struct {
        longint cycle;
        longint pass_number;
    } swap_t;

    swap_t expected_swaps [$];

    task automatic start_run(input int ratio);
        ratio_value = ratio;
        cic_ratio = 13'(ratio);
        seen_aborts = 0;
        expected_aborts = 0;
        outputs.delete();
        output_mode.delete();
        expected_points.delete();
        current_valid = 0;
        next_output = 0;
        @(posedge clock);
        #1;
        restart_cycle = cycle;
        restart = 1'b1;
        running = 1'b1;
        run_active = 1;
        @(posedge clock);
        #1;
        restart = 1'b0;
    endtask

    // Strobe in the current cycle, stamped with the block of its sample
    task automatic strobe(input int mode, input int settle, input int length, input bit pending);
        longint block = (cycle - restart_cycle) / ratio_value;
        longint first = (block + 3) / 4;
        point_t point;
        if (pending) begin
            first = G * ((first + G - 1) / G);
            expected_swaps.push_back('{cycle, first / G});
        end
        point.first = first + settle;
        point.last = point.first + length;
        if (current_valid) begin
            if (block <= 4 * current_point.last) begin
                expected_aborts++;
            end else begin
                expected_points.push_back(current_point);
            end
        end
        current_point = point;
        current_valid = 1;
        for (longint index = point.first; index <= point.last; index++) begin
            output_mode[index] = mode;
        end
        point_strobe = 1'b1;
        strobe_block = 18'(block);
        settle_outputs = 16'(settle);
        point_length = 16'(length);
        bank_pending = pending;
        strobes++;
        @(posedge clock);
        #1;
        point_strobe = 1'b0;
        strobe_block = 18'($urandom);
        settle_outputs = 16'($urandom);
        point_length = 16'($urandom);
        bank_pending = 1'($urandom);
    endtask

    always @(negedge clock) begin
        if (swap_request) begin
            if (expected_swaps.size() == 0) begin
                fail("swap request without a pending strobe");
            end else begin
                if (swap_pass !== 14'(expected_swaps[0].pass_number)) begin
                    fail($sformatf("swap pass %0d, expected %0d", swap_pass, 14'(expected_swaps[0].pass_number)));
                end
                if (cycle - expected_swaps[0].cycle > 6) begin
                    fail("swap request late");
                end
                void'(expected_swaps.pop_front());
            end
        end
        if (abort_event) begin
            seen_aborts++;
        end
    end

    // ========================================================================
    // Ratio results and the result buffer
    // ========================================================================

    logic [63:0] ratio_results [$];
    bit          dropped [$];
    int          waiting = 0;
    int          expected_drops = 0;
    int          seen_drops = 0;
    bit          drop_due = 0;
    int          own_presented = 0;

    task automatic monitor_buffer();
        if (reset_n) begin
            if (result_count !== 9'(waiting)) begin
                fail($sformatf("result_count %0d, expected %0d", result_count, waiting));
            end
            if (drop_event !== drop_due) begin
                fail("drop_event mismatch");
            end
            if (drop_event) begin
                seen_drops++;
            end
            drop_due = 0;
            if (dut.result_valid) begin
                ratio_results.push_back(dut.result_data);
                if (waiting == 256) begin
                    dropped.push_back(1);
                    expected_drops++;
                    drop_due = 1;
                end else begin
                    dropped.push_back(0);
                    waiting++;
                end
            end
        end
    endtask

    // ========================================================================
    // Chain traffic and scoreboard
    // ========================================================================

    typedef struct {
        logic [63:0] data;
        logic [7:0]  tag;
        longint      cycle;
    } word_t;

    word_t       pass_expected [$];
    logic [63:0] own_delivered [$];
    int          own_sequence = 0;
    int          pass_checked = 0;
    int          chain_in_rate = 30;
    int          ready_rate = 80;
    bit          stall = 0;
    bit          accepted_now = 0;
    longint      word_count = 0;
    bit          ready_history [longint];
    bit          previous_hold = 0;
    logic [71:0] previous_word;
    bit          previous_taken = 1;
    int          pass_latency_max = 0;

    logic [1:0] other;

    always @(posedge clock) begin
        #1;
        if (!reset_n) begin
            chain_in_valid = 1'b0;
        end else if (!chain_in_valid || accepted_now) begin
            chain_in_valid = 1'b0;
            if ($urandom_range(99) < chain_in_rate) begin
                other = 2'($urandom_range(2));
                if (other == OWN_ID) begin
                    other = 2'd3;
                end
                chain_in_valid = 1'b1;
                chain_in_data = {32'hC4A1_0000 | 32'(word_count), $urandom};
                chain_in_tag = {other, 6'($urandom)};
                word_count++;
            end
        end
        chain_out_ready = !stall && ($urandom_range(99) < ready_rate);
    end

    task automatic monitor_chain();
        accepted_now = 0;
        ready_history[cycle] = chain_out_ready;
        if (!reset_n) begin
            if (chain_out_valid !== 1'b0 || chain_in_ready !== 1'b0) begin
                fail("chain outputs not low in reset");
            end
            if (chain_out_data !== '0 || chain_out_tag !== '0) begin
                fail("chain_out data not low in reset");
            end
            pass_expected.delete();
            previous_hold = 0;
            previous_taken = 1;
        end else begin
            if (chain_in_valid && chain_in_ready) begin
                pass_expected.push_back('{chain_in_data, chain_in_tag, cycle});
                accepted_now = 1;
            end

            // A held word stays put
            if (previous_hold && (!chain_out_valid || {chain_out_data, chain_out_tag} !== previous_word)) begin
                fail("chain_out changed while held");
            end

            // First cycle of a word on chain_out
            if (chain_out_valid && previous_taken) begin
                if (chain_out_tag[7:6] == OWN_ID) begin
                    own_presented++;
                    waiting--;
                end else if (pass_expected.size() == 0) begin
                    fail("pass-through word that never entered");
                end else begin
                    longint latency = cycle - pass_expected[0].cycle;
                    if (latency < 2) begin
                        fail("pass-through faster than two cycles");
                    end
                    if (ready_history[pass_expected[0].cycle] && ready_history[pass_expected[0].cycle + 1] && latency != 2) begin
                        fail($sformatf("pass-through took %0d cycles with chain_out_ready high", latency));
                    end
                    if (latency > pass_latency_max) begin
                        pass_latency_max = int'(latency);
                    end
                end
            end

            // Delivery
            if (chain_out_valid && chain_out_ready) begin
                if (chain_out_tag[7:6] == OWN_ID) begin
                    if (chain_out_tag[5:0] !== 6'(own_sequence)) begin
                        fail($sformatf("own tag sequence %0d, expected %0d", chain_out_tag[5:0], 6'(own_sequence)));
                    end
                    own_sequence++;
                    own_delivered.push_back(chain_out_data);
                end else if (pass_expected.size() != 0) begin
                    if (chain_out_data !== pass_expected[0].data || chain_out_tag !== pass_expected[0].tag) begin
                        fail("pass-through word lost, repeated or reordered");
                    end
                    void'(pass_expected.pop_front());
                    pass_checked++;
                end
            end
            previous_hold = chain_out_valid && !chain_out_ready;
            previous_word = {chain_out_data, chain_out_tag};
            previous_taken = !chain_out_valid || chain_out_ready;
        end
    endtask

    // Pacer spacing, one release per 4R cycles at most
    longint last_release = -1000000;

    task automatic monitor_pacer();
        if (reset_n && dut.release_valid) begin
            if (running && cycle - last_release < 4 * ratio_value) begin
                fail($sformatf("outputs released %0d cycles apart", cycle - last_release));
            end
            last_release = cycle;
        end
    endtask

    // Chain first, so that a word leaving the buffer is counted before the
    // buffer occupancy is compared
    always @(negedge clock) begin
        monitor_chain();
        monitor_buffer();
        monitor_pacer();
    end

    // ========================================================================
    // Run checks
    // ========================================================================

    int points_checked = 0;
    int aborts_checked = 0;
    int special_checked = 0;

    function automatic logic [63:0] point_reference(input point_t point);
        logic signed [55:0] sums [4];
        for (int channel = 0; channel < 4; channel++) begin
            sums[channel] = '0;
        end
        for (longint index = point.first; index <= point.last; index++) begin
            for (int channel = 0; channel < 4; channel++) begin
                sums[channel] = sums[channel] + 56'(signed'(outputs[index][24*channel +: 24]));
            end
        end
        return ratio_reference(sums[0], sums[1], sums[2], sums[3]);
    endfunction

    // Finish the run: let the newest point complete, drain every result and
    // compare the ratio results and the delivered words.
    task automatic finish_run();
        logic [63:0] expected;
        int          own_index = 0;
        if (current_valid) begin
            expected_points.push_back(current_point);
            current_valid = 0;
            while (next_output <= expected_points[$].last + 1) begin
                @(posedge clock);
            end
        end
        stall = 0;
        repeat (200 * ratio_value) @(posedge clock);
        while (waiting != 0 || pass_expected.size() != 0) begin
            @(posedge clock);
        end
        repeat (10) @(posedge clock);
        if (ratio_results.size() != expected_points.size()) begin
            fail($sformatf("%0d ratio results, expected %0d", ratio_results.size(), expected_points.size()));
        end
        for (int index = 0; index < expected_points.size() && index < ratio_results.size(); index++) begin
            expected = point_reference(expected_points[index]);
            if (ratio_results[index] !== expected) begin
                fail($sformatf("point %0d outputs %0d to %0d: %016x, expected %016x", index,
                               expected_points[index].first, expected_points[index].last,
                               ratio_results[index], expected));
            end
            if (expected[31:0] == 32'h7FC0_0000 || expected[31:0] == 32'h0) begin
                special_checked++;
            end
            if (!dropped[index]) begin
                if (own_index >= own_delivered.size()) begin
                    fail("own result missing on the chain");
                end else if (own_delivered[own_index] !== ratio_results[index]) begin
                    fail("own result changed on the chain");
                end
                own_index++;
            end
            points_checked++;
        end
        if (own_index != own_delivered.size()) begin
            fail("extra own results on the chain");
        end
        if (seen_aborts != expected_aborts) begin
            fail($sformatf("%0d aborts, expected %0d", seen_aborts, expected_aborts));
        end
        aborts_checked += expected_aborts;
        ratio_results.delete();
        dropped.delete();
        own_delivered.delete();
        run_active = 0;
        running = 1'b0;
        @(posedge clock);
        #1;
    endtask

    // Random strobes, with settle and length kept small so runs stay short
    task automatic random_strobes(input int count);
        for (int index = 0; index < count; index++) begin
            int kind = $urandom_range(99);
            int mode = $urandom_range(5);
            int settle = ($urandom_range(3) == 0) ? $urandom_range(20) : $urandom_range(2);
            int length = ($urandom_range(3) == 0) ? $urandom_range(40) : $urandom_range(4);
            int gap;
            bit pending = $urandom_range(3) == 0;
            if (mode == 4) begin
                length = 3;
            end
            if (kind < 25) begin
                gap = $urandom_range(8 * ratio_value, 1);
            end else if (kind < 85) begin
                gap = (settle + length + 2 + (pending ? G : 0)) * 4 * ratio_value + $urandom_range(8 * ratio_value);
            end else begin
                gap = $urandom_range(400 * ratio_value, 100);
            end
            repeat (gap) @(posedge clock);
            #1;
            strobe(mode, settle, length, pending);
        end
    endtask

    // Points on consecutive outputs: b = 4k + 1 every four blocks
    task automatic dense_strobes(input int count, input bit pending_some);
        while (((cycle - restart_cycle) / ratio_value) % 4 != 1) begin
            @(posedge clock);
            #1;
        end
        for (int index = 0; index < count; index++) begin
            strobe($urandom_range(5) == 4 ? 0 : $urandom_range(5), 0, 0, pending_some && $urandom_range(15) == 0);
            repeat (4 * ratio_value - 1) @(posedge clock);
            #1;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        alone_file = $fopen("back_end_ratio_cases.txt", "w");

        reset_n = 1'b0;
        running = 1'b0;
        restart = 1'b0;
        cic_ratio = 13'd8;
        fir2_valid = 1'b0;
        fir2_data = '0;
        point_strobe = 1'b0;
        strobe_block = '0;
        point_length = '0;
        settle_outputs = '0;
        bank_pending = 1'b0;
        chain_in_valid = 1'b0;
        chain_in_data = '0;
        chain_in_tag = '0;
        chain_out_ready = 1'b0;
        alone_ready = 1'b0;
        alone_reset_n = 1'b0;
        for (int channel = 0; channel < 4; channel++) begin
            alone_operand[channel] = '0;
        end
        repeat (8) @(posedge clock);
        #1;
        reset_n = 1'b1;
        alone_reset_n = 1'b1;

        fork
            begin
                for (int index = 0; index < 1500; index++) begin
                    ratio_alone_case($urandom_range(7));
                end
            end
            begin
                // Random points at R = 8 and an odd ratio
                start_run(8);
                random_strobes(150);
                dense_strobes(60, 1);
                finish_run();
                start_run(13);
                random_strobes(80);
                finish_run();

                // A stalled chain fills the buffer and drops results
                start_run(8);
                stall = 1;
                chain_in_rate = 10;
                dense_strobes(300, 0);
                finish_run();
                chain_in_rate = 30;

                // Disarm inside a long point: no result and no abort
                start_run(8);
                repeat (20) @(posedge clock);
                #1;
                strobe(0, 0, 200, 0);
                current_valid = 0;
                repeat (100 * 4 * 8) @(posedge clock);
                #1;
                if (!point_active) begin
                    fail("point_active low inside a point");
                end
                run_active = 0;
                running = 1'b0;
                repeat (500) @(posedge clock);
                if (ratio_results.size() != 0 || point_active || seen_aborts != 0) begin
                    fail("disarm left a result or an active point");
                end

                // Reset in mid-traffic, then a short run from reset values
                start_run(8);
                random_strobes(20);
                repeat ($urandom_range(200)) @(posedge clock);
                #1;
                reset_n = 1'b0;
                run_active = 0;
                running = 1'b0;
                repeat (8) @(posedge clock);
                #1;
                reset_n = 1'b1;
                ratio_results.delete();
                dropped.delete();
                own_delivered.delete();
                expected_swaps.delete();
                waiting = 0;
                own_sequence = 0;
                start_run(8);
                random_strobes(30);
                finish_run();
            end
        join

        repeat (100) @(posedge clock);
        $fclose(alone_file);
        if (alone_expected.size() != 0) begin
            fail("ratio unit results missing");
        end
        if (seen_drops != expected_drops || expected_drops == 0) begin
            fail($sformatf("%0d drops, expected %0d", seen_drops, expected_drops));
        end
        if (expected_swaps.size() != 0) begin
            fail("swap requests missing");
        end
        $display("back_end: %0d points, %0d special, %0d aborts, %0d drops, %0d pass-through words (latency up to %0d), %0d ratio cases",
                 points_checked, special_checked, aborts_checked, expected_drops, pass_checked, pass_latency_max, alone_checked);
        if (errors == 0) begin
            $display("back_end PASS");
        end else begin
            $fatal(1, "back_end FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
