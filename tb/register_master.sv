// ----------------------------------------------------------------------------
// register_master.sv
// Four-phase register port master for the testbench
// ----------------------------------------------------------------------------

module register_master
    import kinross_bench_pkg::*;
(
    input  logic        config_clk,
    input  logic        config_rst_n,
    input  logic        config_ack,
    input  logic [31:0] config_rdata,
    input  longint      sample_cycle,
    output logic        config_req,
    output logic        config_write,
    output logic [11:0] config_addr,
    output logic [31:0] config_wdata
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int ACK_TIMEOUT_EDGES = 64;

    bit      enabled = 1'b0;
    realtime drive_delay = 2.0;

    // Timing of the access in progress or the last one
    event    request_driven;
    realtime edge_times [$];
    longint  ack_cycle = 0;
    bit      busy = 1'b0;

    // Every access that ends, completed or not, for the testbench to judge
    event    access_done;
    access_t finished [$];
    realtime request_time;

    logic [31:0] noise = 32'h2545_F491;
    logic        sampled_request = 1'b0;
    logic        sampled_ack = 1'b0;

    initial begin
        config_req   = 1'b0;
        config_write = 1'b0;
        config_addr  = '0;
        config_wdata = '0;
    end

    // ------------------------------------------------------------------------
    // Handshake rules
    // ------------------------------------------------------------------------

    // config_ack may rise only after a request and fall only after it ends
    always @(posedge config_clk or negedge config_rst_n) begin
        if (!config_rst_n || !enabled) begin
            sampled_ack     <= 1'b0;
            sampled_request <= 1'b0;
        end else begin
            if (config_ack === 1'b1 && sampled_ack === 1'b0 && sampled_request !== 1'b1)
                bench_fail("register port: config_ack rose without a request");
            if (config_ack === 1'b0 && sampled_ack === 1'b1 && sampled_request !== 1'b0)
                bench_fail("register port: config_ack fell while config_req was high");
            sampled_ack     <= config_ack;
            sampled_request <= config_req;
        end
    end

    // config_rst_n clears config_ack and config_rdata without waiting for an
    // edge, so both must be low half a nanosecond after it falls.
    realtime ack_rise_time = -1.0;
    realtime ack_fall_time = -1.0;
    int      resets_during_ack = 0;

    always @(posedge config_ack) ack_rise_time = $realtime;
    always @(negedge config_ack) ack_fall_time = $realtime;

    always @(negedge config_rst_n) begin
        realtime asserted;
        asserted = $realtime;
        if (enabled) begin
            #(0.5);
            if (config_ack !== 1'b0 || config_rdata !== '0)
                bench_fail($sformatf("register port: config_ack %b, config_rdata 0x%08h 0.5 ns after config_rst_n fell",
                                     config_ack, config_rdata));
            if (ack_rise_time >= 0.0 && ack_rise_time < asserted
                && (ack_fall_time < ack_rise_time || ack_fall_time >= asserted))
                resets_during_ack++;
        end
    end

    // ------------------------------------------------------------------------
    // Accesses
    // ------------------------------------------------------------------------

    // Returns 0 when config_rst_n comes first, which cancels the access
    task automatic wait_idle(output bit ready);
        int edges = 0;
        ready = 1'b0;
        do begin
            @(posedge config_clk or negedge config_rst_n);
            if (config_rst_n !== 1'b1)
                return;
            edges++;
            if (edges > ACK_TIMEOUT_EDGES)
                bench_fail("register port: config_ack stays high between accesses");
        end while (config_ack !== 1'b0);
        ready = 1'b1;
    endtask

    // One access from idle, or at once with `immediate` (for the first cycle
    // after a reset). Returns completed = 0 when config_rst_n cut it short,
    // which drops config_req at once as the master must.
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit completed,
                          input bit immediate = 1'b0);
        int edges = 0;
        bit ready = 1'b1;
        completed = 1'b0;
        read_data = 'x;
        busy = 1'b1;
        if (!immediate) begin
            wait_idle(ready);
            if (!ready) begin
                busy = 1'b0;
                return;
            end
            #(drive_delay);
        end
        config_write = write;
        config_addr  = address;
        config_wdata = data;
        config_req   = 1'b1;
        edge_times.delete();
        request_time = $realtime;
        ->request_driven;

        forever begin
            @(posedge config_clk or negedge config_rst_n);
            if (config_rst_n !== 1'b1) begin
                config_req = 1'b0;
                busy = 1'b0;
                report(write, address, data, 'x, 1'b0, immediate);
                return;
            end
            edge_times.push_back($realtime);
            if (config_ack === 1'b1)
                break;
            edges++;
            if (edges > ACK_TIMEOUT_EDGES)
                bench_fail($sformatf("register port: no config_ack for %s of 0x%03h",
                                     write ? "write" : "read", address));
        end
        read_data = config_rdata;
        ack_cycle = sample_cycle;

        // Release, with noise on the held fields to show that they are held
        #(drive_delay);
        config_req = 1'b0;
        noise = xorshift32(noise);
        config_write = noise[0];
        config_addr  = noise[12:1];
        config_wdata = xorshift32(noise);

        edges = 0;
        do begin
            @(posedge config_clk or negedge config_rst_n);
            if (config_rst_n !== 1'b1)
                break;
            edges++;
            if (edges > ACK_TIMEOUT_EDGES)
                bench_fail($sformatf("register port: config_ack stays high after 0x%03h",
                                     address));
        end while (config_ack !== 1'b0);
        completed = 1'b1;
        busy = 1'b0;
        report(write, address, data, read_data, 1'b1, immediate);
    endtask

    task automatic report(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] read_data,
                          bit completed, bit immediate);
        access_t record;
        record.write        = write;
        record.address      = address;
        record.data         = data;
        record.read_data    = read_data;
        record.completed    = completed;
        record.immediate    = immediate;
        record.request_time = request_time;
        record.edge1_time   = edge_times.size() > 1 ? edge_times[1] : -1.0;
        for (int index = 0; index < 4; index++)
            record.ack_edges[index] = edge_times.size() > index ? edge_times[edge_times.size() - 1 - index] : -1.0;
        finished.push_back(record);
        ->access_done;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        bit completed;
        access(1'b1, address, data, ignored, completed);
        if (!completed)
            bench_fail($sformatf("register port: write of 0x%03h cut short", address));
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data);
        bit completed;
        access(1'b0, address, 32'h0, data, completed);
        if (!completed)
            bench_fail($sformatf("register port: read of 0x%03h cut short", address));
    endtask

endmodule
