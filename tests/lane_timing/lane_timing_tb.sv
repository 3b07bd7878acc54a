// ----------------------------------------------------------------------------
// lane_timing_tb.sv
// Measurement of the pass start and drop cycles at every LANES value
// ----------------------------------------------------------------------------
//
// One kinross instance at the LANES of the top parameter is configured
// through its register port over a grid of CIC_RATIO and FIR2_LENGTH. For
// each configuration it is armed and restarted by a trigger, and the run
// prints, in port cycles, the cycle in which each pass starts and the cycle
// in which each dropped result is counted, each against the cycle y in which
// the last sample of the CIC block named by the specification's section 4
// and the interface specification's section 4 is captured.
//
// Cycle n is the sample_clk cycle that ends at the n-th rising edge. Inputs
// are driven at the falling edge inside the cycle and taken at its ending
// edge, and a signal is read at the falling edge inside the cycle. A trigger
// high in cycle c restarts the receiver with sample 0 captured in cycle
// c + 3 (GATE_DELAY = 0), and a strobe high in cycle c is stamped in cycle
// c + 3 (STROBE_DELAY = 0) with the block of the sample captured then.
//
// The pass start and the drop are read at dut.pass_start and dut.drop_event,
// the signals that act on BANK_PENDING, ACTIVE_BANK, DROP_COUNT and DROPPED
// at the edge that ends the cycle. chain_out_ready stays low, so the result
// buffer fills in a first phase and every later result is dropped.
//
// Output lines (parsed by check.py):
//   START  G R L2 pass offset            offset = t - y, y of block 4(j0 + G - 1)
//   DROP   G R L2 j_last phase offset    offset = e - y, y of block 4 j_last
//   CONFIG G R L2 passes drops
//   LANE_TIMING DONE | LANE_TIMING FAIL: reason

