// ----------------------------------------------------------------------------
// bank_control.sv
// Active and pending coefficient bank
// ----------------------------------------------------------------------------

module bank_control (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        running,
    input  logic        restart,
    input  logic        pulse_write,
    input  logic        generator_done,
    input  logic        swap_request,
    input  logic [13:0] swap_pass,
    input  logic        pass_start,
    output logic        active_bank,
    output logic        bank_pending
);

    logic [13:0] pass_count;
    logic [13:0] requested_pass;
    logic        swap_requested;
    logic        stored_match;
    logic        new_match;
    logic        swap;

    // A request that arrives with the pass it names takes effect at once.
    // A request already waiting stands, and one that arrives after a
    // pulse-parameter write has cleared the pending bank is void.
    assign stored_match = swap_requested && pass_count == requested_pass;
    assign new_match = swap_request && !swap_requested && pass_count == swap_pass;
    assign swap = pass_start & bank_pending & (stored_match | new_match);

    // Pass count since restart
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            pass_count <= '0;
        end else if (!running || restart) begin
            pass_count <= '0;
        end else if (pass_start) begin
            pass_count <= pass_count + 14'd1;
        end
    end

    // Pending bank and swap
    // A pulse-parameter write cancels the pending bank and the request even
    // in the cycle of a swapping pass, which then keeps the active bank.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            active_bank <= 1'b0;
            bank_pending <= 1'b0;
            swap_requested <= 1'b0;
            requested_pass <= '0;
        end else if (pulse_write) begin
            bank_pending <= 1'b0;
            swap_requested <= 1'b0;
        end else if (swap) begin
            active_bank <= ~active_bank;
            bank_pending <= 1'b0;
            swap_requested <= 1'b0;
        end else begin
            if (generator_done) begin
                bank_pending <= 1'b1;
            end
            if (restart) begin
                swap_requested <= 1'b0;
            end else if (swap_request && !swap_requested && bank_pending) begin
                swap_requested <= 1'b1;
                requested_pass <= swap_pass;
            end
        end
    end

endmodule
