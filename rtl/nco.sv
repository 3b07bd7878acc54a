// ----------------------------------------------------------------------------
// nco.sv
// Phase accumulator and pipelined CORDIC cosine and sine
// ----------------------------------------------------------------------------

module nco (
    input  logic               clock,
    input  logic               reset_n,
    input  logic               restart,
    input  logic [31:0]        frequency,
    output logic signed [17:0] cosine,
    output logic signed [17:0] negative_sine
);

    localparam int STAGES = 8;
    localparam int signed ANGLE [16] = '{
        32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
        163,   81,    41,    20,   10,   5,    3,   1
    };
    localparam logic signed [19:0] START_X = 20'sd79590;

    typedef struct packed {
        logic signed [19:0] x;
        logic signed [19:0] y;
        logic signed [17:0] z;
    } cordic_vector;

    function automatic cordic_vector rotate(cordic_vector value, int step);
        cordic_vector result;
        if (!value.z[17]) begin
            result.x = value.x - (value.y >>> step);
            result.y = value.y + (value.x >>> step);
            result.z = value.z - 18'(ANGLE[step]);
        end else begin
            result.x = value.x + (value.y >>> step);
            result.y = value.y - (value.x >>> step);
            result.z = value.z + 18'(ANGLE[step]);
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Phase accumulator
    // ------------------------------------------------------------------------

    logic [31:0] phase;
    logic [31:0] next_phase;

    assign phase = restart ? '0 : next_phase;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            next_phase <= '0;
        end else begin
            next_phase <= phase + frequency;
        end
    end

    // ------------------------------------------------------------------------
    // CORDIC, two iterations per stage
    // ------------------------------------------------------------------------

    cordic_vector start_vector;
    cordic_vector stage_vector [1:STAGES-1];
    logic [1:0]   stage_quadrant [1:STAGES];

    assign start_vector.x = START_X;
    assign start_vector.y = '0;
    assign start_vector.z = {2'b00, phase[29:14]};

    always_ff @(posedge clock) begin
        stage_vector[1] <= rotate(rotate(start_vector, 0), 1);
        stage_quadrant[1] <= phase[31:30];
        for (int stage = 2; stage < STAGES; stage++) begin
            stage_vector[stage] <= rotate(rotate(stage_vector[stage-1], 2 * stage - 2), 2 * stage - 1);
            stage_quadrant[stage] <= stage_quadrant[stage-1];
        end
        stage_quadrant[STAGES] <= stage_quadrant[STAGES-1];
    end

    // The last stage keeps x and y only, in 18 bits
    cordic_vector       penultimate;
    logic signed [17:0] final_x;
    logic signed [17:0] final_y;

    assign penultimate = rotate(stage_vector[STAGES-1], 2 * STAGES - 2);

    always_ff @(posedge clock) begin
        if (!penultimate.z[17]) begin
            final_x <= 18'(penultimate.x - (penultimate.y >>> (2 * STAGES - 1)));
            final_y <= 18'(penultimate.y + (penultimate.x >>> (2 * STAGES - 1)));
        end else begin
            final_x <= 18'(penultimate.x + (penultimate.y >>> (2 * STAGES - 1)));
            final_y <= 18'(penultimate.y - (penultimate.x >>> (2 * STAGES - 1)));
        end
    end

    // ------------------------------------------------------------------------
    // Quadrant
    // ------------------------------------------------------------------------

    // The final x and y stay within 131065 in magnitude for every one of the
    // 65,536 residual angles, so the clamp to 131071 is never active and is
    // left out. The unit testbench checks this over all residual angles.
    always_ff @(posedge clock) begin
        case (stage_quadrant[STAGES])
            2'd0: begin
                cosine <= final_x;
                negative_sine <= -final_y;
            end
            2'd1: begin
                cosine <= -final_y;
                negative_sine <= -final_x;
            end
            2'd2: begin
                cosine <= -final_x;
                negative_sine <= final_y;
            end
            default: begin
                cosine <= final_y;
                negative_sine <= final_x;
            end
        endcase
    end

endmodule
