// ----------------------------------------------------------------------------
// filter_engine.sv
// MAC lanes with FIR2 history and coefficient banks
// ----------------------------------------------------------------------------

module filter_engine #(
    parameter int LANES = 16
) (
    input  logic                  clock,
    input  logic                  reset_n,
    input  logic                  scan_enable,
    input  logic                  running,
    input  logic                  restart,
    input  logic                  cic_valid,
    input  logic [95:0]           cic_data,
    input  logic [2*LANES*18-1:0] fir1_coefficients,
    input  logic [7:0]            fir2_length,
    input  logic                  active_bank,
    output logic                  pass_start,
    output logic                  fir2_valid,
    output logic [95:0]           fir2_data,
    input  logic                  generator_low_enable,
    input  logic                  generator_low_write,
    input  logic [7:0]            generator_low_address,
    input  logic [63:0]           generator_low_data,
    input  logic [63:0]           generator_low_mask,
    output logic [63:0]           generator_low_read_data,
    input  logic                  generator_high_enable,
    input  logic                  generator_high_write,
    input  logic [7:0]            generator_high_address,
    input  logic [63:0]           generator_high_data,
    input  logic [63:0]           generator_high_mask,
    output logic [63:0]           generator_high_read_data,
    output logic                  fir1_clip_event,
    output logic                  fir2_clip_event
);

    localparam int GROUPS = LANES / 4;
    localparam int LOW_GROUPS = (GROUPS + 1) / 2;

    logic [3:0][95:0]         cic_entries;
    logic                     sequencer_history_enable;
    logic                     sequencer_history_write;
    logic [8:0]               sequencer_history_address;
    logic                     sequencer_history_zero;
    logic [GROUPS-1:0]        history_select;
    logic                     coefficient_read;
    logic [7:0]               coefficient_address;
    logic                     coefficient_bank;
    logic [GROUPS-1:0]        issue_valid;
    logic [GROUPS-1:0]        issue_fir2;
    logic [GROUPS-1:0][1:0]   issue_slot;
    logic [GROUPS-1:0][5:0]   issue_tap;
    logic [GROUPS-1:0][1:0]   issue_accumulator;
    logic [GROUPS-1:0]        issue_load;
    logic [GROUPS-1:0]        issue_complete;
    logic [GROUPS-1:0]        issue_bank;
    logic [GROUPS-1:0]        fir1_done;
    logic [GROUPS-1:0]        fir2_done;
    logic [GROUPS-1:0][95:0]  fir1_results;
    logic [GROUPS-1:0][95:0]  fir2_results;
    logic [GROUPS-1:0]        group_fir1_clip_event;
    logic [GROUPS-1:0]        group_fir2_clip_event;
    logic [95:0]              history_samples;

    // CIC outputs, captured here and buffered in the middle of the lanes
    cic_buffer buffer (
        .clock       (clock),
        .reset_n     (reset_n),
        .scan_enable (scan_enable),
        .running     (running),
        .restart     (restart),
        .cic_valid   (cic_valid),
        .cic_data    (cic_data),
        .entries     (cic_entries)
    );

    lane_sequencer #(.LANES(LANES)) sequencer (
        .clock               (clock),
        .reset_n             (reset_n),
        .running             (running),
        .restart             (restart),
        .cic_valid           (cic_valid),
        .fir2_length         (fir2_length),
        .active_bank         (active_bank),
        .fir1_done           (fir1_done),
        .pass_start          (pass_start),
        .history_enable      (sequencer_history_enable),
        .history_write       (sequencer_history_write),
        .history_address     (sequencer_history_address),
        .history_zero        (sequencer_history_zero),
        .history_select      (history_select),
        .coefficient_read    (coefficient_read),
        .coefficient_address (coefficient_address),
        .coefficient_bank    (coefficient_bank),
        .issue_valid         (issue_valid),
        .issue_fir2          (issue_fir2),
        .issue_slot          (issue_slot),
        .issue_tap           (issue_tap),
        .issue_accumulator   (issue_accumulator),
        .issue_load          (issue_load),
        .issue_complete      (issue_complete),
        .issue_bank          (issue_bank)
    );

    // ========================================================================
    // History rings
    // ========================================================================

    logic [95:0] history_write_data;
    logic [1:0]  history_enable;
    logic [1:0]  history_write;
    logic [1:0][8:0]  history_address;
    logic [1:0][47:0] history_data;
    logic [1:0][63:0] history_read_data;
    logic [1:0][47:0] history_capture;
    logic [2:0]  history_zero;

    // FIR1 result of the group whose turn it is
    always_comb begin
        history_write_data = '0;
        for (int group = 0; group < GROUPS; group++) begin
            history_write_data = history_write_data | (fir1_results[group] & {96{history_select[group]}});
        end
    end

    // Input registers at each ring, reference (0) and test (1)
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            history_enable <= '0;
            history_write <= '0;
        end else begin
            history_enable <= {2{sequencer_history_enable}};
            history_write <= {2{sequencer_history_write}};
        end
    end

    always_ff @(posedge clock) begin
        history_address[0] <= sequencer_history_address;
        history_address[1] <= sequencer_history_address;
        history_data[0] <= history_write_data[47:0];
        history_data[1] <= history_write_data[95:48];
    end

    sram_512x64 history_reference (
        .clock      (clock),
        .enable     (history_enable[0]),
        .write      (history_write[0]),
        .address    (history_address[0]),
        .write_data ({16'b0, history_data[0]}),
        .write_mask ({64{1'b1}}),
        .read_data  (history_read_data[0])
    );

    sram_512x64 history_test (
        .clock      (clock),
        .enable     (history_enable[1]),
        .write      (history_write[1]),
        .address    (history_address[1]),
        .write_data ({16'b0, history_data[1]}),
        .write_mask ({64{1'b1}}),
        .read_data  (history_read_data[1])
    );

    // Capture at the macro, then the broadcast register in the middle.
    // Words for m < 0 are never read and are replaced by zero here.
    always_ff @(posedge clock) begin
        history_capture[0] <= history_read_data[0][47:0];
        history_capture[1] <= history_read_data[1][47:0];
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            history_zero <= '0;
        end else begin
            history_zero <= {history_zero[1:0], sequencer_history_zero};
        end
    end

    always_ff @(posedge clock) begin
        if (history_zero[2]) begin
            history_samples <= '0;
        end else begin
            history_samples <= {history_capture[1], history_capture[0]};
        end
    end

    // ========================================================================
    // Coefficient banks
    // ========================================================================

    // Index [bank][half]: bank 0 is A, half 0 is the low (western) word.
    logic [1:0]            generator_enable;
    logic [1:0]            generator_write;
    logic [1:0][7:0]       generator_address;
    logic [1:0][63:0]      generator_data;
    logic [1:0][63:0]      generator_mask;
    logic [1:0][1:0]       bank_enable;
    logic [1:0][1:0]       bank_write;
    logic [1:0][1:0][7:0]  bank_address;
    logic [1:0][63:0]      bank_data;
    logic [1:0][63:0]      bank_mask;
    logic [1:0][1:0][63:0] bank_read_data;
    logic [1:0][1:0][63:0] bank_capture;

    assign generator_enable = {generator_high_enable, generator_low_enable};
    assign generator_write = {generator_high_write, generator_low_write};
    assign generator_address = {generator_high_address, generator_low_address};
    assign generator_data = {generator_high_data, generator_low_data};
    assign generator_mask = {generator_high_mask, generator_low_mask};

    // Input registers at each macro: the pass's stream reads, or the
    // generator when the bank is idle
    for (genvar bank = 0; bank < 2; bank++) begin : bank_block
        for (genvar half = 0; half < 2; half++) begin : half_block
            logic stream_hit;
            logic generator_hit;

            assign stream_hit = coefficient_read && coefficient_bank == bank[0];
            assign generator_hit = generator_enable[half] && active_bank != bank[0];

            always_ff @(posedge clock or negedge reset_n) begin
                if (!reset_n) begin
                    bank_enable[bank][half] <= 1'b0;
                    bank_write[bank][half] <= 1'b0;
                end else begin
                    bank_enable[bank][half] <= stream_hit || generator_hit;
                    bank_write[bank][half] <= !stream_hit && generator_hit && generator_write[half];
                end
            end

            always_ff @(posedge clock) begin
                if (stream_hit) begin
                    bank_address[bank][half] <= coefficient_address;
                end else begin
                    bank_address[bank][half] <= generator_address[half];
                end
            end

            always_ff @(posedge clock) begin
                bank_capture[bank][half] <= bank_read_data[bank][half];
            end

            assert property (@(posedge clock) disable iff (!reset_n)
                !(stream_hit && generator_hit))
                else $error("generator access to the bank in use by a pass");
        end
    end

    // One write data and mask register serves both macros of a half, which abut.
    always_ff @(posedge clock) begin
        bank_data <= generator_data;
        bank_mask <= generator_mask;
    end

    sram_256x64 coefficient_a_low (
        .clock      (clock),
        .enable     (bank_enable[0][0]),
        .write      (bank_write[0][0]),
        .address    (bank_address[0][0]),
        .write_data (bank_data[0]),
        .write_mask (bank_mask[0]),
        .read_data  (bank_read_data[0][0])
    );

    sram_256x64 coefficient_a_high (
        .clock      (clock),
        .enable     (bank_enable[0][1]),
        .write      (bank_write[0][1]),
        .address    (bank_address[0][1]),
        .write_data (bank_data[1]),
        .write_mask (bank_mask[1]),
        .read_data  (bank_read_data[0][1])
    );

    sram_256x64 coefficient_b_low (
        .clock      (clock),
        .enable     (bank_enable[1][0]),
        .write      (bank_write[1][0]),
        .address    (bank_address[1][0]),
        .write_data (bank_data[0]),
        .write_mask (bank_mask[0]),
        .read_data  (bank_read_data[1][0])
    );

    sram_256x64 coefficient_b_high (
        .clock      (clock),
        .enable     (bank_enable[1][1]),
        .write      (bank_write[1][1]),
        .address    (bank_address[1][1]),
        .write_data (bank_data[1]),
        .write_mask (bank_mask[1]),
        .read_data  (bank_read_data[1][1])
    );

    // Generator reads come from the idle bank's capture register.
    assign generator_low_read_data = active_bank ? bank_capture[0][0] : bank_capture[1][0];
    assign generator_high_read_data = active_bank ? bank_capture[0][1] : bank_capture[1][1];

    // ========================================================================
    // Lane groups, west to east
    // ========================================================================

    for (genvar group = 0; group < GROUPS; group++) begin : group_block
        localparam int HALF = group < LOW_GROUPS ? 0 : 1;
        localparam int FIELD = group < LOW_GROUPS ? group : group - LOW_GROUPS;

        lane_group #(.LANES(LANES)) lanes (
            .clock              (clock),
            .reset_n            (reset_n),
            .scan_enable        (scan_enable),
            .running            (running),
            .restart            (restart),
            .issue_valid        (issue_valid[group]),
            .issue_fir2         (issue_fir2[group]),
            .issue_slot         (issue_slot[group]),
            .issue_tap          (issue_tap[group]),
            .issue_accumulator  (issue_accumulator[group]),
            .issue_load         (issue_load[group]),
            .issue_complete     (issue_complete[group]),
            .issue_bank         (issue_bank[group]),
            .fir1_coefficients  (fir1_coefficients),
            .bank_a_coefficient (bank_capture[0][HALF][18*FIELD +: 18]),
            .bank_b_coefficient (bank_capture[1][HALF][18*FIELD +: 18]),
            .history_samples    (history_samples),
            .cic_entries        (cic_entries),
            .fir1_done          (fir1_done[group]),
            .fir2_done          (fir2_done[group]),
            .fir1_results       (fir1_results[group]),
            .fir2_results       (fir2_results[group]),
            .fir1_clip_event    (group_fir1_clip_event[group]),
            .fir2_clip_event    (group_fir2_clip_event[group])
        );
    end

    // Clip events of the groups, registered again before the long run east
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fir1_clip_event <= 1'b0;
            fir2_clip_event <= 1'b0;
        end else begin
            fir1_clip_event <= |group_fir1_clip_event;
            fir2_clip_event <= |group_fir2_clip_event;
        end
    end

    // ========================================================================
    // FIR2 outputs
    // ========================================================================

    // Groups finish their sums in order, at least two cycles apart.
    logic        clear;
    logic [95:0] fir2_collected;

    always_comb begin
        fir2_collected = '0;
        for (int group = 0; group < GROUPS; group++) begin
            fir2_collected = fir2_collected | (fir2_results[group] & {96{fir2_done[group]}});
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clear <= 1'b1;
            fir2_valid <= 1'b0;
        end else begin
            clear <= !running || restart;
            fir2_valid <= running && !restart && !clear && |fir2_done;
        end
    end

    always_ff @(posedge clock) begin
        fir2_data <= fir2_collected;
    end

    assert property (@(posedge clock) disable iff (!reset_n)
        (fir2_done & (fir2_done - 1'b1)) == '0)
        else $error("two FIR2 sums completed in one cycle");

endmodule
