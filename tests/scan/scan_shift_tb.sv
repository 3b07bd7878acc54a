// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CHAINS     = 16;
    localparam int CHECKED    = 256;
    localparam int MAX_CYCLES = 8192;

    localparam real PERIOD = 40.0;

    // config_clk trails sample_clk by a quarter period, so a chain that
    // passes from a sample_clk flop to a config_clk flop skips a bit and
    // comes out one flop short.
    localparam real CONFIG_OFFSET = 10.0;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic sample_clk = 1'b0;
    logic config_clk = 1'b0;

    initial begin : sample_clock
        forever begin
            #(PERIOD / 2);
            sample_clk = 1'b1;
            #(PERIOD / 2);
            sample_clk = 1'b0;
        end
    end

    initial begin : config_clock
        #(CONFIG_OFFSET);
        forever begin
            #(PERIOD / 2);
            config_clk = 1'b1;
            #(PERIOD / 2);
            config_clk = 1'b0;
        end
    end

    // ========================================================================
    // Design in shift mode
    // ========================================================================

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    wire        chain_in_ready;
    wire        chain_out_valid;
    wire [63:0] chain_out_data;
    wire [7:0]  chain_out_tag;
    wire        trigger_out;
    wire        strobe_out;
    wire        config_ack;
    wire [31:0] config_rdata;

    kinross dut (
        .sample_clk         (sample_clk),
        .sample_rst_n       (1'b1),
        .config_clk         (config_clk),
        .config_rst_n       (1'b1),
        .test_mode          (1'b1),
        .scan_en            (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .adc_reference_data (16'h0000),
        .adc_test_data      (16'h0000),
        .trigger_in         (1'b0),
        .strobe_in          (1'b0),
        .trigger_out        (trigger_out),
        .strobe_out         (strobe_out),
        .chain_in_data      (64'h0),
        .chain_in_tag       (8'h00),
        .chain_in_valid     (1'b0),
        .chain_in_ready     (chain_in_ready),
        .chain_out_data     (chain_out_data),
        .chain_out_tag      (chain_out_tag),
        .chain_out_valid    (chain_out_valid),
        .chain_out_ready    (1'b0),
        .config_req         (1'b0),
        .config_write       (1'b0),
        .config_addr        (12'h000),
        .config_wdata       (32'h0),
        .config_ack         (config_ack),
        .config_rdata       (config_rdata)
    );

    // ========================================================================
    // Expected lengths
    // ========================================================================

    int unsigned length [CHAINS];
    int unsigned longest;
    int unsigned cycles;
    string       lengths_file;

    initial begin : read_lengths
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN FAIL: no +lengths file given");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
        end
        $readmemh(lengths_file, length);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                $display("SCAN FAIL: chain %0d has no length in %s", chain, lengths_file);
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        cycles = longest + CHECKED;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: chain of %0d flops is longer than the bench allows", longest);
            $finish;
        end
    end

    // ========================================================================
    // Shift
    // ========================================================================

    // One xorshift32 sequence for each chain, so that two chains that are
    // crossed show each other's bits and fail.
    bit          sent [CHAINS][MAX_CYCLES];
    bit          seen [CHAINS][MAX_CYCLES];
    int unsigned state [CHAINS];

    function automatic int unsigned xorshift(int unsigned value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // Inputs change and outputs are read at the falling edge of sample_clk,
    // away from the rising edges of both clocks.
    initial begin : shift
        int unsigned failures;

        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9e37_79b9 * (chain + 1);
        end

        #1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge sample_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                state[chain]       = xorshift(state[chain]);
                sent[chain][cycle] = state[chain][0];
                scan_in[chain]     = state[chain][0];
            end
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!check(chain)) begin
                failures++;
            end
        end
        if (failures == 0) begin
            $display("SCAN PASS: %0d chains, each shifted %0d cycles beyond its length", CHAINS, CHECKED);
        end
        $finish;
    end

    // ========================================================================
    // Check
    // ========================================================================

    // A bit driven at falling edge n must be seen at scan_out at falling edge
    // n + length. The first length cycles show the chain's start state.
    function automatic bit shows_delay(int chain, int delay);
        for (int cycle = delay; cycle < cycles; cycle++) begin
            if (seen[chain][cycle] != sent[chain][cycle - delay]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit check(int chain);
        int unsigned first_error;

        if (shows_delay(chain, length[chain])) begin
            $display("SCAN: chain %0d, %0d flops", chain, length[chain]);
            return 1'b1;
        end

        first_error = length[chain];
        while (seen[chain][first_error] == sent[chain][first_error - length[chain]]) begin
            first_error++;
        end

        // Look for the length that the chain really has, with at least a
        // full check window behind it
        for (int delay = 1; delay + CHECKED <= cycles; delay++) begin
            if (shows_delay(chain, delay)) begin
                $display("SCAN FAIL: chain %0d expected %0d flops, pattern seen after %0d (first error at shift %0d)",
                         chain, length[chain], delay, first_error);
                return 1'b0;
            end
        end
        $display("SCAN FAIL: chain %0d expected %0d flops, pattern never seen (first error at shift %0d)",
                 chain, length[chain], first_error);
        return 1'b0;
    endfunction

endmodule
