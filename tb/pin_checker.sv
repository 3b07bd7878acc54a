// ----------------------------------------------------------------------------
// pin_checker.sv
// Edge, reset and pass-through rules of the neighbour pins
// ----------------------------------------------------------------------------

module pin_checker
    import kinross_bench_pkg::*;
(
    input  logic        sample_clk,
    input  logic        sample_rst_n,
    input  longint      sample_cycle,
    input  realtime     sample_rise_time,
    input  logic        trigger_in,
    input  logic        strobe_in,
    input  logic        trigger_out,
    input  logic        strobe_out,
    input  logic [63:0] chain_out_data,
    input  logic [7:0]  chain_out_tag,
    input  logic        chain_out_valid,
    input  logic        chain_in_ready
);

    timeunit 1ns;
    timeprecision 1ps;

    bit   enabled = 1'b0;
    int   low_edges = 0;
    int   high_edges = 0;
    logic previous_trigger = 1'b0;
    logic previous_strobe = 1'b0;

    // ------------------------------------------------------------------------
    // Changes only at a sample_clk edge
    // ------------------------------------------------------------------------

    always @(trigger_out, strobe_out, chain_out_valid, chain_out_data, chain_out_tag,
             chain_in_ready) begin
        if (enabled)
            assert (sample_clk === 1'b1 && $realtime == sample_rise_time)
            else bench_fail($sformatf("pins: an output facing a neighbour changed at %0.3f ns, between edges (cycle %0d)",
                                      $realtime, sample_cycle));
    end

    // ------------------------------------------------------------------------
    // Reset and pass-through, on the values that each edge takes
    // ------------------------------------------------------------------------

    // The reset synchronizer has two flops, so every register is cleared from
    // the second edge that samples sample_rst_n low and released from the
    // second that samples it high.
    always @(posedge sample_clk) begin
        low_edges  = sample_rst_n === 1'b0 ? low_edges + 1 : 0;
        high_edges = sample_rst_n === 1'b1 ? high_edges + 1 : 0;
        if (low_edges >= 3)
            assert (trigger_out === 1'b0 && strobe_out === 1'b0 && chain_out_valid === 1'b0
                    && chain_in_ready === 1'b0 && chain_out_data === '0 && chain_out_tag === '0)
            else bench_fail($sformatf("pins: cycle %0d: outputs not low in reset (trigger %b strobe %b valid %b ready %b)",
                                      sample_cycle, trigger_out, strobe_out, chain_out_valid,
                                      chain_in_ready));
        if (enabled && high_edges >= 4) begin
            assert (trigger_out === previous_trigger)
            else bench_fail($sformatf("pins: cycle %0d: trigger_out is %b, trigger_in was %b a cycle before",
                                      sample_cycle, trigger_out, previous_trigger));
            assert (strobe_out === previous_strobe)
            else bench_fail($sformatf("pins: cycle %0d: strobe_out is %b, strobe_in was %b a cycle before",
                                      sample_cycle, strobe_out, previous_strobe));
        end
        previous_trigger = trigger_in;
        previous_strobe  = strobe_in;
    end

endmodule
