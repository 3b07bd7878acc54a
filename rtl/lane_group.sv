// ----------------------------------------------------------------------------
// lane_group.sv
// Four MAC lanes sharing one coefficient and control word
// ----------------------------------------------------------------------------

module lane_group #(
    parameter int LANES = 16
) (
    input  logic                  clock,
    input  logic                  reset_n,
    input  logic                  scan_enable,
    input  logic                  running,
    input  logic                  restart,
    input  logic                  issue_valid,
    input  logic                  issue_fir2,
    input  logic [1:0]            issue_slot,
    input  logic [5:0]            issue_tap,
    input  logic [1:0]            issue_accumulator,
    input  logic                  issue_load,
    input  logic                  issue_complete,
    input  logic                  issue_bank,
    input  logic [2*LANES*18-1:0] fir1_coefficients,
    input  logic [17:0]           bank_a_coefficient,
    input  logic [17:0]           bank_b_coefficient,
    input  logic [95:0]           history_samples,
    input  logic [3:0][95:0]      cic_entries,
    output logic                  fir1_done,
    output logic                  fir2_done,
    output logic [95:0]           fir1_results,
    output logic [95:0]           fir2_results,
    output logic                  fir1_clip_event,
    output logic                  fir2_clip_event
);

    logic              clear;
    logic              control_valid;
    logic              control_fir2;
    logic [1:0]        control_slot;
    logic [5:0]        control_tap;
    logic [1:0]        control_accumulator;
    logic              control_load;
    logic              control_complete;
    logic              control_bank;
    logic signed [17:0] coefficient;
    logic              multiply_valid;
    logic              multiply_fir2;
    logic [1:0]        multiply_accumulator;
    logic              multiply_load;
    logic              multiply_complete;
    logic              sum_valid;
    logic              sum_fir2;
    logic [1:0]        sum_accumulator;
    logic              sum_load;
    logic              sum_complete;
    logic [4:0]        accumulate_enable;
    logic              accumulate_load;
    logic              accumulate_fir1_complete;
    logic              accumulate_fir2_complete;
    logic [1:0]        accumulate_accumulator;
    logic              round_fir1;
    logic              round_fir2;
    logic [1:0]        round_select;
    logic [4:0]        accumulator_clocks;
    logic              fir1_clock;
    logic              fir2_clock;
    logic [3:0]        lane_fir1_clip_event;
    logic [3:0]        lane_fir2_clip_event;

    // Control word from the sequencer
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clear <= 1'b1;
            control_valid <= 1'b0;
        end else begin
            clear <= !running || restart;
            control_valid <= issue_valid && !clear;
        end
    end

    always_ff @(posedge clock) begin
        control_fir2 <= issue_fir2;
        control_slot <= issue_slot;
        control_tap <= issue_tap;
        control_accumulator <= issue_accumulator;
        control_load <= issue_load;
        control_complete <= issue_complete;
        control_bank <= issue_bank;
    end

    // FIR1 coefficient table
    // Tap codes past L1 - 1 never occur; they read zero so that the table
    // has no undefined entry.
    logic [17:0] fir1_coefficient_table [64];

    for (genvar tap = 0; tap < 64; tap++) begin : table_entry
        if (tap < 2 * LANES) begin : used
            assign fir1_coefficient_table[tap] = fir1_coefficients[18*tap +: 18];
        end else begin : unused
            assign fir1_coefficient_table[tap] = '0;
        end
    end

    // Coefficient operand
    always_ff @(posedge clock) begin
        if (!control_fir2) begin
            coefficient <= fir1_coefficient_table[control_tap];
        end else if (control_bank) begin
            coefficient <= bank_b_coefficient;
        end else begin
            coefficient <= bank_a_coefficient;
        end
    end

    // Control pipeline alongside the multiplier
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            multiply_valid <= 1'b0;
            sum_valid <= 1'b0;
            accumulate_enable <= '0;
            accumulate_fir1_complete <= 1'b0;
            accumulate_fir2_complete <= 1'b0;
            round_fir1 <= 1'b0;
            round_fir2 <= 1'b0;
            fir1_done <= 1'b0;
            fir2_done <= 1'b0;
        end else if (clear) begin
            multiply_valid <= 1'b0;
            sum_valid <= 1'b0;
            accumulate_enable <= '0;
            accumulate_fir1_complete <= 1'b0;
            accumulate_fir2_complete <= 1'b0;
            round_fir1 <= 1'b0;
            round_fir2 <= 1'b0;
            fir1_done <= 1'b0;
            fir2_done <= 1'b0;
        end else begin
            multiply_valid <= control_valid;
            sum_valid <= multiply_valid;
            for (int index = 0; index < 4; index++) begin
                accumulate_enable[index] <= sum_valid && !sum_fir2 && sum_accumulator == 2'(index);
            end
            accumulate_enable[4] <= sum_valid && sum_fir2;
            accumulate_fir1_complete <= sum_valid && sum_complete && !sum_fir2;
            accumulate_fir2_complete <= sum_valid && sum_complete && sum_fir2;
            round_fir1 <= accumulate_fir1_complete;
            round_fir2 <= accumulate_fir2_complete;
            fir1_done <= round_fir1;
            fir2_done <= round_fir2;
        end
    end

    always_ff @(posedge clock) begin
        multiply_fir2 <= control_fir2;
        multiply_accumulator <= control_accumulator;
        multiply_load <= control_load;
        multiply_complete <= control_complete;
        sum_fir2 <= multiply_fir2;
        sum_accumulator <= multiply_accumulator;
        sum_load <= multiply_load;
        sum_complete <= multiply_complete;
        accumulate_load <= sum_load;
        accumulate_accumulator <= sum_accumulator;
        round_select <= accumulate_accumulator;
    end

    // Accumulator clock gates, one per accumulator of the group
    for (genvar index = 0; index < 5; index++) begin : gate_block
        clock_gate accumulator_gate (
            .clock       (clock),
            .enable      (accumulate_enable[index]),
            .test_enable (scan_enable),
            .gated_clock (accumulator_clocks[index])
        );
    end

    // Result clock gates, one per FIR of the group
    // The results load on one cycle in several hundred at the workload, so
    // their registers run on their own gates.
    clock_gate fir1_gate (
        .clock       (clock),
        .enable      (round_fir1),
        .test_enable (scan_enable),
        .gated_clock (fir1_clock)
    );

    clock_gate fir2_gate (
        .clock       (clock),
        .enable      (round_fir2),
        .test_enable (scan_enable),
        .gated_clock (fir2_clock)
    );

    // Lanes: reference I, reference Q, test I, test Q
    for (genvar channel = 0; channel < 4; channel++) begin : lane_block
        logic [3:0][23:0] cic_samples;

        for (genvar entry = 0; entry < 4; entry++) begin : entry_block
            assign cic_samples[entry] = cic_entries[entry][24*channel +: 24];
        end

        mac_lane lane (
            .clock              (clock),
            .reset_n            (reset_n),
            .accumulator_clocks (accumulator_clocks),
            .accumulate_enable  (accumulate_enable),
            .fir1_clock         (fir1_clock),
            .fir2_clock         (fir2_clock),
            .select_history     (control_fir2),
            .slot               (control_slot),
            .history_sample     (history_samples[24*channel +: 24]),
            .cic_samples        (cic_samples),
            .coefficient        (coefficient),
            .load               (accumulate_load),
            .round_select       (round_select),
            .fir1_capture       (round_fir1),
            .fir2_capture       (round_fir2),
            .fir1_result        (fir1_results[24*channel +: 24]),
            .fir2_result        (fir2_results[24*channel +: 24]),
            .fir1_clip_event    (lane_fir1_clip_event[channel]),
            .fir2_clip_event    (lane_fir2_clip_event[channel])
        );
    end

    // Clip events of the four lanes, counted while running
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fir1_clip_event <= 1'b0;
            fir2_clip_event <= 1'b0;
        end else begin
            fir1_clip_event <= running & (|lane_fir1_clip_event);
            fir2_clip_event <= running & (|lane_fir2_clip_event);
        end
    end

endmodule
