// ----------------------------------------------------------------------------
// column_master.sv
// Register port master of one column instance
// ----------------------------------------------------------------------------

module column_master
    import column_pkg::*;
#(
    parameter int INSTANCE = 0
) (
    input  logic        config_clk,
    input  logic        config_ack,
    input  logic [31:0] config_rdata,
    output logic        config_req,
    output logic        config_write,
    output logic [11:0] config_addr,
    output logic [31:0] config_wdata
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int ACK_TIMEOUT_EDGES = 64;

    initial begin
        config_req   = 1'b0;
        config_write = 1'b0;
        config_addr  = '0;
        config_wdata = '0;
    end

    // Four-phase access, inputs changed 2 ns after a config_clk edge
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
        int edges;

        @(posedge config_clk);
        #2;
        config_write = write;
        config_addr  = address;
        config_wdata = data;
        config_req   = 1'b1;

        edges = 0;
        do begin
            @(posedge config_clk);
            edges++;
            if (edges > ACK_TIMEOUT_EDGES)
                column_fail($sformatf("instance %0d: no config_ack for %s of 0x%03h",
                                      INSTANCE, write ? "write" : "read", address));
        end while (config_ack !== 1'b1);
        read_data = config_rdata;

        #2;
        config_req = 1'b0;
        edges = 0;
        do begin
            @(posedge config_clk);
            edges++;
            if (edges > ACK_TIMEOUT_EDGES)
                column_fail($sformatf("instance %0d: config_ack stays high after 0x%03h",
                                      INSTANCE, address));
        end while (config_ack !== 1'b0);
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        access(1'b1, address, data, ignored);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data);
        access(1'b0, address, 32'h0, data);
    endtask

    // The generator takes up to 16,384 cycles and a STATUS read about 25
    localparam int PENDING_POLLS = 1000;

    task automatic wait_pending();
        logic [31:0] status;
        for (int poll = 0; poll < PENDING_POLLS; poll++) begin
            read(STATUS, status);
            if (status[GENERATOR_REFUSED])
                column_fail($sformatf("instance %0d: generator refused (STATUS 0x%08h)",
                                      INSTANCE, status));
            if (status[BANK_PENDING])
                return;
        end
        column_fail($sformatf("instance %0d: no bank pending after %0d STATUS reads",
                              INSTANCE, PENDING_POLLS));
    endtask

endmodule
