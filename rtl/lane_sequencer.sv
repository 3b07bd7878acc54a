// ----------------------------------------------------------------------------
// lane_sequencer.sv
// FIR1 and FIR2 schedule of the lane groups
// ----------------------------------------------------------------------------

module lane_sequencer #(
    parameter int LANES = 16
) (
    input  logic                        clock,
    input  logic                        reset_n,
    input  logic                        running,
    input  logic                        restart,
    input  logic                        cic_valid,
    input  logic [7:0]                  fir2_length,
    input  logic                        active_bank,
    input  logic [LANES/4-1:0]          fir1_done,
    output logic                        pass_start,
    output logic                        history_enable,
    output logic                        history_write,
    output logic [8:0]                  history_address,
    output logic                        history_zero,
    output logic [LANES/4-1:0]          history_select,
    output logic                        coefficient_read,
    output logic [7:0]                  coefficient_address,
    output logic                        coefficient_bank,
    output logic [LANES/4-1:0]          issue_valid,
    output logic [LANES/4-1:0]          issue_fir2,
    output logic [LANES/4-1:0][1:0]     issue_slot,
    output logic [LANES/4-1:0][5:0]     issue_tap,
    output logic [LANES/4-1:0][1:0]     issue_accumulator,
    output logic [LANES/4-1:0]          issue_load,
    output logic [LANES/4-1:0]          issue_complete,
    output logic [LANES/4-1:0]          issue_bank
);

    localparam int GROUPS = LANES / 4;
    localparam int STRIDE = 2 * GROUPS;

    typedef enum logic [1:0] {
        STREAM_IDLE,
        STREAM_STEP,
        STREAM_PAUSE,
        STREAM_TAIL
    } stream_state_type;

    logic              clear;
    stream_state_type  stream_state;
    logic [7:0]        step;
    logic [7:0]        last_step;
    logic              pause_next;
    logic              step_now;
    logic              start_now;
    logic              next_pass;
    logic [8:0]        read_address;
    logic [7:0]        leading_zeros;
    logic [8:0]        next_base;
    logic [7:0]        next_leading_zeros;
    logic signed [9:0] words_ahead;
    logic              write_now;
    logic [8:0]        write_address;
    logic [GROUPS-1:0] write_group;
    logic [GROUPS-1:0] ready;
    logic              pass_start_delayed;
    logic              pass_bank;
    logic [GROUPS-1:0] window;
    logic [GROUPS-1:0] window_first;
    logic [GROUPS-1:0] window_last;
    logic [GROUPS-1:0] window_delayed;
    logic [GROUPS-1:0] first_delayed;
    logic [GROUPS-1:0] last_delayed;
    logic [GROUPS-1:0] busy;
    logic [GROUPS-1:0] first_delayed_twice;
    logic [GROUPS-1:0] last_delayed_twice;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clear <= 1'b1;
        end else begin
            clear <= !running || restart;
        end
    end

    // ========================================================================
    // Pass pattern
    // ========================================================================

    // Steps 2G-2 to L2-2 are each followed by a pause, and a pass ends with
    // one more paused cycle, the tail, in which the bank can swap.
    assign last_step = fir2_length + 8'(STRIDE - 3);
    assign pause_next = step >= 8'(STRIDE - 2) && step <= fir2_length - 8'd2;
    assign step_now = !clear && stream_state == STREAM_STEP;
    assign start_now = !clear && !words_ahead[9] &&
                       (stream_state == STREAM_IDLE || (step_now && step == last_step));

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stream_state <= STREAM_IDLE;
            step <= '0;
            next_pass <= 1'b0;
            read_address <= '0;
            leading_zeros <= '0;
            next_base <= '0;
            next_leading_zeros <= '0;
            pass_start <= 1'b0;
        end else if (clear) begin
            stream_state <= STREAM_IDLE;
            step <= '0;
            next_pass <= 1'b0;
            read_address <= '0;
            leading_zeros <= '0;
            next_base <= 9'd1 - {1'b0, fir2_length};
            next_leading_zeros <= fir2_length - 8'd1;
            pass_start <= 1'b0;
        end else begin
            pass_start <= start_now;
            case (stream_state)
                STREAM_IDLE: begin
                    if (start_now) begin
                        stream_state <= STREAM_TAIL;
                        next_pass <= 1'b1;
                    end
                end
                STREAM_STEP: begin
                    step <= step + 8'd1;
                    read_address <= read_address + 9'd1;
                    if (leading_zeros != 0) begin
                        leading_zeros <= leading_zeros - 8'd1;
                    end
                    if (step == last_step) begin
                        stream_state <= STREAM_TAIL;
                        next_pass <= start_now;
                    end else if (pause_next) begin
                        stream_state <= STREAM_PAUSE;
                    end
                end
                STREAM_PAUSE: begin
                    stream_state <= STREAM_STEP;
                end
                default: begin
                    if (next_pass) begin
                        stream_state <= STREAM_STEP;
                        step <= '0;
                        read_address <= next_base;
                        leading_zeros <= next_leading_zeros;
                        next_base <= next_base + 9'(STRIDE);
                        if (next_leading_zeros > 8'(STRIDE)) begin
                            next_leading_zeros <= next_leading_zeros - 8'(STRIDE);
                        end else begin
                            next_leading_zeros <= '0;
                        end
                    end else begin
                        stream_state <= STREAM_IDLE;
                    end
                end
            endcase
        end
    end

    // Bank taken in the cycle after pass_start
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pass_start_delayed <= 1'b0;
            pass_bank <= 1'b0;
        end else begin
            pass_start_delayed <= pass_start;
            if (pass_start_delayed) begin
                pass_bank <= active_bank;
            end
        end
    end

    // ========================================================================
    // History ring
    // ========================================================================

    // FIR1 outputs are written in order of m, in cycles without a read, and a
    // pass may start once its newest word is written (words_ahead >= 0).
    assign write_now = !clear && !step_now && |(ready & write_group);

    assign history_enable = (step_now && leading_zeros == 0) || write_now;
    assign history_write = write_now;
    assign history_address = step_now ? read_address : write_address;
    assign history_zero = step_now && leading_zeros != 0;
    assign history_select = write_group;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            ready <= '0;
            write_group <= '0;
            write_address <= '0;
            words_ahead <= '0;
        end else if (clear) begin
            ready <= '0;
            write_group <= GROUPS'(1);
            write_address <= '0;
            words_ahead <= 10'(1 - STRIDE);
        end else begin
            ready <= (ready | fir1_done) & ~(write_now ? write_group : '0);
            if (write_now) begin
                write_group <= (write_group << 1) | (write_group >> (GROUPS - 1));
                write_address <= write_address + 9'd1;
            end
            words_ahead <= words_ahead + 10'(write_now) - (start_now ? 10'(STRIDE) : 10'd0);
        end
    end

    // ========================================================================
    // Coefficient reads, one cycle after the history read
    // ========================================================================

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            coefficient_read <= 1'b0;
        end else begin
            coefficient_read <= step_now;
        end
    end

    always_ff @(posedge clock) begin
        coefficient_address <= step;
    end

    assign coefficient_bank = pass_bank;

    // ========================================================================
    // FIR2 windows
    // ========================================================================

    // Group g takes coefficient c[t - 2g] in steps 2g to 2g + L2 - 1. Its
    // operands arrive two cycles after those of a FIR1 job issued in the same
    // cycle, so the window is delayed by two before it blocks FIR1 issue.
    for (genvar group = 0; group < GROUPS; group++) begin : window_block
        logic [8:0] offset;

        assign offset = {1'b0, step} - 9'(2 * group);
        assign window[group] = step_now && !offset[8] && offset < {1'b0, fir2_length};
        assign window_first[group] = step_now && offset == 9'd0;
        assign window_last[group] = step_now && offset == {1'b0, fir2_length} - 9'd1;
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            window_delayed <= '0;
            busy <= '0;
        end else if (clear) begin
            window_delayed <= '0;
            busy <= '0;
        end else begin
            window_delayed <= window;
            busy <= window_delayed;
        end
    end

    always_ff @(posedge clock) begin
        first_delayed <= window_first;
        last_delayed <= window_last;
        first_delayed_twice <= first_delayed;
        last_delayed_twice <= last_delayed;
    end

    // ========================================================================
    // FIR1 jobs and control words, one group each
    // ========================================================================

    // For x[i] a group has four jobs with taps k0 + 2G t, k0 = (2g - i) mod 2G,
    // into accumulators (a0 + t) mod 4. Tap L1 - 1 or x[0] loads, tap 0
    // completes y1[i / 2].
    for (genvar group = 0; group < GROUPS; group++) begin : group_block
        logic [2:0] backlog;
        logic [1:0] read_slot;
        logic [1:0] job;
        logic [3:0] tap_offset;
        logic [1:0] accumulator_base;
        logic       first_input;
        logic       take;
        logic       finish;
        logic [5:0] tap;

        assign take = !clear && !busy[group] && backlog != 0;
        assign finish = take && job == 2'd3;
        assign tap = 6'(tap_offset) + 6'(STRIDE) * 6'(job);

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                backlog <= '0;
                read_slot <= '0;
                job <= '0;
                tap_offset <= '0;
                accumulator_base <= '0;
                first_input <= 1'b0;
            end else if (clear) begin
                backlog <= '0;
                read_slot <= '0;
                job <= '0;
                tap_offset <= 4'(2 * group);
                accumulator_base <= '0;
                first_input <= 1'b1;
            end else begin
                backlog <= backlog + 3'(cic_valid) - 3'(finish);
                if (take) begin
                    job <= job + 2'd1;
                end
                if (finish) begin
                    read_slot <= read_slot + 2'd1;
                    first_input <= 1'b0;
                    if (tap_offset == 0) begin
                        tap_offset <= 4'(STRIDE - 1);
                        accumulator_base <= accumulator_base + 2'd1;
                    end else begin
                        tap_offset <= tap_offset - 4'd1;
                    end
                end
            end
        end

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                issue_valid[group] <= 1'b0;
            end else begin
                issue_valid[group] <= !clear && (busy[group] || take);
            end
        end

        always_ff @(posedge clock) begin
            issue_fir2[group] <= busy[group];
            issue_slot[group] <= read_slot;
            issue_tap[group] <= tap;
            issue_accumulator[group] <= accumulator_base + job;
            issue_bank[group] <= pass_bank;
            if (busy[group]) begin
                issue_load[group] <= first_delayed_twice[group];
                issue_complete[group] <= last_delayed_twice[group];
            end else begin
                issue_load[group] <= first_input || (tap_offset == 4'(STRIDE - 1) && job == 2'd3);
                issue_complete[group] <= tap_offset == 0 && job == 2'd0;
            end
        end

        // Entry i mod 4 is rewritten two cycles after x[i + 4] arrives, so the
        // group must have issued every job of x[i] before that arrival.
        assert property (@(posedge clock) disable iff (!reset_n || clear)
            4'(backlog) + 4'(cic_valid) <= 4'd4)
            else $error("lane group %0d more than three CIC outputs behind", group);

        assert property (@(posedge clock) disable iff (!reset_n || clear)
            !(fir1_done[group] && ready[group]))
            else $error("lane group %0d FIR1 result overwritten before its history write", group);
    end

endmodule
