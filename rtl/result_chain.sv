// ----------------------------------------------------------------------------
// result_chain.sv
// Result chain pass-through and own result merge
// ----------------------------------------------------------------------------

module result_chain (
    input  logic        clock,
    input  logic        reset_n,
    input  logic [1:0]  instance_id,
    input  logic        own_valid,
    input  logic [63:0] own_data,
    output logic        own_take,
    input  logic [63:0] chain_in_data,
    input  logic [7:0]  chain_in_tag,
    input  logic        chain_in_valid,
    output logic        chain_in_ready,
    output logic [63:0] chain_out_data,
    output logic [7:0]  chain_out_tag,
    output logic        chain_out_valid,
    input  logic        chain_out_ready
);

    // ========================================================================
    // Skid buffer at the chain_in pins
    // ========================================================================

    logic [63:0] skid_data [2];
    logic [7:0]  skid_tag  [2];
    logic        skid_write;
    logic        skid_read;
    logic [1:0]  skid_count;
    logic [1:0]  skid_next;
    logic        accept;
    logic        pass_waiting;
    logic        output_free;
    logic        take_pass;

    assign accept = chain_in_valid && chain_in_ready;
    assign pass_waiting = skid_count != 0;

    // chain_out_ready is used straight from its pin as the hold enable.
    assign output_free = chain_out_ready || !chain_out_valid;
    assign take_pass = output_free && pass_waiting;
    assign own_take = output_free && !pass_waiting && own_valid;
    assign skid_next = skid_count + 2'(accept) - 2'(take_pass);

    always_ff @(posedge clock) begin
        if (accept) begin
            skid_data[skid_write] <= chain_in_data;
            skid_tag[skid_write] <= chain_in_tag;
        end
    end

    // chain_in_ready is set only while a word can land without a pop in the
    // next cycle, so the two entries cover the cycle of lag behind
    // chain_out_ready.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            skid_write <= 1'b0;
            skid_read <= 1'b0;
            skid_count <= '0;
            chain_in_ready <= 1'b0;
        end else begin
            if (accept) begin
                skid_write <= !skid_write;
            end
            if (take_pass) begin
                skid_read <= !skid_read;
            end
            skid_count <= skid_next;
            chain_in_ready <= skid_next <= 2'd1;
        end
    end

    // ========================================================================
    // Output register at the chain_out pins
    // ========================================================================

    logic [5:0] sequence_number;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            chain_out_data <= '0;
            chain_out_tag <= '0;
            chain_out_valid <= 1'b0;
            sequence_number <= '0;
        end else if (output_free) begin
            chain_out_valid <= take_pass || own_take;
            if (take_pass) begin
                chain_out_data <= skid_data[skid_read];
                chain_out_tag <= skid_tag[skid_read];
            end else if (own_take) begin
                chain_out_data <= own_data;
                chain_out_tag <= {instance_id, sequence_number};
                sequence_number <= sequence_number + 6'd1;
            end
        end
    end

    assert property (@(posedge clock) !(accept && skid_count == 2'd2 && !take_pass));

endmodule
