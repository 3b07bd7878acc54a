// ----------------------------------------------------------------------------
// kinross_tb.sv
// Self-checking top-level testbench of the receiver
// ----------------------------------------------------------------------------

module kinross_tb #(
    parameter int LANES = 16
);

    import kinross_bench_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Lane figures
    // ========================================================================

    // The design takes LANES only where a run script builds a copy of this
    // bench with the parameter passed on, since sign-off refuses a bench that
    // overrides the design's parameters.
    localparam int GROUPS     = LANES / 4;
    localparam int FIR1_TAPS  = 2 * LANES;
    localparam int FIR2_LIMIT = 256 - 2 * (GROUPS - 1) < 255 ? 256 - 2 * (GROUPS - 1) : 255;

    // Smallest ratios at which the register defaults (L2 = 64) and the
    // longest FIR2 that the register run arms fit the slot limit L2 <= 2GR
    localparam int LONG_LENGTH   = FIR2_LIMIT < 250 ? FIR2_LIMIT : 250;
    localparam int DEFAULT_RATIO = (64 + 2 * GROUPS - 1) / (2 * GROUPS) > 8
                                   ? (64 + 2 * GROUPS - 1) / (2 * GROUPS) : 8;
    localparam int LONG_RATIO    = (LONG_LENGTH + 2 * GROUPS - 1) / (2 * GROUPS);

    // ========================================================================
    // Clocks
    // ========================================================================

    function automatic real real_plusarg(string format, real default_value);
        real value = default_value;
        void'($value$plusargs(format, value));
        return value;
    endfunction

    real     sample_period = real_plusarg("period_ns=%f", 8.0);
    real     config_period = real_plusarg("config_ns=%f", 40.0);
    real     run_config_period = config_period;
    real     config_offset = real_plusarg("config_offset_ns=%f", 7.1);
    realtime sample_rise_time = 0.0;
    realtime config_rise_time = 0.0;
    realtime config_hold_until = 0.0;
    longint  cycle = 0;

    logic sample_clk = 1'b0;
    logic config_clk = 1'b0;

    initial begin : sample_clock
        forever begin
            #(sample_period / 2);
            cycle++;
            sample_rise_time = $realtime;
            sample_clk = 1'b1;
            #(sample_period / 2);
            sample_clk = 1'b0;
        end
    end

    // The low phase can be stretched to place a config_clk edge exactly
    initial begin : config_clock
        #(config_offset);
        forever begin
            config_rise_time = $realtime;
            config_clk = 1'b1;
            #(config_period / 2);
            config_clk = 1'b0;
            #(config_period / 2);
            if (config_hold_until > $realtime)
                #(config_hold_until - $realtime);
        end
    end

    function automatic realtime edge_time(longint edge_index);
        return sample_rise_time + (edge_index - cycle) * sample_period;
    endfunction

    // ========================================================================
    // Design
    // ========================================================================

    logic        sample_rst_n = 1'b1;
    logic        config_rst_n = 1'b1;
    logic [15:0] adc_reference_data = '0;
    logic [15:0] adc_test_data = '0;
    logic        trigger_in = 1'b0;
    logic        strobe_in = 1'b0;
    logic        trigger_out;
    logic        strobe_out;
    logic [63:0] chain_in_data;
    logic [7:0]  chain_in_tag;
    logic        chain_in_valid;
    logic        chain_in_ready;
    logic [63:0] chain_out_data;
    logic [7:0]  chain_out_tag;
    logic        chain_out_valid;
    logic        chain_out_ready;
    logic        config_req;
    logic        config_write;
    logic [11:0] config_addr;
    logic [31:0] config_wdata;
    logic        config_ack;
    logic [31:0] config_rdata;
    logic [15:0] scan_out;

    kinross dut (
        .sample_clk         (sample_clk),
        .sample_rst_n       (sample_rst_n),
        .adc_reference_data (adc_reference_data),
        .adc_test_data      (adc_test_data),
        .trigger_in         (trigger_in),
        .strobe_in          (strobe_in),
        .trigger_out        (trigger_out),
        .strobe_out         (strobe_out),
        .chain_in_data      (chain_in_data),
        .chain_in_tag       (chain_in_tag),
        .chain_in_valid     (chain_in_valid),
        .chain_in_ready     (chain_in_ready),
        .chain_out_data     (chain_out_data),
        .chain_out_tag      (chain_out_tag),
        .chain_out_valid    (chain_out_valid),
        .chain_out_ready    (chain_out_ready),
        .config_clk         (config_clk),
        .config_rst_n       (config_rst_n),
        .config_req         (config_req),
        .config_write       (config_write),
        .config_addr        (config_addr),
        .config_wdata       (config_wdata),
        .config_ack         (config_ack),
        .config_rdata       (config_rdata),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .scan_in            (16'h0000),
        .scan_out           (scan_out)
    );

    register_master master (
        .config_clk   (config_clk),
        .config_rst_n (config_rst_n),
        .config_ack   (config_ack),
        .config_rdata (config_rdata),
        .sample_cycle (cycle),
        .config_req   (config_req),
        .config_write (config_write),
        .config_addr  (config_addr),
        .config_wdata (config_wdata)
    );

    chain_checker chain (
        .sample_clk      (sample_clk),
        .sample_rst_n    (sample_rst_n),
        .sample_cycle    (cycle),
        .chain_out_data  (chain_out_data),
        .chain_out_tag   (chain_out_tag),
        .chain_out_valid (chain_out_valid),
        .chain_out_ready (chain_out_ready),
        .chain_in_data   (chain_in_data),
        .chain_in_tag    (chain_in_tag),
        .chain_in_valid  (chain_in_valid),
        .chain_in_ready  (chain_in_ready)
    );

    pin_checker pins (
        .sample_clk       (sample_clk),
        .sample_rst_n     (sample_rst_n),
        .sample_cycle     (cycle),
        .sample_rise_time (sample_rise_time),
        .trigger_in       (trigger_in),
        .strobe_in        (strobe_in),
        .trigger_out      (trigger_out),
        .strobe_out       (strobe_out),
        .chain_out_data   (chain_out_data),
        .chain_out_tag    (chain_out_tag),
        .chain_out_valid  (chain_out_valid),
        .chain_in_ready   (chain_in_ready)
    );

    // ========================================================================
    // Sample-domain stimulus
    // ========================================================================

    string       test_name = "";
    logic [31:0] random_state = 32'h6D2B_79F5;

    bit          segment_running = 1'b0;
    longint      origin = 0;
    int          adc_mode = ADC_XORSHIFT;
    logic [31:0] adc_value = '0;
    logic [31:0] adc_state = '0;
    longint      trigger_cycles [$];
    longint      strobe_cycles [$];
    int          trigger_next = 0;
    int          strobe_next = 0;
    bit          pin_noise = 1'b0;
    bit          adc_quiet = 1'b0;
    bit          strobe_storm = 1'b0;
    int          triggers_requested = 0;
    int          strobes_requested = 0;

    // ADC words of ADC_TABLE: runs that repeat every eight cycles from their
    // start, and single words that override them
    longint      table_starts [8][$];
    logic [31:0] table_values [8][$];
    int          table_next [8];
    logic [31:0] table_samples [longint];

    function automatic logic [31:0] table_word(longint relative);
        int phase = int'(relative % 8);
        if (table_samples.exists(relative))
            return table_samples[relative];
        while (table_next[phase] + 1 < table_starts[phase].size()
               && table_starts[phase][table_next[phase] + 1] <= relative)
            table_next[phase]++;
        if (table_starts[phase].size() == 0 || table_starts[phase][table_next[phase]] > relative)
            return '0;
        return table_values[phase][table_next[phase]];
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        random_state = xorshift32(random_state);
        return random_state % limit;
    endfunction

    function automatic real random_fraction(real low, real high);
        return low + (high - low) * real'(random_below(1000)) / 1000.0;
    endfunction

    // Inputs for the next edge, set shortly after this one
    always @(posedge sample_clk) begin
        longint next;
        longint relative;
        logic   trigger;
        logic   strobe;
        #(sample_period / 8);
        next = cycle + 1;
        relative = next - origin;
        trigger = 1'b0;
        strobe = 1'b0;
        random_state = xorshift32(random_state);

        if (segment_running && relative >= 0) begin
            if (relative == 0)
                adc_state = adc_value;
            case (adc_mode)
                ADC_XORSHIFT: begin
                    adc_state = xorshift32(adc_state);
                    adc_reference_data = adc_state[15:0];
                    adc_test_data      = adc_state[31:16];
                end
                ADC_CYCLE_CODE: begin
                    adc_reference_data = adc_value[15:0];
                    adc_test_data      = {2'b00, relative[7:0], 6'b000000};
                end
                ADC_ZERO_REFERENCE: begin
                    adc_state = xorshift32(adc_state);
                    adc_reference_data = '0;
                    adc_test_data      = adc_state[31:16];
                end
                ADC_TABLE: begin
                    logic [31:0] words;
                    words = table_word(relative);
                    adc_reference_data = words[15:0];
                    adc_test_data      = words[31:16];
                end
                default:
                    bench_fail($sformatf("unknown ADC mode %0d", adc_mode));
            endcase
            while (trigger_next < trigger_cycles.size() && trigger_cycles[trigger_next] <= relative) begin
                trigger |= trigger_cycles[trigger_next] == relative;
                trigger_next++;
            end
            while (strobe_next < strobe_cycles.size() && strobe_cycles[strobe_next] <= relative) begin
                strobe |= strobe_cycles[strobe_next] == relative;
                strobe_next++;
            end
        end else if (adc_quiet) begin
            adc_reference_data = '0;
            adc_test_data      = '0;
        end else begin
            adc_reference_data = random_state[15:0];
            adc_test_data      = random_state[31:16];
        end

        if (pin_noise) begin
            trigger |= random_state[3:0] == 4'h0;
            strobe  |= random_state[7:4] == 4'h0;
        end
        if (triggers_requested > 0) begin
            trigger = 1'b1;
            triggers_requested--;
        end
        if (strobes_requested > 0) begin
            strobe = 1'b1;
            strobes_requested--;
        end
        trigger_in = trigger;
        strobe_in  = strobe | strobe_storm;
    end

    task automatic wait_cycles(longint count);
        repeat (count) @(posedge sample_clk);
    endtask

    task automatic wait_until_relative(longint relative);
        while (cycle - origin < relative)
            @(posedge sample_clk);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Minimum low times from the specification
    localparam int SAMPLE_RESET_CYCLES = 8;
    localparam int CONFIG_RESET_CYCLES = 4;

    task automatic pulse_sample_reset(real low_ns);
        sample_rst_n = 1'b0;
        clip_sample_reset();
        #(low_ns);
        sample_rst_n = 1'b1;
    endtask

    task automatic pulse_config_reset(real low_ns);
        config_rst_n = 1'b0;
        #(low_ns);
        config_rst_n = 1'b1;
    endtask

    // config_ack may not rise from the fall of sample_rst_n until the second
    // sample edge that samples it high, when the domain leaves reset. The
    // reset runs judge a rise themselves, so as to name the access.
    bit      sample_domain_held = 1'b0;
    int      release_edges = 0;
    realtime sample_fall_time = -1.0;
    realtime ack_rise_time = -1.0;
    int      ack_rises = 0;
    int      ack_rises_held = 0;
    bit      ack_judged_by_run = 1'b0;

    always @(negedge sample_rst_n) begin
        sample_domain_held = 1'b1;
        sample_fall_time = $realtime;
        release_edges = 0;
    end

    always @(posedge sample_clk)
        if (sample_domain_held && sample_rst_n === 1'b1) begin
            release_edges++;
            if (release_edges >= 2)
                sample_domain_held = 1'b0;
        end

    always @(posedge config_ack) begin
        ack_rise_time = $realtime;
        ack_rises++;
        if (master.enabled && sample_domain_held) begin
            ack_rises_held++;
            if (!ack_judged_by_run)
                bench_fail($sformatf("register port: config_ack rose %0.3f ns after sample_rst_n fell, with the sample domain in reset",
                                     $realtime - sample_fall_time));
        end
    end

    // Both resets are asserted together after a few edges of either clock,
    // so that every reset synchronizer output falls, and for exactly their
    // minimum lengths when the run starts from a random state.
    task automatic power_on_reset(bit minimum);
        real sample_low = minimum ? SAMPLE_RESET_CYCLES * sample_period : 20 * sample_period;
        real config_low = minimum ? CONFIG_RESET_CYCLES * config_period : 6 * config_period;
        // The design's own assertions judge states after reset only, and a
        // random start state holds before it.
        $assertoff;
        #(config_offset + 3.5 * config_period);
        sample_rst_n = 1'b0;
        config_rst_n = 1'b0;
        fork
            begin
                #(sample_low);
                sample_rst_n = 1'b1;
            end
            begin
                #(config_low);
                config_rst_n = 1'b1;
            end
        join
        wait_cycles(6);
        $asserton;
        chain.clear();
        pins.enabled = 1'b1;
        chain.enabled = 1'b1;
        master.enabled = 1'b1;
        wait_cycles(4);
    endtask

    // ========================================================================
    // Register access
    // ========================================================================

    logic [31:0] written [logic [11:0]];

    task automatic write_register(logic [11:0] address, logic [31:0] data);
        master.write(address, data);
        written[address] = data;
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
        logic [31:0] value;
        master.read(address, value);
        if (value !== expected)
            bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (cycle %0d)",
                                 what, address, value, expected, cycle));
    endtask

    task automatic read_status(output logic [31:0] status);
        master.read(STATUS, status);
    endtask

    task automatic expect_status_bit(int bit_index, logic expected, string what);
        logic [31:0] status;
        read_status(status);
        if (status[bit_index] !== expected)
            bench_fail($sformatf("%s: STATUS bit %0d is %b, expected %b (STATUS 0x%08h, cycle %0d)",
                                 what, bit_index, status[bit_index], expected, status, cycle));
    endtask

    // Polls STATUS until the bit reads as expected
    task automatic wait_status_bit(int bit_index, logic expected, longint timeout_cycles,
                                   string what);
        logic [31:0] status;
        longint start = cycle;
        forever begin
            read_status(status);
            if (status[bit_index] === expected)
                return;
            if (cycle - start > timeout_cycles)
                bench_fail($sformatf("%s: STATUS bit %0d not %b within %0d cycles (STATUS 0x%08h)",
                                     what, bit_index, expected, timeout_cycles, status));
        end
    endtask

    // Sample cycles from the last pulse-parameter write to a pending bank,
    // both as seen at config_ack. The bound is the specification's 16,384
    // cycles plus one read.
    localparam longint REGENERATION_LIMIT = 16384;

    task automatic wait_bank_pending(longint write_ack_cycle, output longint regeneration);
        logic [31:0] status;
        forever begin
            read_status(status);
            if (status[GENERATOR_REFUSED] === 1'b1)
                bench_fail($sformatf("%s: generator refused its request (STATUS 0x%08h)",
                                     segment_name, status));
            if (status[BANK_PENDING] === 1'b1)
                break;
            if (master.ack_cycle - write_ack_cycle > REGENERATION_LIMIT + 64)
                bench_fail($sformatf("%s: no bank pending %0d cycles after the pulse-parameter write",
                                     segment_name, master.ack_cycle - write_ack_cycle));
        end
        regeneration = master.ack_cycle - write_ack_cycle;
    endtask

    // A read performed at least 16,384 cycles after the write must see the bank
    task automatic expect_pending_in_time(longint write_ack_cycle, string what);
        while (cycle < write_ack_cycle + REGENERATION_LIMIT)
            @(posedge sample_clk);
        expect_status_bit(BANK_PENDING, 1'b1, what);
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    record_t  records [CASE_CAPACITY];
    string    segment_name = "";
    record_t  script [$];
    record_t  pulses [$];
    record_t  actions [$];
    record_t  probes [$];
    record_t  resets [$];
    longint   marks [int];
    longint   point_cycles [$];
    longint   point_outputs [$];
    int       first_candidate [$];
    int       candidate_count [$];
    result_t  candidates [$];
    longint   end_cycle = 0;
    longint   quiet_cycles = 0;
    longint   result_cycles [$];
    longint   regeneration_cycles = -1;
    int       outputs_per_point = 1;
    longint   pulse_ack = -1;
    logic [31:0] arm_data = '0;

    // ========================================================================
    // Clipping status
    // ========================================================================

    // Events from the model, in edges counted by `cycle`: a read performed at
    // edge `last` or later sees the event, one performed before `first` does
    // not. A FIR event spans the bounds of its output cycle, a CIC event is
    // exact, and an event of an undefined bank is uncertain. An event is not
    // seen from edge `hidden_from` on, because a reset or a disarm came first.
    typedef struct {
        int     bit_index;
        longint first;
        longint last;
        bit     certain;
        longint hidden_from;
    } clip_event_t;

    typedef struct {
        logic [31:0] mask;
        longint      first;
        longint      last;
    } clip_clear_t;

    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

    // Delay D of the interface specification, the same for every stage
    localparam longint CLIP_DELAY = 3;

    clip_event_t case_clips [$];
    clip_event_t clip_events [$];
    clip_clear_t clip_clears [$];
    bit          clip_segment_armed = 1'b0;
    longint      clip_horizon = 0;
    realtime     sample_reset_time = -1.0;
    int          status_reads = 0;
    int          undecided_reads = 0;

    // First sample edge strictly after a moment, as a value of `cycle`
    function automatic longint edge_after(realtime moment);
        return cycle + longint'($floor((moment - sample_rise_time) / sample_period)) + 1;
    endfunction

    function automatic bit near_sample_edge(realtime moment);
        realtime offset = moment - edge_time(edge_after(moment) - 1);
        return offset < 0.5 || sample_period - offset < 0.5;
    endfunction

    // Sample edges at which the sample side may have performed an access.
    // It sees the request level two edges after edge 1 and performs it at
    // the next edge. A config_clk edge within 0.5 ns of a sample edge leaves
    // one edge open. After config_rst_n the port may start later than edge
    // 1, so an access started at once gets every edge up to the last one
    // that can still raise config_ack in time.
    task automatic perform_window(access_t record, output longint first, output longint last);
        longint latest;
        first = edge_after(record.edge1_time) + 2;
        last = first + (near_sample_edge(record.edge1_time) ? 1 : 0);
        latest = edge_after(record.ack_edges[2]);
        if (first > latest)
            bench_fail($sformatf("register port: 0x%03h performed at edge %0d, after the acknowledge allows (%0d)",
                                 record.address, first, latest));
        if (record.immediate)
            last = latest;
    endtask

    task automatic clip_sample_reset();
        longint reset_edge = edge_after($realtime);
        sample_reset_time = $realtime;
        foreach (clip_events[index])
            if (clip_events[index].hidden_from > reset_edge)
                clip_events[index].hidden_from = reset_edge;
        clip_clears.push_back('{CLIP_BITS, reset_edge - 1, reset_edge - 1});
        clip_segment_armed = 1'b0;
    endtask

    // Outputs count while RUNNING is 1. RUNNING falls within a few edges of
    // the write of ARM = 0, so an event of an output produced in that span
    // may or may not count, and a later one never does.
    task automatic clip_disarm(longint first, longint last);
        if (!clip_segment_armed)
            return;
        if (first > clip_horizon)
            bench_fail($sformatf("%s: disarmed at edge %0d, after the model's horizon %0d",
                                 segment_name, first, clip_horizon));
        foreach (clip_events[index]) begin
            if (clip_events[index].first > last + CLIP_DELAY + 3) begin
                if (clip_events[index].hidden_from > clip_events[index].first)
                    clip_events[index].hidden_from = clip_events[index].first;
            end else if (clip_events[index].last >= first + 2) begin
                clip_events[index].certain = 1'b0;
            end
        end
        clip_segment_armed = 1'b0;
    endtask

    // Bits that a read performed between edges first and last must and may
    // show. The last clear that surely comes before the read decides which
    // events still count.
    task automatic clip_expectation(longint first, longint last, output logic [31:0] sure,
                                    output logic [31:0] maybe);
        sure = '0;
        maybe = '0;
        for (int bit_index = CIC_CLIPPED; bit_index <= FIR2_CLIPPED; bit_index++) begin
            longint clear_first = -1;
            longint clear_last = -1;
            foreach (clip_clears[index])
                if (clip_clears[index].mask[bit_index] && clip_clears[index].last < first
                    && clip_clears[index].last > clear_last) begin
                    clear_first = clip_clears[index].first;
                    clear_last = clip_clears[index].last;
                end
            foreach (clip_events[index]) begin
                clip_event_t event_entry;
                event_entry = clip_events[index];
                if (event_entry.bit_index != bit_index)
                    continue;
                if (event_entry.first <= last && event_entry.first < event_entry.hidden_from
                    && event_entry.last > clear_first)
                    maybe[bit_index] = 1'b1;
                if (event_entry.certain && event_entry.last <= first && last < event_entry.hidden_from
                    && event_entry.first > clear_last)
                    sure[bit_index] = 1'b1;
            end
        end
    endtask

    // Every finished access to STATUS, and every disarm, goes through here
    task automatic judge_access(access_t record);
        longint      first;
        longint      last;
        logic [31:0] sure;
        logic [31:0] maybe;
        if (!record.completed) begin
            if (record.write && record.address == STATUS && (record.data & CLIP_BITS) != 0)
                bench_fail("a clearing write to STATUS was cut short, which the clipping model leaves open");
            return;
        end
        perform_window(record, first, last);
        if (record.write && record.address == CONTROL && !record.data[0])
            clip_disarm(first, last);
        if (record.address != STATUS)
            return;
        if (record.write) begin
            if ((record.data & CLIP_BITS) != 0)
                clip_clears.push_back('{record.data & CLIP_BITS, first, last});
            return;
        end
        if (clip_segment_armed && last > clip_horizon)
            bench_fail($sformatf("%s: STATUS read at edge %0d, after the model's horizon %0d",
                                 segment_name, last, clip_horizon));
        clip_expectation(first, last, sure, maybe);
        status_reads++;
        // A read that a sample reset caught returns the value from before or
        // after the reset, so either value of each bit is accepted then.
        if (sample_reset_time > record.request_time) begin
            maybe = CLIP_BITS;
            sure = '0;
        end
        // Where an event may or may not lie within the read's window, or is
        // uncertain, either value is accepted for that bit.
        if (sure != maybe) begin
            undecided_reads++;
            if ($test$plusargs("show_open"))
                $display("NOTE %s: STATUS read at relative %0d to %0d leaves bits %03b open",
                         segment_name, first - origin, last - origin, (sure ^ maybe) >> 5);
        end
        if ((record.read_data & sure) !== sure || (record.read_data & CLIP_BITS & ~maybe) !== '0)
            bench_fail($sformatf("%s: STATUS 0x%08h performed at edges %0d to %0d (relative %0d), clipping bits must be %03b and may be %03b",
                                 segment_name, record.read_data, first, last, first - origin,
                                 sure[7:5], maybe[7:5]));
    endtask

    always @(master.access_done) begin
        while (master.finished.size() > 0)
            judge_access(master.finished.pop_front());
    end

    task automatic start_clip_events();
        foreach (case_clips[index]) begin
            clip_event_t event_entry;
            event_entry = case_clips[index];
            event_entry.first += origin;
            event_entry.last += origin;
            clip_events.push_back(event_entry);
        end
        clip_horizon = marks.exists(MARK_HORIZON) ? origin + marks[MARK_HORIZON] : origin;
        clip_segment_armed = 1'b1;
    endtask

    // The folder of the expected results can be moved, for a copy of the
    // sources that lies elsewhere under the project.
    function automatic string cases_folder();
        string folder = "tests/cases";
        void'($value$plusargs("cases=%s", folder));
        return folder;
    endfunction

    task automatic load_case(string name);
        string path = {cases_folder(), "/", name, ".memh"};
        int    handle;
        bit    ended = 1'b0;

        handle = $fopen(path, "r");
        if (handle == 0)
            bench_fail({"cannot read ", path});
        $fclose(handle);
        foreach (records[index])
            records[index] = '0;
        $readmemh(path, records);

        segment_name = name;
        script.delete();
        pulses.delete();
        resets.delete();
        marks.delete();
        trigger_cycles.delete();
        strobe_cycles.delete();
        point_cycles.delete();
        point_outputs.delete();
        case_clips.delete();
        actions.delete();
        probes.delete();
        table_samples.delete();
        for (int phase = 0; phase < 8; phase++) begin
            table_starts[phase].delete();
            table_values[phase].delete();
        end
        first_candidate.delete();
        candidate_count.delete();
        candidates.delete();
        foreach (records[index]) begin
            record_t    record;
            logic [7:0] kind;
            record = records[index];
            kind = record[95:88];
            if (ended || kind == 8'h00)
                break;
            case (kind)
                RECORD_WRITE, RECORD_PENDING, RECORD_ARM:
                    script.push_back(record);
                RECORD_ADC: begin
                    adc_mode  = int'(record[87:80]);
                    adc_value = record[31:0];
                end
                RECORD_TRIGGER: trigger_cycles.push_back(longint'(record[63:0]));
                RECORD_STROBE:  strobe_cycles.push_back(longint'(record[63:0]));
                // Capture of the point's last block, and the cycle in which
                // its last output is produced where the case gives it
                RECORD_POINT: begin
                    point_cycles.push_back(longint'(record[31:0]));
                    point_outputs.push_back(longint'(record[63:32]));
                    first_candidate.push_back(candidates.size());
                    candidate_count.push_back(0);
                end
                RECORD_RESULT: begin
                    candidates.push_back('{record[87:80], record[63:0]});
                    candidate_count[candidate_count.size() - 1]++;
                end
                RECORD_PULSE: pulses.push_back(record);
                RECORD_RESET: resets.push_back(record);
                RECORD_MARK:  marks[int'(record[79:64])] = longint'(record[63:0]);
                RECORD_CLIP:
                    case_clips.push_back('{int'(record[86:80]), longint'(record[63:0]),
                                           longint'(record[63:0]) + longint'(record[79:64]),
                                           !record[87], NEVER});
                RECORD_RUN: begin
                    table_starts[int'(record[66:64])].push_back(longint'(record[63:32]));
                    table_values[int'(record[66:64])].push_back(record[31:0]);
                end
                RECORD_SAMPLE: table_samples[longint'(record[63:32])] = record[31:0];
                RECORD_ACTION: actions.push_back(record);
                RECORD_PROBE:  probes.push_back(record);
                RECORD_END: begin
                    end_cycle    = longint'(record[31:0]);
                    quiet_cycles = longint'(record[63:32]);
                    ended = 1'b1;
                end
                default:
                    bench_fail($sformatf("%s: unknown record 0x%024h", path, record));
            endcase
        end
        if (!ended)
            bench_fail({path, " has no end record"});
    endtask

    // Runs the configuration script, which ends by arming unless the case
    // places the write of ARM = 1 inside the segment. The clipping bits are
    // cleared first, so that each segment starts from known bits.
    task automatic configure_segment();
        pulse_ack = -1;
        write_register(STATUS, CLIP_BITS);
        foreach (script[index]) begin
            logic [7:0]  kind;
            logic [11:0] address;
            logic [31:0] data;
            kind    = script[index][95:88];
            address = script[index][75:64];
            data    = script[index][31:0];
            case (kind)
                RECORD_WRITE: begin
                    // The script writes FIR2_LENGTH while disarmed, which
                    // restarts the generator as a pulse-parameter write does
                    write_register(address, data);
                    if (address == PULSE_PERIOD || address == PULSE_DUTY || address == FIR2_LENGTH)
                        pulse_ack = master.ack_cycle;
                end
                RECORD_PENDING:
                    wait_bank_pending(pulse_ack, regeneration_cycles);
                default: begin
                    arm_data = data;
                    if (!marks.exists(MARK_ARM_EDGE)) begin
                        write_register(CONTROL, data);
                        expect_status_bit(ARMED, 1'b1, {segment_name, ": arming"});
                    end
                end
            endcase
        end
        outputs_per_point = int'(written[POINT_LENGTH][15:0]) + 1;
        chain.own_id = written[INSTANCE_ID][1:0];
    endtask

    task automatic start_segment();
        trigger_next = 0;
        strobe_next = 0;
        foreach (table_next[phase])
            table_next[phase] = 0;
        result_cycles.delete();
        origin = cycle + 8;
        start_clip_events();
        segment_running = 1'b1;
        if (marks.exists(MARK_ARM_EDGE))
            arm_at_edge();
        if (marks.exists(MARK_PENDING))
            pending_before_strobes();
    endtask

    // The write of ARM = 1 is performed at an edge of the segment, after its
    // stimulus has started, so that a trigger can arrive before it
    task automatic arm_at_edge();
        logic [31:0] status;
        logic [31:0] ignored;
        place_access(marks[MARK_ARM_EDGE], 1'b1, CONTROL, arm_data, ignored);
        written[CONTROL] = arm_data;
        read_status(status);
        if (status[ARMED] !== 1'b1 || status[RUNNING] !== marks[MARK_ARM_RUNNING][0])
            bench_fail($sformatf("%s: STATUS 0x%08h after ARM = 1 at cycle %0d, expected ARMED 1 and RUNNING %0d",
                                 segment_name, status, marks[MARK_ARM_EDGE],
                                 marks[MARK_ARM_RUNNING][0]));
    endtask

    // The bank that the segment's FIR2_LENGTH write regenerates must be
    // pending before the first strobe, which the case places after the
    // generator's limit
    task automatic pending_before_strobes();
        longint regeneration;
        wait_bank_pending(pulse_ack, regeneration);
        if (strobe_cycles.size() == 0 || master.ack_cycle - origin >= strobe_cycles[0])
            bench_fail($sformatf("%s: bank pending only at cycle %0d, not before the first strobe",
                                 segment_name, master.ack_cycle - origin));
    endtask

    // A read after the disarm compares the segment's clipping bits
    task automatic finish_segment();
        logic [31:0] status;
        write_register(CONTROL, 0);
        segment_running = 1'b0;
        read_status(status);
    endtask

    // ------------------------------------------------------------------------
    // Result scoreboard
    // ------------------------------------------------------------------------

    task automatic next_own_result(longint deadline_relative, int point, output chain_word_t word);
        while (chain.own_results.size() == 0) begin
            if (cycle - origin > deadline_relative)
                bench_fail($sformatf("%s: point %0d: no result by cycle %0d", segment_name,
                                     point, deadline_relative));
            @(posedge sample_clk);
        end
        word = chain.own_results.pop_front();
        result_cycles.push_back(word.cycle);
    endtask

    task automatic compare_result(int point, int candidate, chain_word_t word);
        result_t expected;
        if (point >= point_cycles.size())
            bench_fail($sformatf("%s: unpredicted result data 0x%016h tag 0x%02h in cycle %0d",
                                 segment_name, word.data, word.tag, word.cycle - origin));
        if (candidate >= candidate_count[point])
            bench_fail($sformatf("%s: point %0d has no expected value for bank set %0d",
                                 segment_name, point, candidate));
        expected = candidates[first_candidate[point] + candidate];
        if (word.cycle - origin <= point_cycles[point])
            bench_fail($sformatf("%s: point %0d: data 0x%016h tag 0x%02h left in cycle %0d, before the point's last block is captured in cycle %0d",
                                 segment_name, point, word.data, word.tag, word.cycle - origin,
                                 point_cycles[point]));
        if (word.cycle - origin <= point_outputs[point])
            bench_fail($sformatf("%s: point %0d: data 0x%016h tag 0x%02h left in cycle %0d, before the point's last output is produced in cycle %0d",
                                 segment_name, point, word.data, word.tag, word.cycle - origin,
                                 point_outputs[point]));
        if (word.data !== expected.data || word.tag !== expected.tag)
            bench_fail($sformatf("%s: point %0d (cycle %0d): expected data 0x%016h tag 0x%02h, seen data 0x%016h tag 0x%02h",
                                 segment_name, point, word.cycle - origin, expected.data,
                                 expected.tag, word.data, word.tag));
    endtask

    task automatic expect_results(int first, int last, longint deadline_relative);
        chain_word_t word;
        for (int point = first; point <= last; point++) begin
            next_own_result(deadline_relative, point, word);
            compare_result(point, 0, word);
        end
    endtask

    task automatic expect_quiet(longint cycles);
        wait_cycles(cycles);
        if (chain.own_results.size() != 0)
            compare_result(point_cycles.size(), 0, chain.own_results[0]);
    endtask

    task automatic run_segment(string name);
        load_case(name);
        configure_segment();
        start_segment();
        expect_results(0, point_cycles.size() - 1, end_cycle);
        expect_quiet(quiet_cycles);
        finish_segment();
    endtask

    // Lets the chain empty and checks that every pass-through word came out
    task automatic drain_chain();
        chain.source_percent = 0;
        chain.ready_percent = 100;
        chain.ready_burst = 1;
        wait_cycles(40);
        if (chain.waiting.size() != 0)
            bench_fail($sformatf("chain: %0d pass-through words never came out, the first accepted in cycle %0d",
                                 chain.waiting.size(), chain.waiting[0].cycle));
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    task automatic run_workload();
        longint span;
        longint products;
        longint tap_products_per_output;
        int     gate_cycles = -1;
        chain_word_t word;

        // Continuous, with the chain idle so that results keep their pace
        load_case("workload_continuous");
        configure_segment();
        $display("FIGURE regeneration_cycles %0d", regeneration_cycles);
        start_segment();
        expect_results(0, point_cycles.size() - 1, end_cycle);
        // Tap-products per FIR2 output: four channels of L2 + 2 x L1
        tap_products_per_output = 4 * (longint'(written[FIR2_LENGTH]) + 2 * FIR1_TAPS);
        span = result_cycles[result_cycles.size() - 1] - result_cycles[0];
        products = longint'(result_cycles.size() - 1) * outputs_per_point * tap_products_per_output;
        $display("FIGURE tap_products_per_thousand_cycles %0d", (products * 1000 + span / 2) / span);
        expect_quiet(quiet_cycles);
        finish_segment();

        // Windowed, pulsed gating, with pass-through traffic
        chain.source_percent = 30;
        run_segment("workload_windowed");
        if (chain.passed_steady == 0)
            bench_fail("workload: no pass-through word to time");
        $display("FIGURE chain_pass_cycles %0d", chain.steady_latency_max);
        drain_chain();

        // One gated sample per point, its test word coding the capture cycle
        load_case("workload_latency");
        configure_segment();
        start_segment();
        for (int point = 0; point < point_cycles.size(); point++) begin
            real    ratio;
            int     code;
            int     latency;
            next_own_result(end_cycle, point, word);
            compare_result(point, 0, word);
            ratio = fp32_to_real(word.data[31:0]) * 64.0;
            code = $rtoi(ratio + 0.5);
            latency = (code - int'(trigger_cycles[point + 1] & 255)) & 255;
            if (latency > gate_cycles)
                gate_cycles = latency;
        end
        expect_quiet(quiet_cycles);
        finish_segment();
        $display("FIGURE trigger_gate_cycles %0d", gate_cycles);
    endtask

    // ========================================================================
    // Run: register map
    // ========================================================================

    function automatic logic [4:0] refusal(int ratio, int shift, int length);
        logic [4:0] bits = '0;
        bits[REFUSED_RATIO]  = !(ratio >= 8 && ratio <= 4096);
        bits[REFUSED_SHIFT]  = shift > 60;
        bits[REFUSED_LENGTH] = !(length >= 8 && length <= FIR2_LIMIT);
        bits[REFUSED_SLOTS]  = length > 2 * GROUPS * ratio;
        bits[CONFIG_REFUSED] = |bits[4:1];
        return bits;
    endfunction

    task automatic check_reset_values(string what);
        expect_register(CONTROL, 0, what);
        for (int index = 0; index < PLAIN_REGISTERS; index++)
            expect_register(plain_register(index).address, plain_register(index).reset_value, what);
        expect_register(STATUS, 0, what);
        expect_register(ABORT_COUNT, 0, what);
        expect_register(DROP_COUNT, 0, what);
        for (int k = 0; k < FIR1_TAPS; k += 7)
            expect_register(FIR1_COEFFICIENT + 12'(k), 0, what);
    endtask

    // Below 16 lanes the reset values are refused at ARM = 1, so CIC_RATIO
    // is raised to the smallest ratio that takes L2 = 64
    task automatic restore_defaults();
        for (int index = 0; index < PLAIN_REGISTERS; index++)
            if (plain_register(index).address != PULSE_PERIOD && plain_register(index).address != PULSE_DUTY)
                write_register(plain_register(index).address, plain_register(index).reset_value);
        if (DEFAULT_RATIO != 8)
            write_register(CIC_RATIO, DEFAULT_RATIO);
    endtask

    task automatic run_registers();
        logic [11:0] unlisted [] = '{12'h00D, 12'h00E, 12'h00F, 12'h013, 12'h01F, 12'h020,
                                     12'h040, 12'h080, 12'h0FF, FIR1_COEFFICIENT + 12'(FIR1_TAPS),
                                     12'h13F, 12'h180,
                                     12'h200, 12'h201, 12'h210, 12'h300, 12'h400, 12'h800,
                                     12'h810, 12'hFFF};
        // Cases at the limits follow LANES: 2GR at R = 8 and 7, FIR2_LIMIT,
        // and the slot limit of the longest FIR2 at LONG_RATIO
        int cases [][3] = '{'{8, 15, 16 * GROUPS}, '{7, 15, 14 * GROUPS}, '{7, 15, 16 * GROUPS},
                            '{4096, 60, FIR2_LIMIT}, '{4097, 60, FIR2_LIMIT}, '{0, 15, 64},
                            '{8191, 15, 64}, '{8, 61, 64}, '{8, 63, 64}, '{8, 15, 7}, '{8, 15, 8},
                            '{LONG_RATIO, 15, FIR2_LIMIT + 1}, '{8, 15, 16 * GROUPS + 1},
                            '{LONG_RATIO - 1, 15, LONG_LENGTH}, '{LONG_RATIO, 15, LONG_LENGTH},
                            '{8, 15, 0}, '{8, 15, 255}, '{7, 61, 7}};
        logic [31:0] value;
        logic [31:0] status;
        logic [31:0] status_before;

        // The ADC words stay zero outside the case segments, so that no
        // output of this run clips
        adc_quiet = 1'b1;

        // Reset values and unlisted addresses
        check_reset_values("reset values");
        foreach (unlisted[index])
            expect_register(unlisted[index], 0, "unlisted address");

        // Writable bits
        for (int index = 0; index < PLAIN_REGISTERS; index++) begin
            register_t register;
            register = plain_register(index);
            write_register(register.address, 32'hFFFF_FFFF);
            expect_register(register.address, register.mask, "all ones");
            write_register(register.address, 32'h0);
            expect_register(register.address, 32'h0, "all zeros");
            write_register(register.address, 32'h5A3C_96E1);
            expect_register(register.address, 32'h5A3C_96E1 & register.mask, "pattern");
        end
        for (int k = 0; k < FIR1_TAPS; k++) begin
            write_register(FIR1_COEFFICIENT + 12'(k), 32'hFFFF_FFFF);
            expect_register(FIR1_COEFFICIENT + 12'(k), FIR1_MASK, "FIR1 all ones");
            write_register(FIR1_COEFFICIENT + 12'(k), 32'(k * 32'h0000_2F1D + 32'h0001_5555));
        end
        for (int k = 0; k < FIR1_TAPS; k++)
            expect_register(FIR1_COEFFICIENT + 12'(k), (k * 32'h0000_2F1D + 32'h0001_5555) & FIR1_MASK,
                            "FIR1 pattern");
        expect_register(CONTROL, 0, "CONTROL untouched");

        // No aliases: unlisted writes change nothing
        for (int index = 0; index < PLAIN_REGISTERS; index++)
            write_register(plain_register(index).address, 32'(index * 32'h0101_0101 + 32'h0F0E_0D0C));
        foreach (unlisted[index])
            write_register(unlisted[index], 32'hFFFF_FFFF);
        write_register(STATUS, 32'h0000_0000);
        for (int index = 0; index < PLAIN_REGISTERS; index++)
            expect_register(plain_register(index).address,
                            32'(index * 32'h0101_0101 + 32'h0F0E_0D0C) & plain_register(index).mask,
                            "after unlisted writes");
        foreach (unlisted[index])
            expect_register(unlisted[index], 0, "unlisted after write");
        for (int k = 0; k < FIR1_TAPS; k++)
            expect_register(FIR1_COEFFICIENT + 12'(k), (k * 32'h0000_2F1D + 32'h0001_5555) & FIR1_MASK,
                            "FIR1 after unlisted writes");
        restore_defaults();

        // Refusals of ARM = 1
        foreach (cases[index]) begin
            logic [4:0] expected;
            string      what;
            expected = refusal(cases[index][0], cases[index][1], cases[index][2]);
            what = $sformatf("refusal R %0d shift %0d L2 %0d", cases[index][0], cases[index][1],
                             cases[index][2]);
            write_register(CIC_RATIO, cases[index][0]);
            write_register(CIC_SHIFT, cases[index][1]);
            write_register(FIR2_LENGTH, cases[index][2]);
            write_register(CONTROL, 1);
            read_status(status);
            if (status[4:0] !== expected || status[ARMED] !== (expected == 0))
                bench_fail($sformatf("%s: STATUS 0x%08h, expected refusal bits %05b", what, status,
                                     expected));
            expect_register(CONTROL, 32'(expected == 0), what);
            write_register(CONTROL, 0);
        end
        restore_defaults();

        // Fixed while armed, with the generator idle so that STATUS holds still
        wait_status_bit(GENERATOR_BUSY, 1'b0, REGENERATION_LIMIT + 64, "generator idle");
        write_register(CONTROL, 1);
        read_status(status_before);
        write_register(NCO_FREQUENCY, 32'h1234_5678);
        write_register(CIC_RATIO, 2 * DEFAULT_RATIO);
        write_register(CIC_SHIFT, 20);
        write_register(FIR2_LENGTH, 32);
        write_register(FIR1_COEFFICIENT + 5, 32'h0000_1111);
        write_register(CONTROL, 32'h3);
        expect_register(NCO_FREQUENCY, 0, "fixed while armed");
        expect_register(CIC_RATIO, DEFAULT_RATIO, "fixed while armed");
        expect_register(CIC_SHIFT, 15, "fixed while armed");
        expect_register(FIR2_LENGTH, 64, "fixed while armed");
        expect_register(FIR1_COEFFICIENT + 5, (5 * 32'h0000_2F1D + 32'h0001_5555) & FIR1_MASK,
                        "fixed while armed");
        expect_register(CONTROL, 1, "WINDOWED fixed while armed");
        expect_register(STATUS, status_before, "ARM = 1 while armed");
        for (int index = 0; index < PLAIN_REGISTERS; index++) begin
            register_t register;
            register = plain_register(index);
            if (!register.fixed_while_armed && register.address != PULSE_PERIOD
                && register.address != PULSE_DUTY) begin
                write_register(register.address, 32'h0000_0003);
                expect_register(register.address, 32'h0000_0003, "writable while armed");
            end
        end
        restore_defaults();
        write_register(CONTROL, 0);
        expect_status_bit(ARMED, 1'b0, "disarm");
        write_register(CIC_RATIO, 2 * DEFAULT_RATIO);
        expect_register(CIC_RATIO, 2 * DEFAULT_RATIO, "writable after disarm");
        write_register(CONTROL, 2);
        expect_register(CONTROL, 2, "WINDOWED while disarmed");
        write_register(CONTROL, 0);
        restore_defaults();

        // Generator status
        write_register(PULSE_PERIOD, 300);
        wait_status_bit(GENERATOR_BUSY, 1'b0, 20000, "generator, P < 512");
        expect_status_bit(GENERATOR_REFUSED, 1'b1, "generator, P < 512");
        expect_status_bit(BANK_PENDING, 1'b0, "generator, P < 512");
        write_register(PULSE_DUTY, 0);
        write_register(PULSE_PERIOD, 40000);
        wait_status_bit(GENERATOR_BUSY, 1'b0, 20000, "generator, Lh > L2");
        expect_status_bit(GENERATOR_REFUSED, 1'b1, "generator, Lh > L2");
        write_register(FIR2_LENGTH, LONG_LENGTH);
        write_register(CIC_RATIO, LONG_RATIO);
        write_register(PULSE_DUTY, 200);
        write_register(PULSE_PERIOD, 60000);
        // 256 bank words per SRAM take at least 256 cycles, longer than a read
        expect_status_bit(GENERATOR_BUSY, 1'b1, "generator, long job");
        wait_status_bit(BANK_PENDING, 1'b1, REGENERATION_LIMIT + 64, "generator, long job");
        expect_status_bit(GENERATOR_REFUSED, 1'b0, "generator, long job");
        expect_status_bit(GENERATOR_BUSY, 1'b0, "generator, long job");
        expect_status_bit(ACTIVE_BANK, 1'b0, "before the first swap");

        // Running, points, aborts and the swap
        write_register(POINT_LENGTH, 1000);
        write_register(CONTROL, 1);
        expect_status_bit(RUNNING, 1'b0, "armed before a trigger");
        triggers_requested = 1;
        wait_status_bit(RUNNING, 1'b1, 200, "trigger");
        expect_status_bit(POINT_ACTIVE, 1'b0, "no strobe yet");
        strobes_requested = 1;
        wait_status_bit(POINT_ACTIVE, 1'b1, 200, "strobe");
        wait_status_bit(ACTIVE_BANK, 1'b1, 4000, "swap");
        expect_status_bit(BANK_PENDING, 1'b0, "swap");
        expect_register(ABORT_COUNT, 0, "one point");
        strobes_requested = 1;
        wait_cycles(20);
        expect_register(ABORT_COUNT, 1, "strobe during a point");
        expect_status_bit(POINT_ACTIVE, 1'b1, "strobe during a point");
        write_register(DROP_COUNT, 32'h0000_0000);
        write_register(GATE_WIDTH, 32'h0000_0005);
        expect_register(ABORT_COUNT, 1, "ABORT_COUNT after other writes");
        write_register(ABORT_COUNT, 32'h0000_1234);
        expect_register(ABORT_COUNT, 0, "write clears ABORT_COUNT");
        read_status(status_before);
        write_register(STATUS, 32'hFFFF_FFFF);
        expect_register(STATUS, status_before, "write ones to STATUS");
        write_register(CONTROL, 0);
        read_status(status);
        if (status[ARMED] !== 1'b0 || status[RUNNING] !== 1'b0 || status[POINT_ACTIVE] !== 1'b0)
            bench_fail($sformatf("disarm: STATUS 0x%08h still armed, running or in a point", status));
        write_register(CONTROL, 1);
        expect_status_bit(RUNNING, 1'b0, "re-armed, waiting for a trigger");

        // Every strobe aborts the point before it, which saturates the count
        triggers_requested = 1;
        wait_cycles(10);
        strobe_storm = 1'b1;
        wait_cycles(40000);
        master.read(ABORT_COUNT, value);
        if (value < 39000 || value > 40100)
            bench_fail($sformatf("abort storm: ABORT_COUNT 0x%08h after 40,000 strobes", value));
        wait_cycles(26000);
        strobe_storm = 1'b0;
        expect_register(ABORT_COUNT, 32'h0000_FFFF, "ABORT_COUNT saturates");
        write_register(ABORT_COUNT, 0);
        expect_register(ABORT_COUNT, 0, "ABORT_COUNT cleared");

        // The point in progress holds 1,001 outputs, so every strobe aborts it
        run_abort_probes();
        write_register(CONTROL, 0);

        run_length_writes();
    endtask

    // One strobe at cycle `strobe`, which aborts the point in progress, and
    // an access of ABORT_COUNT placed at an offset from it
    localparam int ABORT_SPAN   = 64;
    localparam int ABORT_SETTLE = 120;

    task automatic abort_probe(longint strobe, int offset, bit clear, output logic [31:0] value,
                               output logic [31:0] settled);
        fork
            begin
                while (cycle < strobe - 1)
                    @(posedge sample_clk);
                strobes_requested = 1;
            end
            place_access(strobe + offset, clear, ABORT_COUNT, 32'h0, value);
        join
        while (cycle < strobe + ABORT_SETTLE)
            @(posedge sample_clk);
        master.read(ABORT_COUNT, settled);
    endtask

    // The edge of an abort from its strobe, found by placed reads of
    // ABORT_COUNT, then a read at that edge and one later, and a clearing
    // write one edge before it and at it
    task automatic run_abort_probes();
        int          low = 0;
        int          high = ABORT_SPAN;
        logic [31:0] earlier;
        logic [31:0] value;
        logic [31:0] settled;
        master.read(ABORT_COUNT, earlier);
        while (high > low + 1) begin
            abort_probe(cycle + 80, (low + high) / 2, 1'b0, value, settled);
            if (settled !== earlier + 1 || (value !== earlier && value !== settled))
                bench_fail($sformatf("abort search: ABORT_COUNT %0d at the probe and %0d after, %0d before",
                                     value, settled, earlier));
            if (value === settled)
                high = (low + high) / 2;
            else
                low = (low + high) / 2;
            earlier = settled;
        end
        $display("NOTE abort edge %0d cycles after its strobe", low);
        for (int offset = 0; offset <= 1; offset++) begin
            abort_probe(cycle + 80, low + offset, 1'b0, value, settled);
            if (value !== earlier + 32'(offset) || settled !== earlier + 1)
                bench_fail($sformatf("abort edge: ABORT_COUNT %0d read %0d edges after the abort, %0d before",
                                     value, offset, earlier));
            earlier = settled;
        end
        for (int offset = -1; offset <= 0; offset++) begin
            abort_probe(cycle + 80, low + offset, 1'b1, value, settled);
            if (settled !== 32'(offset == 0 ? 0 : 1))
                bench_fail($sformatf("abort edge: ABORT_COUNT %0d after a clearing write %0d edges from the abort, expected %0d",
                                     settled, offset, offset == 0 ? 0 : 1));
            earlier = settled;
        end
    endtask

    // A FIR2_LENGTH write that is taken restarts the generator at the new L2
    // whatever value it holds, and one while armed is not taken
    task automatic run_length_writes();
        logic [31:0] status;
        logic        active;
        longint      start;

        // A response of 40 taps, swapped in at L2 = 64, is refused at 32
        restore_defaults();
        write_register(PULSE_DUTY, 128);
        write_register(PULSE_PERIOD, 32'h0000_2800);
        wait_status_bit(BANK_PENDING, 1'b1, REGENERATION_LIMIT + 64, "40 taps at L2 = 64");
        read_status(status);
        active = status[ACTIVE_BANK];
        write_register(CONTROL, 1);
        triggers_requested = 1;
        wait_status_bit(RUNNING, 1'b1, 200, "40 taps at L2 = 64, trigger");
        strobes_requested = 1;
        wait_status_bit(ACTIVE_BANK, !active, 4000, "40 taps at L2 = 64, swap");
        write_register(CONTROL, 0);
        write_register(FIR2_LENGTH, 32);
        wait_status_bit(GENERATOR_BUSY, 1'b0, REGENERATION_LIMIT + 64, "FIR2_LENGTH 32 under 40 taps");
        expect_status_bit(GENERATOR_REFUSED, 1'b1, "FIR2_LENGTH 32 under 40 taps");
        start = cycle;
        while (cycle < start + REGENERATION_LIMIT + 64) begin
            read_status(status);
            if (status[BANK_PENDING] !== 1'b0)
                bench_fail($sformatf("FIR2_LENGTH 32 under 40 taps: STATUS 0x%08h shows a bank pending",
                                     status));
        end

        // A write of the value held cancels the pending bank and regenerates it
        write_register(FIR2_LENGTH, 64);
        write_register(PULSE_PERIOD, 32'h0000_2800);
        wait_status_bit(BANK_PENDING, 1'b1, REGENERATION_LIMIT + 64, "40 taps at L2 = 64 again");
        write_register(FIR2_LENGTH, 64);
        read_status(status);
        if (status[BANK_PENDING] !== 1'b0 || status[GENERATOR_BUSY] !== 1'b1)
            bench_fail($sformatf("FIR2_LENGTH written with the value held: STATUS 0x%08h, expected the bank cancelled and the generator busy",
                                 status));
        wait_status_bit(BANK_PENDING, 1'b1, REGENERATION_LIMIT + 64, "FIR2_LENGTH written with the value held");

        // While armed the write is not taken and the bank stays pending
        write_register(CONTROL, 1);
        write_register(FIR2_LENGTH, 32);
        read_status(status);
        if (status[BANK_PENDING] !== 1'b1 || status[GENERATOR_BUSY] !== 1'b0)
            bench_fail($sformatf("FIR2_LENGTH written while armed: STATUS 0x%08h, expected the bank still pending",
                                 status));
        expect_register(FIR2_LENGTH, 64, "FIR2_LENGTH written while armed");
        write_register(CONTROL, 0);
        restore_defaults();
    endtask

    // ========================================================================
    // Run: chain
    // ========================================================================

    task automatic run_chain();
        chain.source_percent = 55;
        chain.ready_percent = 70;
        chain.ready_burst = 6;
        run_segment("chain_results");

        // Long stalls against a busy source, with no own results
        chain.source_percent = 90;
        chain.ready_percent = 35;
        chain.ready_burst = 25;
        wait_cycles(6000);
        drain_chain();
        if (chain.passed_words < 4000)
            bench_fail($sformatf("chain: only %0d pass-through words", chain.passed_words));

        run_chain_merge();
    endtask

    // Own results timed with the chain idle, then a pass-through word taken
    // with chain_out_ready low in the cycle in which an own result becomes
    // ready, and one cycle before and after. The output is free in that
    // cycle, or holds another pass-through word.
    localparam int MERGE_TIMING = 2;

    task automatic run_chain_merge();
        chain_word_t word;
        longint      spacing;
        longint      taken [$];
        chain.source_percent = 0;
        chain.ready_percent = 100;
        chain.ready_burst = 1;
        load_case("chain_merge");
        configure_segment();
        start_segment();
        spacing = strobe_cycles[1] - strobe_cycles[0];
        for (int point = 0; point < point_cycles.size(); point++) begin
            // The own result is taken at edge `idle` with the chain idle, so
            // it becomes ready in the cycle that ends at edge idle - 1
            longint ready_edge;
            longint offer;
            int     placement;
            bit     occupied;
            ready_edge = (point < MERGE_TIMING ? 0 : result_cycles[0] + point * spacing) - 1;
            placement = (point - MERGE_TIMING) % 4 - 1;
            occupied = point - MERGE_TIMING >= 4;
            if (point >= MERGE_TIMING) begin
                offer = ready_edge + placement;
                chain.hold_from = offer - (occupied ? 6 : 2);
                chain.hold_to = offer + 3;
                chain.offers_taken.delete();
                if (occupied)
                    chain.offers.push_back(offer - 5);
                chain.offers.push_back(offer);
            end
            next_own_result(end_cycle, point, word);
            compare_result(point, 0, word);
            if (point == 1 && word.cycle != result_cycles[0] + spacing)
                bench_fail($sformatf("chain_merge: own results at cycles %0d and %0d, not %0d apart",
                                     result_cycles[0], word.cycle, spacing));
            if (point >= MERGE_TIMING) begin
                if (chain.offers_taken.size() == 0
                    || chain.offers_taken[chain.offers_taken.size() - 1] != offer)
                    bench_fail($sformatf("chain_merge: point %0d: the pass-through word for edge %0d was taken at edge %0d",
                                         point, offer, chain.offers_taken.size() == 0 ? -1
                                         : chain.offers_taken[chain.offers_taken.size() - 1]));
                if (word.cycle <= chain.hold_to)
                    bench_fail($sformatf("chain_merge: point %0d: own result taken at edge %0d while chain_out_ready was low",
                                         point, word.cycle));
            end
        end
        chain.hold_from = -1;
        chain.hold_to = -1;
        expect_quiet(quiet_cycles);
        finish_segment();
        drain_chain();
    endtask

    // ========================================================================
    // Run: sample reset at random offsets during chain traffic
    // ========================================================================

    task automatic run_chain_reset();
        chain.own_id = 2'd0;
        chain.source_percent = 60;
        chain.ready_percent = 75;
        chain.ready_burst = 4;
        pin_noise = 1'b1;
        for (int round = 0; round < 40; round++) begin
            real length;
            wait_cycles(40 + random_below(200));
            if (round % 8 == 0)
                write_register(GATE_WIDTH, 32'h0000_1234);
            #(random_fraction(0.05, 0.95) * sample_period);
            length = (SAMPLE_RESET_CYCLES + random_below(12)) * sample_period
                     + random_fraction(0.0, 0.9) * sample_period;
            pulse_sample_reset(length);
            if (round % 8 == 0) begin
                wait_cycles(4);
                expect_register(GATE_WIDTH, 0, "sample reset clears the registers");
            end
        end
        pin_noise = 1'b0;
        wait_cycles(20);
        drain_chain();
        if (chain.flushes < 20)
            bench_fail($sformatf("chain reset: only %0d resets caught words in flight", chain.flushes));
    endtask

    // ========================================================================
    // Run: resets at their minimum lengths in each cycle of an access
    // ========================================================================

    localparam int KIND_CONFIG = 1;
    localparam int KIND_SAMPLE = 2;
    localparam int KIND_BOTH   = 3;

    task automatic reset_episode(int kind, bit write, int position);
        logic [31:0] previous = 32'(16'h0101 + random_below(16'hFE00));
        logic [31:0] value    = 32'(16'h0100 + random_below(16'hFE00)) ^ 32'h0000_8000;
        logic [31:0] read_data;
        logic [31:0] final_value;
        realtime     edge0;
        realtime     assert_time;
        realtime     ack_time = 0.0;
        int          rises;
        int          rises_held;
        bit          completed;
        bit          finished_before;
        bit          allow_previous = 1'b0;
        bit          allow_new = 1'b0;
        bit          allow_reset = 1'b0;
        bit          read_may_be_previous = 1'b0;
        bit          read_may_be_reset = 1'b0;
        string       what;

        if (value == previous)
            value ^= 32'h0000_0001;
        // CONTROL holds WINDOWED, so that a write that lost its address shows
        write_register(CONTROL, 32'h0000_0002);
        write_register(GATE_WIDTH, previous);
        wait_cycles(random_below(7));

        // Position counts cycles of the reset's own clock from edge 0
        rises = ack_rises;
        rises_held = ack_rises_held;
        ack_judged_by_run = 1'b1;
        fork
            master.access(write, GATE_WIDTH, value, read_data, completed);
            begin
                @(master.request_driven);
                edge0 = config_rise_time + config_period;
                assert_time = edge0 + (position + random_fraction(0.1, 0.9))
                              * (kind == KIND_CONFIG ? config_period : sample_period);
                #(assert_time - $realtime);
                fork
                    if (kind != KIND_SAMPLE)
                        pulse_config_reset(CONFIG_RESET_CYCLES * config_period);
                    if (kind != KIND_CONFIG)
                        pulse_sample_reset(SAMPLE_RESET_CYCLES * sample_period);
                join
            end
        join
        if (completed)
            ack_time = ack_rise_time;
        finished_before = completed && ack_time < assert_time;
        wait_cycles(longint'(6 * config_period / sample_period));
        rises = ack_rises - rises;
        rises_held = ack_rises_held - rises_held;
        ack_judged_by_run = 1'b0;
        master.read(GATE_WIDTH, final_value);
        expect_register(CONTROL, kind == KIND_CONFIG ? 32'h0000_0002 : 32'h0, "no stray write after a reset");

        // Outcome table of the interface specification
        what = $sformatf("%s reset in a %s, %0d %s after edge 0", kind == KIND_CONFIG ? "config"
                         : kind == KIND_SAMPLE ? "sample" : "both", write ? "write" : "read",
                         position, kind == KIND_CONFIG ? "config cycles" : "sample cycles");
        if (finished_before) begin
            read_may_be_previous = 1'b1;
            allow_previous = !write && kind == KIND_CONFIG;
            allow_new      = write && kind == KIND_CONFIG;
            allow_reset    = kind != KIND_CONFIG;
        end else if (kind == KIND_CONFIG) begin
            if (completed)
                bench_fail({what, ": config_ack rose after config_rst_n"});
            allow_previous = !write || assert_time < edge0 + 2 * config_period;
            allow_new      = write && assert_time > edge0 + config_period;
        end else if (kind == KIND_BOTH) begin
            if (completed)
                bench_fail({what, ": config_ack rose after config_rst_n"});
            allow_reset = 1'b1;
        end else begin
            // Caught before config_ack, so performed after the reset
            if (!completed)
                bench_fail({what, ": config_ack never rose"});
            allow_new         = write;
            allow_reset       = !write;
            read_may_be_reset = 1'b1;
        end
        if (rises > 1 || (kind == KIND_SAMPLE && rises != 1))
            bench_fail($sformatf("%s: config_ack rose %0d times", what, rises));
        if (rises_held != 0)
            bench_fail($sformatf("%s: config_ack rose %0.3f ns after sample_rst_n fell, with the sample domain in reset",
                                 what, ack_time - assert_time));
        if (!write && completed
            && !((read_may_be_previous && read_data === previous) || (read_may_be_reset && read_data === 0)))
            bench_fail($sformatf("%s: read returned 0x%08h (before 0x%08h)", what, read_data,
                                 previous));
        if (!((allow_previous && final_value === previous) || (allow_new && final_value === value)
              || (allow_reset && final_value === 0)))
            bench_fail($sformatf("%s: GATE_WIDTH is 0x%08h after the access (before 0x%08h, written 0x%08h)",
                                 what, final_value, previous, value));
    endtask

    // A write or read of NCO_FREQUENCY with sample_rst_n falling `offset`
    // sample cycles after the edge that performs the access. Edge 1 is placed
    // 2 ns after a sample edge and the reset falls 4 ns into its cycle, so
    // no edge of either clock at 40 or 100 ns lies within 2 ns of it.
    task automatic caught_access(bit write, int offset);
        logic [31:0] value;
        logic [31:0] read_data;
        logic [31:0] final_value;
        logic [31:0] expected;
        longint      perform_edge;
        realtime     edge1;
        realtime     fall;
        realtime     release_time;
        realtime     ack_time;
        int          rises;
        int          rises_held;
        bit          completed;
        bit          caught;
        string       what;

        random_state = xorshift32(random_state);
        value = random_state | 32'h0000_0100;
        what = "read";
        if (write)
            what = "write";
        what = $sformatf("%s of NCO_FREQUENCY at config_clk %0.0f ns, sample_rst_n falling %0d cycles after the perform edge",
                         what, config_period, offset);
        if (!write)
            write_register(NCO_FREQUENCY, value);

        // Edges of the access and of the reset
        perform_edge = edge_after($realtime + 4 * config_period + 3 * sample_period);
        edge1 = edge_time(perform_edge) - 3 * sample_period + 2.0;
        fall = edge_time(perform_edge) + offset * sample_period + 4.0;
        release_time = fall + (SAMPLE_RESET_CYCLES + 1.5) * sample_period;
        config_hold_until = edge1 - 2 * config_period;

        rises = ack_rises;
        rises_held = ack_rises_held;
        ack_judged_by_run = 1'b1;
        fork
            master.access(write, NCO_FREQUENCY, write ? value : 32'h0, read_data, completed);
            begin
                #(fall - $realtime);
                pulse_sample_reset(SAMPLE_RESET_CYCLES * sample_period);
            end
        join
        wait_cycles(3);
        rises = ack_rises - rises;
        rises_held = ack_rises_held - rises_held;
        ack_judged_by_run = 1'b0;
        ack_time = ack_rise_time - edge1;
        caught = completed && fall < ack_rise_time;

        // Handshake
        if (!completed)
            bench_fail({what, ": access cut short"});
        if (master.edge_times[1] < edge1 - 0.01 || master.edge_times[1] > edge1 + 0.01)
            bench_fail($sformatf("%s: edge 1 at %0.3f ns, placed at %0.3f ns", what,
                                 master.edge_times[1], edge1));
        if (rises != 1)
            bench_fail($sformatf("%s: config_ack rose %0d times", what, rises));
        if (rises_held != 0)
            bench_fail($sformatf("%s: config_ack rose %0.3f ns after edge 1, between the fall of sample_rst_n at %0.3f ns and the sample domain leaving reset at %0.3f ns",
                                 what, ack_time, fall - edge1, release_time - edge1));

        // A caught read returns the value after the reset, a caught write
        // is performed after it, and the reset clears an access that came
        // before it
        if (!write) begin
            expected = caught ? 32'h0 : value;
            if (read_data !== expected)
                bench_fail($sformatf("%s: read returned 0x%08h with config_ack %0.3f ns after edge 1, expected 0x%08h (written 0x%08h)",
                                     what, read_data, ack_time, expected, value));
        end
        master.read(NCO_FREQUENCY, final_value);
        expected = write && caught ? value : 32'h0;
        if (final_value !== expected)
            bench_fail($sformatf("%s: NCO_FREQUENCY reads 0x%08h after the reset with config_ack %0.3f ns after edge 1, expected 0x%08h",
                                 what, final_value, ack_time, expected));
    endtask

    // Every cycle from three before the perform edge to three after edge 4,
    // where config_ack rises without a reset
    task automatic caught_access_sweep(real period);
        int last_offset;
        config_period = period;
        last_offset = int'($ceil((3 * period - 2.75 * sample_period) / sample_period)) + 3;
        for (int write = 1; write >= 0; write--)
            for (int offset = -3; offset <= last_offset; offset++)
                caught_access(write, offset);
    endtask

    task automatic run_resets();
        // From the random power-up state, both at their minimum lengths
        check_reset_values("reset from a random state");
        chain.own_id = 2'd3;
        chain.source_percent = 20;
        chain.ready_percent = 80;
        chain.ready_burst = 3;
        pin_noise = 1'b1;
        caught_access_sweep(40.0);
        caught_access_sweep(100.0);
        config_period = run_config_period;
        for (int write = 1; write >= 0; write--) begin
            for (int position = -1; position <= 6; position++)
                reset_episode(KIND_CONFIG, write, position);
            for (int position = -3; position <= 32; position++)
                reset_episode(KIND_SAMPLE, write, position);
            for (int position = -3; position <= 32; position += 2)
                reset_episode(KIND_BOTH, write, position);
        end
        pin_noise = 1'b0;
        if (master.resets_during_ack == 0)
            bench_fail("resets: no config reset was asserted while config_ack was high");
        $display("NOTE %0d config resets asserted while config_ack was high", master.resets_during_ack);
        check_reset_values("after the reset sweep");
        drain_chain();
        run_segment("resets_after");
    endtask

    // ========================================================================
    // Run: each reset alone in mid-traffic
    // ========================================================================

    bit background_reads = 1'b0;
    int background_generation = 0;

    // A loop that sees a newer one start ends, so two never share the master
    task automatic read_in_background();
        logic [31:0] ignored;
        bit          completed;
        int          generation;
        background_generation++;
        generation = background_generation;
        while (background_reads && generation == background_generation) begin
            master.access(1'b0, STATUS, 0, ignored, completed);
            #(config_period * random_below(4));
        end
    endtask

    // Access in the first config_clk cycle after a reset ends
    task automatic access_after_reset(logic [11:0] address, logic [31:0] data, logic [31:0] expected,
                                      string what);
        logic [31:0] value;
        bit          completed;
        master.access(1'b1, address, data, value, completed, 1'b1);
        if (!completed)
            bench_fail({what, ": write cut short"});
        master.access(1'b0, address, 0, value, completed);
        if (!completed || value !== expected)
            bench_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address,
                                 value, expected));
    endtask

    task automatic run_traffic_resets();
        longint reset_cycle;
        chain.source_percent = 40;
        chain.ready_percent = 85;
        chain.ready_burst = 3;

        // Config reset: the sample domain carries on
        load_case("traffic_config_reset");
        configure_segment();
        start_segment();
        if (resets.size() != 1 || resets[0][87:80] != 8'(RESET_CONFIG))
            bench_fail({segment_name, ": expected one config reset in the case"});
        reset_cycle = longint'(resets[0][63:0]);
        fork
            expect_results(0, point_cycles.size() - 1, end_cycle);
            begin
                background_reads = 1'b1;
                fork
                    read_in_background();
                join_none
                wait_until_relative(reset_cycle);
                #(random_fraction(0.1, 0.9) * sample_period);
                config_rst_n = 1'b0;
                background_reads = 1'b0;
                #(CONFIG_RESET_CYCLES * config_period);
                config_rst_n = 1'b1;
                if (master.busy)
                    bench_fail("traffic: the access caught by config_rst_n did not end");
                access_after_reset(INSTANCE_ID, 2, 2, "access after config reset");
                expect_register(CONTROL, 1, "config reset keeps the registers");
            end
        join
        expect_quiet(quiet_cycles);
        finish_segment();

        // Sample reset: results so far are delivered, the rest is lost
        load_case("traffic_sample_reset");
        configure_segment();
        start_segment();
        if (resets.size() != 1 || resets[0][87:80] != 8'(RESET_SAMPLE))
            bench_fail({segment_name, ": expected one sample reset in the case"});
        reset_cycle = longint'(resets[0][63:0]);
        background_reads = 1'b1;
        fork
            read_in_background();
        join_none
        expect_results(0, point_cycles.size() - 1, reset_cycle);
        wait_until_relative(reset_cycle - 200);
        background_reads = 1'b0;
        wait (!master.busy);
        wait_until_relative(reset_cycle);
        #(random_fraction(0.1, 0.9) * sample_period);
        pulse_sample_reset(SAMPLE_RESET_CYCLES * sample_period);
        segment_running = 1'b0;
        access_after_reset(GATE_WIDTH, 32'h0000_2222, 32'h0000_2222, "access after sample reset");
        expect_register(CONTROL, 0, "sample reset disarms");
        expect_register(CIC_RATIO, 8, "sample reset clears the registers");
        wait_cycles(3000);
        if (chain.own_results.size() != 0)
            bench_fail("traffic: a result came out after the sample reset");
        drain_chain();

        // From scratch after the sample reset, with the tag count restarted
        chain.source_percent = 40;
        chain.ready_percent = 85;
        run_segment("traffic_after_reset");
        drain_chain();

        run_rearm();
    endtask

    // ========================================================================
    // Run: disarm in mid-point and arm again at once
    // ========================================================================

    task automatic run_rearm();
        longint disarm_cycle;
        chain.source_percent = 30;
        chain.ready_percent = 90;
        chain.ready_burst = 3;
        load_case("rearm_before");
        if (!marks.exists(MARK_DISARM))
            bench_fail({segment_name, ": no disarm cycle in the case"});
        disarm_cycle = marks[MARK_DISARM];
        configure_segment();
        start_segment();
        expect_results(0, point_cycles.size() - 1, disarm_cycle);
        wait_until_relative(disarm_cycle);
        write_register(CONTROL, 0);
        segment_running = 1'b0;

        // Same registers and active bank, so only ARM is written
        run_segment("rearm_after");
        drain_chain();

        // A trigger that arrives before the write of ARM = 1 restarts the
        // receiver when it acts in the first cycle in which ARM reads 1,
        // and is lost when it acts one cycle earlier
        run_segment("arm_span");
        run_segment("arm_late");
        drain_chain();
    endtask

    // ========================================================================
    // Run: strobes at their shortest spacing
    // ========================================================================

    task automatic run_strobes();
        run_segment("strobes_pl0");
        run_segment("strobes_pl3");
        run_segment("strobes_pl0_pending");
        run_segment("strobes_pl3_pending");
        run_segment("strobes_nan");

        // Aborts that meet the earlier point's outputs in the pipeline
        write_register(ABORT_COUNT, 0);
        run_segment("strobes_queued");
        if (!marks.exists(MARK_ABORTS))
            bench_fail("strobes_queued: no abort count in the case");
        expect_register(ABORT_COUNT, 32'(marks[MARK_ABORTS]), "aborts with a point in the pipeline");

        // An abort in the cycle before the aborted point's first output is released
        write_register(ABORT_COUNT, 0);
        run_segment("strobes_replace");
        if (!marks.exists(MARK_ABORTS))
            bench_fail("strobes_replace: no abort count in the case");
        expect_register(ABORT_COUNT, 32'(marks[MARK_ABORTS]), "abort before the first release");
    endtask

    // ========================================================================
    // Run: pulse-parameter writes around a swapping pass start
    // ========================================================================

    // Places a write so that the sample side performs it on the edge of
    // relative cycle `target`, by stretching config_clk beforehand
    task automatic place_pulse_write(longint target, logic [15:0] period, logic [15:0] duty,
                                     output longint last_ack);
        longint  target_edge = origin + target;
        realtime edge1 = edge_time(target_edge) - 2.5 * sample_period;
        realtime edge_earlier = edge1 - 2 * config_period;
        wait (!master.busy);
        if (edge_earlier < $realtime + 2 * config_period)
            bench_fail($sformatf("%s: too late to place a write in cycle %0d", segment_name, target));
        config_hold_until = edge_earlier;
        write_register(PULSE_PERIOD, period);
        write_register(PULSE_DUTY, duty);
        last_ack = master.ack_cycle;
    endtask

    // Binary search of the write offset over -64 to 64 cycles, then single
    // cycles around the boundary that it finds
    localparam int SEARCH_STEPS = 7;

    task automatic run_swap();
        logic [31:0] status;
        chain_word_t word;
        int          sweep;
        int          low = -64;
        int          high = 64;
        bit          seen_swap = 1'b0;
        bit          seen_cancel = 1'b0;
        int          active_set = 0;
        logic        active_bank;
        longint      write_ack;

        load_case("swap_sweep");
        sweep = pulses.size() - 1;
        configure_segment();
        start_segment();

        // Point 0 takes bank B, then the next bank is written well after
        place_pulse_write(longint'(pulses[0][63:32]), pulses[0][31:16], pulses[0][15:0], write_ack);
        wait_until_relative(strobe_cycles[0] + 1500);
        read_status(status);
        if (status[ACTIVE_BANK] !== 1'b1)
            bench_fail($sformatf("%s: STATUS 0x%08h after the first swap", segment_name, status));
        active_bank = 1'b1;

        // The passes before the first swap used an undefined bank, so a clip
        // that they may have set is cleared
        write_register(STATUS, CLIP_BITS);
        next_own_result(strobe_cycles[1] - 100, 0, word);
        compare_result(0, 0, word);

        for (int point = 1; point <= sweep + 1; point++) begin
            int  offset;
            bit  swapped;
            expect_pending_in_time(write_ack, {segment_name, ": regeneration"});

            if (point <= sweep) begin
                if (point <= SEARCH_STEPS)
                    offset = (low + high) >>> 1;
                else
                    offset = high - 3 + point - SEARCH_STEPS;
                place_pulse_write(longint'(pulses[point][63:32]) + offset, pulses[point][31:16],
                                  pulses[point][15:0], write_ack);
            end

            wait_until_relative(strobe_cycles[point] + 1500);
            read_status(status);
            swapped = status[ACTIVE_BANK] !== active_bank;
            active_bank = status[ACTIVE_BANK];
            if (point > sweep && !swapped)
                bench_fail($sformatf("%s: the last bank was never taken (STATUS 0x%08h)",
                                     segment_name, status));
            if (swapped)
                active_set = point;

            next_own_result(point <= sweep ? strobe_cycles[point + 1] - 100 : end_cycle, point, word);
            compare_result(point, point <= sweep ? active_set : 0, word);

            if (point <= sweep) begin
                if (swapped)
                    seen_swap = 1'b1;
                else
                    seen_cancel = 1'b1;
                if (point <= SEARCH_STEPS) begin
                    if (swapped)
                        high = offset;
                    else
                        low = offset;
                end else if (seen_swap && seen_cancel && swapped != (offset >= high)) begin
                    bench_fail($sformatf("%s: a write %0d cycles from the pass estimate %s the swap, the boundary being %0d",
                                         segment_name, offset, swapped ? "kept" : "cancelled",
                                         high));
                end
            end
        end
        $display("NOTE swap boundary %0d cycles after the model's pass start", high);
        expect_quiet(quiet_cycles);
        finish_segment();

        // A bank swapped in at L2 = 64, then FIR2_LENGTH written alone,
        // to 32 and back to 64, each of which regenerates the bank
        run_segment("length_64");
        run_segment("length_32");
        run_segment("length_back");
    endtask

    // ========================================================================
    // Run: full result buffer
    // ========================================================================

    // A probe's drop is searched for over PROBE_SPAN edges from its strobe,
    // and a read from PROBE_SETTLE edges on follows the drop
    localparam int PROBE_SPAN   = 1024;
    localparam int PROBE_SETTLE = 720;

    // Each probe of the case drops one result. The search probes find the
    // edge of the drop from their strobe by placed reads of DROP_COUNT, which
    // return the count from before an event at their own edge, and the
    // other probes place a read or a clear at an offset from that edge.
    task automatic run_drop_probes(input logic [31:0] count_before, output logic [31:0] count_after);
        int low = 0;
        int high = PROBE_SPAN;
        foreach (probes[index]) begin
            longint      strobe;
            int          kind;
            int          offset;
            int          expected;
            longint      target;
            logic [31:0] value;
            logic [31:0] status;
            string       what;
            strobe   = longint'(probes[index][63:32]);
            kind     = int'(probes[index][87:80]);
            expected = int'(probes[index][79:64]);
            offset   = int'(signed'(probes[index][31:0]));
            target   = strobe + (kind == PROBE_SEARCH ? (low + high) / 2 : low + offset);
            what     = $sformatf("drops: probe %0d, %0d edges from the drop at cycle %0d", index,
                                 kind == PROBE_SEARCH ? (low + high) / 2 - low : offset, strobe + low);
            case (kind)
                PROBE_SEARCH, PROBE_COUNT_READ:
                    place_access(target, 1'b0, DROP_COUNT, 32'h0, value);
                PROBE_CLEAR_DROPPED:
                    place_access(target, 1'b1, STATUS, 32'h0000_8000, value);
                PROBE_CLEAR_COUNT:
                    place_access(target, 1'b1, DROP_COUNT, 32'h0, value);
                default:
                    bench_fail($sformatf("drops: unknown probe 0x%024h", probes[index]));
            endcase
            wait_until_relative(strobe + PROBE_SETTLE);
            if (kind == PROBE_CLEAR_DROPPED)
                read_status(status);
            master.read(DROP_COUNT, count_after);

            case (kind)
                PROBE_SEARCH: begin
                    if (value === count_before + 1)
                        high = (low + high) / 2;
                    else if (value === count_before)
                        low = (low + high) / 2;
                    else
                        bench_fail($sformatf("%s: DROP_COUNT %0d, before %0d", what, value, count_before));
                end
                PROBE_COUNT_READ:
                    if (value !== count_before + 32'(expected))
                        bench_fail($sformatf("%s: DROP_COUNT reads %0d, expected %0d", what, value,
                                             count_before + 32'(expected)));
                PROBE_CLEAR_DROPPED:
                    if (status[DROPPED] !== expected[0])
                        bench_fail($sformatf("%s: STATUS 0x%08h after a clear of DROPPED there, DROPPED expected %0d",
                                             what, status, expected));
                default: ;
            endcase
            if (kind == PROBE_CLEAR_COUNT) begin
                if (count_after !== 32'(expected))
                    bench_fail($sformatf("%s: DROP_COUNT %0d after a clearing write there, expected %0d",
                                         what, count_after, expected));
            end else if (count_after !== count_before + 1) begin
                bench_fail($sformatf("%s: DROP_COUNT %0d after the probe, %0d before", what, count_after,
                                     count_before));
            end
            count_before = count_after;
        end
        if (high != low + 1)
            bench_fail("drops: the search of the drop edge did not end");
        $display("NOTE drop edge %0d cycles after its strobe", low);
    endtask

    // Strobes one every 4R cycles from the bench, whose results all find the
    // buffer full, take DROP_COUNT to its limit. A sample reset then empties
    // the buffer, whose results the case does not hold.
    task automatic run_drop_storm();
        logic [31:0] value;
        chain.ready_percent = 0;
        for (longint index = 0; index < marks[MARK_STORM]; index++) begin
            strobes_requested = 1;
            wait_cycles(4 * longint'(written[CIC_RATIO]));
        end
        wait_cycles(2000);
        master.read(DROP_COUNT, value);
        if (value !== 32'(marks[MARK_STORM_COUNT]))
            bench_fail($sformatf("drops: DROP_COUNT 0x%08h after %0d more results with the chain stalled, expected 0x%08h",
                                 value, marks[MARK_STORM], marks[MARK_STORM_COUNT]));
        pulse_sample_reset(SAMPLE_RESET_CYCLES * sample_period);
        segment_running = 1'b0;
        wait_cycles(20);
        expect_register(DROP_COUNT, 0, "sample reset clears DROP_COUNT");
    endtask

    task automatic run_drops();
        chain_word_t word;
        logic [31:0] status;
        logic [31:0] first_drops;
        logic [31:0] drops;
        int          delivered = 0;
        int          first_phase;
        int          second_phase;
        longint      release_cycle;

        chain.ready_percent = 0;
        load_case("drops");
        first_phase = int'(marks[MARK_PROBES]);
        second_phase = int'(marks[MARK_SECOND_PHASE]);
        release_cycle = marks[MARK_RELEASE];
        if (probes.size() == 0)
            bench_fail("drops: no probes in the case");
        configure_segment();
        start_segment();

        // Stalled until every first-phase point has ended
        wait_until_relative(longint'(probes[0][63:32]) - 400);
        master.read(DROP_COUNT, first_drops);
        read_status(status);
        if (status[DROPPED] !== 1'b1 || status[24:16] !== 9'd256)
            bench_fail($sformatf("drops: STATUS 0x%08h with the chain stalled, expected DROPPED and 256 results",
                                 status));

        // Single drops, with reads and clears at their edges
        run_drop_probes(first_drops, drops);

        wait_until_relative(release_cycle);
        chain.ready_percent = 100;
        wait_cycles(600);
        while (chain.own_results.size() != 0) begin
            word = chain.own_results.pop_front();
            compare_result(delivered, 0, word);
            delivered++;
        end
        if (delivered < 256 || delivered > 258 || first_drops != first_phase - delivered)
            bench_fail($sformatf("drops: %0d results delivered and DROP_COUNT %0d, of %0d",
                                 delivered, first_drops, first_phase));
        $display("NOTE %0d results held with the chain stalled, %0d dropped", delivered, first_drops);
        expect_register(DROP_COUNT, drops, "DROP_COUNT after the release");
        read_status(status);
        if (status[DROPPED] !== 1'b1 || status[24:16] !== 9'd0)
            bench_fail($sformatf("drops: STATUS 0x%08h after the release", status));
        write_register(STATUS, 32'h0000_8000);
        expect_status_bit(DROPPED, 1'b0, "write 1 clears DROPPED");
        expect_register(DROP_COUNT, drops, "DROP_COUNT after a STATUS write");
        write_register(GATE_WIDTH, 32'h0000_0077);
        write_register(ABORT_COUNT, 32'h0000_0000);
        expect_register(DROP_COUNT, drops, "DROP_COUNT after other writes");
        write_register(DROP_COUNT, 32'h0000_FFFF);
        expect_register(DROP_COUNT, 0, "write clears DROP_COUNT");

        // The tag counts delivered results only
        for (int point = second_phase; point < point_cycles.size(); point++) begin
            result_t expected;
            expected = candidates[first_candidate[point]];
            next_own_result(end_cycle, point, word);
            expected.tag[5:0] = expected.tag[5:0] + 6'(delivered - 256);
            if (word.data !== expected.data || word.tag !== expected.tag)
                bench_fail($sformatf("drops: point %0d: expected data 0x%016h tag 0x%02h, seen data 0x%016h tag 0x%02h",
                                     point, expected.data, expected.tag, word.data, word.tag));
        end
        expect_quiet(quiet_cycles);
        expect_register(DROP_COUNT, 0, "no drops in the second phase");
        expect_status_bit(DROPPED, 1'b0, "no drops in the second phase");

        run_drop_storm();
    endtask

    // ========================================================================
    // Run: clipping status
    // ========================================================================

    // Places an access so that the sample side performs it at edge
    // origin + target, by stretching config_clk beforehand
    task automatic place_access(longint target, bit write, logic [11:0] address, logic [31:0] data,
                                output logic [31:0] read_data);
        longint  target_edge = origin + target;
        realtime edge1 = edge_time(target_edge) - 2.5 * sample_period;
        realtime edge_earlier = edge1 - 2 * config_period;
        bit      completed;
        wait (!master.busy);
        if (edge_earlier < $realtime + 2 * config_period)
            bench_fail($sformatf("%s: too late to place an access at cycle %0d", segment_name, target));
        config_hold_until = edge_earlier;
        master.access(write, address, data, read_data, completed);
        if (!completed)
            bench_fail($sformatf("%s: placed access of 0x%03h cut short", segment_name, address));
    endtask

    // STATUS access in the first config_clk cycle after a reset ends
    task automatic status_after_reset(bit write_first, string what);
        logic [31:0] value;
        bit          completed;
        master.access(write_first, STATUS, write_first ? CLIP_BITS : 32'h0, value, completed, 1'b1);
        if (!completed)
            bench_fail({segment_name, ": ", what, ": access cut short"});
        if (write_first)
            master.read(STATUS, value);
    endtask

    task automatic run_actions(bit traffic);
        bit cut = 1'b0;
        foreach (actions[index]) begin
            logic [7:0]  kind;
            logic [2:0]  expected;
            longint      target;
            logic [31:0] data;
            logic [31:0] value;
            bit          exact;
            kind     = actions[index][87:80];
            expected = actions[index][66:64];
            target   = longint'(actions[index][31:0]);
            data     = actions[index][63:32];
            exact    = kind[7];
            background_reads = 1'b0;
            wait (!master.busy);
            if (!exact)
                wait_until_relative(target);
            case (int'(kind[3:0]))
                ACTION_READ: begin
                    if (exact)
                        place_access(target, 1'b0, STATUS, 0, value);
                    else
                        master.read(STATUS, value);
                    if ((kind & ACTION_CHECK) != 0 && value[7:5] !== expected)
                        bench_fail($sformatf("%s: action %0d: STATUS 0x%08h at cycle %0d, clipping bits expected %03b",
                                             segment_name, index, value, target, expected));
                    if ((kind & ACTION_STATE) != 0 && value[RUNNING:ARMED] !== data[RUNNING:ARMED])
                        bench_fail($sformatf("%s: action %0d: STATUS 0x%08h at cycle %0d, RUNNING and ARMED expected %02b",
                                             segment_name, index, value, target, data[RUNNING:ARMED]));
                end
                ACTION_CLEAR: begin
                    if (exact)
                        place_access(target, 1'b1, STATUS, data, value);
                    else
                        write_register(STATUS, data);
                end
                ACTION_DISARM:
                    write_register(CONTROL, 0);
                ACTION_SAMPLE_RESET: begin
                    #(random_fraction(0.1, 0.9) * sample_period);
                    pulse_sample_reset(SAMPLE_RESET_CYCLES * sample_period);
                    segment_running = 1'b0;
                    cut = 1'b1;
                    status_after_reset(kind[5], "sample reset");
                end
                ACTION_CONFIG_RESET: begin
                    #(random_fraction(0.1, 0.9) * sample_period);
                    pulse_config_reset(CONFIG_RESET_CYCLES * config_period);
                    status_after_reset(kind[5], "config reset");
                end
                default:
                    bench_fail($sformatf("%s: unknown action 0x%02h", segment_name, kind));
            endcase
            if (traffic && !cut) begin
                background_reads = 1'b1;
                fork
                    read_in_background();
                join_none
            end
        end
        background_reads = 1'b0;
        wait (!master.busy);
    endtask

    task automatic run_clip_segment(string name, bit traffic);
        bit cut;
        load_case(name);
        configure_segment();
        start_segment();
        if (traffic) begin
            chain.source_percent = 40;
            chain.ready_percent = 85;
            chain.ready_burst = 3;
        end
        fork
            expect_results(0, point_cycles.size() - 1, end_cycle);
            run_actions(traffic);
        join
        cut = !segment_running;
        if (cut) begin
            wait_cycles(3000);
            if (chain.own_results.size() != 0)
                bench_fail({segment_name, ": a result came out after the sample reset"});
        end else begin
            expect_quiet(quiet_cycles);
            finish_segment();
        end
        drain_chain();
    endtask

    task automatic run_clipping();
        run_clip_segment("cic_window", 1'b0);
        run_clip_segment("clip_timing", 1'b0);
        run_clip_segment("clip_cic", 1'b0);
        run_clip_segment("clip_fir1", 1'b0);
        run_clip_segment("clip_fir2", 1'b0);
        run_clip_segment("clip_clears", 1'b0);
        run_clip_segment("clip_armed", 1'b0);
        run_clip_segment("clip_resets", 1'b1);
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    longint watchdog_cycles = 0;

    initial begin : main
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        if (!$value$plusargs("test=%s", test_name))
            bench_fail("no +test= given");
        random_state = xorshift32(random_state ^ 32'(seed));
        chain.random_state = xorshift32(chain.random_state ^ 32'(seed * 7919));
        chain.drive_delay = sample_period / 8;

        case (test_name)
            "workload":       watchdog_cycles = 120_000;
            "registers":      watchdog_cycles = 220_000;
            "chain":          watchdog_cycles = 60_000;
            "chain_reset":    watchdog_cycles = 60_000;
            "resets":         watchdog_cycles = 250_000;
            "traffic_resets": watchdog_cycles = 100_000;
            "strobes":        watchdog_cycles = 120_000;
            "swap":           watchdog_cycles = 420_000;
            "drops":          watchdog_cycles = 2_300_000;
            "ratio4096":      watchdog_cycles = 260_000;
            "long_point":     watchdog_cycles = 2_300_000;
            "rounding":       watchdog_cycles = 140_000;
            "cic_window":     watchdog_cycles = 20_000;
            default:          bench_fail({"unknown test ", test_name});
        endcase
        // The cases raise CIC_RATIO below 16 lanes
        watchdog_cycles = watchdog_cycles * 16 / (LANES < 16 ? LANES : 16);
        fork
            begin
                #(watchdog_cycles * sample_period);
                bench_fail($sformatf("watchdog: %s still running after %0d cycles", test_name,
                                     watchdog_cycles));
            end
        join_none

        power_on_reset(test_name == "resets");
        case (test_name)
            "workload":       run_workload();
            "registers":      run_registers();
            "chain":          run_chain();
            "chain_reset":    run_chain_reset();
            "resets":         run_resets();
            "traffic_resets": run_traffic_resets();
            "strobes":        run_strobes();
            "swap":           run_swap();
            "drops":          run_drops();
            "ratio4096":      run_segment("ratio4096");
            "long_point":     run_segment("long_point");
            "rounding": begin
                run_segment("saturation");
                run_segment("ratio_ties");

                // A sample reset restarts the tag count for the clipping segments
                pulse_sample_reset(SAMPLE_RESET_CYCLES * sample_period);
                wait_cycles(20);
                run_clipping();
            end
            "cic_window":     run_clip_segment("cic_window", 1'b0);
            default: ;
        endcase
        drain_chain();
        $display("NOTE %0d STATUS reads judged, %0d with a clipping bit left open by its window",
                 status_reads, undecided_reads);
        $display("BENCH PASS");
        $finish;
    end

endmodule
