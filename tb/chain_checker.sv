// ----------------------------------------------------------------------------
// chain_checker.sv
// Result chain driver, monitor and scoreboard
// ----------------------------------------------------------------------------

module chain_checker
    import kinross_bench_pkg::*;
(
    input  logic        sample_clk,
    input  logic        sample_rst_n,
    input  longint      sample_cycle,
    input  logic [63:0] chain_out_data,
    input  logic [7:0]  chain_out_tag,
    input  logic        chain_out_valid,
    output logic        chain_out_ready,
    output logic [63:0] chain_in_data,
    output logic [7:0]  chain_in_tag,
    output logic        chain_in_valid,
    input  logic        chain_in_ready
);

    timeunit 1ns;
    timeprecision 1ps;

    // Settings, changed by the runs
    bit          enabled        = 1'b0;
    realtime     drive_delay    = 1.0;
    int unsigned source_percent = 0;
    int unsigned ready_percent  = 100;
    int unsigned ready_burst    = 1;
    logic [1:0]  own_id         = 2'd0;
    logic [31:0] random_state   = 32'h1F2E_3D4C;

    // Directed words and stalls: chain_out_ready is low at the edges from
    // hold_from to hold_to, and a word is offered for each edge in offers,
    // whose acceptance edge goes to offers_taken
    longint      hold_from      = -1;
    longint      hold_to        = -1;
    longint      offers [$];
    longint      offers_taken [$];
    bit          offer_on_input = 1'b0;

    // Scoreboard
    chain_word_t waiting [$];
    chain_word_t own_results [$];
    longint      passed_words = 0;
    longint      passed_steady = 0;
    int          steady_latency_max = 0;
    int          latency_max = 0;
    longint      flushes = 0;

    logic        previous_valid;
    logic        previous_ready;
    bit          output_is_own = 1'b0;
    logic [63:0] previous_data = '0;
    logic [7:0]  previous_tag = '0;
    bit          ready_history [longint];
    int          reset_edges;
    longint      sequence_number = 0;
    int          ready_run = 0;

    initial begin
        chain_out_ready = 1'b1;
        chain_in_valid  = 1'b0;
        chain_in_data   = '0;
        chain_in_tag    = '0;
        previous_valid  = 1'b0;
        previous_ready  = 1'b1;
        reset_edges     = 0;
    end

    function automatic int unsigned random_below(int unsigned limit);
        random_state = xorshift32(random_state);
        return random_state % limit;
    endfunction

    function automatic string describe(logic [63:0] data, logic [7:0] tag);
        return $sformatf("data 0x%016h tag 0x%02h", data, tag);
    endfunction

    task automatic clear();
        waiting.delete();
        own_results.delete();
        ready_history.delete();
        previous_valid = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Monitor, on the values that each edge takes
    // ------------------------------------------------------------------------

    always @(posedge sample_clk) begin
        longint k;
        logic   valid;
        logic   ready;
        logic   accepted;
        bit     held;
        bit     fresh;

        k        = sample_cycle;
        valid    = chain_out_valid;
        ready    = chain_out_ready;
        accepted = chain_in_valid && chain_in_ready;

        // Words inside the design are lost from the edge after the
        // synchronized reset takes hold; its outputs are checked elsewhere.
        reset_edges = sample_rst_n ? 0 : reset_edges + 1;
        if (!enabled || reset_edges >= 3) begin
            if (waiting.size() != 0)
                flushes++;
            waiting.delete();
            previous_valid = 1'b0;
        end else begin
            held  = previous_valid && !previous_ready;
            fresh = valid && !held;

            if (held && (valid !== 1'b1 || chain_out_data !== previous_data
                         || chain_out_tag !== previous_tag))
                bench_fail($sformatf("chain: cycle %0d: word changed while chain_out_ready was low (%s, was %s)",
                                     k, valid ? describe(chain_out_data, chain_out_tag) : "no word",
                                     describe(previous_data, previous_tag)));

            if (valid !== 1'b0 && valid !== 1'b1)
                bench_fail($sformatf("chain: cycle %0d: chain_out_valid is unknown", k));

            // A word that matches the oldest waiting pass-through word is
            // that word, and any other needs the own INSTANCE_ID.
            if (fresh) begin
                if (waiting.size() != 0 && chain_out_data === waiting[0].data
                    && chain_out_tag === waiting[0].tag) begin
                    output_is_own = 1'b0;
                    if (k - waiting[0].cycle < 2)
                        bench_fail($sformatf("chain: cycle %0d: word accepted in cycle %0d passed in under two cycles",
                                             k, waiting[0].cycle));
                    if (k - waiting[0].cycle > latency_max)
                        latency_max = int'(k - waiting[0].cycle);
                    if (ready_history.exists(waiting[0].cycle) && ready_history[waiting[0].cycle]
                        && ready_history.exists(waiting[0].cycle + 1) && ready_history[waiting[0].cycle + 1]) begin
                        passed_steady++;
                        if (k - waiting[0].cycle > steady_latency_max)
                            steady_latency_max = int'(k - waiting[0].cycle);
                    end
                    passed_words++;
                    void'(waiting.pop_front());
                end else if (chain_out_tag[7:6] == own_id) begin
                    output_is_own = 1'b1;
                    if (waiting.size() != 0 && waiting[0].cycle <= k - 2)
                        bench_fail($sformatf("chain: cycle %0d: own result sent while a word accepted in cycle %0d waits",
                                             k, waiting[0].cycle));
                end else if (waiting.size() == 0) begin
                    bench_fail($sformatf("chain: cycle %0d: unexpected pass-through word %s",
                                         k, describe(chain_out_data, chain_out_tag)));
                end else begin
                    bench_fail($sformatf("chain: cycle %0d: pass-through word lost or out of order: expected %s, seen %s",
                                         k, describe(waiting[0].data, waiting[0].tag),
                                         describe(chain_out_data, chain_out_tag)));
                end
            end

            // A word accepted two cycles ago with chain_out_ready high since
            // must be on chain_out now.
            foreach (waiting[index])
                if (waiting[index].cycle == k - 2 && ready_history.exists(k - 2)
                    && ready_history[k - 2] && ready_history.exists(k - 1) && ready_history[k - 1])
                    bench_fail($sformatf("chain: cycle %0d: word accepted in cycle %0d is not on chain_out two cycles later",
                                         k, k - 2));

            if (valid && ready && output_is_own)
                own_results.push_back('{chain_out_data, chain_out_tag, k});

            if (accepted) begin
                waiting.push_back('{chain_in_data, chain_in_tag, k});
                if (offer_on_input)
                    offers_taken.push_back(k);
            end

            previous_valid = valid;
            previous_ready = ready;
            previous_data  = chain_out_data;
            previous_tag   = chain_out_tag;
        end
        ready_history[k] = ready;
        if (ready_history.exists(k - 8))
            ready_history.delete(k - 8);

        drive(accepted);
    end

    // ------------------------------------------------------------------------
    // Source and sink, driven for the next edge
    // ------------------------------------------------------------------------

    task automatic drive(bit accepted);
        longint next_edge;
        #(drive_delay);
        next_edge = sample_cycle + 1;

        if (!chain_in_valid || accepted) begin
            offer_on_input = offers.size() != 0 && offers[0] <= next_edge;
            if (offer_on_input)
                void'(offers.pop_front());
            chain_in_valid = offer_on_input
                             || (source_percent != 0 && random_below(100) < source_percent);
            random_state = xorshift32(random_state);
            if (chain_in_valid) begin
                sequence_number++;
                chain_in_data = {random_state, 32'(sequence_number)};
                chain_in_tag  = {own_id + 2'(1 + random_below(3)), 6'(sequence_number)};
            end else begin
                // Junk while invalid, which the design must ignore
                chain_in_data = {random_state, xorshift32(random_state)};
                chain_in_tag  = random_state[7:0];
            end
        end

        if (ready_run > 0) begin
            ready_run--;
        end else begin
            chain_out_ready = random_below(100) < ready_percent;
            ready_run = int'(random_below(ready_burst));
        end
        if (next_edge >= hold_from && next_edge <= hold_to)
            chain_out_ready = 1'b0;
    endtask

endmodule
