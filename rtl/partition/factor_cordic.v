module factor_cordic #(
    parameter MICRO = 2,
    parameter STREAMS = 1,
    parameter PHASE = 0,
    parameter ROTATED = 1
) (
    input clk,
    input rst_n,
    input in_valid,
    input in_stream,
    input in_vector,
    input [15:0] in_u,
    input [15:0] in_v,
    output out_valid,
    output out_stream,
    output out_vector,
    output reg [15:0] out_u,
    output [15:0] out_v
);

    localparam STAGES = 12 / MICRO;

    wire [STAGES:0] stage_valid;
    wire [STAGES:0] stage_stream;
    wire [STAGES:0] stage_vector;
    wire [16*(STAGES+1)-1:0] stage_u;
    wire [16*(STAGES+1)-1:0] stage_v;

    generate
        if (PHASE) begin : pre_rotation
            // a phase step with a negative x negates x, y and every rotated pair
            reg [STREAMS-1:0] negative;
            reg entry_valid;
            reg entry_stream;
            reg entry_vector;
            reg [15:0] entry_u;
            reg [15:0] entry_v;

            wire negate = in_vector ? in_u[15] : negative[in_stream % STREAMS];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    negative <= {STREAMS{1'b0}};
                else if (in_vector)
                    negative[in_stream % STREAMS] <= in_u[15];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_valid <= 1'b0;
                    entry_stream <= 1'b0;
                    entry_vector <= 1'b0;
                    entry_u <= 16'd0;
                    entry_v <= 16'd0;
                end else begin
                    entry_valid <= in_valid;
                    entry_stream <= in_stream;
                    entry_vector <= in_vector;
                    entry_u <= negate ? 16'd0 - in_u : in_u;
                    entry_v <= negate ? 16'd0 - in_v : in_v;
                end
            end

            assign stage_valid[0] = entry_valid;
            assign stage_stream[0] = entry_stream;
            assign stage_vector[0] = entry_vector;
            assign stage_u[15:0] = entry_u;
            assign stage_v[15:0] = entry_v;
        end else begin : direct
            assign stage_valid[0] = in_valid;
            assign stage_stream[0] = in_stream;
            assign stage_vector[0] = in_vector;
            assign stage_u[15:0] = in_u;
            assign stage_v[15:0] = in_v;
        end
    endgenerate

    genvar step;
    generate
        for (step = 0; step < STAGES; step = step + 1) begin : micro
            factor_cordic_stage #(
                .STEP(step),
                .MICRO(MICRO),
                .STREAMS(STREAMS),
                .KEEP_V((step < STAGES - 1) || ROTATED)
            ) stage (
                .clk(clk),
                .rst_n(rst_n),
                .in_valid(stage_valid[step]),
                .in_stream(stage_stream[step]),
                .in_vector(stage_vector[step]),
                .in_u(stage_u[16*step +: 16]),
                .in_v(stage_v[16*step +: 16]),
                .out_valid(stage_valid[step + 1]),
                .out_stream(stage_stream[step + 1]),
                .out_vector(stage_vector[step + 1]),
                .out_u(stage_u[16*(step + 1) +: 16]),
                .out_v(stage_v[16*(step + 1) +: 16])
            );
        end
    endgenerate

    // gain compensation rs(w,1) + rs(w,3) - rs(w,6) - rs(w,9)
    function [15:0] compensate;
        input [15:0] w;
        reg [15:0] shift_1;
        reg [15:0] shift_3;
        reg [15:0] shift_6;
        reg [15:0] shift_9;
        begin
            // shifts kept apart from the sums, which are unsigned and would make them logical
            shift_1 = $signed(w) >>> 1;
            shift_3 = $signed(w) >>> 3;
            shift_6 = $signed(w) >>> 6;
            shift_9 = $signed(w) >>> 9;
            compensate = shift_1 + {15'd0, w[0]} + shift_3 + {15'd0, w[2]} - shift_6 - {15'd0, w[5]} - shift_9 - {15'd0, w[8]};
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_u <= 16'd0;
        else
            out_u <= compensate(stage_u[16*STAGES +: 16]);
    end

    generate
        if (ROTATED) begin : rotated
            reg [15:0] v;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    v <= 16'd0;
                else
                    v <= compensate(stage_v[16*STAGES +: 16]);
            end

            assign out_v = v;
        end else begin : unrotated
            assign out_v = 16'd0;
        end
    endgenerate

    // only a shared lane tells its units apart at the output
    generate
        if (STREAMS == 2) begin : marks
            reg valid;
            reg stream;
            reg vector;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    stream <= 1'b0;
                    vector <= 1'b0;
                end else begin
                    valid <= stage_valid[STAGES];
                    stream <= stage_stream[STAGES];
                    vector <= stage_vector[STAGES];
                end
            end

            assign out_valid = valid;
            assign out_stream = stream;
            assign out_vector = vector;
        end else begin : no_marks
            assign out_valid = 1'b0;
            assign out_stream = 1'b0;
            assign out_vector = 1'b0;
        end
    endgenerate

endmodule
