// ----------------------------------------------------------------------------
// back_end.sv
// Pacing, points, ratio, result buffer and chain
// ----------------------------------------------------------------------------

module back_end #(
    parameter int LANES = 16
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        running,
    input  logic        restart,
    input  logic [12:0] cic_ratio,
    input  logic        fir2_valid,
    input  logic [95:0] fir2_data,
    input  logic        point_strobe,
    input  logic [17:0] strobe_block,
    input  logic [15:0] point_length,
    input  logic [15:0] settle_outputs,
    input  logic [1:0]  instance_id,
    input  logic        bank_pending,
    output logic        swap_request,
    output logic [13:0] swap_pass,
    output logic        point_active,
    output logic        abort_event,
    output logic        drop_event,
    output logic [8:0]  result_count,
    input  logic [63:0] chain_in_data,
    input  logic [7:0]  chain_in_tag,
    input  logic        chain_in_valid,
    output logic        chain_in_ready,
    output logic [63:0] chain_out_data,
    output logic [7:0]  chain_out_tag,
    output logic        chain_out_valid,
    input  logic        chain_out_ready
);

    localparam int G = LANES / 4;

    // Output pacing
    logic        release_valid;
    logic [95:0] release_data;

    output_pacer #(.G(G)) pacer (
        .clock         (clock),
        .reset_n       (reset_n),
        .scan_enable   (scan_enable),
        .clear         (restart || !running),
        .cic_ratio     (cic_ratio),
        .input_valid   (fir2_valid),
        .input_data    (fir2_data),
        .release_valid (release_valid),
        .release_data  (release_data)
    );

    // Point boundaries
    logic sum_load;
    logic sum_add;
    logic sum_done;
    logic sum_started;

    point_control #(.G(G)) points (
        .clock          (clock),
        .reset_n        (reset_n),
        .scan_enable    (scan_enable),
        .running        (running),
        .restart        (restart),
        .cic_ratio      (cic_ratio),
        .point_strobe   (point_strobe),
        .strobe_block   (strobe_block),
        .point_length   (point_length),
        .settle_outputs (settle_outputs),
        .bank_pending   (bank_pending),
        .release_valid  (release_valid),
        .sum_load       (sum_load),
        .sum_add        (sum_add),
        .sum_done       (sum_done),
        .sum_started    (sum_started),
        .swap_request   (swap_request),
        .swap_pass      (swap_pass),
        .point_active   (point_active),
        .abort_event    (abort_event)
    );

    // Sums
    logic        point_ready;
    logic [55:0] reference_real;
    logic [55:0] reference_imag;
    logic [55:0] test_real;
    logic [55:0] test_imag;

    point_averager averager (
        .clock          (clock),
        .reset_n        (reset_n),
        .scan_enable    (scan_enable),
        .release_data   (release_data),
        .sum_load       (sum_load),
        .sum_add        (sum_add),
        .sum_done       (sum_done),
        .sum_started    (sum_started),
        .point_ready    (point_ready),
        .reference_real (reference_real),
        .reference_imag (reference_imag),
        .test_real      (test_real),
        .test_imag      (test_imag)
    );

    // Ratio
    logic        result_valid;
    logic [63:0] result_data;

    ratio_unit ratio (
        .clock          (clock),
        .reset_n        (reset_n),
        .scan_enable    (scan_enable),
        .point_ready    (point_ready),
        .reference_real (reference_real),
        .reference_imag (reference_imag),
        .test_real      (test_real),
        .test_imag      (test_imag),
        .result_valid   (result_valid),
        .result_data    (result_data)
    );

    // Result buffer
    logic        own_valid;
    logic [63:0] own_data;
    logic        own_take;

    result_buffer buffer (
        .clock        (clock),
        .reset_n      (reset_n),
        .result_valid (result_valid),
        .result_data  (result_data),
        .drop_event   (drop_event),
        .result_count (result_count),
        .own_valid    (own_valid),
        .own_data     (own_data),
        .own_take     (own_take)
    );

    // Chain
    result_chain chain (
        .clock           (clock),
        .reset_n         (reset_n),
        .instance_id     (instance_id),
        .own_valid       (own_valid),
        .own_data        (own_data),
        .own_take        (own_take),
        .chain_in_data   (chain_in_data),
        .chain_in_tag    (chain_in_tag),
        .chain_in_valid  (chain_in_valid),
        .chain_in_ready  (chain_in_ready),
        .chain_out_data  (chain_out_data),
        .chain_out_tag   (chain_out_tag),
        .chain_out_valid (chain_out_valid),
        .chain_out_ready (chain_out_ready)
    );

endmodule
