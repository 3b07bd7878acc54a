// ----------------------------------------------------------------------------
// cic_buffer.sv
// Four-entry buffer of CIC outputs for the lanes
// ----------------------------------------------------------------------------

module cic_buffer (
    input  logic            clock,
    input  logic            reset_n,
    input  logic            scan_enable,
    input  logic            running,
    input  logic            restart,
    input  logic            cic_valid,
    input  logic [95:0]     cic_data,
    output logic [3:0][95:0] entries
);

    logic        clear;
    logic        capture_valid;
    logic [95:0] capture_data;
    logic [1:0]  write_pointer;

    // Capture at the engine input
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clear <= 1'b1;
            capture_valid <= 1'b0;
        end else begin
            clear <= !running || restart;
            capture_valid <= cic_valid;
        end
    end

    always_ff @(posedge clock) begin
        capture_data <= cic_data;
    end

    // Entries written in turn, x[i] in entry i mod 4
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
        end else if (clear) begin
            write_pointer <= '0;
        end else if (capture_valid) begin
            write_pointer <= write_pointer + 2'd1;
        end
    end

    // Each entry loads once in 4R cycles, on its own gate
    for (genvar index = 0; index < 4; index++) begin : entry_block
        logic        entry_clock;
        logic [95:0] value;

        clock_gate gate (
            .clock       (clock),
            .enable      (capture_valid && write_pointer == 2'(index)),
            .test_enable (scan_enable),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            value <= capture_data;
        end

        assign entries[index] = value;
    end

endmodule
