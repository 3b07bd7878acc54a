// ----------------------------------------------------------------------------
// kinross.sv
// Pulsed-RF receiver detector macro, top level
// ----------------------------------------------------------------------------

module kinross #(
    parameter int LANES = 16
) (
    input  logic        sample_clk,
    input  logic        sample_rst_n,
    input  logic [15:0] adc_reference_data,
    input  logic [15:0] adc_test_data,
    input  logic        trigger_in,
    input  logic        strobe_in,
    output logic        trigger_out,
    output logic        strobe_out,
    input  logic [63:0] chain_in_data,
    input  logic [7:0]  chain_in_tag,
    input  logic        chain_in_valid,
    output logic        chain_in_ready,
    output logic [63:0] chain_out_data,
    output logic [7:0]  chain_out_tag,
    output logic        chain_out_valid,
    input  logic        chain_out_ready,
    input  logic        config_clk,
    input  logic        config_rst_n,
    input  logic        config_req,
    input  logic        config_write,
    input  logic [11:0] config_addr,
    input  logic [31:0] config_wdata,
    output logic        config_ack,
    output logic [31:0] config_rdata,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    localparam int L1 = 2 * LANES;

    // Reset synchronizers
    // The sample reset is synchronized on both edges, so that every register
    // that faces a neighbour enters and leaves reset on a clock edge.
    logic sample_reset_synchronized;
    logic sample_reset_n;
    logic config_reset_synchronized;
    logic config_reset_n;

    synchronizer #(.WIDTH(1)) sample_reset_synchronizer (
        .clock    (sample_clk),
        .reset_n  (1'b1),
        .data_in  (sample_rst_n),
        .data_out (sample_reset_synchronized)
    );

    synchronizer #(.WIDTH(1)) config_reset_synchronizer (
        .clock    (config_clk),
        .reset_n  (config_rst_n),
        .data_in  (1'b1),
        .data_out (config_reset_synchronized)
    );

    assign sample_reset_n = test_mode ? sample_rst_n : sample_reset_synchronized;
    assign config_reset_n = test_mode ? config_rst_n : config_reset_synchronized;

    // Scan ports, stitched after placement
    assign scan_out = '0;

    // Configuration
    logic              arm;
    logic              windowed;
    logic [1:0]        instance_id;
    logic [31:0]       nco_frequency;
    logic [12:0]       cic_ratio;
    logic [5:0]        cic_shift;
    logic [15:0]       gate_delay;
    logic [15:0]       gate_width;
    logic [7:0]        fir2_length;
    logic [15:0]       point_length;
    logic [15:0]       settle_outputs;
    logic [2:0]        strobe_delay;
    logic [15:0]       pulse_period;
    logic [7:0]        pulse_duty;
    logic              pulse_write;
    logic [L1*18-1:0]  fir1_coefficients;

    // Register port crossing
    logic        request;
    logic        held_write;
    logic [11:0] held_address;
    logic [31:0] held_wdata;
    logic        acknowledge;
    logic [31:0] read_data;

    // Status
    logic       running;
    logic       restart;
    logic       generator_busy;
    logic       generator_done;
    logic       generator_refused;
    logic       bank_pending;
    logic       active_bank;
    logic       point_active;
    logic       abort_event;
    logic       drop_event;
    logic       cic_clip_event;
    logic       fir1_clip_event;
    logic       fir2_clip_event;
    logic [8:0] result_count;

    // Datapath
    logic        cic_valid;
    logic [95:0] cic_data;
    logic        point_strobe;
    logic [17:0] strobe_block;
    logic        pass_start;
    logic        fir2_valid;
    logic [95:0] fir2_data;
    logic        swap_request;
    logic [13:0] swap_pass;

    // Generator access to the idle bank
    logic        generator_low_enable;
    logic        generator_low_write;
    logic [7:0]  generator_low_address;
    logic [63:0] generator_low_data;
    logic [63:0] generator_low_mask;
    logic [63:0] generator_low_read_data;
    logic        generator_high_enable;
    logic        generator_high_write;
    logic [7:0]  generator_high_address;
    logic [63:0] generator_high_data;
    logic [63:0] generator_high_mask;
    logic [63:0] generator_high_read_data;

    // Register port, config_clk side
    register_port port (
        .config_clock       (config_clk),
        .config_reset_n     (config_reset_n),
        .sample_reset_pin_n (sample_rst_n),
        .config_req         (config_req),
        .config_write       (config_write),
        .config_addr        (config_addr),
        .config_wdata       (config_wdata),
        .config_ack         (config_ack),
        .config_rdata       (config_rdata),
        .request            (request),
        .held_write         (held_write),
        .held_address       (held_address),
        .held_wdata         (held_wdata),
        .acknowledge        (acknowledge),
        .read_data          (read_data)
    );

    // Registers, sample_clk side
    register_file #(.LANES(LANES)) registers (
        .clock             (sample_clk),
        .reset_n           (sample_reset_n),
        .scan_enable       (scan_en),
        .request           (request),
        .held_write        (held_write),
        .held_address      (held_address),
        .held_wdata        (held_wdata),
        .acknowledge       (acknowledge),
        .read_data         (read_data),
        .running           (running),
        .generator_busy    (generator_busy),
        .generator_refused (generator_refused),
        .bank_pending      (bank_pending),
        .active_bank       (active_bank),
        .point_active      (point_active),
        .abort_event       (abort_event),
        .drop_event        (drop_event),
        .cic_clip_event    (cic_clip_event),
        .fir1_clip_event   (fir1_clip_event),
        .fir2_clip_event   (fir2_clip_event),
        .result_count      (result_count),
        .arm               (arm),
        .windowed          (windowed),
        .instance_id       (instance_id),
        .nco_frequency     (nco_frequency),
        .cic_ratio         (cic_ratio),
        .cic_shift         (cic_shift),
        .gate_delay        (gate_delay),
        .gate_width        (gate_width),
        .fir2_length       (fir2_length),
        .point_length      (point_length),
        .settle_outputs    (settle_outputs),
        .strobe_delay      (strobe_delay),
        .pulse_period      (pulse_period),
        .pulse_duty        (pulse_duty),
        .pulse_write       (pulse_write),
        .fir1_coefficients (fir1_coefficients)
    );

    // Capture, gate, NCO, mixers and CIC
    front_end front (
        .clock              (sample_clk),
        .reset_n            (sample_reset_n),
        .scan_enable        (scan_en),
        .adc_reference_data (adc_reference_data),
        .adc_test_data      (adc_test_data),
        .trigger_in         (trigger_in),
        .strobe_in          (strobe_in),
        .trigger_out        (trigger_out),
        .strobe_out         (strobe_out),
        .arm                (arm),
        .windowed           (windowed),
        .nco_frequency      (nco_frequency),
        .cic_ratio          (cic_ratio),
        .cic_shift          (cic_shift),
        .gate_delay         (gate_delay),
        .gate_width         (gate_width),
        .strobe_delay       (strobe_delay),
        .running            (running),
        .restart            (restart),
        .cic_valid          (cic_valid),
        .cic_data           (cic_data),
        .point_strobe       (point_strobe),
        .strobe_block       (strobe_block),
        .cic_clip_event     (cic_clip_event)
    );

    // MAC lanes, history and coefficient banks
    filter_engine #(.LANES(LANES)) filter (
        .clock                    (sample_clk),
        .reset_n                  (sample_reset_n),
        .scan_enable              (scan_en),
        .running                  (running),
        .restart                  (restart),
        .cic_valid                (cic_valid),
        .cic_data                 (cic_data),
        .fir1_coefficients        (fir1_coefficients),
        .fir2_length              (fir2_length),
        .active_bank              (active_bank),
        .pass_start               (pass_start),
        .fir2_valid               (fir2_valid),
        .fir2_data                (fir2_data),
        .generator_low_enable     (generator_low_enable),
        .generator_low_write      (generator_low_write),
        .generator_low_address    (generator_low_address),
        .generator_low_data       (generator_low_data),
        .generator_low_mask       (generator_low_mask),
        .generator_low_read_data  (generator_low_read_data),
        .generator_high_enable    (generator_high_enable),
        .generator_high_write     (generator_high_write),
        .generator_high_address   (generator_high_address),
        .generator_high_data      (generator_high_data),
        .generator_high_mask      (generator_high_mask),
        .generator_high_read_data (generator_high_read_data),
        .fir1_clip_event          (fir1_clip_event),
        .fir2_clip_event          (fir2_clip_event)
    );

    // Bank swap and cancel
    bank_control banks (
        .clock          (sample_clk),
        .reset_n        (sample_reset_n),
        .running        (running),
        .restart        (restart),
        .pulse_write    (pulse_write),
        .generator_done (generator_done),
        .swap_request   (swap_request),
        .swap_pass      (swap_pass),
        .pass_start     (pass_start),
        .active_bank    (active_bank),
        .bank_pending   (bank_pending)
    );

    // Coefficient generator
    coefficient_generator #(.LANES(LANES)) generator (
        .clock                    (sample_clk),
        .reset_n                  (sample_reset_n),
        .scan_enable              (scan_en),
        .pulse_write              (pulse_write),
        .pulse_period             (pulse_period),
        .pulse_duty               (pulse_duty),
        .fir2_length              (fir2_length),
        .generator_busy           (generator_busy),
        .generator_done           (generator_done),
        .generator_refused        (generator_refused),
        .generator_low_enable     (generator_low_enable),
        .generator_low_write      (generator_low_write),
        .generator_low_address    (generator_low_address),
        .generator_low_data       (generator_low_data),
        .generator_low_mask       (generator_low_mask),
        .generator_low_read_data  (generator_low_read_data),
        .generator_high_enable    (generator_high_enable),
        .generator_high_write     (generator_high_write),
        .generator_high_address   (generator_high_address),
        .generator_high_data      (generator_high_data),
        .generator_high_mask      (generator_high_mask),
        .generator_high_read_data (generator_high_read_data)
    );

    // Pacing, points, ratio, result buffer and chain
    back_end #(.LANES(LANES)) back (
        .clock           (sample_clk),
        .reset_n         (sample_reset_n),
        .scan_enable     (scan_en),
        .running         (running),
        .restart         (restart),
        .cic_ratio       (cic_ratio),
        .fir2_valid      (fir2_valid),
        .fir2_data       (fir2_data),
        .point_strobe    (point_strobe),
        .strobe_block    (strobe_block),
        .point_length    (point_length),
        .settle_outputs  (settle_outputs),
        .instance_id     (instance_id),
        .bank_pending    (bank_pending),
        .swap_request    (swap_request),
        .swap_pass       (swap_pass),
        .point_active    (point_active),
        .abort_event     (abort_event),
        .drop_event      (drop_event),
        .result_count    (result_count),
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
