// ----------------------------------------------------------------------------
// control_memory.sv
// Bank SRAM stand-in with three-cycle read latency
// ----------------------------------------------------------------------------

module control_memory (
    input  logic        clock,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data
);

    logic [63:0] memory [256];
    logic [63:0] macro_output;
    logic [63:0] capture;

    // Macro output, capture register and one more stage, as in the filter
    // engine's path from the idle bank
    always_ff @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= (memory[address] & ~write_mask) | (write_data & write_mask);
        end
        if (enable && !write) begin
            macro_output <= memory[address];
        end else begin
            macro_output <= 64'hDEAD_BEEF_DEAD_BEEF;
        end
        capture <= macro_output;
        read_data <= capture;
    end

endmodule
