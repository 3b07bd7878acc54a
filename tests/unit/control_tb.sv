// ----------------------------------------------------------------------------
// control_tb.sv
// Self-checking testbench of the register port and control units
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module control_tb;

    localparam int LANES = 16;
    localparam int G = LANES / 4;
    localparam int L1 = 2 * LANES;
    localparam int LOW_FIELDS = (G + 1) / 2;
    localparam int GENERATOR_LIMIT = 16384;

    localparam logic [11:0] CONTROL          = 12'h000;
    localparam logic [11:0] INSTANCE_ID      = 12'h001;
    localparam logic [11:0] NCO_FREQUENCY    = 12'h002;
    localparam logic [11:0] CIC_RATIO        = 12'h003;
    localparam logic [11:0] CIC_SHIFT        = 12'h004;
    localparam logic [11:0] GATE_DELAY       = 12'h005;
    localparam logic [11:0] GATE_WIDTH       = 12'h006;
    localparam logic [11:0] FIR2_LENGTH      = 12'h007;
    localparam logic [11:0] POINT_LENGTH     = 12'h008;
    localparam logic [11:0] SETTLE_OUTPUTS   = 12'h009;
    localparam logic [11:0] STROBE_DELAY     = 12'h00A;
    localparam logic [11:0] PULSE_PERIOD     = 12'h00B;
    localparam logic [11:0] PULSE_DUTY       = 12'h00C;
    localparam logic [11:0] STATUS           = 12'h010;
    localparam logic [11:0] ABORT_COUNT      = 12'h011;
    localparam logic [11:0] DROP_COUNT       = 12'h012;
    localparam logic [11:0] FIR1_COEFFICIENT = 12'h100;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // The sample period is 8.006 ns, so its phase drifts against config_clk.
    logic config_clk = 1'b0;
    logic sample_clk = 1'b0;
    logic config_rst_n = 1'b1;
    logic sample_rst_n = 1'b1;
    logic config_reset_n;
    logic sample_reset_n;

    always #20000 config_clk = ~config_clk;
    int sample_half_period = 4003;

    always #(sample_half_period) sample_clk = ~sample_clk;

    synchronizer #(.WIDTH(1)) sample_reset_synchronizer (
        .clock    (sample_clk),
        .reset_n  (1'b1),
        .data_in  (sample_rst_n),
        .data_out (sample_reset_n)
    );

    synchronizer #(.WIDTH(1)) config_reset_synchronizer (
        .clock    (config_clk),
        .reset_n  (config_rst_n),
        .data_in  (1'b1),
        .data_out (config_reset_n)
    );

    // ------------------------------------------------------------------------
    // Register port and register file
    // ------------------------------------------------------------------------

    logic        config_req = 1'b0;
    logic        config_write = 1'b0;
    logic [11:0] config_addr = '0;
    logic [31:0] config_wdata = '0;
    logic        config_ack;
    logic [31:0] config_rdata;
    logic        request;
    logic        held_write;
    logic [11:0] held_address;
    logic [31:0] held_wdata;
    logic        acknowledge;
    logic [31:0] read_data;

    logic        running = 1'b0;
    logic        generator_busy_in = 1'b0;
    logic        generator_refused_in = 1'b0;
    logic        bank_pending_in = 1'b0;
    logic        active_bank_in = 1'b0;
    logic        point_active = 1'b0;
    logic        abort_manual = 1'b0;
    logic        drop_manual = 1'b0;
    logic        abort_injected = 1'b0;
    logic        drop_injected = 1'b0;
    logic        abort_event;
    logic        drop_event;
    logic [8:0]  result_count = '0;

    logic                arm;
    logic                windowed;
    logic [1:0]          instance_id;
    logic [31:0]         nco_frequency;
    logic [12:0]         cic_ratio;
    logic [5:0]          cic_shift;
    logic [15:0]         gate_delay;
    logic [15:0]         gate_width;
    logic [7:0]          fir2_length;
    logic [15:0]         point_length;
    logic [15:0]         settle_outputs;
    logic [2:0]          strobe_delay;
    logic [15:0]         pulse_period;
    logic [7:0]          pulse_duty;
    logic                pulse_write;
    logic [L1*18-1:0]    fir1_coefficients;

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

    register_file #(.LANES(LANES)) registers (
        .clock             (sample_clk),
        .reset_n           (sample_reset_n),
        .scan_enable       (1'b0),
        .request           (request),
        .held_write        (held_write),
        .held_address      (held_address),
        .held_wdata        (held_wdata),
        .acknowledge       (acknowledge),
        .read_data         (read_data),
        .running           (running),
        .generator_busy    (generator_busy_in),
        .generator_refused (generator_refused_in),
        .bank_pending      (bank_pending_in),
        .active_bank       (active_bank_in),
        .point_active      (point_active),
        .abort_event       (abort_event),
        .drop_event        (drop_event),
        .cic_clip_event    (1'b0),
        .fir1_clip_event   (1'b0),
        .fir2_clip_event   (1'b0),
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

    // ------------------------------------------------------------------------
    // Bank control
    // ------------------------------------------------------------------------

    logic        bank_running = 1'b0;
    logic        bank_restart = 1'b0;
    logic        bank_pulse_write = 1'b0;
    logic        bank_generator_done = 1'b0;
    logic        swap_request = 1'b0;
    logic [13:0] swap_pass = '0;
    logic        pass_start = 1'b0;
    logic        active_bank;
    logic        bank_pending;

    bank_control banks (
        .clock          (sample_clk),
        .reset_n        (sample_reset_n),
        .running        (bank_running),
        .restart        (bank_restart),
        .pulse_write    (bank_pulse_write),
        .generator_done (bank_generator_done),
        .swap_request   (swap_request),
        .swap_pass      (swap_pass),
        .pass_start     (pass_start),
        .active_bank    (active_bank),
        .bank_pending   (bank_pending)
    );

    // ------------------------------------------------------------------------
    // Coefficient generator and its bank
    // ------------------------------------------------------------------------

    logic        generator_start = 1'b0;
    logic [15:0] generator_period = '0;
    logic [7:0]  generator_duty = '0;
    logic [7:0]  generator_length = '0;
    logic        generator_busy;
    logic        generator_done;
    logic        generator_refused;
    logic        low_enable;
    logic        low_write;
    logic [7:0]  low_address;
    logic [63:0] low_data;
    logic [63:0] low_mask;
    logic [63:0] low_read_data;
    logic        high_enable;
    logic        high_write;
    logic [7:0]  high_address;
    logic [63:0] high_data;
    logic [63:0] high_mask;
    logic [63:0] high_read_data;

    coefficient_generator #(.LANES(LANES)) generator (
        .clock                    (sample_clk),
        .reset_n                  (sample_reset_n),
        .scan_enable              (1'b0),
        .pulse_write              (generator_start),
        .pulse_period             (generator_period),
        .pulse_duty               (generator_duty),
        .fir2_length              (generator_length),
        .generator_busy           (generator_busy),
        .generator_done           (generator_done),
        .generator_refused        (generator_refused),
        .generator_low_enable     (low_enable),
        .generator_low_write      (low_write),
        .generator_low_address    (low_address),
        .generator_low_data       (low_data),
        .generator_low_mask       (low_mask),
        .generator_low_read_data  (low_read_data),
        .generator_high_enable    (high_enable),
        .generator_high_write     (high_write),
        .generator_high_address   (high_address),
        .generator_high_data      (high_data),
        .generator_high_mask      (high_mask),
        .generator_high_read_data (high_read_data)
    );

    control_memory low_memory (
        .clock      (sample_clk),
        .enable     (low_enable),
        .write      (low_write),
        .address    (low_address),
        .write_data (low_data),
        .write_mask (low_mask),
        .read_data  (low_read_data)
    );

    control_memory high_memory (
        .clock      (sample_clk),
        .enable     (high_enable),
        .write      (high_write),
        .address    (high_address),
        .write_data (high_data),
        .write_mask (high_mask),
        .read_data  (high_read_data)
    );

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    int errors = 0;
    bit monitoring = 1'b0;
    int performs = 0;
    int ack_rises = 0;
    int pulse_writes = 0;
    logic config_ack_previous = 1'b0;
    logic pulse_expected = 1'b0;
    logic inject_abort = 1'b0;
    logic inject_drop = 1'b0;
    time  last_perform_time = 0;

    always @(posedge sample_clk) begin
        if (registers.perform) begin
            performs <= performs + 1;
            last_perform_time <= $time;
        end
        if (monitoring && pulse_write !== pulse_expected) begin
            $display("ERROR pulse_write %b, expected %b at %0t", pulse_write, pulse_expected, $time);
            errors <= errors + 1;
        end
        if (pulse_write) begin
            pulse_writes <= pulse_writes + 1;
        end
        pulse_expected <= sample_reset_n && registers.perform && held_write
                       && (held_address == PULSE_PERIOD || held_address == PULSE_DUTY
                           || (held_address == FIR2_LENGTH && !registers.arm));
    end

    // Performs seen by the time config_ack rises, to tell which one it reports
    int performs_at_ack = 0;

    always @(posedge config_ack) begin
        performs_at_ack = performs;
    end

    always @(negedge config_ack) begin
        if (config_reset_n && acknowledge) begin
            $display("ERROR config_ack fell before the acknowledge level at %0t", $time);
            errors++;
        end
    end

    always @(posedge config_clk) begin
        config_ack_previous <= config_ack;
        if (config_ack && !config_ack_previous) begin
            ack_rises <= ack_rises + 1;
        end
    end

    // Events placed in the cycle in which an access is performed
    always @(negedge sample_clk) begin
        abort_injected <= inject_abort && registers.perform;
        drop_injected <= inject_drop && registers.perform;
    end

    assign abort_event = abort_manual | abort_injected;
    assign drop_event = drop_manual | drop_injected;

    // ------------------------------------------------------------------------
    // Register port master
    // ------------------------------------------------------------------------

    int last_access_cycles;

    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
        int cycles;
        @(negedge config_clk);
        config_write = write;
        config_addr = address;
        config_wdata = wdata;
        config_req = 1'b1;
        cycles = 0;
        do begin
            @(negedge config_clk);
            cycles++;
        end while (!config_ack && cycles < 100);
        if (!config_ack) begin
            $display("ERROR access to %h timed out", address);
            errors++;
        end
        last_access_cycles = cycles - 1;
        rdata = config_rdata;

        // Hold the request a little and check that nothing repeats.
        repeat ($urandom_range(0, 3)) @(negedge config_clk);
        if (!config_ack) begin
            $display("ERROR config_ack fell while config_req was high");
            errors++;
        end
        config_req = 1'b0;
        cycles = 0;
        do begin
            @(negedge config_clk);
            cycles++;
        end while (config_ack && cycles < 100);
        if (config_ack) begin
            $display("ERROR config_ack did not fall");
            errors++;
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        access(1'b1, address, value, unused);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        access(1'b0, address, '0, value);
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        read_register(address, value);
        if (value !== expected) begin
            $display("ERROR %s: register %h reads %h, expected %h", what, address, value, expected);
            errors++;
        end
    endtask

    task automatic reset_sample();
        @(negedge sample_clk);
        sample_rst_n = 1'b0;
        repeat (8) @(negedge sample_clk);
        sample_rst_n = 1'b1;
        repeat (3) @(negedge sample_clk);
    endtask

    task automatic reset_both();
        config_rst_n = 1'b0;
        sample_rst_n = 1'b0;
        repeat (4) @(negedge config_clk);
        config_rst_n = 1'b1;
        sample_rst_n = 1'b1;
        repeat (3) @(negedge config_clk);
    endtask

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    typedef struct {
        logic [11:0] address;
        logic [31:0] reset_value;
        logic [31:0] mask;
        bit          fixed;
    } register_t;

    register_t map [16];

    logic [11:0] unlisted [8] = '{12'h00D, 12'h00F, 12'h013, 12'h0FF, 12'h100 + 12'(L1), 12'h1FF, 12'h200, 12'hFFF};

    initial begin
        map[0]  = '{CONTROL,        32'h0,     32'h3,        1'b0};
        map[1]  = '{INSTANCE_ID,    32'h0,     32'h3,        1'b0};
        map[2]  = '{NCO_FREQUENCY,  32'h0,     32'hFFFF_FFFF, 1'b1};
        map[3]  = '{CIC_RATIO,      32'd8,     32'h1FFF,     1'b1};
        map[4]  = '{CIC_SHIFT,      32'd15,    32'h3F,       1'b1};
        map[5]  = '{GATE_DELAY,     32'h0,     32'hFFFF,     1'b0};
        map[6]  = '{GATE_WIDTH,     32'h0,     32'hFFFF,     1'b0};
        map[7]  = '{FIR2_LENGTH,    32'd64,    32'hFF,       1'b1};
        map[8]  = '{POINT_LENGTH,   32'h0,     32'hFFFF,     1'b0};
        map[9]  = '{SETTLE_OUTPUTS, 32'h0,     32'hFFFF,     1'b0};
        map[10] = '{STROBE_DELAY,   32'h0,     32'h7,        1'b0};
        map[11] = '{PULSE_PERIOD,   32'h0800,  32'hFFFF,     1'b0};
        map[12] = '{PULSE_DUTY,     32'd128,   32'hFF,       1'b0};
        map[13] = '{STATUS,         32'h0,     32'h0,        1'b0};
        map[14] = '{ABORT_COUNT,    32'h0,     32'h0,        1'b0};
        map[15] = '{DROP_COUNT,     32'h0,     32'h0,        1'b0};
    end

    task automatic test_register_map();
        logic [31:0] pattern;
        int          pulses;

        for (int r = 0; r < 16; r++) begin
            expect_register(map[r].address, map[r].reset_value, "reset value");
        end
        for (int k = 0; k < L1; k++) begin
            expect_register(FIR1_COEFFICIENT + 12'(k), '0, "coefficient reset value");
        end

        // Every plain register, two patterns; CONTROL is covered with arming
        for (int r = 1; r < 13; r++) begin
            for (int p = 0; p < 2; p++) begin
                pattern = (p != 0) ? 32'h5A5A_A5A5 : $urandom;
                pulses = pulse_writes;
                write_register(map[r].address, pattern);
                expect_register(map[r].address, pattern & map[r].mask, "write and read back");
                if ((map[r].address == PULSE_PERIOD || map[r].address == PULSE_DUTY || map[r].address == FIR2_LENGTH)
                    != (pulse_writes == pulses + 1)
                    || pulse_writes > pulses + 1) begin
                    $display("ERROR pulse_write count %0d after write to %h", pulse_writes - pulses, map[r].address);
                    errors++;
                end
            end
        end

        // The configuration outputs carry the registers
        write_register(NCO_FREQUENCY, 32'h1234_5678);
        write_register(CIC_RATIO, 32'd100);
        write_register(GATE_WIDTH, 32'hBEEF);
        if (nco_frequency !== 32'h1234_5678 || cic_ratio !== 13'd100 || gate_width !== 16'hBEEF) begin
            $display("ERROR configuration outputs %h %0d %h", nco_frequency, cic_ratio, gate_width);
            errors++;
        end

        // FIR1 coefficients
        for (int k = 0; k < L1; k++) begin
            write_register(FIR1_COEFFICIENT + 12'(k), 32'hFFFC_0000 | 32'(k * 4099 + 7));
        end
        for (int k = 0; k < L1; k++) begin
            expect_register(FIR1_COEFFICIENT + 12'(k), 32'(k * 4099 + 7) & 32'h3FFFF, "coefficient");
            if (fir1_coefficients[18*k +: 18] !== 18'(k * 4099 + 7)) begin
                $display("ERROR fir1_coefficients field %0d is %h", k, fir1_coefficients[18*k +: 18]);
                errors++;
            end
        end

        // Unlisted addresses
        foreach (unlisted[u]) begin
            write_register(unlisted[u], 32'hFFFF_FFFF);
            expect_register(unlisted[u], 32'h0, "unlisted address");
        end
        expect_register(CIC_RATIO, 32'd100, "unlisted write left CIC_RATIO");
    endtask

    // ------------------------------------------------------------------------
    // Arming, refusal and fixed registers
    // ------------------------------------------------------------------------

    task automatic try_arm(input int ratio, input int shift, input int length, input logic [4:0] expected_bits);
        write_register(CONTROL, 32'h0);
        write_register(CIC_RATIO, 32'(ratio));
        write_register(CIC_SHIFT, 32'(shift));
        write_register(FIR2_LENGTH, 32'(length));
        write_register(CONTROL, 32'h3);
        expect_register(STATUS, {23'd0, expected_bits == 5'd0, 3'd0, expected_bits},
                        $sformatf("arming R=%0d shift=%0d L2=%0d", ratio, shift, length));
        expect_register(CONTROL, {30'd0, 1'b1, expected_bits == 5'd0}, "CONTROL after arming");
    endtask

    task automatic test_arming();
        try_arm(8, 15, 64, 5'b00000);
        try_arm(7, 15, 8, 5'b00011);
        try_arm(4097, 15, 64, 5'b00011);
        try_arm(4096, 60, 250, 5'b00000);
        try_arm(4096, 61, 250, 5'b00101);
        try_arm(100, 20, 7, 5'b01001);
        try_arm(100, 20, 251, 5'b01001);
        try_arm(8, 15, 65, 5'b10001);
        try_arm(31, 15, 249, 5'b10001);
        try_arm(32, 15, 250, 5'b00000);
        try_arm(0, 63, 255, 5'b11111);
        try_arm(8191, 15, 8, 5'b00011);

        // A refused write leaves the bits until the next write of ARM = 1.
        write_register(CONTROL, 32'h0);
        expect_register(STATUS, 32'h0000_0003, "status after ARM = 0");
        try_arm(8, 15, 64, 5'b00000);

        // Fixed while armed
        write_register(NCO_FREQUENCY, 32'hAAAA_5555);
        write_register(CIC_RATIO, 32'd16);
        write_register(CIC_SHIFT, 32'd3);
        write_register(FIR2_LENGTH, 32'd32);
        write_register(FIR1_COEFFICIENT + 12'd3, 32'h1);
        write_register(CONTROL, 32'h1);
        expect_register(CONTROL, 32'h3, "WINDOWED fixed while armed");
        expect_register(CIC_RATIO, 32'd8, "CIC_RATIO fixed while armed");
        expect_register(CIC_SHIFT, 32'd15, "CIC_SHIFT fixed while armed");
        expect_register(FIR2_LENGTH, 32'd64, "FIR2_LENGTH fixed while armed");
        expect_register(FIR1_COEFFICIENT + 12'd3, 32'(3 * 4099 + 7), "coefficient fixed while armed");
        expect_register(NCO_FREQUENCY, 32'h1234_5678, "NCO_FREQUENCY fixed while armed");

        // Not fixed while armed
        write_register(GATE_DELAY, 32'd77);
        write_register(INSTANCE_ID, 32'd2);
        write_register(STROBE_DELAY, 32'd5);
        expect_register(GATE_DELAY, 32'd77, "GATE_DELAY while armed");
        expect_register(INSTANCE_ID, 32'd2, "INSTANCE_ID while armed");
        expect_register(STROBE_DELAY, 32'd5, "STROBE_DELAY while armed");

        // ARM = 1 while armed changes nothing, ARM = 0 disarms.
        write_register(CONTROL, 32'h1);
        expect_register(STATUS, 32'h0000_0100, "ARM = 1 while armed");
        write_register(CONTROL, 32'h0);
        expect_register(CONTROL, 32'h2, "disarmed, WINDOWED kept");
        write_register(CONTROL, 32'h0);
        expect_register(CONTROL, 32'h0, "WINDOWED written while disarmed");
        write_register(FIR2_LENGTH, 32'd32);
        expect_register(FIR2_LENGTH, 32'd32, "FIR2_LENGTH while disarmed");
    endtask

    // ------------------------------------------------------------------------
    // Status, counters and clear on write
    // ------------------------------------------------------------------------

    task automatic test_status();
        running = 1'b1;
        generator_busy_in = 1'b1;
        result_count = 9'd256;
        expect_register(STATUS, 32'h0100_0600, "status levels A");
        running = 1'b0;
        generator_busy_in = 1'b0;
        generator_refused_in = 1'b1;
        bank_pending_in = 1'b1;
        active_bank_in = 1'b1;
        point_active = 1'b1;
        result_count = 9'h0A5;
        expect_register(STATUS, 32'h00A5_7800, "status levels B");
        generator_refused_in = 1'b0;
        bank_pending_in = 1'b0;
        active_bank_in = 1'b0;
        point_active = 1'b0;
        result_count = '0;

        // Status ignores writes but for DROPPED
        write_register(STATUS, 32'hFFFF_7FFF);
        expect_register(STATUS, 32'h0, "status write");

        // Counting and saturation
        repeat (5) begin
            @(negedge sample_clk);
            abort_manual = 1'b1;
            drop_manual = 1'b1;
            @(negedge sample_clk);
            abort_manual = 1'b0;
            drop_manual = 1'b0;
        end
        expect_register(ABORT_COUNT, 32'd5, "abort count");
        expect_register(DROP_COUNT, 32'd5, "drop count");
        expect_register(STATUS, 32'h0000_8000, "dropped");
        write_register(STATUS, 32'h0000_7FFF);
        expect_register(STATUS, 32'h0000_8000, "dropped kept by a write of 0");
        write_register(STATUS, 32'h0000_8000);
        expect_register(STATUS, 32'h0, "dropped cleared");
        write_register(DROP_COUNT, 32'h1234);
        expect_register(DROP_COUNT, 32'h0, "drop count cleared");
        expect_register(ABORT_COUNT, 32'd5, "abort count kept");

        @(negedge sample_clk);
        abort_manual = 1'b1;
        repeat (65540) @(negedge sample_clk);
        abort_manual = 1'b0;
        expect_register(ABORT_COUNT, 32'hFFFF, "abort count saturates");
        write_register(ABORT_COUNT, 32'h0);
        expect_register(ABORT_COUNT, 32'h0, "abort count cleared");

        // Events in the cycle of the access
        write_register(ABORT_COUNT, 32'h0);
        inject_abort = 1'b1;
        inject_drop = 1'b1;
        expect_register(ABORT_COUNT, 32'h0, "read in the cycle of an abort");
        expect_register(DROP_COUNT, 32'h1, "read in the cycle of a drop");
        inject_abort = 1'b0;
        inject_drop = 1'b0;
        expect_register(ABORT_COUNT, 32'h2, "abort counted after the read");
        inject_abort = 1'b1;
        write_register(ABORT_COUNT, 32'h0);
        inject_abort = 1'b0;
        expect_register(ABORT_COUNT, 32'h0, "write wins over an abort");
        inject_drop = 1'b1;
        write_register(DROP_COUNT, 32'h0);
        write_register(STATUS, 32'h0000_8000);
        inject_drop = 1'b0;
        expect_register(DROP_COUNT, 32'h1, "write wins over a drop");
        expect_register(STATUS, 32'h0000_8000, "a drop wins over a clear of DROPPED");
        write_register(STATUS, 32'h0000_8000);
        expect_register(STATUS, 32'h0, "DROPPED cleared");
    endtask

    // ------------------------------------------------------------------------
    // Handshake timing
    // ------------------------------------------------------------------------

    task automatic test_handshake();
        int shortest = 1000;
        int longest = 0;
        int start_performs;
        int start_acks;
        logic [31:0] value;

        for (int k = 0; k < 40; k++) begin
            start_performs = performs;
            start_acks = ack_rises;
            write_register(GATE_WIDTH, 32'(k));
            if (last_access_cycles < shortest) shortest = last_access_cycles;
            if (last_access_cycles > longest) longest = last_access_cycles;
            read_register(GATE_WIDTH, value);
            if (last_access_cycles < shortest) shortest = last_access_cycles;
            if (last_access_cycles > longest) longest = last_access_cycles;
            if (value !== 32'(k)) begin
                $display("ERROR handshake %0d read %h", k, value);
                errors++;
            end
            if (performs != start_performs + 2 || ack_rises != start_acks + 2) begin
                $display("ERROR handshake %0d: %0d performs, %0d acks for two accesses", k,
                         performs - start_performs, ack_rises - start_acks);
                errors++;
            end
            // Random idle time moves the phase of the two clocks.
            #($urandom_range(0, 39999));
        end
        $display("handshake: config_req to config_ack in %0d to %0d config_clk cycles", shortest, longest);
        if (shortest < 4 || longest > 5) begin
            $display("ERROR handshake takes %0d to %0d cycles, not 4 to 5", shortest, longest);
            errors++;
        end

        // Both clocks near 25 MHz, as in the shift mode, where the acknowledge
        // level falls well after config_req
        @(negedge sample_clk);
        sample_half_period = 20011;
        for (int k = 0; k < 12; k++) begin
            start_performs = performs;
            write_register(GATE_WIDTH, 32'(k + 100));
            expect_register(GATE_WIDTH, 32'(k + 100), "handshake with a slow sample clock");
            if (performs != start_performs + 2) begin
                $display("ERROR slow handshake %0d: %0d performs for two accesses", k, performs - start_performs);
                errors++;
            end
            #($urandom_range(0, 39999));
        end
        @(negedge sample_clk);
        sample_half_period = 4003;
    endtask

    // ------------------------------------------------------------------------
    // Resets during an access
    // ------------------------------------------------------------------------

    // config_rst_n asserted after edge k of a write (k = -1: before edge 0)
    task automatic config_reset_during_write(input int edge_number, input int delay);
        int          start_acks;
        logic [31:0] value;
        logic [31:0] written;

        written = 32'h4000 + 32'(edge_number * 64 + delay / 1000);
        write_register(GATE_DELAY, 32'h1111);
        start_acks = ack_rises;

        @(negedge config_clk);
        config_write = 1'b1;
        config_addr = GATE_DELAY;
        config_wdata = written;
        config_req = 1'b1;
        if (edge_number < 0) begin
            config_rst_n = 1'b0;
        end else begin
            @(posedge config_clk);
            repeat (edge_number) @(posedge config_clk);
            #(delay);
            config_rst_n = 1'b0;
        end
        #1;
        config_req = 1'b0;
        repeat (4) @(posedge config_clk);
        #(delay);
        config_rst_n = 1'b1;

        // An access in the first cycle after the reset
        read_register(GATE_DELAY, value);
        if (ack_rises != start_acks + 1) begin
            $display("ERROR config reset after edge %0d: config_ack rose for the cut access", edge_number);
            errors++;
        end
        if (edge_number <= 0 && value !== 32'h1111) begin
            $display("ERROR config reset after edge %0d: write performed (%h)", edge_number, value);
            errors++;
        end
        if (edge_number >= 2 && value !== written) begin
            $display("ERROR config reset after edge %0d: write not performed (%h)", edge_number, value);
            errors++;
        end
        if (edge_number == 1 && value !== written && value !== 32'h1111) begin
            $display("ERROR config reset after edge 1: GATE_DELAY %h", value);
            errors++;
        end
    endtask

    // sample_rst_n asserted a number of sample cycles after edge 0
    task automatic sample_reset_during_access(input logic write, input int offset);
        int          start_acks;
        int          cycles;
        int          performs_at_reset;
        int          performs_after_reset;
        int          performs_start;
        bit          ack_before_reset;
        logic [31:0] value;
        logic [31:0] expected;
        logic [31:0] written;
        logic [11:0] address;

        address = write ? GATE_DELAY : PULSE_PERIOD;
        performs_start = performs;
        written = 32'h2000 + 32'(offset);
        if (!write) begin
            write_register(PULSE_PERIOD, written);
        end
        start_acks = ack_rises;
        ack_before_reset = 1'b0;

        @(negedge config_clk);
        config_write = write;
        config_addr = address;
        config_wdata = written;
        config_req = 1'b1;
        @(posedge config_clk);
        fork
            begin
                repeat (offset) @(posedge sample_clk);
                #($urandom_range(100, 7900));
                sample_rst_n = 1'b0;
                fork
                    begin
                        // The domain enters reset at the synchronizer output.
                        @(negedge sample_reset_n);
                        #1;
                        performs_at_reset = performs;
                        ack_before_reset = ack_rises != start_acks;
                    end
                join_none
                repeat (8) @(posedge sample_clk);
                #($urandom_range(100, 7900));
                sample_rst_n = 1'b1;
            end
            begin
                cycles = 0;
                do begin
                    @(negedge config_clk);
                    cycles++;
                end while (!config_ack && cycles < 200);
                value = config_rdata;
            end
        join
        if (!config_ack) begin
            $display("ERROR sample reset at %0d: config_ack never rose", offset);
            errors++;
        end
        config_req = 1'b0;
        do @(negedge config_clk); while (config_ack);
        repeat (3) @(negedge config_clk);

        performs_after_reset = performs - performs_at_reset;
        if (ack_rises != start_acks + 1) begin
            $display("ERROR sample reset at %0d: config_ack rose %0d times", offset, ack_rises - start_acks);
            errors++;
        end
        if (ack_before_reset && performs_after_reset != 0) begin
            $display("ERROR sample reset at %0d: access repeated after config_ack", offset);
            errors++;
        end
        if (performs_after_reset > 1 || performs == performs_start) begin
            $display("ERROR sample reset at %0d: %0d performs after the reset", offset, performs_after_reset);
            errors++;
        end
        if (write) begin
            expected = (performs_after_reset == 1) ? written : 32'h0;
            expect_register(GATE_DELAY, expected, $sformatf("write with sample reset at %0d", offset));
        end else begin
            // The read may be repeated after the reset while config_ack
            // reports the one before it.
            expected = (performs_at_ack > performs_at_reset) ? 32'h0800 : written;
            if (value !== expected) begin
                $display("ERROR read with sample reset at %0d returned %h, expected %h", offset, value, expected);
                errors++;
            end
        end
    endtask

    task automatic both_resets_during_write(input int offset);
        int start_acks;

        write_register(GATE_DELAY, 32'h3333);
        start_acks = ack_rises;
        @(negedge config_clk);
        config_write = 1'b1;
        config_addr = GATE_DELAY;
        config_wdata = 32'h5555;
        config_req = 1'b1;
        repeat (offset) @(posedge sample_clk);
        #($urandom_range(100, 7900));
        config_rst_n = 1'b0;
        sample_rst_n = 1'b0;
        #1;
        config_req = 1'b0;
        repeat (8) @(posedge sample_clk);
        sample_rst_n = 1'b1;
        repeat (4) @(posedge config_clk);
        #($urandom_range(100, 39900));
        config_rst_n = 1'b1;
        expect_register(GATE_DELAY, 32'h0, $sformatf("both resets at %0d", offset));
        if (ack_rises != start_acks + 1) begin
            $display("ERROR both resets at %0d: config_ack rose for the cut access", offset);
            errors++;
        end
    endtask

    task automatic test_resets();

        for (int edge_number = -1; edge_number <= 3; edge_number++) begin
            for (int delay = 5000; delay <= 35000; delay += 10000) begin
                config_reset_during_write(edge_number, delay);
            end
        end

        for (int offset = 0; offset <= 48; offset++) begin
            sample_reset_during_access(1'b1, offset);
            sample_reset_during_access(1'b0, offset);
        end

        for (int offset = 0; offset <= 16; offset++) begin
            both_resets_during_write(offset);
        end

        // Sample-domain reset with the port idle, then an access right after
        @(negedge sample_clk);
        sample_rst_n = 1'b0;
        repeat (8) @(posedge sample_clk);
        sample_rst_n = 1'b1;
        write_register(GATE_DELAY, 32'h0042);
        expect_register(GATE_DELAY, 32'h0042, "access right after a sample reset");
        expect_register(PULSE_PERIOD, 32'h0800, "register cleared by a sample reset");
    endtask

    // ------------------------------------------------------------------------
    // Bank control
    // ------------------------------------------------------------------------

    int bench_pass = 0;

    task automatic bank_cycle(input logic start_pass, input logic write, input logic done,
                              input logic request_swap, input int pass_number);
        @(negedge sample_clk);
        pass_start = start_pass;
        bank_pulse_write = write;
        bank_generator_done = done;
        swap_request = request_swap;
        swap_pass = 14'(pass_number);
        @(negedge sample_clk);
        pass_start = 1'b0;
        bank_pulse_write = 1'b0;
        bank_generator_done = 1'b0;
        swap_request = 1'b0;
        if (start_pass) bench_pass++;
    endtask

    task automatic bank_passes(input int count);
        repeat (count) bank_cycle(1'b1, 1'b0, 1'b0, 1'b0, 0);
    endtask

    task automatic bank_restart_run();
        bank_restart = 1'b1;
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b0, 0);
        bank_restart = 1'b0;
        bench_pass = 0;
    endtask

    task automatic expect_bank(input logic active, input logic pending, input string what);
        if (active_bank !== active || bank_pending !== pending) begin
            $display("ERROR bank %s: active %b pending %b, expected %b %b", what, active_bank, bank_pending,
                     active, pending);
            errors++;
        end
    endtask

    task automatic test_bank_control();
        reset_sample();
        expect_bank(1'b0, 1'b0, "after reset");
        bank_running = 1'b1;
        bank_restart_run();

        // Swap at the requested pass
        bank_cycle(1'b0, 1'b0, 1'b1, 1'b0, 0);
        expect_bank(1'b0, 1'b1, "generator done");
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b1, 3);
        bank_passes(3);
        expect_bank(1'b0, 1'b1, "passes 0 to 2");
        bank_passes(1);
        expect_bank(1'b1, 1'b0, "swap at pass 3");
        bank_passes(1);
        expect_bank(1'b1, 1'b0, "pass 4");

        // A write in the cycle of the swapping pass keeps the active bank.
        bank_cycle(1'b0, 1'b0, 1'b1, 1'b0, 0);
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b1, bench_pass + 1);
        bank_passes(1);
        expect_bank(1'b1, 1'b1, "before the swapping pass");
        bank_cycle(1'b1, 1'b1, 1'b0, 1'b0, 0);
        expect_bank(1'b1, 1'b0, "write at the swapping pass");
        bank_cycle(1'b0, 1'b0, 1'b1, 1'b0, 0);
        bank_passes(3);
        expect_bank(1'b1, 1'b1, "request cancelled with the bank");

        // A write in any cycle cancels the pending bank and the request.
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b1, bench_pass + 2);
        bank_cycle(1'b0, 1'b1, 1'b0, 1'b0, 0);
        expect_bank(1'b1, 1'b0, "write cancels");
        bank_cycle(1'b0, 1'b0, 1'b1, 1'b0, 0);
        bank_passes(4);
        expect_bank(1'b1, 1'b1, "no swap without a request");

        // Done in the cycle of a write leaves nothing pending.
        bank_cycle(1'b0, 1'b1, 1'b1, 1'b0, 0);
        expect_bank(1'b1, 1'b0, "done with a write");

        // No swap without a pending bank, and a waiting request stands
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b1, bench_pass);
        bank_passes(1);
        expect_bank(1'b1, 1'b0, "request without a pending bank");
        bank_cycle(1'b0, 1'b0, 1'b1, 1'b0, 0);
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b1, bench_pass + 1);
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b1, bench_pass + 2);
        bank_passes(2);
        expect_bank(1'b0, 1'b0, "first request stands");
        bank_passes(1);
        expect_bank(1'b0, 1'b0, "later request ignored");

        // A request that arrives with its pass
        bank_cycle(1'b0, 1'b0, 1'b1, 1'b0, 0);
        bank_cycle(1'b1, 1'b0, 1'b0, 1'b1, bench_pass);
        expect_bank(1'b1, 1'b0, "request with its pass");

        // Restart counts passes from zero again.
        bank_passes(5);
        bank_restart_run();
        bank_cycle(1'b0, 1'b0, 1'b1, 1'b0, 0);
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1);
        bank_passes(1);
        expect_bank(1'b1, 1'b1, "pass 0 after restart");
        bank_passes(1);
        expect_bank(1'b0, 1'b0, "pass 1 after restart");

        // The count wraps at 2^14.
        bank_cycle(1'b0, 1'b0, 1'b1, 1'b0, 0);
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b1, 0);
        bank_passes(16384 - bench_pass);
        expect_bank(1'b0, 1'b1, "before the count wraps");
        bank_passes(1);
        expect_bank(1'b1, 1'b0, "swap at pass 2^14");

        // Stopping clears the count.
        bank_cycle(1'b0, 1'b0, 1'b1, 1'b0, 0);
        bank_passes(3);
        bank_running = 1'b0;
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b0, 0);
        bank_running = 1'b1;
        bank_cycle(1'b0, 1'b0, 1'b0, 1'b1, 0);
        bank_passes(1);
        expect_bank(1'b0, 1'b0, "count cleared while stopped");
    endtask

    // ------------------------------------------------------------------------
    // Coefficient generator reference
    // ------------------------------------------------------------------------

    typedef logic [17:0] stream_t [256];

    function automatic bit reference_stream(input int period, input int duty, input int length, output stream_t c);
        longint unsigned b [256];
        longint unsigned h [1024];
        longint unsigned next [1024];
        longint unsigned divisor;
        logic [127:0]    numerator;
        logic [127:0]    quotient;
        logic [127:0]    remainder;
        int              full;
        int              fraction;
        int              boxcar_length;
        int              order;
        int              response_length;

        for (int s = 0; s < 256; s++) c[s] = '0;
        if (period < 512) return 1'b0;
        full = period / 256;
        fraction = period % 256;
        boxcar_length = full + (fraction > 0 ? 1 : 0);
        for (int j = 0; j < boxcar_length; j++) b[j] = (j < full) ? 256 : longint'(fraction);
        order = (duty >= 128) ? 1 : (duty >= 64) ? 2 : (duty >= 32) ? 3 : 4;

        for (int i = 0; i < 1024; i++) h[i] = 0;
        for (int j = 0; j < boxcar_length; j++) h[j] = b[j];
        response_length = boxcar_length;
        for (int k = 2; k <= order; k++) begin
            for (int i = 0; i < 1024; i++) next[i] = 0;
            for (int i = 0; i < response_length; i++) begin
                for (int j = 0; j < boxcar_length; j++) begin
                    next[i + j] += h[i] * b[j];
                end
            end
            response_length += boxcar_length - 1;
            h = next;
        end
        if (response_length > length) return 1'b0;

        divisor = 1;
        for (int k = 0; k < order; k++) divisor *= longint'(period);
        for (int i = 0; i < response_length; i++) begin
            numerator = 128'(h[i]) << 17;
            quotient = numerator / 128'(divisor);
            remainder = numerator % 128'(divisor);
            if (2 * remainder > 128'(divisor) || (2 * remainder == 128'(divisor) && quotient[0])) begin
                quotient += 1;
            end
            c[length - 1 - i] = quotient[17:0];
        end
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Coefficient generator runs
    // ------------------------------------------------------------------------

    int longest_generation = 0;
    int generator_writes = 0;
    int dump_file = 0;

    always @(posedge sample_clk) begin
        if ((low_enable && low_write) || (high_enable && high_write)) begin
            generator_writes <= generator_writes + 1;
        end
    end

    // Old contents must not leak into a new bank.
    task automatic scramble_banks();
        for (int a = 0; a < 256; a++) begin
            low_memory.memory[a] = {$urandom, $urandom};
            high_memory.memory[a] = {$urandom, $urandom};
        end
    endtask

    task automatic start_generator(input int period, input int duty, input int length);
        @(negedge sample_clk);
        generator_period = 16'(period);
        generator_duty = 8'(duty);
        generator_length = 8'(length);
        generator_start = 1'b1;
        @(negedge sample_clk);
        generator_start = 1'b0;
        // A later FIR2_LENGTH must not reach a running generator.
        generator_length = 8'($urandom);
    endtask

    task automatic finish_generator(input int period, input int duty, input int length, input int started_writes);
        stream_t     c;
        bit          accepted;
        int          cycles;
        int          done_pulses;
        int          last_step;
        int          group;
        int          field;
        logic [63:0] word;

        accepted = reference_stream(period, duty, length, c);
        cycles = 1;
        done_pulses = 0;
        while ((generator_busy || cycles == 1) && cycles < 40000) begin
            if (generator_done) done_pulses++;
            @(negedge sample_clk);
            cycles++;
        end
        if (generator_done) begin
            done_pulses++;
            @(negedge sample_clk);
        end
        if (generator_done) begin
            $display("ERROR generator_done longer than one cycle");
            errors++;
        end

        if (!accepted) begin
            if (!generator_refused || done_pulses != 0 || generator_writes != started_writes) begin
                $display("ERROR P=%0d U=%0d L2=%0d not refused: refused %b, done %0d, writes %0d", period, duty,
                         length, generator_refused, done_pulses, generator_writes - started_writes);
                errors++;
            end
            if (dump_file != 0) $fdisplay(dump_file, "case %0d %0d %0d refused", period, duty, length);
            return;
        end

        if (generator_refused || done_pulses != 1) begin
            $display("ERROR P=%0d U=%0d L2=%0d: refused %b, %0d done pulses", period, duty, length,
                     generator_refused, done_pulses);
            errors++;
        end
        if (cycles > GENERATOR_LIMIT) begin
            $display("ERROR P=%0d U=%0d L2=%0d took %0d cycles", period, duty, length, cycles);
            errors++;
        end
        if (cycles > longest_generation) longest_generation = cycles;

        // Every field that a pass reads
        last_step = length + 2 * G - 3;
        if (last_step > 255) last_step = 255;
        for (int t = 0; t <= last_step; t++) begin
            for (group = 0; group < G; group++) begin
                if (t - 2 * group < 0 || t - 2 * group >= length) continue;
                field = (group < LOW_FIELDS) ? group : group - LOW_FIELDS;
                word = (group < LOW_FIELDS) ? low_memory.memory[t] : high_memory.memory[t];
                if (word[18*field +: 18] !== c[t - 2*group]) begin
                    $display("ERROR P=%0d U=%0d L2=%0d: step %0d group %0d holds %h, expected %h", period, duty,
                             length, t, group, word[18*field +: 18], c[t - 2*group]);
                    errors++;
                end
            end
        end

        if (dump_file != 0) begin
            $fdisplay(dump_file, "case %0d %0d %0d cycles %0d", period, duty, length, cycles);
            for (int t = 0; t < 256; t++) begin
                $fdisplay(dump_file, "%016h %016h", low_memory.memory[t], high_memory.memory[t]);
            end
        end
    endtask

    task automatic generate_case(input int period, input int duty, input int length);
        int started_writes;
        scramble_banks();
        started_writes = generator_writes;
        start_generator(period, duty, length);
        finish_generator(period, duty, length, started_writes);
    endtask

    int cases [36][3] = '{
        '{512, 128, 8},    '{512, 255, 2},    '{512, 0, 8},      '{512, 0, 5},
        '{511, 200, 64},   '{0, 200, 64},     '{2048, 128, 64},  '{2048, 127, 64},
        '{2048, 64, 64},   '{2048, 63, 64},   '{2048, 32, 64},   '{2048, 31, 64},
        '{2100, 200, 64},  '{2100, 100, 64},  '{2100, 40, 64},   '{2100, 10, 64},
        '{2100, 10, 33},   '{2100, 10, 32},   '{777, 90, 8},     '{1023, 5, 13},
        '{16128, 0, 250},  '{16127, 31, 250}, '{16129, 0, 250},  '{16384, 0, 255},
        '{21760, 40, 253}, '{32768, 100, 255},'{63999, 128, 250},'{64000, 128, 250},
        '{65280, 255, 255},'{65535, 255, 255},'{12345, 77, 200}, '{40000, 160, 160},
        '{8191, 50, 250},  '{3000, 20, 250},  '{4700, 1, 100},   '{300, 0, 250}
    };

    int duty_of_order [4] = '{255, 64, 63, 0};

    task automatic test_generator();
        int period;
        int duty;
        int length;
        int started_writes;

        reset_sample();
        if (generator_busy || generator_done || generator_refused || low_enable || high_enable) begin
            $display("ERROR generator not idle after reset");
            errors++;
        end

        foreach (cases[k]) begin
            generate_case(cases[k][0], cases[k][1], cases[k][2]);
        end

        // Random accepted and refused requests
        repeat (30) begin
            period = $urandom_range(512, 24000);
            duty = $urandom_range(0, 255);
            length = $urandom_range(8, 250);
            generate_case(period, duty, length);
        end

        // A new request restarts a running generator.
        for (int k = 0; k < 6; k++) begin
            scramble_banks();
            start_generator(16000, 10, 250);
            repeat ($urandom_range(1, 7000)) @(negedge sample_clk);
            started_writes = generator_writes;
            start_generator(2100 + k * 300, 40 + k * 20, 64 + k * 30);
            finish_generator(2100 + k * 300, 40 + k * 20, 64 + k * 30, started_writes);
        end

        // Restarts while reads of a short boxcar are in flight
        for (int offset = 1; offset <= 40; offset++) begin
            start_generator(700, 40, 20);
            repeat (offset) @(negedge sample_clk);
            started_writes = generator_writes;
            period = (offset % 2 == 1) ? 512 : 600 + offset;
            start_generator(period, 10 + offset, 20);
            finish_generator(period, 10 + offset, 20, started_writes);
        end

        // A refused request stops a running one.
        start_generator(5000, 10, 250);
        repeat (500) @(negedge sample_clk);
        started_writes = generator_writes;
        start_generator(5000, 10, 20);
        finish_generator(5000, 10, 20, started_writes);

        // A sample reset in mid-run leaves the generator idle.
        start_generator(5000, 10, 250);
        repeat (700) @(negedge sample_clk);
        reset_sample();
        if (generator_busy || generator_done || generator_refused) begin
            $display("ERROR generator not idle after a reset in mid-run");
            errors++;
        end
        generate_case(5000, 10, 250);

        // Every boxcar length of every order at L2 = 250, the longest allowed
        for (int order = 1; order <= 4; order++) begin
            for (int taps = 2; (order * (taps - 1) + 1) <= 250; taps++) begin
                generate_case(256 * taps, duty_of_order[order - 1], 250);
                generate_case(256 * (taps - 1) + 255, duty_of_order[order - 1], 250);
            end
        end

        $display("generator: longest run %0d cycles (limit %0d)", longest_generation, GENERATOR_LIMIT);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string dump_name;

    initial begin
        if ($value$plusargs("dump=%s", dump_name)) begin
            dump_file = $fopen(dump_name, "w");
            if (dump_file == 0) begin
                $display("ERROR cannot write %s", dump_name);
                $fatal(1, "control FAIL");
            end
        end

        // Random start state, then both resets
        repeat (3) @(negedge config_clk);
        reset_both();
        monitoring = 1'b1;

        test_register_map();
        test_arming();
        test_status();
        test_handshake();
        test_resets();
        test_bank_control();
        test_generator();

        if (dump_file != 0) $fclose(dump_file);
        if (errors == 0) begin
            $display("control PASS");
        end else begin
            $display("control FAIL with %0d errors", errors);
            $fatal(1, "control FAIL");
        end
        $finish;
    end

    initial begin
        #(200_000_000_000);
        $display("ERROR watchdog");
        $fatal(1, "control FAIL");
    end

endmodule
