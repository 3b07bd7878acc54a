// ----------------------------------------------------------------------------
// front_end_tb.sv
// Self-checking testbench of the front end
// ----------------------------------------------------------------------------

module front_end_tb;

    // Cycles from the capture of a word to its gate output, and from the
    // capture of a block's last word to cic_valid
    localparam int GATE_LATENCY = 2;
    localparam int CIC_LATENCY  = 26;

    localparam int ANGLE [16] = '{
        32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
        163,   81,    41,    20,   10,   5,    3,   1
    };

    localparam int SOURCE_XORSHIFT = 0;
    localparam int SOURCE_TONE     = 1;
    localparam int SOURCE_MIXED    = 2;
    localparam int SOURCE_SMALL    = 3;
    localparam int SOURCE_EXTREME  = 4;
    localparam int SOURCE_CONSTANT = 5;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        clock;
    logic        reset_n;
    logic [15:0] adc_reference_data = '0;
    logic [15:0] adc_test_data = '0;
    logic        trigger_in = 1'b0;
    logic        strobe_in = 1'b0;
    logic        trigger_out;
    logic        strobe_out;
    logic        arm = 1'b0;
    logic        windowed = 1'b0;
    logic [31:0] nco_frequency = '0;
    logic [12:0] cic_ratio = 13'd8;
    logic [5:0]  cic_shift = 6'd15;
    logic [15:0] gate_delay = '0;
    logic [15:0] gate_width = '0;
    logic [2:0]  strobe_delay = '0;
    logic        running;
    logic        restart;
    logic        cic_valid;
    logic [95:0] cic_data;
    logic        point_strobe;
    logic [17:0] strobe_block;

    initial begin
        clock = 1'b0;
        forever #4 clock = ~clock;
    end

    front_end dut (
        .clock              (clock),
        .reset_n            (reset_n),
        .scan_enable        (1'b0),
        .adc_reference_data (adc_reference_data),
        .adc_test_data      (adc_test_data),
        .trigger_in         (trigger_in),
        .strobe_in          (strobe_in),
        .trigger_out        (trigger_out),
        .strobe_out         (strobe_out),
        .arm                (arm),
        .windowed           (windowed),
        .nco_frequency      (nco_frequency),
        .cic_ratio          (cic_ratio),
        .cic_shift          (cic_shift),
        .gate_delay         (gate_delay),
        .gate_width         (gate_width),
        .strobe_delay       (strobe_delay),
        .running            (running),
        .restart            (restart),
        .cic_valid          (cic_valid),
        .cic_data           (cic_data),
        .point_strobe       (point_strobe),
        .strobe_block       (strobe_block),
        .cic_clip_event     ()
    );

    // ------------------------------------------------------------------------
    // Reference arithmetic
    // ------------------------------------------------------------------------

    function automatic logic signed [127:0] round_half_even(logic signed [127:0] value, int shift);
        logic signed [127:0] quotient;
        logic signed [127:0] remainder;
        logic signed [127:0] half;
        if (shift == 0) begin
            return value;
        end
        quotient = value >>> shift;
        remainder = value - (quotient <<< shift);
        half = 128'sd1 <<< (shift - 1);
        if (remainder > half || (remainder == half && quotient[0])) begin
            quotient = quotient + 128'sd1;
        end
        return quotient;
    endfunction

    function automatic int saturate(logic signed [127:0] value);
        if (value > 128'sd8388607) begin
            return 8388607;
        end
        if (value < -128'sd8388608) begin
            return -8388608;
        end
        return int'(value);
    endfunction

    function automatic int clamp(int value);
        if (value > 131071) begin
            return 131071;
        end
        if (value < -131071) begin
            return -131071;
        end
        return value;
    endfunction

    // Cosine and sine of sample `index`, from its phase and the CORDIC recursion
    task automatic oscillator(logic [31:0] frequency, logic [31:0] index, output int cosine, output int sine);
        logic [31:14] phase;
        int          quadrant;
        int          x;
        int          y;
        int          z;
        int          x_shifted;
        int          y_shifted;
        phase = 18'((frequency * index) >> 14);
        quadrant = int'(phase[31:30]);
        x = 79590;
        y = 0;
        z = int'(phase[29:14]);
        for (int step = 0; step < 16; step++) begin
            x_shifted = x >>> step;
            y_shifted = y >>> step;
            if (z >= 0) begin
                x = x - y_shifted;
                y = y + x_shifted;
                z = z - ANGLE[step];
            end else begin
                x = x + y_shifted;
                y = y - x_shifted;
                z = z + ANGLE[step];
            end
        end
        x = clamp(x);
        y = clamp(y);
        case (quadrant)
            0: begin
                cosine = x;
                sine = y;
            end
            1: begin
                cosine = -y;
                sine = x;
            end
            2: begin
                cosine = -x;
                sine = -y;
            end
            default: begin
                cosine = y;
                sine = -x;
            end
        endcase
    endtask

    // The design leaves out the clamp, so no residual angle may reach it
    task automatic check_cordic_range();
        int x;
        int y;
        int z;
        int x_shifted;
        int largest;
        largest = 0;
        for (int residual = 0; residual < 65536; residual++) begin
            x = 79590;
            y = 0;
            z = residual;
            for (int step = 0; step < 16; step++) begin
                x_shifted = x >>> step;
                if (z >= 0) begin
                    x = x - (y >>> step);
                    y = y + x_shifted;
                    z = z - ANGLE[step];
                end else begin
                    x = x + (y >>> step);
                    y = y - x_shifted;
                    z = z + ANGLE[step];
                end
            end
            largest = x > largest ? x : largest;
            largest = -x > largest ? -x : largest;
            largest = y > largest ? y : largest;
            largest = -y > largest ? -y : largest;
        end
        $display("front_end_tb: largest CORDIC output magnitude %0d", largest);
        if (largest > 131071) begin
            fail("CORDIC output reaches the clamp");
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference CIC state
    // ------------------------------------------------------------------------

    typedef struct {
        int          due;
        logic [95:0] data;
    } expected_output;

    logic signed [83:0] integrator_state [4][5];
    logic signed [83:0] comb_state [4][5];
    longint             sample_index;
    int                 ties_seen;
    int                 saturations_seen;
    expected_output     expected_queue [$];

    task automatic feed_sample(logic signed [15:0] reference_word, logic signed [15:0] test_word,
                               bit first, int capture_cycle);
        int                 cosine;
        int                 sine;
        longint             product [4];
        logic signed [83:0] value;
        logic signed [83:0] difference;
        logic [95:0]        packed_output;
        logic signed [127:0] rounded;
        expected_output     entry;
        if (first) begin
            for (int channel = 0; channel < 4; channel++) begin
                for (int stage = 0; stage < 5; stage++) begin
                    integrator_state[channel][stage] = '0;
                    comb_state[channel][stage] = '0;
                end
            end
        end
        oscillator(nco_frequency, 32'(sample_index), cosine, sine);
        product[0] = longint'(reference_word) * longint'(cosine);
        product[1] = -(longint'(reference_word) * longint'(sine));
        product[2] = longint'(test_word) * longint'(cosine);
        product[3] = -(longint'(test_word) * longint'(sine));
        for (int channel = 0; channel < 4; channel++) begin
            value = 84'(round_half_even(128'(product[channel]), 9));
            integrator_state[channel][0] = integrator_state[channel][0] + value;
            for (int stage = 1; stage < 5; stage++) begin
                integrator_state[channel][stage] = integrator_state[channel][stage] + integrator_state[channel][stage-1];
            end
        end
        if (sample_index % longint'(cic_ratio) == longint'(cic_ratio) - 1) begin
            for (int channel = 0; channel < 4; channel++) begin
                value = integrator_state[channel][4];
                for (int stage = 0; stage < 5; stage++) begin
                    difference = value - comb_state[channel][stage];
                    comb_state[channel][stage] = value;
                    value = difference;
                end
                rounded = round_half_even(128'(value), int'(cic_shift));
                packed_output[24*channel +: 24] = 24'(saturate(rounded));
                if (cic_shift != 0 && (128'(value) & ((128'sd1 <<< cic_shift) - 1)) == 128'sd1 <<< (cic_shift - 1)) begin
                    ties_seen++;
                end
                if (rounded != 128'(saturate(rounded))) begin
                    saturations_seen++;
                end
            end
            entry.due = capture_cycle + CIC_LATENCY;
            entry.data = packed_output;
            expected_queue.push_back(entry);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference gate and strobe state
    // ------------------------------------------------------------------------

    int          cycle;
    bit          trigger_previous;
    bit          strobe_previous;
    bit          strobe_seen [int];
    int          pending_action;
    bit          run_previous;
    bit          first_previous;
    bit          stamp_previous;
    logic [15:0] reference_previous;
    logic [15:0] test_previous;
    int          window_left;
    bit          expect_running;
    bit          expect_restart;
    bit          expect_point;
    logic [17:0] expect_block;
    int          trigger_cycle;
    int          trigger_delay;

    task automatic reference_reset();
        trigger_previous = 1'b0;
        strobe_previous = 1'b0;
        strobe_seen.delete();
        pending_action = -1;
        run_previous = 1'b0;
        first_previous = 1'b0;
        stamp_previous = 1'b0;
        reference_previous = '0;
        test_previous = '0;
        window_left = 0;
        expect_running = 1'b0;
        expect_restart = 1'b0;
        expect_point = 1'b0;
        expect_block = '0;
        expected_queue.delete();
    endtask

    task automatic reference_cycle();
        bit action;
        bit run;
        bit first;
        bit open;
        bit stamp;

        // Triggers in the pin register replace any that has not acted yet
        if (trigger_previous) begin
            pending_action = cycle + 2 + int'(gate_delay);
        end
        action = pending_action == cycle;
        if (action) begin
            pending_action = -1;
        end

        // Run and gate of the words captured in this cycle
        run = 1'b0;
        first = 1'b0;
        open = 1'b0;
        if (!arm) begin
            window_left = 0;
        end else begin
            run = run_previous | action;
            first = action & ~run_previous;
            if (!windowed) begin
                open = run;
            end else if (action) begin
                open = gate_width != 0;
                window_left = gate_width == 0 ? 0 : int'(gate_width) - 1;
            end else if (window_left > 0) begin
                open = 1'b1;
                window_left--;
            end
        end
        stamp = strobe_seen.exists(cycle - 3 - int'(strobe_delay)) && run;

        // Outputs of the next cycle, from the words captured in the last one
        expect_running = run_previous & arm;
        expect_restart = first_previous & arm;
        expect_point = stamp_previous & arm;
        if (expect_running) begin
            sample_index = first_previous ? 0 : sample_index + 1;
            expect_block = 18'(sample_index / longint'(cic_ratio));
            feed_sample(reference_previous, test_previous, first_previous, cycle - 1);
        end
        if (!arm) begin
            expected_queue.delete();
        end

        run_previous = run;
        first_previous = first;
        stamp_previous = stamp;
        reference_previous = open ? adc_reference_data : '0;
        test_previous = open ? adc_test_data : '0;
        trigger_previous = trigger_in;
        strobe_previous = strobe_in;
        if (strobe_in) begin
            strobe_seen[cycle] = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    int dump_file;

    int errors;
    int outputs_checked;
    int restarts_seen;
    int strobes_seen;
    int previous_valid_cycle;
    int steady_ratio;

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("front_end_tb: cycle %0d: %s", cycle, message);
        end
    endtask

    task automatic check_outputs();
        expected_output entry;
        if (trigger_out !== trigger_previous || strobe_out !== strobe_previous) begin
            fail("pass-through differs from the pins one cycle earlier");
        end
        if (running !== expect_running) begin
            fail($sformatf("running %b, expected %b", running, expect_running));
        end
        if (restart !== expect_restart) begin
            fail($sformatf("restart %b, expected %b", restart, expect_restart));
        end
        if (dump_file != 0 && restart === 1'b1) begin
            $fwrite(dump_file, "restart %0d\n", cycle);
        end
        if (dump_file != 0 && point_strobe === 1'b1) begin
            $fwrite(dump_file, "point %0d %0d\n", cycle, strobe_block);
        end
        if (dump_file != 0 && cic_valid === 1'b1) begin
            $fwrite(dump_file, "cic %0d %h\n", cycle, cic_data);
        end
        if (restart === 1'b1) begin
            restarts_seen++;
            if (cycle - trigger_cycle != 3 + trigger_delay + GATE_LATENCY) begin
                fail($sformatf("restart %0d cycles after the trigger", cycle - trigger_cycle));
            end
        end
        if (point_strobe !== expect_point) begin
            fail($sformatf("point_strobe %b, expected %b", point_strobe, expect_point));
        end else if (expect_point) begin
            strobes_seen++;
            if (strobe_block !== expect_block) begin
                fail($sformatf("strobe_block %0d, expected %0d", strobe_block, expect_block));
            end
        end
        if (cic_valid === 1'b1) begin
            if (expected_queue.size() == 0 || expected_queue[0].due != cycle) begin
                fail("cic_valid without an expected output");
            end else begin
                entry = expected_queue.pop_front();
                outputs_checked++;
                if (cic_data !== entry.data) begin
                    fail($sformatf("cic_data %h, expected %h", cic_data, entry.data));
                end
            end
            if (previous_valid_cycle >= 0 && cycle - previous_valid_cycle != steady_ratio) begin
                fail($sformatf("cic_valid %0d cycles after the last, R = %0d", cycle - previous_valid_cycle,
                               steady_ratio));
            end
            previous_valid_cycle = cycle;
        end else if (cic_valid !== 1'b0) begin
            fail("cic_valid unknown");
        end else if (expected_queue.size() > 0 && expected_queue[0].due <= cycle) begin
            fail("expected cic_valid missing");
            void'(expected_queue.pop_front());
        end
        if (!running) begin
            previous_valid_cycle = -1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    logic [31:0] xorshift_state = 32'h1234_5678;
    real         tone_phase;

    function automatic logic [31:0] xorshift(logic [31:0] state);
        logic [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    task automatic drive_adc(int source);
        logic [31:0] noise;
        logic [15:0] reference_value;
        logic [15:0] test_value;
        xorshift_state = xorshift(xorshift_state);
        noise = xorshift_state;
        tone_phase = tone_phase + 0.0123;
        case (source)
            SOURCE_TONE: begin
                reference_value = 16'(int'($rtoi(32000.0 * $cos(tone_phase))));
                test_value = 16'(int'($rtoi(-21000.0 * $sin(tone_phase))) + int'(signed'(noise[7:0])));
            end
            SOURCE_MIXED: begin
                reference_value = 16'(int'($rtoi(30000.0 * $cos(tone_phase))));
                test_value = 16'(int'(signed'(noise[31:16])));
            end
            SOURCE_SMALL: begin
                reference_value = 16'(int'(signed'(noise[1:0])));
                test_value = 16'(int'(signed'(noise[17:16])));
            end
            SOURCE_EXTREME: begin
                reference_value = 16'(noise[0] ? -32768 : 32767);
                test_value = 16'(noise[1] ? -32768 : int'(signed'(noise[31:16])));
            end
            SOURCE_CONSTANT: begin
                reference_value = 16'(28149);
                test_value = 16'(-28149);
            end
            default: begin
                reference_value = 16'(int'(signed'(noise[15:0])));
                test_value = 16'(int'(signed'(noise[31:16])));
            end
        endcase
        adc_reference_data = reference_value;
        adc_test_data = test_value;
    endtask

    // One clock cycle: predict from the inputs just driven, then check the
    // outputs of the next cycle
    task automatic step();
        if (dump_file != 0) begin
            $fwrite(dump_file, "in %0d %0d %0d %0d %0d %0d\n", cycle, arm, trigger_in, strobe_in,
                    signed'(adc_reference_data), signed'(adc_test_data));
        end
        if (trigger_in) begin
            trigger_cycle = cycle;
            trigger_delay = int'(gate_delay);
        end
        reference_cycle();
        @(negedge clock);
        cycle++;
        check_outputs();
    endtask

    // Triggers and strobes are offsets from the cycle in which arm rises
    typedef struct {
        string       name;
        int          ratio;
        int          shift;
        bit          windowed;
        int          delay;
        int          width;
        int          strobe_delay;
        logic [31:0] frequency;
        int          source;
        int          length;
        int          triggers [$];
        int          strobes [$];
        int          delay_change_at;
        int          delay_change;
        int          width_change_at;
        int          width_change;
        int          minimum_outputs;
        int          idle;
    } scenario;

    task automatic run_scenario(scenario test);
        int outputs_before;
        int ties_before;
        int saturations_before;
        int restarts_before;
        int strobes_before;
        bit triggered;
        bit strobed;

        outputs_before = outputs_checked;
        ties_before = ties_seen;
        saturations_before = saturations_seen;
        restarts_before = restarts_seen;
        strobes_before = strobes_seen;

        // Configuration changes only while disarmed
        arm = 1'b0;
        cic_ratio = 13'(test.ratio);
        cic_shift = 6'(test.shift);
        windowed = test.windowed;
        gate_delay = 16'(test.delay);
        gate_width = 16'(test.width);
        strobe_delay = 3'(test.strobe_delay);
        nco_frequency = test.frequency;
        steady_ratio = test.ratio;
        tone_phase = 0.0;
        if (dump_file != 0) begin
            $fwrite(dump_file, "scenario %s %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", test.name,
                    test.ratio, test.shift, test.windowed, test.delay, test.width, test.strobe_delay,
                    test.frequency, test.delay_change_at, test.width_change_at);
        end

        for (int offset = -test.idle; offset < test.length; offset++) begin
            triggered = 1'b0;
            strobed = 1'b0;
            foreach (test.triggers[index]) begin
                triggered |= test.triggers[index] == offset;
            end
            foreach (test.strobes[index]) begin
                strobed |= test.strobes[index] == offset;
            end
            trigger_in = triggered;
            strobe_in = strobed;
            arm = offset >= 0;
            if (offset == test.delay_change_at) begin
                gate_delay = 16'(test.delay_change);
            end
            if (offset == test.width_change_at) begin
                gate_width = 16'(test.width_change);
            end
            drive_adc(test.source);
            step();
        end
        trigger_in = 1'b0;
        strobe_in = 1'b0;
        arm = 1'b0;
        step();

        $display("front_end_tb: %s, R %0d, shift %0d: %0d outputs, %0d restarts, %0d strobes, %0d ties, %0d saturated",
                 test.name, test.ratio, test.shift, outputs_checked - outputs_before,
                 restarts_seen - restarts_before, strobes_seen - strobes_before,
                 ties_seen - ties_before, saturations_seen - saturations_before);
        if (outputs_checked - outputs_before < test.minimum_outputs) begin
            fail($sformatf("%s compared %0d outputs, fewer than %0d", test.name,
                           outputs_checked - outputs_before, test.minimum_outputs));
        end
        if (restarts_seen - restarts_before != 1) begin
            fail($sformatf("%s restarted %0d times", test.name, restarts_seen - restarts_before));
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    scenario test;

    initial begin
        reset_n = 1'b0;
        errors = 0;
        outputs_checked = 0;
        restarts_seen = 0;
        strobes_seen = 0;
        previous_valid_cycle = -1;
        steady_ratio = 8;
        cycle = 0;
        trigger_cycle = 0;
        trigger_delay = 0;
        sample_index = 0;
        ties_seen = 0;
        saturations_seen = 0;
        dump_file = 0;
        if ($test$plusargs("dump")) begin
            dump_file = $fopen("front_end_dump.txt", "w");
        end
        reference_reset();
        check_cordic_range();

        // Reset
        repeat (10) @(negedge clock);
        reset_n = 1'b1;

        // Continuous at R = 8, a trigger before arming, two that replace
        // each other and strobes before and after the restart
        test = '{name: "continuous R8", ratio: 8, shift: 15, windowed: 0, delay: 0, width: 0,
                 strobe_delay: 0, frequency: 32'h1A2B_3C4D, source: SOURCE_XORSHIFT, length: 3000,
                 triggers: '{-30, 10, 11, 400, 1500}, strobes: '{3, 14, 15, 100, 101, 777, 2000},
                 delay_change_at: 450, delay_change: 9, width_change_at: -100, width_change: 0,
                 minimum_outputs: 360, idle: 40};
        run_scenario(test);

        // Windowed at R = 64 with a rounding shift, retriggers inside and
        // outside windows and triggers replaced while delayed
        test = '{name: "windowed R64", ratio: 64, shift: 31, windowed: 1, delay: 5, width: 200,
                 strobe_delay: 3, frequency: 32'h0123_4567, source: SOURCE_MIXED, length: 9000,
                 triggers: '{20, 300, 420, 423, 1000, 1100, 1104, 1105, 1300, 1306, 2600, 2641, 5000, 5043, 5150},
                 strobes: '{0, 30, 500, 1234, 4000, 4001, 8000},
                 delay_change_at: 2000, delay_change: 40, width_change_at: 4500, width_change: 70,
                 minimum_outputs: 130, idle: 40};
        run_scenario(test);

        // Windowed with fixed settings, for comparison with the model
        test = '{name: "windowed R8", ratio: 8, shift: 16, windowed: 1, delay: 3, width: 90,
                 strobe_delay: 5, frequency: 32'h7654_3210, source: SOURCE_TONE, length: 2500,
                 triggers: '{2, 60, 200, 204, 205, 600, 606, 1000, 1002, 1500}, strobes: '{0, 90, 1700},
                 delay_change_at: -100, delay_change: 0, width_change_at: -100, width_change: 0,
                 minimum_outputs: 300, idle: 40};
        run_scenario(test);

        // Small words and a short shift, so the CIC rounding often ties
        test = '{name: "ties R8", ratio: 8, shift: 3, windowed: 0, delay: 17, width: 0,
                 strobe_delay: 7, frequency: 32'h1357_9BDF, source: SOURCE_SMALL, length: 2000,
                 triggers: '{5}, strobes: '{1, 50, 51, 52, 999},
                 delay_change_at: -100, delay_change: 0, width_change_at: -100, width_change: 0,
                 minimum_outputs: 240, idle: 40};
        run_scenario(test);

        // Full-scale words and a gain that saturates, at a ratio that is
        // not a power of two, and a window of width zero
        test = '{name: "saturating R13", ratio: 13, shift: 10, windowed: 1, delay: 2, width: 600,
                 strobe_delay: 1, frequency: 32'hFEDC_BA98, source: SOURCE_EXTREME, length: 3000,
                 triggers: '{8, 900, 1900, 2400}, strobes: '{70, 905, 2500},
                 delay_change_at: -100, delay_change: 0, width_change_at: 1800, width_change: 0,
                 minimum_outputs: 200, idle: 40};
        run_scenario(test);

        // Largest ratio at unity gain with a tone
        test = '{name: "continuous R4096", ratio: 4096, shift: 60, windowed: 0, delay: 300, width: 0,
                 strobe_delay: 2, frequency: 32'h0001_0000, source: SOURCE_TONE, length: 30000,
                 triggers: '{100, 20000}, strobes: '{50, 5000, 25000},
                 delay_change_at: -100, delay_change: 0, width_change_at: -100, width_change: 0,
                 minimum_outputs: 6, idle: 40};
        run_scenario(test);

        // A constant word whose steady output rounds from 2^23 - 1 up to 2^23
        test = '{name: "rounding carry R25", ratio: 25, shift: 23, windowed: 0, delay: 0, width: 0,
                 strobe_delay: 0, frequency: 32'h0000_0000, source: SOURCE_CONSTANT, length: 1000,
                 triggers: '{0}, strobes: '{600},
                 delay_change_at: -100, delay_change: 0, width_change_at: -100, width_change: 0,
                 minimum_outputs: 38, idle: 40};
        run_scenario(test);

        // Random configurations
        for (int round = 0; round < 24; round++) begin
            xorshift_state = xorshift(xorshift_state);
            test.name = $sformatf("random %0d", round);
            test.ratio = 8 + int'(xorshift_state[4:0]);
            test.shift = 5 * $clog2(test.ratio) + int'(xorshift_state[8:5]) - 10;
            test.windowed = xorshift_state[11];
            test.delay = int'(xorshift_state[15:12]);
            test.width = 50 + int'(xorshift_state[23:16]);
            test.strobe_delay = int'(xorshift_state[26:24]);
            test.frequency = xorshift(xorshift_state);
            test.source = int'(xorshift_state[31:27]) % 5;
            test.length = 1500;
            test.triggers = '{3, 250, 600, 603, 1000};
            test.strobes = '{0, 40, 41, 333, 1200};
            test.delay_change_at = 500;
            test.delay_change = int'(xorshift_state[30:28]);
            test.width_change_at = 700;
            test.width_change = int'(xorshift_state[20:13]);
            test.minimum_outputs = 1300 / test.ratio;
            test.idle = 40;
            run_scenario(test);
        end

        // Rearming one cycle after disarming, with outputs still in flight
        for (int round = 0; round < 2; round++) begin
            test.name = $sformatf("rearm %0d", round);
            test.windowed = 0;
            test.ratio = 8;
            test.shift = 15;
            test.delay = 0;
            test.length = 400;
            test.triggers = '{0};
            test.strobes = '{9};
            test.delay_change_at = -100;
            test.width_change_at = -100;
            test.minimum_outputs = 45;
            test.idle = 1;
            run_scenario(test);
        end

        // Reset in mid-run clears the outputs, and a run after it starts clean
        test = '{name: "before reset", ratio: 8, shift: 15, windowed: 0, delay: 0, width: 0,
                 strobe_delay: 0, frequency: 32'h1111_1111, source: SOURCE_XORSHIFT, length: 300,
                 triggers: '{1}, strobes: '{2},
                 delay_change_at: -100, delay_change: 0, width_change_at: -100, width_change: 0,
                 minimum_outputs: 30, idle: 40};
        run_scenario(test);
        arm = 1'b1;
        trigger_in = 1'b1;
        @(negedge clock);
        reset_n = 1'b0;
        arm = 1'b0;
        repeat (8) begin
            @(negedge clock);
            if (trigger_out !== 1'b0 || strobe_out !== 1'b0 || running !== 1'b0 || cic_valid !== 1'b0) begin
                fail("outputs not cleared in reset");
            end
        end
        trigger_in = 1'b0;
        reset_n = 1'b1;
        reference_reset();
        test.name = "after reset";
        run_scenario(test);

        repeat (5) step();
        $display("front_end_tb: %0d outputs of four channels compared, %0d restarts, %0d strobes",
                 outputs_checked, restarts_seen, strobes_seen);
        $display("front_end_tb: trigger to gate %0d cycles at GATE_DELAY 0, ADC capture to cic_valid %0d cycles",
                 3, CIC_LATENCY);
        if (errors != 0) begin
            $fatal(1, "front_end FAIL (%0d errors)", errors);
        end
        if (dump_file != 0) begin
            $fclose(dump_file);
        end
        $display("front_end PASS");
        $finish;
    end

endmodule