module lane_timing_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import kinross_bench_pkg::*;

    parameter int LANES = 16;

    localparam int G = LANES / 4;
    // FIR2_LENGTH has eight bits, so 255 at LANES = 4
    localparam int MAXIMUM_L2 = (256 - 2 * (G - 1) < 255) ? 256 - 2 * (G - 1) : 255;

    // ========================================================================
    // Clocks, reset and ports
    // ========================================================================

    logic sample_clk = 1'b0;
    logic config_clk = 1'b0;
    logic sample_rst_n = 1'b0;
    logic config_rst_n = 1'b0;
    logic trigger_in = 1'b0;
    logic strobe_in = 1'b0;

    always #4 sample_clk = ~sample_clk;
    initial begin
        #7.1;
        forever #20 config_clk = ~config_clk;
    end

    logic        config_req;
    logic        config_write;
    logic [11:0] config_addr;
    logic [31:0] config_wdata;
    logic        config_ack;
    logic [31:0] config_rdata;
    logic        trigger_out;
    logic        strobe_out;
    logic        chain_in_ready;
    logic [63:0] chain_out_data;
    logic [7:0]  chain_out_tag;
    logic        chain_out_valid;
    logic [15:0] scan_out;

    // Rising edges so far: during cycle n it holds n - 1
    longint edges = 0;
    always @(posedge sample_clk) edges++;

    kinross #(.LANES(LANES)) dut (
        .sample_clk         (sample_clk),
        .sample_rst_n       (sample_rst_n),
        .adc_reference_data (16'h1234),
        .adc_test_data      (16'h0F0F),
        .trigger_in         (trigger_in),
        .strobe_in          (strobe_in),
        .trigger_out        (trigger_out),
        .strobe_out         (strobe_out),
        .chain_in_data      (64'h0),
        .chain_in_tag       (8'h0),
        .chain_in_valid     (1'b0),
        .chain_in_ready     (chain_in_ready),
        .chain_out_data     (chain_out_data),
        .chain_out_tag      (chain_out_tag),
        .chain_out_valid    (chain_out_valid),
        .chain_out_ready    (1'b0),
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
        .scan_in            (16'h0),
        .scan_out           (scan_out)
    );

    register_master master (
        .config_clk   (config_clk),
        .config_rst_n (config_rst_n),
        .config_ack   (config_ack),
        .config_rdata (config_rdata),
        .sample_cycle (edges),
        .config_req   (config_req),
        .config_write (config_write),
        .config_addr  (config_addr),
        .config_wdata (config_wdata)
    );

    task automatic fail(string message);
        $display("LANE_TIMING FAIL: %s", message);
        $finish;
    endtask

    // Waits for the falling edge inside cycle n (n > current)
    task automatic wait_cycle(longint n);
        do @(negedge sample_clk); while (edges + 1 < n);
        if (edges + 1 != n)
            fail($sformatf("cycle %0d passed while waiting for it", n));
    endtask

    function automatic longint now_cycle();
        return edges + 1;
    endfunction

    // ========================================================================
    // Probes
    // ========================================================================

    int     ratio;
    int     length;
    bit     swaps = 1'b0;

    // Edges at which PULSE_PERIOD and ACTIVE_BANK last changed: a change
    // seen in cycle n was made at the edge that ends cycle n - 1
    logic [15:0] last_period = '0;
    logic        last_bank = 1'b0;
    longint      period_edge = -1;
    longint      bank_edge = -1;

    always @(negedge sample_clk) begin
        if (dut.pulse_period !== last_period)
            period_edge = now_cycle() - 1;
        if (dut.active_bank !== last_bank)
            bank_edge = now_cycle() - 1;
        last_period = dut.pulse_period;
        last_bank = dut.active_bank;
    end
    bit     observing = 1'b0;
    longint pass_cycles [$];
    longint drop_cycles [$];

    always @(negedge sample_clk) begin
        if (observing) begin
            if (dut.pass_start === 1'b1)
                pass_cycles.push_back(now_cycle());
            if (dut.drop_event === 1'b1)
                drop_cycles.push_back(now_cycle());
            if (dut.abort_event === 1'b1)
                fail($sformatf("R = %0d, L2 = %0d: abort in cycle %0d", ratio, length, now_cycle()));
            if (dut.bank_pending !== 1'b0 && !swaps)
                fail($sformatf("R = %0d, L2 = %0d: bank pending in cycle %0d", ratio, length, now_cycle()));
        end
    end

    // ========================================================================
    // One configuration
    // ========================================================================

    longint trigger_cycle;

    // Cycle in which the last sample of CIC block `block` is captured
    function automatic longint block_end(longint block);
        return trigger_cycle + 3 + (block + 1) * ratio - 1;
    endfunction

    task automatic configure(int r, int l2);
        logic [31:0] status;
        ratio = r;
        length = l2;
        master.write(CONTROL, 0);
        master.write(CIC_RATIO, r);
        master.write(FIR2_LENGTH, l2);
        master.write(CONTROL, 1);
        master.read(STATUS, status);
        if (status[ARMED] !== 1'b1 || status[CONFIG_REFUSED] !== 1'b0)
            fail($sformatf("R = %0d, L2 = %0d not armed (STATUS 0x%08h)", r, l2, status));
        if (status[BANK_PENDING] !== 1'b0 && !swaps)
            fail("a bank is pending, so strobes would request swaps");
    endtask

    task automatic restart();
        wait_cycle(now_cycle() + 4);
        trigger_in = 1'b1;
        trigger_cycle = now_cycle();
        @(negedge sample_clk);
        trigger_in = 1'b0;
    endtask

    // Strobe high in cycle c; returns the point's last output (1-output points)
    task automatic strobe_at(longint c, output longint j_last);
        longint stamp;
        longint block;
        wait_cycle(c);
        strobe_in = 1'b1;
        @(negedge sample_clk);
        strobe_in = 1'b0;
        stamp = c + 3;
        block = (stamp - (trigger_cycle + 3)) / ratio;
        j_last = (block + 3) / 4;
    endtask

    // Passes observed; strobes whose results are dropped
    task automatic measure(int r, int l2, int passes, int strobes);
        longint j_last [$];
        longint next;
        longint j;
        longint deadline;
        configure(r, l2);
        pass_cycles.delete();
        drop_cycles.delete();
        observing = 1'b1;
        restart();

        // Strobes from the fifth pass on, while the passes are counted
        wait_cycle(block_end(4 * (5 * G)) + 1);
        next = now_cycle() + 1;
        for (int i = 0; i < strobes; i++) begin
            strobe_at(next, j);
            j_last.push_back(j);
            next += 8 * r + 4 * r * (i % G) + ((i * 13) % (4 * r)) + 1;
        end

        // Until the last pass and the last point's drop
        deadline = block_end(4 * (passes * G + G - 1)) + 2 * l2 + 4 * r * G + 400;
        if (strobes > 0 && block_end(4 * j_last[$]) + 2 * l2 + 4 * r * G + 400 > deadline)
            deadline = block_end(4 * j_last[$]) + 2 * l2 + 4 * r * G + 400;
        wait_cycle(deadline);
        observing = 1'b0;

        if (pass_cycles.size() < passes)
            fail($sformatf("R = %0d, L2 = %0d: %0d passes seen, %0d expected",
                           r, l2, pass_cycles.size(), passes));
        for (int p = 0; p < passes; p++)
            $display("START %0d %0d %0d %0d %0d", G, r, l2, p,
                     pass_cycles[p] - block_end(4 * (p * G + G - 1)));

        if (drop_cycles.size() != strobes) begin
            foreach (j_last[i]) $display("point %0d j_last %0d y %0d", i, j_last[i], block_end(4 * j_last[i]));
            foreach (drop_cycles[i]) $display("drop %0d", drop_cycles[i]);
            fail($sformatf("R = %0d, L2 = %0d: %0d drops for %0d points", r, l2,
                           drop_cycles.size(), strobes));
        end
        for (int i = 0; i < strobes; i++)
            $display("DROP %0d %0d %0d %0d %0d %0d", G, r, l2, j_last[i], j_last[i] % G,
                     drop_cycles[i] - block_end(4 * j_last[i]));
        $display("CONFIG %0d %0d %0d %0d %0d", G, r, l2, passes, strobes);
    endtask

    // ========================================================================
    // Pulse-parameter writes around a swapping pass
    // ========================================================================

    // Each trial waits for a pending bank, strobes so that the pass for
    // j0' = G ceil(j0 / G) takes it, and starts a PULSE_PERIOD write so that
    // it is performed near that pass's start t. Prints
    //   SWAP G R L2 w-t swapped bank_edge-t
    // where w is the cycle whose ending edge performs the write.
    int write_latency = 14;

    task automatic swap_trials(int r, int l2, int trials);
        longint j;
        longint j_first;
        longint pass;
        longint t;
        longint start;
        longint w;
        bit     swapped;
        logic   bank_before;
        logic [15:0] value;
        configure(r, l2);
        pass_cycles.delete();
        observing = 1'b1;
        restart();
        for (int i = 0; i < trials; i++) begin
            int target = (i % 7) - 4;
            for (int k = 0; k < 40000 && dut.bank_pending !== 1'b1; k++)
                @(negedge sample_clk);
            if (dut.bank_pending !== 1'b1)
                fail($sformatf("R = %0d, L2 = %0d: no bank pending", r, l2));
            strobe_at(now_cycle() + 20 + (i * 7) % (4 * r), j);
            pass = (j + G - 1) / G;
            t = block_end(4 * (pass * G + G - 1)) + 37;
            start = t + target - write_latency;
            if (start <= now_cycle())
                fail($sformatf("R = %0d: too late to start a write", r));
            wait_cycle(start);
            bank_before = dut.active_bank;
            value = (dut.pulse_period == 16'd2048) ? 16'd2304 : 16'd2048;
            period_edge = -1;
            bank_edge = -1;
            master.write(PULSE_PERIOD, value);
            w = period_edge;
            if (w < 0)
                fail("the PULSE_PERIOD write was not seen");
            write_latency = int'(w - start);
            while (now_cycle() < (w > t ? w : t) + 20)
                @(negedge sample_clk);
            if (pass >= pass_cycles.size())
                fail($sformatf("R = %0d, L2 = %0d: pass %0d not seen", r, l2, pass));
            t = pass_cycles[pass];
            swapped = dut.active_bank !== bank_before;
            $display("SWAP %0d %0d %0d %0d %0d %0d", G, r, l2, w - t, swapped,
                     swapped ? bank_edge - t : 0);
        end
        observing = 1'b0;
        $display("CONFIG %0d %0d %0d %0d %0d", G, r, l2, 0, 0);
    endtask

    // ========================================================================
    // Grid
    // ========================================================================

    initial begin
        int r_first;
        int r_last;
        static int swap_lengths [$] = '{16, 24, 40};
        int passes;
        int ratios [$];
        string large_list;

        if (!$value$plusargs("r_first=%d", r_first)) r_first = 8;
        if (!$value$plusargs("r_last=%d", r_last)) r_last = 8;
        if (!$value$plusargs("passes=%d", passes)) passes = 20;

        master.enabled = 1'b1;
        repeat (10) @(negedge sample_clk);
        config_rst_n = 1'b1;
        sample_rst_n = 1'b1;
        repeat (20) @(negedge sample_clk);

        // The generator refuses every request (PULSE_PERIOD < 512), so the
        // FIR2_LENGTH writes leave no bank pending and no strobe requests a swap
        master.write(PULSE_PERIOD, 256);

        swaps = $test$plusargs("swaps");
        if (swaps) begin
            master.write(PULSE_PERIOD, 2048);
            for (int r = r_first; r <= r_last; r++)
                foreach (swap_lengths[k])
                    swap_trials(r, swap_lengths[k] <= 2 * G * r ? swap_lengths[k] : 2 * G * r, 21);
            $display("LANE_TIMING DONE");
            $finish;
        end

        // Fill the result buffer and the chain output register
        begin
            longint j;
            longint next;
            configure(8, 8);
            restart();
            next = now_cycle() + 200;
            for (int i = 0; i < 260; i++) begin
                strobe_at(next, j);
                next += 8 * 8 + 7;
            end
            wait_cycle(next + 2000);
            if (dut.result_count !== 9'd256 || chain_out_valid !== 1'b1)
                fail($sformatf("RESULT_COUNT %0d, chain_out_valid %b after the fill",
                               dut.result_count, chain_out_valid));
        end

        for (int r = r_first; r <= r_last; r++) begin
            automatic int top = 2 * G * r < MAXIMUM_L2 ? 2 * G * r : MAXIMUM_L2;
            for (int l2 = 8; l2 <= top; l2++)
                measure(r, l2, passes, G + 3);
        end

        // Larger ratios: the ends of the L2 range and the last values below
        // the slot limit
        if ($value$plusargs("large=%s", large_list)) begin
            automatic int value = 0;
            for (int k = 0; k <= large_list.len(); k++) begin
                if (k == large_list.len() || large_list[k] == ",") begin
                    ratios.push_back(value);
                    value = 0;
                end else begin
                    value = value * 10 + (large_list[k] - "0");
                end
            end
        end
        foreach (ratios[i]) begin
            automatic int r = ratios[i];
            automatic int top = 2 * G * r < MAXIMUM_L2 ? 2 * G * r : MAXIMUM_L2;
            automatic int lengths [$] = '{8, 9, top / 2, top - 9, top - 8, top - 1, top};
            foreach (lengths[k])
                measure(r, lengths[k], 6, G + 1);
        end

        $display("LANE_TIMING DONE");
        $finish;
    end

endmodule
