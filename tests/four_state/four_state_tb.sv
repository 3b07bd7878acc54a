// ----------------------------------------------------------------------------
// four_state_tb.sv
// Control outputs known after both resets
// ----------------------------------------------------------------------------

module four_state_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real SAMPLE_PERIOD = 8.0;
    localparam real CONFIG_PERIOD = 40.0;
    localparam real CONFIG_OFFSET = 3.3;

    // Minimum low times of the resets
    localparam int SAMPLE_RESET_CYCLES = 8;
    localparam int CONFIG_RESET_CYCLES = 4;

    localparam int CHECK_CYCLES = 400;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic sample_clk = 1'b0;
    logic config_clk = 1'b0;

    initial begin : sample_clock
        forever begin
            #(SAMPLE_PERIOD / 2);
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
    // Design, every input known from time zero
    // ========================================================================

    logic        sample_rst_n = 1'b0;
    logic        config_rst_n = 1'b0;
    logic [15:0] adc_reference_data = 16'h5A3C;
    logic [15:0] adc_test_data = 16'hA5C3;

    logic        trigger_out;
    logic        strobe_out;
    logic        chain_in_ready;
    logic [63:0] chain_out_data;
    logic [7:0]  chain_out_tag;
    logic        chain_out_valid;
    logic        config_ack;
    logic [31:0] config_rdata;
    logic [15:0] scan_out;

    kinross #(.LANES(16)) dut (
        .sample_clk         (sample_clk),
        .sample_rst_n       (sample_rst_n),
        .adc_reference_data (adc_reference_data),
        .adc_test_data      (adc_test_data),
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
        .chain_out_ready    (1'b1),
        .config_clk         (config_clk),
        .config_rst_n       (config_rst_n),
        .config_req         (1'b0),
        .config_write       (1'b0),
        .config_addr        (12'h000),
        .config_wdata       (32'h0000_0000),
        .config_ack         (config_ack),
        .config_rdata       (config_rdata),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .scan_in            (16'h0000),
        .scan_out           (scan_out)
    );

    // ========================================================================
    // Resets
    // ========================================================================

    // +bad_reset drives sample_rst_n unknown instead of low, which must fail
    bit bad_reset = 1'b0;
    bit sample_released = 1'b0;
    bit config_released = 1'b0;

    // The design's assertions are held off until the reset pin is released,
    // because the synchronized sample reset is unknown for its first two edges.
    initial begin : sample_reset
        $assertoff(0);
        bad_reset = $test$plusargs("bad_reset");
        if (bad_reset)
            sample_rst_n = 1'bx;
        #(SAMPLE_RESET_CYCLES * SAMPLE_PERIOD);
        sample_rst_n = 1'b1;
        sample_released = 1'b1;
        $asserton(0);
    end

    initial begin : config_reset
        #(CONFIG_RESET_CYCLES * CONFIG_PERIOD);
        config_rst_n = 1'b1;
        config_released = 1'b1;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    task automatic fail(string signal, string value);
        $display("FOUR_STATE FAIL: %s is %s at %0.1f ns", signal, value, $realtime);
        $fatal(1);
    endtask

    // Sample-domain outputs, from the release on, at both edges
    always @(sample_clk) begin
        if (sample_released) begin
            if ($isunknown(chain_in_ready))
                fail("chain_in_ready", $sformatf("%b", chain_in_ready));
            if ($isunknown(chain_out_valid))
                fail("chain_out_valid", $sformatf("%b", chain_out_valid));
            if ($isunknown(trigger_out))
                fail("trigger_out", $sformatf("%b", trigger_out));
            if ($isunknown(strobe_out))
                fail("strobe_out", $sformatf("%b", strobe_out));
            if ($isunknown(scan_out))
                fail("scan_out", $sformatf("%b", scan_out));
        end
    end

    always @(config_clk) begin
        if (config_released && $isunknown(config_ack))
            fail("config_ack", $sformatf("%b", config_ack));
    end

    initial begin : main
        wait (sample_released && config_released);
        repeat (CHECK_CYCLES) @(posedge sample_clk);
        $display("FOUR_STATE PASS: chain_in_ready, chain_out_valid, trigger_out, strobe_out, config_ack and scan_out known for %0d sample cycles after reset",
                 CHECK_CYCLES);
        $finish;
    end

endmodule
