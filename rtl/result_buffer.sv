// ----------------------------------------------------------------------------
// result_buffer.sv
// 256-entry result FIFO in the result_fifo SRAM
// ----------------------------------------------------------------------------

module result_buffer (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        result_valid,
    input  logic [63:0] result_data,
    output logic        drop_event,
    output logic [8:0]  result_count,
    output logic        own_valid,
    output logic [63:0] own_data,
    input  logic        own_take
);

    // result_count covers the SRAM, a read in flight and the capture
    // register, so the SRAM never holds more than 256 words.
    logic [7:0] write_pointer;
    logic [7:0] read_pointer;
    logic [8:0] stored;
    logic       read_pending;
    logic       full;
    logic       write_now;
    logic       read_now;

    assign full = result_count[8];
    assign write_now = result_valid && !full;

    // A write takes the single port first, and a read then waits a cycle.
    assign read_now = !write_now && stored != 0 && !read_pending && (!own_valid || own_take);

    logic [63:0] read_data;

    sram_256x64 result_fifo (
        .clock      (clock),
        .enable     (write_now || read_now),
        .write      (write_now),
        .address    (write_now ? write_pointer : read_pointer),
        .write_data (result_data),
        .write_mask ('1),
        .read_data  (read_data)
    );

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored <= '0;
            read_pending <= 1'b0;
            own_valid <= 1'b0;
            result_count <= '0;
            drop_event <= 1'b0;
        end else begin
            if (write_now) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read_now) begin
                read_pointer <= read_pointer + 8'd1;
            end
            stored <= stored + 9'(write_now) - 9'(read_now);
            read_pending <= read_now;
            if (read_pending) begin
                own_valid <= 1'b1;
            end else if (own_take) begin
                own_valid <= 1'b0;
            end
            result_count <= result_count + 9'(write_now) - 9'(own_take);
            drop_event <= result_valid && full;
        end
    end

    // Capture register at the macro output
    always_ff @(posedge clock) begin
        if (read_pending) begin
            own_data <= read_data;
        end
    end

    assert property (@(posedge clock) !(own_take && !own_valid));

endmodule
