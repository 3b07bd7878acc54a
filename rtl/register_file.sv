// ----------------------------------------------------------------------------
// register_file.sv
// Control and status registers, sample_clk side
// ----------------------------------------------------------------------------

module register_file #(
    parameter int LANES = 16
) (
    input  logic                  clock,
    input  logic                  reset_n,
    input  logic                  scan_enable,
    input  logic                  request,
    input  logic                  held_write,
    input  logic [11:0]           held_address,
    input  logic [31:0]           held_wdata,
    output logic                  acknowledge,
    output logic [31:0]           read_data,
    input  logic                  running,
    input  logic                  generator_busy,
    input  logic                  generator_refused,
    input  logic                  bank_pending,
    input  logic                  active_bank,
    input  logic                  point_active,
    input  logic                  abort_event,
    input  logic                  drop_event,
    input  logic                  cic_clip_event,
    input  logic                  fir1_clip_event,
    input  logic                  fir2_clip_event,
    input  logic [8:0]            result_count,
    output logic                  arm,
    output logic                  windowed,
    output logic [1:0]            instance_id,
    output logic [31:0]           nco_frequency,
    output logic [12:0]           cic_ratio,
    output logic [5:0]            cic_shift,
    output logic [15:0]           gate_delay,
    output logic [15:0]           gate_width,
    output logic [7:0]            fir2_length,
    output logic [15:0]           point_length,
    output logic [15:0]           settle_outputs,
    output logic [2:0]            strobe_delay,
    output logic [15:0]           pulse_period,
    output logic [7:0]            pulse_duty,
    output logic                  pulse_write,
    output logic [2*LANES*18-1:0] fir1_coefficients
);

    localparam int G = LANES / 4;
    localparam int L1 = 2 * LANES;
    localparam int MAXIMUM_FIR2_LENGTH = 256 - 2 * (G - 1);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [11:0] CONTROL_ADDRESS          = 12'h000;
    localparam logic [11:0] INSTANCE_ID_ADDRESS      = 12'h001;
    localparam logic [11:0] NCO_FREQUENCY_ADDRESS    = 12'h002;
    localparam logic [11:0] CIC_RATIO_ADDRESS        = 12'h003;
    localparam logic [11:0] CIC_SHIFT_ADDRESS        = 12'h004;
    localparam logic [11:0] GATE_DELAY_ADDRESS       = 12'h005;
    localparam logic [11:0] GATE_WIDTH_ADDRESS       = 12'h006;
    localparam logic [11:0] FIR2_LENGTH_ADDRESS      = 12'h007;
    localparam logic [11:0] POINT_LENGTH_ADDRESS     = 12'h008;
    localparam logic [11:0] SETTLE_OUTPUTS_ADDRESS   = 12'h009;
    localparam logic [11:0] STROBE_DELAY_ADDRESS     = 12'h00A;
    localparam logic [11:0] PULSE_PERIOD_ADDRESS     = 12'h00B;
    localparam logic [11:0] PULSE_DUTY_ADDRESS       = 12'h00C;
    localparam logic [11:0] STATUS_ADDRESS           = 12'h010;
    localparam logic [11:0] ABORT_COUNT_ADDRESS      = 12'h011;
    localparam logic [11:0] DROP_COUNT_ADDRESS       = 12'h012;
    localparam logic [11:0] FIR1_COEFFICIENT_ADDRESS = 12'h100;

    // ------------------------------------------------------------------------
    // Request crossing
    // ------------------------------------------------------------------------

    logic request_synchronized;
    logic perform;
    logic write_perform;

    synchronizer #(.WIDTH(1)) request_synchronizer (
        .clock    (clock),
        .reset_n  (reset_n),
        .data_in  (request),
        .data_out (request_synchronized)
    );

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_synchronized;
        end
    end

    assign perform = request_synchronized & ~acknowledge;
    assign write_perform = perform & held_write;

    // ------------------------------------------------------------------------
    // Arming checks
    // ------------------------------------------------------------------------

    logic ratio_bad;
    logic shift_bad;
    logic length_bad;
    logic slots_bad;
    logic configuration_bad;

    assign ratio_bad = (cic_ratio < 13'd8) || (cic_ratio > 13'd4096);
    assign shift_bad = cic_shift > 6'd60;
    assign length_bad = (fir2_length < 8'd8) || (9'(fir2_length) > 9'(MAXIMUM_FIR2_LENGTH));
    assign slots_bad = 17'(fir2_length) > 17'(2 * G) * 17'(cic_ratio);
    assign configuration_bad = ratio_bad | shift_bad | length_bad | slots_bad;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic        configuration_clock;
    logic [17:0] fir1_coefficient [L1];
    logic        config_refused;
    logic        refused_ratio;
    logic        refused_shift;
    logic        refused_length;
    logic        refused_slots;

    clock_gate configuration_gate (
        .clock       (clock),
        .enable      (write_perform),
        .test_enable (scan_enable),
        .gated_clock (configuration_clock)
    );

    always_ff @(posedge configuration_clock or negedge reset_n) begin
        if (!reset_n) begin
            arm <= 1'b0;
            windowed <= 1'b0;
            instance_id <= '0;
            nco_frequency <= '0;
            cic_ratio <= 13'd8;
            cic_shift <= 6'd15;
            gate_delay <= '0;
            gate_width <= '0;
            fir2_length <= 8'd64;
            point_length <= '0;
            settle_outputs <= '0;
            strobe_delay <= '0;
            pulse_period <= 16'h0800;
            pulse_duty <= 8'd128;
            config_refused <= 1'b0;
            refused_ratio <= 1'b0;
            refused_shift <= 1'b0;
            refused_length <= 1'b0;
            refused_slots <= 1'b0;
        end else if (write_perform) begin
            case (held_address)
                CONTROL_ADDRESS: begin
                    if (arm) begin
                        arm <= held_wdata[0];
                    end else begin
                        windowed <= held_wdata[1];
                        if (held_wdata[0]) begin
                            arm <= ~configuration_bad;
                            config_refused <= configuration_bad;
                            refused_ratio <= ratio_bad;
                            refused_shift <= shift_bad;
                            refused_length <= length_bad;
                            refused_slots <= slots_bad;
                        end
                    end
                end
                INSTANCE_ID_ADDRESS: instance_id <= held_wdata[1:0];
                NCO_FREQUENCY_ADDRESS: begin
                    if (!arm) begin
                        nco_frequency <= held_wdata;
                    end
                end
                CIC_RATIO_ADDRESS: begin
                    if (!arm) begin
                        cic_ratio <= held_wdata[12:0];
                    end
                end
                CIC_SHIFT_ADDRESS: begin
                    if (!arm) begin
                        cic_shift <= held_wdata[5:0];
                    end
                end
                GATE_DELAY_ADDRESS: gate_delay <= held_wdata[15:0];
                GATE_WIDTH_ADDRESS: gate_width <= held_wdata[15:0];
                FIR2_LENGTH_ADDRESS: begin
                    if (!arm) begin
                        fir2_length <= held_wdata[7:0];
                    end
                end
                POINT_LENGTH_ADDRESS: point_length <= held_wdata[15:0];
                SETTLE_OUTPUTS_ADDRESS: settle_outputs <= held_wdata[15:0];
                STROBE_DELAY_ADDRESS: strobe_delay <= held_wdata[2:0];
                PULSE_PERIOD_ADDRESS: pulse_period <= held_wdata[15:0];
                PULSE_DUTY_ADDRESS: pulse_duty <= held_wdata[7:0];
                default: ;
            endcase
        end
    end

    // FIR1 coefficients
    for (genvar k = 0; k < L1; k++) begin : coefficient
        always_ff @(posedge configuration_clock or negedge reset_n) begin
            if (!reset_n) begin
                fir1_coefficient[k] <= '0;
            end else if (write_perform && !arm && held_address == FIR1_COEFFICIENT_ADDRESS + 12'(k)) begin
                fir1_coefficient[k] <= held_wdata[17:0];
            end
        end

        assign fir1_coefficients[18*k+17:18*k] = fir1_coefficient[k];
    end

    // ------------------------------------------------------------------------
    // Status events
    // ------------------------------------------------------------------------

    logic [15:0] abort_count;
    logic [15:0] drop_count;
    logic        dropped;

    // A clearing write of a counter wins over an event in the same cycle,
    // and DROPPED's set wins over a clearing write at the same edge, as for
    // the clipping bits, so that a new drop is never hidden.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            abort_count <= '0;
            drop_count <= '0;
            dropped <= 1'b0;
            pulse_write <= 1'b0;
        end else begin
            if (write_perform && held_address == ABORT_COUNT_ADDRESS) begin
                abort_count <= '0;
            end else if (abort_event && abort_count != 16'hFFFF) begin
                abort_count <= abort_count + 16'd1;
            end

            if (write_perform && held_address == DROP_COUNT_ADDRESS) begin
                drop_count <= '0;
            end else if (drop_event && drop_count != 16'hFFFF) begin
                drop_count <= drop_count + 16'd1;
            end

            if (drop_event) begin
                dropped <= 1'b1;
            end else if (write_perform && held_address == STATUS_ADDRESS && held_wdata[15]) begin
                dropped <= 1'b0;
            end

            // A taken FIR2_LENGTH write (not while armed) is a pulse-parameter
            // write whatever value it holds: the bank is laid out for L2.
            pulse_write <= write_perform
                         && (held_address == PULSE_PERIOD_ADDRESS || held_address == PULSE_DUTY_ADDRESS
                             || (held_address == FIR2_LENGTH_ADDRESS && !arm));
        end
    end

    // ------------------------------------------------------------------------
    // Clipping bits
    // ------------------------------------------------------------------------

    // The CIC event comes from the west end of the strip and takes one more
    // register, placed midway, so all three bits follow their outputs by the
    // same number of cycles. Here an event wins over a clearing write.
    logic cic_clip_arrival;
    logic cic_clipped;
    logic fir1_clipped;
    logic fir2_clipped;
    logic status_write;

    assign status_write = write_perform && held_address == STATUS_ADDRESS;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cic_clip_arrival <= 1'b0;
            cic_clipped <= 1'b0;
            fir1_clipped <= 1'b0;
            fir2_clipped <= 1'b0;
        end else begin
            cic_clip_arrival <= cic_clip_event;

            if (cic_clip_arrival) begin
                cic_clipped <= 1'b1;
            end else if (status_write && held_wdata[5]) begin
                cic_clipped <= 1'b0;
            end

            if (fir1_clip_event) begin
                fir1_clipped <= 1'b1;
            end else if (status_write && held_wdata[6]) begin
                fir1_clipped <= 1'b0;
            end

            if (fir2_clip_event) begin
                fir2_clipped <= 1'b1;
            end else if (status_write && held_wdata[7]) begin
                fir2_clipped <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read path
    // ------------------------------------------------------------------------

    logic [31:0] status;
    logic [31:0] read_value;

    assign status = {7'd0, result_count, dropped, point_active, active_bank, bank_pending,
                     generator_refused, generator_busy, running, arm,
                     fir2_clipped, fir1_clipped, cic_clipped,
                     refused_slots, refused_length, refused_shift, refused_ratio, config_refused};

    always_comb begin
        read_value = '0;
        case (held_address)
            CONTROL_ADDRESS:        read_value = {30'd0, windowed, arm};
            INSTANCE_ID_ADDRESS:    read_value = {30'd0, instance_id};
            NCO_FREQUENCY_ADDRESS:  read_value = nco_frequency;
            CIC_RATIO_ADDRESS:      read_value = {19'd0, cic_ratio};
            CIC_SHIFT_ADDRESS:      read_value = {26'd0, cic_shift};
            GATE_DELAY_ADDRESS:     read_value = {16'd0, gate_delay};
            GATE_WIDTH_ADDRESS:     read_value = {16'd0, gate_width};
            FIR2_LENGTH_ADDRESS:    read_value = {24'd0, fir2_length};
            POINT_LENGTH_ADDRESS:   read_value = {16'd0, point_length};
            SETTLE_OUTPUTS_ADDRESS: read_value = {16'd0, settle_outputs};
            STROBE_DELAY_ADDRESS:   read_value = {29'd0, strobe_delay};
            PULSE_PERIOD_ADDRESS:   read_value = {16'd0, pulse_period};
            PULSE_DUTY_ADDRESS:     read_value = {24'd0, pulse_duty};
            STATUS_ADDRESS:         read_value = status;
            ABORT_COUNT_ADDRESS:    read_value = {16'd0, abort_count};
            DROP_COUNT_ADDRESS:     read_value = {16'd0, drop_count};
            default: begin
                for (int k = 0; k < L1; k++) begin
                    if (held_address == FIR1_COEFFICIENT_ADDRESS + 12'(k)) begin
                        read_value = {14'd0, fir1_coefficient[k]};
                    end
                end
            end
        endcase
    end

    // Read data has no reset, so a sample-domain reset leaves a finished
    // read intact for the config side.
    always_ff @(posedge clock) begin
        if (perform && !held_write) begin
            read_data <= read_value;
        end
    end

endmodule
