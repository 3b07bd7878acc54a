// ----------------------------------------------------------------------------
// register_port.sv
// Register port handshake, config_clk side
// ----------------------------------------------------------------------------

module register_port (
    input  logic        config_clock,
    input  logic        config_reset_n,
    input  logic        sample_reset_pin_n,
    input  logic        config_req,
    input  logic        config_write,
    input  logic [11:0] config_addr,
    input  logic [31:0] config_wdata,
    output logic        config_ack,
    output logic [31:0] config_rdata,
    output logic        request,
    output logic        held_write,
    output logic [11:0] held_address,
    output logic [31:0] held_wdata,
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    logic request_seen;
    logic acknowledge_synchronized;
    logic start;
    logic complete;

    // The acknowledge level belongs to the sample domain, so sample_rst_n
    // clears its synchronizer straight from the pin. A reset that undoes an
    // access then keeps config_ack low until the sample side performs the
    // access again.
    synchronizer #(.WIDTH(1)) acknowledge_synchronizer (
        .clock    (config_clock),
        .reset_n  (sample_reset_pin_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_synchronized)
    );

    // config_ack doubles as the completed flag, so an access that it has
    // reported is never issued again while config_req stays high.
    assign start = request_seen & ~request & ~config_ack;
    assign complete = request & acknowledge_synchronized & ~config_ack;

    // Request and acknowledge levels
    always_ff @(posedge config_clock or negedge config_reset_n) begin
        if (!config_reset_n) begin
            request_seen <= 1'b0;
            request <= 1'b0;
            config_ack <= 1'b0;
        end else begin
            request_seen <= config_req;

            // A reset of the sample side at the deciding edge can leave the
            // request level low without config_ack, and start then issues the
            // access again, or high with config_ack, and it falls next edge.
            if (complete || config_ack) begin
                request <= 1'b0;
            end else if (start) begin
                request <= 1'b1;
            end
            if (complete) begin
                config_ack <= 1'b1;
            end else if (config_ack && !config_req && !acknowledge_synchronized) begin
                config_ack <= 1'b0;
            end
        end
    end

    // Read data
    // The held read data has no reset and stays still from the access to the
    // next one, so it is taken at every edge until config_ack rises.
    always_ff @(posedge config_clock or negedge config_reset_n) begin
        if (!config_reset_n) begin
            config_rdata <= '0;
        end else if (request && !config_ack) begin
            config_rdata <= read_data;
        end
    end

    // Held access
    // No reset, so that a config-domain reset cannot change an access that
    // the sample side may still be taking.
    always_ff @(posedge config_clock) begin
        if (start) begin
            held_write <= config_write;
            held_address <= config_addr;
            held_wdata <= config_wdata;
        end
    end

endmodule
