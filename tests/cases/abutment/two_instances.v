// ----------------------------------------------------------------------------
// two_instances.v
// Two abutted receiver macros for top-level timing
// ----------------------------------------------------------------------------

module two_instances (
    input  wire        sample_clk,
    input  wire        config_clk,

    // Lower instance
    input  wire        lower_sample_rst_n,
    input  wire        lower_config_rst_n,
    input  wire [15:0] lower_adc_reference_data,
    input  wire [15:0] lower_adc_test_data,
    input  wire        lower_trigger_in,
    input  wire        lower_strobe_in,
    input  wire [63:0] lower_chain_in_data,
    input  wire [7:0]  lower_chain_in_tag,
    output wire        lower_chain_in_ready,
    input  wire        lower_config_req,
    input  wire        lower_config_write,
    input  wire [11:0] lower_config_addr,
    input  wire [31:0] lower_config_wdata,
    output wire        lower_config_ack,
    output wire [31:0] lower_config_rdata,
    input  wire        lower_test_mode,
    input  wire        lower_scan_en,
    input  wire [15:0] lower_scan_in,
    output wire [15:0] lower_scan_out,

    // Upper instance
    input  wire        upper_sample_rst_n,
    input  wire        upper_config_rst_n,
    input  wire [15:0] upper_adc_reference_data,
    input  wire [15:0] upper_adc_test_data,
    output wire        upper_trigger_out,
    output wire        upper_strobe_out,
    output wire [63:0] upper_chain_out_data,
    output wire [7:0]  upper_chain_out_tag,
    output wire        upper_chain_out_valid,
    input  wire        upper_chain_out_ready,
    input  wire        upper_config_req,
    input  wire        upper_config_write,
    input  wire [11:0] upper_config_addr,
    input  wire [31:0] upper_config_wdata,
    output wire        upper_config_ack,
    output wire [31:0] upper_config_rdata,
    input  wire        upper_test_mode,
    input  wire        upper_scan_en,
    input  wire [15:0] upper_scan_in,
    output wire [15:0] upper_scan_out
);

    // Abutted pairs, lower north edge to upper south edge
    wire        trigger;
    wire        strobe;
    wire [63:0] chain_data;
    wire [7:0]  chain_tag;
    wire        chain_valid;
    wire        chain_ready;

    kinross lower (
        .sample_clk         (sample_clk),
        .sample_rst_n       (lower_sample_rst_n),
        .config_clk         (config_clk),
        .config_rst_n       (lower_config_rst_n),
        .adc_reference_data (lower_adc_reference_data),
        .adc_test_data      (lower_adc_test_data),
        .trigger_in         (lower_trigger_in),
        .strobe_in          (lower_strobe_in),
        .trigger_out        (trigger),
        .strobe_out         (strobe),
        .chain_in_data      (lower_chain_in_data),
        .chain_in_tag       (lower_chain_in_tag),
        .chain_in_valid     (1'b0),
        .chain_in_ready     (lower_chain_in_ready),
        .chain_out_data     (chain_data),
        .chain_out_tag      (chain_tag),
        .chain_out_valid    (chain_valid),
        .chain_out_ready    (chain_ready),
        .config_req         (lower_config_req),
        .config_write       (lower_config_write),
        .config_addr        (lower_config_addr),
        .config_wdata       (lower_config_wdata),
        .config_ack         (lower_config_ack),
        .config_rdata       (lower_config_rdata),
        .test_mode          (lower_test_mode),
        .scan_en            (lower_scan_en),
        .scan_in            (lower_scan_in),
        .scan_out           (lower_scan_out)
    );

    kinross upper (
        .sample_clk         (sample_clk),
        .sample_rst_n       (upper_sample_rst_n),
        .config_clk         (config_clk),
        .config_rst_n       (upper_config_rst_n),
        .adc_reference_data (upper_adc_reference_data),
        .adc_test_data      (upper_adc_test_data),
        .trigger_in         (trigger),
        .strobe_in          (strobe),
        .trigger_out        (upper_trigger_out),
        .strobe_out         (upper_strobe_out),
        .chain_in_data      (chain_data),
        .chain_in_tag       (chain_tag),
        .chain_in_valid     (chain_valid),
        .chain_in_ready     (chain_ready),
        .chain_out_data     (upper_chain_out_data),
        .chain_out_tag      (upper_chain_out_tag),
        .chain_out_valid    (upper_chain_out_valid),
        .chain_out_ready    (upper_chain_out_ready),
        .config_req         (upper_config_req),
        .config_write       (upper_config_write),
        .config_addr        (upper_config_addr),
        .config_wdata       (upper_config_wdata),
        .config_ack         (upper_config_ack),
        .config_rdata       (upper_config_rdata),
        .test_mode          (upper_test_mode),
        .scan_en            (upper_scan_en),
        .scan_in            (upper_scan_in),
        .scan_out           (upper_scan_out)
    );

endmodule
