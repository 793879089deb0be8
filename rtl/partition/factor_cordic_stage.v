module factor_cordic_stage #(
    parameter STEP = 0,
    parameter MICRO = 2,
    parameter STREAMS = 1,
    parameter KEEP_V = 1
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
    output reg out_vector,
    output reg [15:0] out_u,
    output [15:0] out_v
);

    // directions of the last vector of each stream; the elements of a step
    // follow its vector in order, so a rotated pair uses the stored ones
    reg [MICRO-1:0] stored_first;
    wire [MICRO-1:0] stored;

    wire [15:0] u_chain [0:MICRO];
    wire [15:0] v_chain [0:MICRO];
    wire [MICRO-1:0] down;

    assign u_chain[0] = in_u;
    assign v_chain[0] = in_v;

    genvar m;
    generate
        for (m = 0; m < MICRO; m = m + 1) begin : micro
            localparam integer SHIFT = STEP * MICRO + m;

            wire [15:0] u_now = u_chain[m];
            wire [15:0] v_now = v_chain[m];
            wire [15:0] v_shift = $signed(v_now) >>> SHIFT;
            wire [15:0] u_shift = $signed(u_now) >>> SHIFT;
            wire v_round;
            wire u_round;

            if (SHIFT == 0) begin : exact
                assign v_round = 1'b0;
                assign u_round = 1'b0;
            end else begin : rounded
                assign v_round = v_now[SHIFT-1];
                assign u_round = u_now[SHIFT-1];
            end

            assign down[m] = in_vector ? v_now[15] : stored[m];

            // rounding half up enters as the carry: u - rs(v) = u + ~(v >>> i) + !v[i-1]
            assign u_chain[m+1] = u_now + (v_shift ^ {16{down[m]}}) + {15'd0, v_round ^ down[m]};
            assign v_chain[m+1] = v_now + (u_shift ^ {16{~down[m]}}) + {15'd0, u_round ^ ~down[m]};
        end

        if (STREAMS == 2) begin : two_streams
            reg [MICRO-1:0] stored_second;
            reg valid;
            reg stream;

            assign stored = in_stream ? stored_second : stored_first;
            assign out_valid = valid;
            assign out_stream = stream;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stored_first <= {MICRO{1'b0}};
                    stored_second <= {MICRO{1'b0}};
                end else if (in_vector) begin
                    if (in_stream)
                        stored_second <= down;
                    else
                        stored_first <= down;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    stream <= 1'b0;
                end else begin
                    valid <= in_valid;
                    stream <= in_stream;
                end
            end
        end else begin : one_stream
            assign stored = stored_first;
            assign out_valid = in_valid;
            assign out_stream = 1'b0;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    stored_first <= {MICRO{1'b0}};
                else if (in_vector)
                    stored_first <= down;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_vector <= 1'b0;
            out_u <= 16'd0;
        end else begin
            out_vector <= in_vector;
            out_u <= u_chain[MICRO];
        end
    end

    // the last stage of a lane whose rotated output nobody reads keeps no v
    generate
        if (KEEP_V) begin : rotated
            reg [15:0] v;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    v <= 16'd0;
                else
                    v <= v_chain[MICRO];
            end

            assign out_v = v;
        end else begin : unrotated
            assign out_v = 16'd0;
        end
    endgenerate

endmodule
