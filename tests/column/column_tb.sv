// ----------------------------------------------------------------------------
// column_tb.sv
// Four receivers stacked as a column
// ----------------------------------------------------------------------------

module column_tb;

    import column_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int INSTANCES = 4;
    localparam int LANES     = 16;

    localparam real SAMPLE_PERIOD = 8.0;
    localparam real CONFIG_PERIOD = 40.0;
    localparam real CONFIG_OFFSET = 7.1;

    // Top stalls can hold results back beyond the model's deadline
    localparam longint STALL_ALLOWANCE = 8000;
    localparam int     QUIET_CYCLES    = 2000;
    localparam int     RESET_CYCLES    = 30;

    // ========================================================================
    // Clocks
    // ========================================================================

    longint cycle = 0;

    logic sample_clk = 1'b0;
    logic config_clk = 1'b0;

    initial begin : sample_clock
        forever begin
            #(SAMPLE_PERIOD / 2);
            cycle++;
            sample_clk = 1'b1;
            #(SAMPLE_PERIOD / 2);
            sample_clk = 1'b0;
        end
    end

    initial begin : config_clock
        #(CONFIG_OFFSET);
        forever begin
            config_clk = 1'b1;
            #(CONFIG_PERIOD / 2);
            config_clk = 1'b0;
            #(CONFIG_PERIOD / 2);
        end
    end

    // ========================================================================
    // Column
    // ========================================================================

    logic sample_rst_n = 1'b0;
    logic config_rst_n = 1'b0;

    logic bottom_trigger = 1'b0;
    logic bottom_strobe  = 1'b0;
    logic top_ready      = 1'b0;

    logic [15:0] adc_reference_data [INSTANCES];
    logic [15:0] adc_test_data [INSTANCES];

    // Link k enters instance k from below, link k + 1 leaves it at the top
    wire [INSTANCES:0] trigger;
    wire [INSTANCES:0] strobe;
    wire [63:0]        chain_data [INSTANCES + 1];
    wire [7:0]         chain_tag [INSTANCES + 1];
    wire [INSTANCES:0] chain_valid;
    wire [INSTANCES:0] chain_ready;

    assign trigger[0]             = bottom_trigger;
    assign strobe[0]              = bottom_strobe;
    assign chain_data[0]          = '0;
    assign chain_tag[0]           = '0;
    assign chain_valid[0]         = 1'b0;
    assign chain_ready[INSTANCES] = top_ready;

    // Configuration handed to the per-instance masters
    record_t run_records [$];
    int      configure_run = 0;
    int      configured [INSTANCES];

    initial begin
        for (int k = 0; k < INSTANCES; k++) begin
            configured[k] = 0;
            adc_reference_data[k] = '0;
            adc_test_data[k] = '0;
        end
    end

    for (genvar k = 0; k < INSTANCES; k++) begin : slot

        logic        config_req;
        logic        config_write;
        logic [11:0] config_addr;
        logic [31:0] config_wdata;
        logic        config_ack;
        logic [31:0] config_rdata;
        logic [15:0] scan_out;

        kinross #(.LANES(LANES)) receiver (
            .sample_clk         (sample_clk),
            .sample_rst_n       (sample_rst_n),
            .adc_reference_data (adc_reference_data[k]),
            .adc_test_data      (adc_test_data[k]),
            .trigger_in         (trigger[k]),
            .strobe_in          (strobe[k]),
            .trigger_out        (trigger[k + 1]),
            .strobe_out         (strobe[k + 1]),
            .chain_in_data      (chain_data[k]),
            .chain_in_tag       (chain_tag[k]),
            .chain_in_valid     (chain_valid[k]),
            .chain_in_ready     (chain_ready[k]),
            .chain_out_data     (chain_data[k + 1]),
            .chain_out_tag      (chain_tag[k + 1]),
            .chain_out_valid    (chain_valid[k + 1]),
            .chain_out_ready    (chain_ready[k + 1]),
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

        column_master #(.INSTANCE(k)) master (
            .config_clk   (config_clk),
            .config_ack   (config_ack),
            .config_rdata (config_rdata),
            .config_req   (config_req),
            .config_write (config_write),
            .config_addr  (config_addr),
            .config_wdata (config_wdata)
        );

        initial begin : configure
            logic [11:0] address;
            logic [31:0] data;
            logic [31:0] status;
            bit          pulse_written;
            forever begin
                wait (configure_run > configured[k]);
                pulse_written = 1'b0;
                foreach (run_records[index]) begin
                    if (record_instance(run_records[index]) != k)
                        continue;
                    address = record_aux(run_records[index])[11:0];
                    data    = record_value(run_records[index])[31:0];
                    case (record_kind(run_records[index]))
                        RECORD_WRITE: begin
                            master.write(address, data);
                        end
                        RECORD_PULSE: begin
                            master.write(address, data);
                            pulse_written = 1'b1;
                        end
                        RECORD_ARM: begin
                            if (pulse_written)
                                master.wait_pending();
                            master.write(address, data);
                            master.read(STATUS, status);
                            if (!status[ARMED] || status[CONFIG_REFUSED])
                                column_fail($sformatf("instance %0d: not armed (STATUS 0x%08h)",
                                                      k, status));
                        end
                        default: ;
                    endcase
                end
                configured[k] = configure_run;
            end
        end

    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    bit          stimulus_running = 1'b0;
    longint      origin = 0;
    logic [31:0] adc_seed [INSTANCES];
    logic [31:0] adc_state [INSTANCES];
    bit          trigger_at [longint];
    bit          strobe_at [longint];

    logic [31:0] ready_state = 32'h1F2E_3D4C;
    int          ready_mode = 0;

    // Inputs for the next edge, 1 ns after this one
    always @(posedge sample_clk) begin
        longint relative;
        #1;
        relative = cycle + 1 - origin;

        if (stimulus_running && relative >= 0) begin
            for (int k = 0; k < INSTANCES; k++) begin
                if (relative == 0)
                    adc_state[k] = adc_seed[k];
                adc_state[k] = xorshift32(adc_state[k]);
                adc_reference_data[k] = adc_state[k][15:0];
                adc_test_data[k]      = adc_state[k][31:16];
            end
            bottom_trigger = trigger_at.exists(relative);
            bottom_strobe  = strobe_at.exists(relative);
        end else begin
            for (int k = 0; k < INSTANCES; k++) begin
                adc_reference_data[k] = '0;
                adc_test_data[k]      = '0;
            end
            bottom_trigger = 1'b0;
            bottom_strobe  = 1'b0;
        end

        // Top ready: free, random, sparse or stalled, redrawn every 128 cycles
        ready_state = xorshift32(ready_state);
        if (cycle % 128 == 0)
            ready_mode = int'(ready_state[31:28]);
        case (ready_mode)
            0, 1, 2, 3:              top_ready = 1'b1;
            4, 5, 6, 7, 8, 9:        top_ready = ready_state[0];
            10, 11, 12:              top_ready = ready_state[2:0] == 3'b000;
            default:                 top_ready = 1'b0;
        endcase
    end

    // ========================================================================
    // Checks
    // ========================================================================

    string       run_name = "";
    bit          pins_checked = 1'b0;
    logic [71:0] expected [INSTANCES][$];
    logic [63:0] received [INSTANCES][$];
    int          delivered [INSTANCES];
    longint      held_cycles [INSTANCES + 1];
    logic [INSTANCES-1:0] trigger_before;
    logic [INSTANCES-1:0] strobe_before;

    // Every word at the top must be the next one of its instance
    always @(posedge sample_clk) begin
        logic [7:0]  tag;
        logic [63:0] data;
        int          source;
        if (sample_rst_n && chain_valid[INSTANCES] && top_ready) begin
            tag    = chain_tag[INSTANCES];
            data   = chain_data[INSTANCES];
            source = int'(tag[7:6]);
            if (expected[source].size() == 0)
                column_fail($sformatf("%s, cycle %0d: unexpected word from instance %0d, tag 0x%02h data 0x%016h",
                                      run_name, cycle - origin, source, tag, data));
            if ({tag, data} !== expected[source][0])
                column_fail($sformatf("%s, cycle %0d: instance %0d result %0d expected tag 0x%02h data 0x%016h, seen tag 0x%02h data 0x%016h",
                                      run_name, cycle - origin, source, delivered[source],
                                      expected[source][0][71:64], expected[source][0][63:0],
                                      tag, data));
            void'(expected[source].pop_front());
            received[source].push_back(data);
            delivered[source]++;
        end
    end

    // Words held back on each link, for the summary
    always @(posedge sample_clk) begin
        for (int k = 1; k <= INSTANCES; k++)
            if (sample_rst_n && chain_valid[k] && !chain_ready[k])
                held_cycles[k]++;
    end

    // Trigger and strobe leave each instance one cycle after they enter
    always @(posedge sample_clk) begin
        if (pins_checked) begin
            for (int k = 0; k < INSTANCES; k++) begin
                if (trigger[k + 1] !== trigger_before[k] || strobe[k + 1] !== strobe_before[k])
                    column_fail($sformatf("cycle %0d: instance %0d passes trigger %b strobe %b, entered %b %b one cycle before",
                                          cycle - origin, k, trigger[k + 1], strobe[k + 1],
                                          trigger_before[k], strobe_before[k]));
            end
        end
        trigger_before <= trigger[INSTANCES-1:0];
        strobe_before  <= strobe[INSTANCES-1:0];
    end

    // ========================================================================
    // Runs
    // ========================================================================

    record_t records [RECORD_CAPACITY];

    function automatic int waiting();
        int total = 0;
        for (int k = 0; k < INSTANCES; k++)
            total += expected[k].size();
        return total;
    endfunction

    task automatic play_run(inout int index, input int number);
        int     flags;
        longint deadline;
        int     counts [INSTANCES];

        flags = int'(record_aux(records[index]));
        index++;
        run_records.delete();
        trigger_at.delete();
        strobe_at.delete();
        for (int k = 0; k < INSTANCES; k++) begin
            counts[k] = 0;
            received[k].delete();
        end

        // Records of this run
        while (record_kind(records[index]) != RECORD_END) begin
            case (record_kind(records[index]))
                RECORD_WRITE, RECORD_PULSE, RECORD_ARM:
                    run_records.push_back(records[index]);
                RECORD_ADC:
                    adc_seed[record_instance(records[index])] = record_value(records[index])[31:0];
                RECORD_TRIGGER:
                    trigger_at[longint'(record_value(records[index]))] = 1'b1;
                RECORD_STROBE:
                    strobe_at[longint'(record_value(records[index]))] = 1'b1;
                RECORD_RESULT: begin
                    expected[record_instance(records[index])].push_back(
                        {record_aux(records[index])[7:0], record_value(records[index])});
                    counts[record_instance(records[index])]++;
                end
                default:
                    column_fail($sformatf("record %0d of the expected file is not understood", index));
            endcase
            index++;
            if (index >= RECORD_CAPACITY)
                column_fail("expected file has no end record");
        end
        deadline = longint'(record_value(records[index])) + STALL_ALLOWANCE;
        index++;
        run_name = $sformatf("run %0d", number);

        // Configure every instance, then start the streams together
        configure_run++;
        for (int k = 0; k < INSTANCES; k++)
            wait (configured[k] == configure_run);
        @(posedge sample_clk);
        origin = cycle + 16;
        stimulus_running = 1'b1;

        while (waiting() > 0) begin
            @(posedge sample_clk);
            if (cycle - origin > deadline) begin
                for (int k = 0; k < INSTANCES; k++)
                    if (expected[k].size() > 0)
                        column_fail($sformatf("%s, cycle %0d: instance %0d delivered %0d of %0d results, next tag 0x%02h",
                                              run_name, cycle - origin, k,
                                              counts[k] - expected[k].size(), counts[k],
                                              expected[k][0][71:64]));
            end
        end
        stimulus_running = 1'b0;

        // Bit-identical results from the same ADC words
        if ((flags & RUN_IDENTICAL) != 0) begin
            for (int k = 1; k < INSTANCES; k++)
                for (int i = 0; i < received[0].size(); i++)
                    if (received[k][i] !== received[0][i])
                        column_fail($sformatf("%s: result %0d of instance %0d is 0x%016h, instance 0 gave 0x%016h",
                                              run_name, i, k, received[k][i], received[0][i]));
            $display("COLUMN: %s, %0d results from each instance, identical in all four, last at cycle %0d",
                     run_name, counts[0], cycle - origin);
        end else begin
            $display("COLUMN: %s, %0d %0d %0d %0d results from instances 0 to 3, last at cycle %0d",
                     run_name, counts[0], counts[1], counts[2], counts[3], cycle - origin);
        end
    endtask

    initial begin : main
        string path;
        int    seed;
        int    index;
        int    number;

        for (int k = 0; k < INSTANCES; k++)
            delivered[k] = 0;
        for (int k = 0; k <= INSTANCES; k++)
            held_cycles[k] = 0;
        if (!$value$plusargs("expected=%s", path))
            column_fail("no +expected=FILE");
        if ($value$plusargs("seed=%d", seed))
            ready_state = xorshift32(ready_state ^ seed);
        for (int i = 0; i < RECORD_CAPACITY; i++)
            records[i] = '0;
        $readmemh(path, records);
        if (record_kind(records[0]) != RECORD_RUN  )
            column_fail($sformatf("%s holds no run", path));

        // Both resets, longer than their minimum
        repeat (RESET_CYCLES) @(posedge sample_clk);
        #2;
        sample_rst_n = 1'b1;
        config_rst_n = 1'b1;
        repeat (8) @(posedge sample_clk);
        pins_checked = 1'b1;

        index = 0;
        number = 0;
        while (record_kind(records[index]) == RECORD_RUN  ) begin
            number++;
            play_run(index, number);
        end

        // Nothing more may arrive
        repeat (QUIET_CYCLES) @(posedge sample_clk);
        $display("COLUMN: words held by ready low on links 1 to 4 for %0d %0d %0d %0d cycles",
                 held_cycles[1], held_cycles[2], held_cycles[3], held_cycles[4]);
        $display("COLUMN PASS: %0d runs, %0d %0d %0d %0d results from instances 0 to 3",
                 number, delivered[0], delivered[1], delivered[2], delivered[3]);
        $finish;
    end

endmodule
