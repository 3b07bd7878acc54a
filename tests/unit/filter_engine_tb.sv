// ----------------------------------------------------------------------------
// filter_engine_tb.sv
// Unit testbench of the MAC lanes, history and banks
// ----------------------------------------------------------------------------

module filter_engine_tb;

    parameter int LANES = 16;

    localparam int GROUPS = LANES / 4;
    localparam int TAPS = 2 * LANES;
    localparam int LOW_GROUPS = (GROUPS + 1) / 2;
    localparam int MAXIMUM_LENGTH = 256 - 2 * (GROUPS - 1);
    localparam int OUTPUTS_PER_RUN = 48;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic                  clock = 1'b0;
    logic                  reset_n = 1'b0;
    logic                  running = 1'b0;
    logic                  restart = 1'b0;
    logic                  cic_valid = 1'b0;
    logic [95:0]           cic_data = '0;
    logic [TAPS*18-1:0]    fir1_coefficients = '0;
    logic [7:0]            fir2_length = 8'd64;
    logic                  active_bank = 1'b0;
    logic                  pass_start;
    logic                  fir2_valid;
    logic [95:0]           fir2_data;
    logic [1:0]            generator_enable = '0;
    logic [1:0]            generator_write = '0;
    logic [1:0][7:0]       generator_address = '0;
    logic [1:0][63:0]      generator_data = '0;
    logic [1:0][63:0]      generator_mask = '0;
    logic [63:0]           generator_low_read_data;
    logic [63:0]           generator_high_read_data;

    always #4 clock = ~clock;

    filter_engine #(.LANES(LANES)) dut (
        .clock                    (clock),
        .reset_n                  (reset_n),
        .scan_enable              (1'b0),
        .running                  (running),
        .restart                  (restart),
        .cic_valid                (cic_valid),
        .cic_data                 (cic_data),
        .fir1_coefficients        (fir1_coefficients),
        .fir2_length              (fir2_length),
        .active_bank              (active_bank),
        .pass_start               (pass_start),
        .fir2_valid               (fir2_valid),
        .fir2_data                (fir2_data),
        .generator_low_enable     (generator_enable[0]),
        .generator_low_write      (generator_write[0]),
        .generator_low_address    (generator_address[0]),
        .generator_low_data       (generator_data[0]),
        .generator_low_mask       (generator_mask[0]),
        .generator_low_read_data  (generator_low_read_data),
        .generator_high_enable    (generator_enable[1]),
        .generator_high_write     (generator_write[1]),
        .generator_high_address   (generator_address[1]),
        .generator_high_data      (generator_data[1]),
        .generator_high_mask      (generator_mask[1]),
        .generator_high_read_data (generator_high_read_data)
    );

    // ========================================================================
    // Reference state
    // ========================================================================

    int          errors = 0;
    longint      cycle = 0;
    int          fir1_taps [TAPS];
    int          length;
    int          inputs [4][$];
    longint      input_cycle [$];
    int          fir1_outputs [4][$];
    int          coefficient_sets [$][256];
    int          bank_set [2];
    logic [63:0] bank_words [2][2][256];
    int          pass_sets [$];
    int          outputs_seen = 0;
    bit          swap_wanted = 1'b0;
    bit          corrupt = 1'b0;
    longint      latency_minimum = 0;
    longint      latency_maximum = 0;
    int          backlog_maximum = 0;
    int          swaps = 0;
    int          saturated = 0;

    always @(posedge clock) begin
        cycle <= cycle + 1;
    end

    function automatic longint wrap48(longint value);
        return (value <<< 16) >>> 16;
    endfunction

    function automatic int round_saturate(longint sum);
        longint quotient;
        longint remainder;
        quotient = wrap48(sum) >>> 17;
        remainder = wrap48(sum) & 64'h1ffff;
        if (remainder > 64'h10000 || (remainder == 64'h10000 && quotient[0])) begin
            quotient = quotient + 1;
        end
        if (quotient > 8388607) begin
            return 8388607;
        end
        if (quotient < -8388608) begin
            return -8388608;
        end
        return int'(quotient);
    endfunction

    function automatic int input_sample(int channel, int index);
        if (index < 0) begin
            return 0;
        end
        return inputs[channel][index];
    endfunction

    // y1[m], computed once the inputs are there
    function automatic int fir1_output(int channel, int index);
        longint sum;
        if (index < 0) begin
            return 0;
        end
        while (fir1_outputs[channel].size() <= index) begin
            int m;
            m = fir1_outputs[channel].size();
            sum = 0;
            for (int tap = 0; tap < TAPS; tap++) begin
                sum = sum + longint'(fir1_taps[tap]) * longint'(input_sample(channel, 2 * m - tap));
            end
            fir1_outputs[channel].push_back(round_saturate(sum));
        end
        return fir1_outputs[channel][index];
    endfunction

    function automatic int fir2_output(int channel, int index, int set);
        longint sum;
        sum = 0;
        for (int s = 0; s < length; s++) begin
            sum = sum + longint'(coefficient_sets[set][s]) * longint'(fir1_output(channel, 2 * index - length + 1 + s));
        end
        return round_saturate(sum);
    endfunction

    function automatic int signed18(logic [17:0] value);
        return int'($signed(value));
    endfunction

    // ========================================================================
    // Generator port
    // ========================================================================

    task automatic idle_port();
        generator_enable = '0;
        generator_write = '0;
    endtask

    // Bank word at address t: field of group g holds c[t - 2g].
    task automatic bank_image(int set, output logic [63:0] low_word [256], output logic [63:0] high_word [256]);
        for (int address = 0; address < 256; address++) begin
            low_word[address] = {$urandom, $urandom};
            high_word[address] = {$urandom, $urandom};
            for (int group = 0; group < GROUPS; group++) begin
                int s;
                int field;
                s = address - 2 * group;
                field = group < LOW_GROUPS ? group : group - LOW_GROUPS;
                if (s >= 0 && s < length) begin
                    if (group < LOW_GROUPS) begin
                        low_word[address][18*field +: 18] = 18'(coefficient_sets[set][s]);
                    end else begin
                        high_word[address][18*field +: 18] = 18'(coefficient_sets[set][s]);
                    end
                end
            end
        end
    endtask

    // Writes the idle bank, one word per half per cycle.
    task automatic write_idle_bank(int set);
        logic [63:0] low_word [256];
        logic [63:0] high_word [256];
        int          bank;
        bank = active_bank ? 0 : 1;
        bank_image(set, low_word, high_word);
        for (int address = 0; address < 256; address++) begin
            @(negedge clock);
            if ((active_bank ? 0 : 1) != bank) begin
                $error("idle bank changed during a generator write");
                errors++;
            end
            generator_enable = 2'b11;
            generator_write = 2'b11;
            generator_address[0] = 8'(address);
            generator_address[1] = 8'(address);
            generator_data[0] = low_word[address];
            generator_data[1] = high_word[address];
            generator_mask[0] = '1;
            generator_mask[1] = '1;
            bank_words[bank][0][address] = low_word[address];
            bank_words[bank][1][address] = high_word[address];
        end
        @(negedge clock);
        idle_port();
        bank_set[bank] = set;
    endtask

    // Reads the whole idle bank back; data is due three cycles after enable.
    task automatic check_idle_bank();
        int bank;
        bank = active_bank ? 0 : 1;
        for (int address = 0; address < 256 + 3; address++) begin
            @(negedge clock);
            if (address >= 3) begin
                if (generator_low_read_data !== bank_words[bank][0][address-3] ||
                    generator_high_read_data !== bank_words[bank][1][address-3]) begin
                    $error("bank %0d word %0d reads %h %h, expected %h %h", bank, address - 3,
                           generator_high_read_data, generator_low_read_data,
                           bank_words[bank][1][address-3], bank_words[bank][0][address-3]);
                    errors++;
                end
            end
            if (address < 256) begin
                generator_enable = 2'b11;
                generator_write = 2'b00;
                generator_address[0] = 8'(address);
                generator_address[1] = 8'(address);
            end else begin
                idle_port();
            end
        end
    endtask

    // Masked write of a few idle-bank words, checked by reading them back.
    task automatic check_masked_writes(int count);
        int bank;
        bank = active_bank ? 0 : 1;
        for (int index = 0; index < count; index++) begin
            int          address;
            int          half;
            logic [63:0] data;
            logic [63:0] mask;
            address = 200 + index;
            half = index % 2;
            data = {$urandom, $urandom};
            mask = {$urandom, $urandom};
            @(negedge clock);
            generator_enable[half] = 1'b1;
            generator_write[half] = 1'b1;
            generator_address[half] = 8'(address);
            generator_data[half] = data;
            generator_mask[half] = mask;
            bank_words[bank][half][address] = (bank_words[bank][half][address] & ~mask) | (data & mask);
            @(negedge clock);
            generator_write[half] = 1'b0;
            @(negedge clock);
            idle_port();
            @(negedge clock);
            @(negedge clock);
            if ((half == 0 ? generator_low_read_data : generator_high_read_data) !== bank_words[bank][half][address]) begin
                $error("masked write to bank %0d half %0d word %0d lost", bank, half, address);
                errors++;
            end
        end
    endtask

    // ========================================================================
    // Bank control stand-in: swap at a pass start, seen the next cycle
    // ========================================================================

    always @(posedge clock) begin
        if (running && pass_start) begin
            if (swap_wanted) begin
                swaps++;
                active_bank <= ~active_bank;
                swap_wanted <= 1'b0;
                pass_sets.push_back(bank_set[active_bank ? 0 : 1]);
            end else begin
                pass_sets.push_back(bank_set[active_bank ? 1 : 0]);
            end
        end
    end

    // ========================================================================
    // Output check
    // ========================================================================

    int     use_count = 0;
    longint use_cycles = 0;
    longint measure_start = 0;
    int     measure_passes = 0;
    bit     measuring = 1'b0;
    bit     counting = 1'b0;
    int     pass_count = 0;

    // Running as the engine saw it at the last edge
    bit running_sampled = 1'b0;

    always @(posedge clock) begin
        running_sampled <= running;
    end

    always @(posedge clock) begin
        if (!running) begin
            pass_count <= 0;
        end else if (pass_start) begin
            pass_count <= pass_count + 1;
        end
    end

    always @(negedge clock) begin
        if (reset_n) begin
            if (counting) begin
                use_count = use_count + $countones(dut.sequencer.issue_valid);
            end
        end
        if (fir2_valid) begin
            if (!running_sampled) begin
                $error("fir2_valid while not running");
                errors++;
            end else begin
                int pass;
                int set;
                int expected;
                int got;
                longint latency;
                pass = outputs_seen / GROUPS;
                if (pass >= pass_sets.size()) begin
                    $error("output %0d has no pass start", outputs_seen);
                    errors++;
                    set = 0;
                end else begin
                    set = pass_sets[pass];
                end
                for (int channel = 0; channel < 4; channel++) begin
                    expected = fir2_output(channel, outputs_seen, set);
                    if (corrupt && outputs_seen == 5 && channel == 2) begin
                        expected = expected ^ 1;
                    end
                    got = int'($signed(fir2_data[24*channel +: 24]));
                    if (got == 8388607 || got == -8388608) begin
                        saturated++;
                    end
                    if (got != expected) begin
                        if (errors < 20) begin
                            $error("y2[%0d] channel %0d is %0d, expected %0d", outputs_seen, channel, got, expected);
                        end
                        errors++;
                    end
                end
                latency = cycle - input_cycle[4 * outputs_seen];
                if ($test$plusargs("trace")) begin
                    $display("cycle %0d output %0d latency %0d", cycle, outputs_seen, latency);
                end
                if (outputs_seen == 0 || latency < latency_minimum) begin
                    latency_minimum = latency;
                end
                if (outputs_seen == 0 || latency > latency_maximum) begin
                    latency_maximum = latency;
                end
                outputs_seen++;
            end
        end
    end

    // ========================================================================
    // Rounding alone, ties and limits included
    // ========================================================================

    logic [47:0] rounding_sum;
    logic [23:0] rounding_result;

    fir_rounding rounding (
        .sum    (rounding_sum),
        .result (rounding_result)
    );

    task automatic check_rounding();
        for (int index = 0; index < 4000; index++) begin
            longint value;
            case (index % 4)
                0: value = wrap48({$urandom, $urandom});
                1: value = (longint'(int'($urandom)) <<< 17) + 64'h10000;
                2: value = (longint'($urandom_range(0, 1 << 26)) - (1 << 25)) * 65536;
                default: value = (longint'($urandom_range(0, 64)) - 32 + (index % 8 == 3 ? 8388607 : -8388608)) * 131072
                                 + longint'($urandom_range(0, 131071));
            endcase
            rounding_sum = 48'(value);
            #1;
            if (int'($signed(rounding_result)) != round_saturate(value)) begin
                $error("rounding of %0d gives %0d, expected %0d", value, int'($signed(rounding_result)), round_saturate(value));
                errors++;
            end
        end
    endtask

    // ========================================================================
    // Idle-bank rewrite and utilization, alongside a run
    // ========================================================================

    bit run_active = 1'b0;
    bit run_rewrite = 1'b0;
    bit run_measure = 1'b0;
    bit rewriting = 1'b0;

    initial begin
        forever begin
            wait (run_active && run_rewrite);
            rewriting = 1'b1;
            wait (pass_count >= 2);
            new_coefficient_set();
            write_idle_bank(coefficient_sets.size() - 1);
            check_idle_bank();
            check_masked_writes(4);
            swap_wanted = 1'b1;
            wait (pass_count >= 6 && !swap_wanted);
            new_coefficient_set();
            write_idle_bank(coefficient_sets.size() - 1);
            swap_wanted = 1'b1;
            rewriting = 1'b0;
            wait (!run_active);
        end
    end

    initial begin
        forever begin
            wait (run_active && run_measure);
            measuring = 1'b1;
            wait (pass_count >= 6);
            @(posedge pass_start);
            @(negedge clock);
            measure_start = cycle;
            use_count = 0;
            counting = 1'b1;
            repeat (5) @(posedge pass_start);
            @(negedge clock);
            counting = 1'b0;
            use_cycles = cycle - measure_start;
            measuring = 1'b0;
            wait (!run_active);
        end
    end

    // ========================================================================
    // Runs
    // ========================================================================

    // Lag of each group behind the newest CIC output
    for (genvar group = 0; group < GROUPS; group++) begin : backlog_block
        always @(negedge clock) begin
            if (int'(dut.sequencer.group_block[group].backlog) > backlog_maximum) begin
                backlog_maximum = int'(dut.sequencer.group_block[group].backlog);
            end
        end
    end

    task automatic new_coefficient_set();
        int set [256];
        int shift;
        shift = coefficient_sets.size() % 3 == 1 ? 0 : $urandom_range(2, 6);
        for (int s = 0; s < 256; s++) begin
            set[s] = signed18(18'($urandom)) >>> shift;
        end
        coefficient_sets.push_back(set);
    endtask

    // One run from restart: R, L2, input scale, swap and rewrite options.
    // end_by_restart ends the run with a restart instead of dropping running.
    task automatic run(int ratio, int fir2_taps, int input_shift, bit rewrite, bit end_by_restart, bit measure);
        longint start;

        // Configuration while stopped; after a restart the run goes on as it is
        length = fir2_taps;
        if (!running) begin
            @(negedge clock);
            running = 1'b0;
            fir2_length = 8'(fir2_taps);
            for (int tap = 0; tap < TAPS; tap++) begin
                fir1_taps[tap] = signed18(18'($urandom)) >>> $urandom_range(2, 5);
                fir1_coefficients[18*tap +: 18] = 18'(fir1_taps[tap]);
            end
            new_coefficient_set();
            write_idle_bank(coefficient_sets.size() - 1);
            @(negedge clock);
            active_bank = ~active_bank;
            new_coefficient_set();
            write_idle_bank(coefficient_sets.size() - 1);
            @(negedge clock);
            active_bank = ~active_bank;
            @(negedge clock);
            running = 1'b1;
            restart = 1'b1;
            @(negedge clock);
            restart = 1'b0;
        end

        for (int channel = 0; channel < 4; channel++) begin
            inputs[channel].delete();
            fir1_outputs[channel].delete();
        end
        input_cycle.delete();
        pass_sets.delete();
        outputs_seen = 0;

        // CIC outputs every R cycles
        repeat (5) @(negedge clock);

        start = cycle;
        run_rewrite = rewrite;
        run_measure = measure;
        run_active = 1'b1;
        while ((outputs_seen < OUTPUTS_PER_RUN || rewriting || measuring) && cycle - start <= 200000) begin
            @(negedge clock);
            if ((cycle - start) % ratio == 0) begin
                cic_valid = 1'b1;
                for (int channel = 0; channel < 4; channel++) begin
                    int value;
                    value = int'($signed(24'($urandom))) >>> (channel == 3 ? 0 : input_shift);
                    inputs[channel].push_back(value);
                    cic_data[24*channel +: 24] = 24'(value);
                end
                input_cycle.push_back(cycle);
            end else begin
                cic_valid = 1'b0;
            end
        end
        if (outputs_seen < OUTPUTS_PER_RUN) begin
            $error("run stalled after %0d outputs", outputs_seen);
            errors++;
        end
        run_active = 1'b0;
        @(negedge clock);
        cic_valid = 1'b0;

        if (measure) begin
            $display("FIGURE tap_products_per_cycle %0.2f (R = %0d, L1 = %0d, L2 = %0d, over %0d cycles)",
                     4.0 * use_count / use_cycles, ratio, TAPS, fir2_taps, use_cycles);
            $display("FIGURE tap_products_per_cycle_from_rate %0.2f",
                     4.0 * (fir2_taps + 2.0 * TAPS) / (4.0 * ratio));
        end
        $display("run R = %0d L2 = %0d: %0d outputs, latency x[4j] to y2[j] %0d to %0d cycles, %0d errors",
                 ratio, fir2_taps, outputs_seen, latency_minimum, latency_maximum, errors);

        // Stop, and nothing may come out afterwards
        if (end_by_restart) begin
            @(negedge clock);
            restart = 1'b1;
            @(negedge clock);
            restart = 1'b0;
        end else begin
            @(negedge clock);
            running = 1'b0;
        end
        @(negedge clock);
        outputs_seen = 1 << 30;
        repeat (3 * ratio) @(negedge clock);
        if (fir2_valid) begin
            $error("output after the run ended");
            errors++;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int fir2_maximum;
        int first_ratio;
        corrupt = $test$plusargs("corrupt");
        if (!$value$plusargs("ratio=%d", first_ratio)) begin
            first_ratio = 8;
        end
        if (!$value$plusargs("fir2_maximum=%d", fir2_maximum)) begin
            fir2_maximum = 16 * GROUPS;
        end
        repeat (4) @(negedge clock);
        reset_n = 1'b1;
        repeat (4) @(negedge clock);

        check_rounding();

        // Generator port alone, both banks
        length = fir2_maximum;
        new_coefficient_set();
        write_idle_bank(0);
        check_idle_bank();
        check_masked_writes(6);
        active_bank = 1'b1;
        write_idle_bank(0);
        check_idle_bank();
        active_bank = 1'b0;

        run(first_ratio, fir2_maximum, 2, 1'b1, 1'b0, 1'b1);
        run(16, (32 * GROUPS < MAXIMUM_LENGTH) ? 32 * GROUPS : MAXIMUM_LENGTH, 0, 1'b1, 1'b0, 1'b0);
        run(8, 8 * GROUPS + 5, 4, 1'b0, 1'b1, 1'b0);
        run(8, 8 * GROUPS + 5, 1, 1'b1, 1'b0, 1'b0);
        run(16, 16 * GROUPS, 3, 1'b1, 1'b0, 1'b1);
        run(8, 8, 2, 1'b0, 1'b0, 1'b0);

        $display("simulated %0d cycles, %0d bank swaps, %0d saturated output words", cycle, swaps, saturated);
        $display("largest lane group backlog %0d of 4 buffer entries", backlog_maximum);
        if (errors == 0) begin
            $display("filter_engine PASS");
        end else begin
            $display("filter_engine FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
