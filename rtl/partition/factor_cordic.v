module factor_cordic (
    input clk,
    input rst_n,
    input in_vector,
    input in_phase,
    input [15:0] in_u,
    input [15:0] in_v,
    output reg [15:0] out_u,
    output reg [15:0] out_v
);

    // pre-rotation of phase steps
    reg phase_negative;

    wire negate = in_phase & (in_vector ? in_u[15] : phase_negative);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase_negative <= 1'b0;
        else if (in_vector && in_phase)
            phase_negative <= in_u[15];
    end

    reg entry_vector;
    reg [15:0] entry_u;
    reg [15:0] entry_v;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_vector <= 1'b0;
            entry_u <= 16'd0;
            entry_v <= 16'd0;
        end else begin
            entry_vector <= in_vector;
            entry_u <= negate ? 16'd0 - in_u : in_u;
            entry_v <= negate ? 16'd0 - in_v : in_v;
        end
    end

    // twelve micro-rotations, two per stage
    wire [6:0] stage_vector;
    wire [16*7-1:0] stage_u;
    wire [16*7-1:0] stage_v;

    assign stage_vector[0] = entry_vector;
    assign stage_u[15:0] = entry_u;
    assign stage_v[15:0] = entry_v;

    genvar step;
    generate
        for (step = 0; step < 6; step = step + 1) begin : micro
            factor_cordic_stage #(
                .STEP(step)
            ) stage (
                .clk(clk),
                .rst_n(rst_n),
                .in_vector(stage_vector[step]),
                .in_u(stage_u[16*step +: 16]),
                .in_v(stage_v[16*step +: 16]),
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

    wire [15:0] last_u = stage_u[16*6 +: 16];
    wire [15:0] last_v = stage_v[16*6 +: 16];

    // the vectored y is dropped
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_u <= 16'd0;
            out_v <= 16'd0;
        end else begin
            out_u <= compensate(last_u);
            out_v <= stage_vector[6] ? 16'd0 : compensate(last_v);
        end
    end

endmodule
