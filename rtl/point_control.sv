// ----------------------------------------------------------------------------
// point_control.sv
// Point boundaries, aborts and swap requests
// ----------------------------------------------------------------------------

module point_control #(
    parameter int G = 4
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        running,
    input  logic        restart,
    input  logic [12:0] cic_ratio,
    input  logic        point_strobe,
    input  logic [17:0] strobe_block,
    input  logic [15:0] point_length,
    input  logic [15:0] settle_outputs,
    input  logic        bank_pending,
    input  logic        release_valid,
    output logic        sum_load,
    output logic        sum_add,
    output logic        sum_done,
    output logic        sum_started,
    output logic        swap_request,
    output logic [13:0] swap_pass,
    output logic        point_active,
    output logic        abort_event
);

    // Completed points whose last outputs are still in the filter or the
    // pacer queue up behind the point in progress. One-output points on
    // consecutive outputs at R = 8 and L2 = 2GR keep 9 entries busy at
    // G = 4. The 2G + 4 entries leave three more for extra filter latency.
    localparam int DEPTH = 2 * G + 4;
    localparam int SLOT_BITS = $clog2(DEPTH);
    localparam int PHASE_BITS = (G > 1) ? $clog2(G) : 1;
    localparam int LAG_BITS = 8;

    // ========================================================================
    // Block timing
    // ========================================================================

    // Samples left in the current block, counting down to the block end.
    // The restart cycle carries sample 0, so the count for sample 1 is R - 2.
    logic [12:0] block_countdown;
    logic        block_end;
    logic        flush;

    assign flush = restart || !running;
    assign block_end = running && !restart && block_countdown == '0;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            block_countdown <= '0;
        end else if (restart) begin
            block_countdown <= cic_ratio - 13'd2;
        end else if (block_end || !running) begin
            block_countdown <= cic_ratio - 13'd1;
        end else begin
            block_countdown <= block_countdown - 13'd1;
        end
    end

    // ========================================================================
    // Released output count
    // ========================================================================

    logic [16:0]           output_index;
    logic [PHASE_BITS-1:0] output_phase;
    logic [13:0]           output_pass;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            output_index <= '0;
            output_phase <= '0;
            output_pass <= '0;
        end else if (flush) begin
            output_index <= '0;
            output_phase <= '0;
            output_pass <= '0;
        end else if (release_valid) begin
            output_index <= output_index + 17'd1;
            if (output_phase == PHASE_BITS'(G - 1)) begin
                output_phase <= '0;
                output_pass <= output_pass + 14'd1;
            end else begin
                output_phase <= output_phase + 1'b1;
            end
        end
    end

    // ========================================================================
    // Strobe pipeline
    // ========================================================================

    // Stage 1: stamp
    logic        stage1_valid;
    logic [17:0] stage1_block;
    logic        stage1_pending;
    logic [15:0] stage1_settle;
    logic [15:0] stage1_length;
    logic        stage1_tick;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage1_valid <= 1'b0;
            stage1_tick <= 1'b0;
        end else begin
            stage1_valid <= point_strobe && (running || restart);
            stage1_tick <= block_end;
        end
    end

    always_ff @(posedge clock) begin
        stage1_block <= strobe_block;
        stage1_pending <= bank_pending;
        stage1_settle <= settle_outputs;
        stage1_length <= point_length;
    end

    // Stage 2: first output j0 = ceil(b / 4), relative to the released count
    logic [15:0]           first_output;
    logic [15:0]           lag;
    logic                  stage2_valid;
    logic [LAG_BITS-1:0]   stage2_lag;
    logic [16:0]           stage2_index;
    logic [PHASE_BITS-1:0] stage2_phase;
    logic [13:0]           stage2_pass;
    logic [1:0]            stage2_block_rest;
    logic [16:0]           stage2_span;
    logic                  stage2_pending;
    logic [15:0]           stage2_settle;
    logic [15:0]           stage2_length;
    logic                  stage2_tick;

    assign first_output = 16'((19'(stage1_block) + 19'd3) >> 2);
    assign lag = first_output - output_index[15:0];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage2_valid <= 1'b0;
            stage2_tick <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid && !flush;
            stage2_tick <= stage1_tick || block_end;
        end
    end

    always_ff @(posedge clock) begin
        stage2_lag <= lag[LAG_BITS-1:0];
        stage2_index <= output_index;
        stage2_phase <= output_phase;
        stage2_pass <= output_pass;
        stage2_block_rest <= 2'(-stage1_block[1:0]);
        stage2_span <= 17'(stage1_settle) + 17'(stage1_length);
        stage2_pending <= stage1_pending;
        stage2_settle <= stage1_settle;
        stage2_length <= stage1_length;
    end

    // Stage 3: pass rounding, first output and block span
    logic [LAG_BITS:0]     pass_position;
    logic [PHASE_BITS-1:0] pass_offset;
    logic [LAG_BITS:0]     pass_step;
    logic [PHASE_BITS:0]   pad;
    logic [PHASE_BITS+3:0] block_extra;
    logic                  stage3_valid;
    logic [16:0]           stage3_first_offset;
    logic [20:0]           stage3_blocks;
    logic [16:0]           stage3_index;
    logic [15:0]           stage3_length;
    logic                  stage3_tick;

    assign pass_position = (LAG_BITS + 1)'(stage2_phase) + (LAG_BITS + 1)'(stage2_lag);
    assign pass_offset = PHASE_BITS'(pass_position % (LAG_BITS + 1)'(G));
    assign pass_step = pass_position / (LAG_BITS + 1)'(G);
    assign pad = (stage2_pending && pass_offset != 0) ? (PHASE_BITS + 1)'(G) - (PHASE_BITS + 1)'(pass_offset) : '0;
    assign block_extra = (PHASE_BITS + 4)'({pad, 2'b00}) + (PHASE_BITS + 4)'(stage2_block_rest) + 1'b1;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage3_valid <= 1'b0;
            stage3_tick <= 1'b0;
            swap_request <= 1'b0;
            swap_pass <= '0;
        end else begin
            stage3_valid <= stage2_valid && !flush;
            stage3_tick <= stage2_tick || block_end;
            swap_request <= stage2_valid && !flush && stage2_pending;
            swap_pass <= stage2_pass + 14'(pass_step) + 14'(pass_offset != 0);
        end
    end

    always_ff @(posedge clock) begin
        stage3_first_offset <= 17'(stage2_lag) + 17'(pad) + 17'(stage2_settle);
        stage3_blocks <= {2'b00, stage2_span, 2'b00} + 21'(block_extra);
        stage3_index <= stage2_index;
        stage3_length <= stage2_length;
    end

    // ========================================================================
    // Point in progress
    // ========================================================================

    // Block ends left until block 4 j_last of the newest point is captured.
    // It runs down to -1 so that a strobe still sees a block end that came
    // while the strobe was in the pipeline.
    logic signed [21:0] blocks_left;
    logic               in_progress;
    logic               abort;

    assign in_progress = (blocks_left > 0) || (stage3_tick && blocks_left == 0);
    assign abort = stage3_valid && in_progress;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            blocks_left <= -22'sd1;
        end else if (flush) begin
            blocks_left <= -22'sd1;
        end else if (stage3_valid) begin
            blocks_left <= $signed({1'b0, stage3_blocks}) - 22'(stage3_tick || block_end);
        end else if (block_end && blocks_left >= 0) begin
            blocks_left <= blocks_left - 22'sd1;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            abort_event <= 1'b0;
            point_active <= 1'b0;
        end else begin
            abort_event <= abort && !flush;
            point_active <= !flush && (blocks_left > 0 || stage1_valid || stage2_valid || stage3_valid);
        end
    end

    // ========================================================================
    // Point queue
    // ========================================================================

    logic [16:0]          queue_first  [DEPTH];
    logic [15:0]          queue_length [DEPTH];
    logic [SLOT_BITS-1:0] head;
    logic [SLOT_BITS-1:0] tail;
    logic [SLOT_BITS-1:0] newest;
    logic [SLOT_BITS:0]   queued;
    logic [16:0]          new_first;
    logic                 push;
    logic                 replace;
    logic                 pop;

    assign new_first = stage3_index + stage3_first_offset;
    assign replace = abort && queued != 0;
    assign push = stage3_valid && !replace && queued != (SLOT_BITS + 1)'(DEPTH);
    assign newest = (tail == 0) ? SLOT_BITS'(DEPTH - 1) : tail - 1'b1;

    // Each queue slot loads once a point, on its own gate
    for (genvar slot = 0; slot < DEPTH; slot++) begin : slot_block
        logic        slot_clock;
        logic [16:0] first;
        logic [15:0] length;

        clock_gate gate (
            .clock       (clock),
            .enable      ((push && tail == SLOT_BITS'(slot)) || (replace && newest == SLOT_BITS'(slot))),
            .test_enable (scan_enable),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            first <= new_first;
            length <= stage3_length;
        end

        assign queue_first[slot] = first;
        assign queue_length[slot] = length;
    end

    // ========================================================================
    // Accumulation control
    // ========================================================================

    // The head's first output is compared a cycle ahead, with the released
    // count and the head that the next edge gives, so that a push, replace
    // or pop that changes the head is compared with its own first output.
    //
    // sum_started is a copy of started for the averager's 224 sum bits, so
    // that their select starts at a register of its own. Synthesis keeps
    // both registers.
    logic        started;
    logic [15:0] remaining;
    logic [16:0] head_first;
    logic [15:0] head_length;
    logic        head_due;
    logic        at_first;

    logic [SLOT_BITS-1:0] head_next;
    logic [SLOT_BITS:0]   queued_next;
    logic [16:0]          index_next;
    logic                 head_loaded;
    logic [16:0]          head_first_next;

    // Slot numbers past the last entry never occur, and read as zero. The
    // test is one bit wider than a slot number, because DEPTH is a power of
    // two at G = 2 and would read as zero in SLOT_BITS bits.
    assign head_first = ((SLOT_BITS + 1)'(head) < (SLOT_BITS + 1)'(DEPTH)) ? queue_first[head] : '0;
    assign head_length = ((SLOT_BITS + 1)'(head) < (SLOT_BITS + 1)'(DEPTH)) ? queue_length[head] : '0;

    // Head, queue and released count after the next edge
    assign head_next = !pop ? head : (head == SLOT_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
    assign queued_next = queued + (SLOT_BITS + 1)'(push) - (SLOT_BITS + 1)'(pop);
    assign index_next = output_index + 17'(release_valid);
    assign head_loaded = (push && tail == head_next) || (replace && newest == head_next);
    assign head_first_next = head_loaded ? new_first
                           : ((SLOT_BITS + 1)'(head_next) < (SLOT_BITS + 1)'(DEPTH)) ? queue_first[head_next] : '0;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head_due <= 1'b0;
        end else begin
            head_due <= !flush && queued_next != 0 && index_next == head_first_next;
        end
    end

    assign at_first = release_valid && !flush && !started && head_due;
    assign sum_load = at_first;
    assign sum_add = release_valid && !flush && started;
    assign sum_done = (at_first && head_length == 0) || (sum_add && remaining == 16'd1);
    assign pop = sum_done;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head <= '0;
            tail <= '0;
            queued <= '0;
            started <= 1'b0;
            sum_started <= 1'b0;
            remaining <= '0;
        end else if (flush) begin
            head <= '0;
            tail <= '0;
            queued <= '0;
            started <= 1'b0;
            sum_started <= 1'b0;
            remaining <= '0;
        end else begin
            if (push) begin
                tail <= (tail == SLOT_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
            end
            head <= head_next;
            queued <= queued_next;

            // An abort of the only queued point also stops its sum.
            if (replace && queued == 1) begin
                started <= 1'b0;
                sum_started <= 1'b0;
            end else if (sum_done) begin
                started <= 1'b0;
                sum_started <= 1'b0;
            end else if (at_first) begin
                started <= 1'b1;
                sum_started <= 1'b1;
            end

            if (at_first) begin
                remaining <= head_length;
            end else if (sum_add) begin
                remaining <= remaining - 16'd1;
            end
        end
    end

    // Invariants
    sum_started_matches : assert property (@(posedge clock) sum_started == started);
    head_due_matches : assert property (@(posedge clock) head_due == (queued != 0 && output_index == head_first));
    assert property (@(posedge clock) !(stage1_valid && !flush && lag >= 16'(1 << LAG_BITS)));
    assert property (@(posedge clock) !(stage3_valid && !flush && !replace && !push));
    assert property (@(posedge clock) !(replace && pop && queued == 1));

endmodule
