// ----------------------------------------------------------------------------
// output_pacer.sv
// Releases FIR2 outputs one every 4R cycles
// ----------------------------------------------------------------------------

module output_pacer #(
    parameter int G = 4
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        clear,
    input  logic [12:0] cic_ratio,
    input  logic        input_valid,
    input  logic [95:0] input_data,
    output logic        release_valid,
    output logic [95:0] release_data
);

    localparam int INDEX_BITS = (G > 1) ? $clog2(G) : 1;
    localparam int COUNT_BITS = $clog2(G + 1);

    logic [95:0]           entries [G];
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [COUNT_BITS-1:0] count;
    logic [14:0]           spacing;
    logic                  spacing_active;

    // Release
    assign release_valid = (count != 0) && !spacing_active;
    assign release_data = entries[read_index];

    // Buffer entries, each on its own gate
    for (genvar index = 0; index < G; index++) begin : entry_block
        logic        entry_clock;
        logic [95:0] value;

        clock_gate gate (
            .clock       (clock),
            .enable      (input_valid && write_index == INDEX_BITS'(index)),
            .test_enable (scan_enable),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            value <= input_data;
        end

        assign entries[index] = value;
    end

    // Pointers and occupancy
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_index <= '0;
            read_index <= '0;
            count <= '0;
        end else if (clear) begin
            write_index <= '0;
            read_index <= '0;
            count <= '0;
        end else begin
            if (input_valid) begin
                write_index <= (write_index == INDEX_BITS'(G - 1)) ? '0 : write_index + 1'b1;
            end
            if (release_valid) begin
                read_index <= (read_index == INDEX_BITS'(G - 1)) ? '0 : read_index + 1'b1;
            end
            count <= count + COUNT_BITS'(input_valid) - COUNT_BITS'(release_valid);
        end
    end

    // Spacing timer. Its nonzero flag is registered beside it, so that the
    // release starts at registers. A reload (4R - 1) is odd and never zero.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            spacing <= '0;
            spacing_active <= 1'b0;
        end else if (clear) begin
            spacing <= '0;
            spacing_active <= 1'b0;
        end else if (release_valid) begin
            spacing <= {cic_ratio, 2'b00} - 15'd1;
            spacing_active <= 1'b1;
        end else if (spacing != 0) begin
            spacing <= spacing - 15'd1;
            spacing_active <= spacing != 15'd1;
        end
    end

    spacing_active_matches : assert property (@(posedge clock) spacing_active == (spacing != 0));

    // A burst of G outputs per pass must always fit
    assert property (@(posedge clock) !(input_valid && !clear && count == COUNT_BITS'(G) && !release_valid));

endmodule
