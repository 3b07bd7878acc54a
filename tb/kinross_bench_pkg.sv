// ----------------------------------------------------------------------------
// kinross_bench_pkg.sv
// Register map, case records and common testbench functions
// ----------------------------------------------------------------------------

package kinross_bench_pkg;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [11:0] CONTROL          = 12'h000;
    localparam logic [11:0] INSTANCE_ID      = 12'h001;
    localparam logic [11:0] NCO_FREQUENCY    = 12'h002;
    localparam logic [11:0] CIC_RATIO        = 12'h003;
    localparam logic [11:0] CIC_SHIFT        = 12'h004;
    localparam logic [11:0] GATE_DELAY       = 12'h005;
    localparam logic [11:0] GATE_WIDTH       = 12'h006;
    localparam logic [11:0] FIR2_LENGTH      = 12'h007;
    localparam logic [11:0] POINT_LENGTH     = 12'h008;
    localparam logic [11:0] SETTLE_OUTPUTS   = 12'h009;
    localparam logic [11:0] STROBE_DELAY     = 12'h00A;
    localparam logic [11:0] PULSE_PERIOD     = 12'h00B;
    localparam logic [11:0] PULSE_DUTY       = 12'h00C;
    localparam logic [11:0] STATUS           = 12'h010;
    localparam logic [11:0] ABORT_COUNT      = 12'h011;
    localparam logic [11:0] DROP_COUNT       = 12'h012;
    localparam logic [11:0] FIR1_COEFFICIENT = 12'h100;

    localparam int L1 = 32;

    localparam int CONFIG_REFUSED    = 0;
    localparam int REFUSED_RATIO     = 1;
    localparam int REFUSED_SHIFT     = 2;
    localparam int REFUSED_LENGTH    = 3;
    localparam int REFUSED_SLOTS     = 4;
    localparam int ARMED             = 8;
    localparam int RUNNING           = 9;
    localparam int GENERATOR_BUSY    = 10;
    localparam int GENERATOR_REFUSED = 11;
    localparam int BANK_PENDING      = 12;
    localparam int ACTIVE_BANK       = 13;
    localparam int POINT_ACTIVE      = 14;
    localparam int DROPPED           = 15;
    localparam int CIC_CLIPPED       = 5;
    localparam int FIR1_CLIPPED      = 6;
    localparam int FIR2_CLIPPED      = 7;

    localparam logic [31:0] CLIP_BITS = 32'h0000_00E0;

    typedef struct {
        logic [11:0] address;
        logic [31:0] mask;
        logic [31:0] reset_value;
        bit          fixed_while_armed;
    } register_t;

    // Plain read/write registers, CONTROL aside
    localparam int PLAIN_REGISTERS = 12;

    function automatic register_t plain_register(int index);
        case (index)
            0:       return '{INSTANCE_ID,    32'h0000_0003, 32'h0000_0000, 1'b0};
            1:       return '{NCO_FREQUENCY,  32'hFFFF_FFFF, 32'h0000_0000, 1'b1};
            2:       return '{CIC_RATIO,      32'h0000_1FFF, 32'h0000_0008, 1'b1};
            3:       return '{CIC_SHIFT,      32'h0000_003F, 32'h0000_000F, 1'b1};
            4:       return '{GATE_DELAY,     32'h0000_FFFF, 32'h0000_0000, 1'b0};
            5:       return '{GATE_WIDTH,     32'h0000_FFFF, 32'h0000_0000, 1'b0};
            6:       return '{FIR2_LENGTH,    32'h0000_00FF, 32'h0000_0040, 1'b1};
            7:       return '{POINT_LENGTH,   32'h0000_FFFF, 32'h0000_0000, 1'b0};
            8:       return '{SETTLE_OUTPUTS, 32'h0000_FFFF, 32'h0000_0000, 1'b0};
            9:       return '{STROBE_DELAY,   32'h0000_0007, 32'h0000_0000, 1'b0};
            10:      return '{PULSE_PERIOD,   32'h0000_FFFF, 32'h0000_0800, 1'b0};
            default: return '{PULSE_DUTY,     32'h0000_00FF, 32'h0000_0080, 1'b0};
        endcase
    endfunction

    localparam logic [31:0] FIR1_MASK = 32'h0003_FFFF;

    // ------------------------------------------------------------------------
    // Case records
    // ------------------------------------------------------------------------

    // One line of a file in tests/cases: kind, small field, aux, value
    typedef logic [95:0] record_t;

    localparam logic [7:0] RECORD_WRITE   = 8'h01;
    localparam logic [7:0] RECORD_PENDING = 8'h02;
    localparam logic [7:0] RECORD_ARM     = 8'h03;
    localparam logic [7:0] RECORD_ADC     = 8'h04;
    localparam logic [7:0] RECORD_TRIGGER = 8'h05;
    localparam logic [7:0] RECORD_STROBE  = 8'h06;
    localparam logic [7:0] RECORD_POINT   = 8'h07;
    localparam logic [7:0] RECORD_RESULT  = 8'h08;
    localparam logic [7:0] RECORD_PULSE   = 8'h09;
    localparam logic [7:0] RECORD_RESET   = 8'h0A;
    localparam logic [7:0] RECORD_MARK    = 8'h0B;
    localparam logic [7:0] RECORD_END     = 8'h0C;
    localparam logic [7:0] RECORD_CLIP    = 8'h0D;
    localparam logic [7:0] RECORD_RUN     = 8'h0E;
    localparam logic [7:0] RECORD_SAMPLE  = 8'h0F;
    localparam logic [7:0] RECORD_ACTION  = 8'h10;
    localparam logic [7:0] RECORD_PROBE   = 8'h11;

    localparam int ADC_XORSHIFT       = 0;
    localparam int ADC_CYCLE_CODE     = 1;
    localparam int ADC_ZERO_REFERENCE = 2;
    localparam int ADC_TABLE          = 3;

    localparam int RESET_SAMPLE = 1;
    localparam int RESET_CONFIG = 2;

    localparam int MARK_RELEASE      = 1;
    localparam int MARK_SECOND_PHASE = 2;
    localparam int MARK_DISARM       = 3;
    localparam int MARK_ABORTS       = 4;
    localparam int MARK_HORIZON      = 5;
    localparam int MARK_ARM_EDGE     = 6;
    localparam int MARK_PENDING      = 7;
    localparam int MARK_PROBES       = 8;
    localparam int MARK_STORM        = 9;
    localparam int MARK_STORM_COUNT  = 10;
    localparam int MARK_ARM_RUNNING  = 11;

    localparam int ACTION_READ         = 1;
    localparam int ACTION_CLEAR        = 2;
    localparam int ACTION_DISARM       = 3;
    localparam int ACTION_SAMPLE_RESET = 4;
    localparam int ACTION_CONFIG_RESET = 5;
    localparam logic [7:0] ACTION_EXACT       = 8'h80;
    localparam logic [7:0] ACTION_CHECK       = 8'h40;
    localparam logic [7:0] ACTION_WRITE_FIRST = 8'h20;
    localparam logic [7:0] ACTION_STATE       = 8'h10;

    localparam int PROBE_SEARCH        = 1;
    localparam int PROBE_COUNT_READ    = 2;
    localparam int PROBE_CLEAR_DROPPED = 3;
    localparam int PROBE_CLEAR_COUNT   = 4;

    localparam int CASE_CAPACITY = 4096;

    typedef struct {
        logic [7:0]  tag;
        logic [63:0] data;
    } result_t;

    // A finished register access as the master saw it: edge 1 and the
    // last config_clk edges up to the one that saw config_ack high
    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] read_data;
        bit          completed;
        bit          immediate;
        realtime     request_time;
        realtime     edge1_time;
        realtime     ack_edges [4];
    } access_t;

    typedef struct {
        logic [63:0] data;
        logic [7:0]  tag;
        longint      cycle;
    } chain_word_t;

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    function automatic logic [31:0] xorshift32(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic real fp32_to_real(logic [31:0] bits);
        logic [63:0] double_bits;
        if (bits[30:0] == 0)
            return 0.0;
        double_bits = {bits[31], 11'(int'(bits[30:23]) - 127 + 1023), bits[22:0], 29'b0};
        return $bitstoreal(double_bits);
    endfunction

    task automatic bench_fail(string message);
        $display("BENCH FAIL: %s", message);
        $finish;
    endtask

endpackage
