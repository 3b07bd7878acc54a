// ----------------------------------------------------------------------------
// column_pkg.sv
// Records and utilities of the column testbench
// ----------------------------------------------------------------------------

package column_pkg;

    // ========================================================================
    // Records
    // ========================================================================

    // One line of expected.memh: kind, instance, aux, value
    typedef logic [95:0] record_t;

    localparam logic [7:0] RECORD_RUN     = 8'h01;
    localparam logic [7:0] RECORD_WRITE   = 8'h02;
    localparam logic [7:0] RECORD_PULSE   = 8'h03;
    localparam logic [7:0] RECORD_ARM     = 8'h04;
    localparam logic [7:0] RECORD_ADC     = 8'h05;
    localparam logic [7:0] RECORD_TRIGGER = 8'h06;
    localparam logic [7:0] RECORD_STROBE  = 8'h07;
    localparam logic [7:0] RECORD_RESULT  = 8'h08;
    localparam logic [7:0] RECORD_END     = 8'h09;

    localparam int RUN_IDENTICAL = 1;

    localparam int RECORD_CAPACITY = 4096;

    function automatic logic [7:0] record_kind(record_t record);
        return record[95:88];
    endfunction

    function automatic int record_instance(record_t record);
        return int'(record[87:80]);
    endfunction

    function automatic logic [15:0] record_aux(record_t record);
        return record[79:64];
    endfunction

    function automatic logic [63:0] record_value(record_t record);
        return record[63:0];
    endfunction

    // ========================================================================
    // Registers
    // ========================================================================

    localparam logic [11:0] STATUS = 12'h010;

    localparam int CONFIG_REFUSED    = 0;
    localparam int ARMED             = 8;
    localparam int GENERATOR_REFUSED = 11;
    localparam int BANK_PENDING      = 12;

    // ========================================================================
    // Utilities
    // ========================================================================

    function automatic logic [31:0] xorshift32(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    task automatic column_fail(string reason);
        $display("COLUMN FAIL: %s", reason);
        $fatal(1);
    endtask

endpackage
