// ----------------------------------------------------------------------------
// clock_gate_model.sv
// Behavioural clock gate for the formal proofs
// ----------------------------------------------------------------------------

// The enable is latched while the clock is low and gates the high phase, as
// the kit's gate cell does, so that yosys can turn every gated register into
// a register with an enable on the free-running clock.
module clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    logic enable_latch;

    always_latch begin
        if (!clock) begin
            enable_latch = enable | test_enable;
        end
    end

    assign gated_clock = clock & enable_latch;

endmodule
