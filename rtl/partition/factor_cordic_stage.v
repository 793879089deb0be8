module factor_cordic_stage #(
    parameter STEP = 0
) (
    input clk,
    input rst_n,
    input in_vector,
    input [15:0] in_u,
    input [15:0] in_v,
    output reg out_vector,
    output reg [15:0] out_u,
    output reg [15:0] out_v
);

    localparam FIRST = 2 * STEP;
    localparam SECOND = 2 * STEP + 1;
    localparam FIRST_ROUND = (FIRST == 0) ? 0 : FIRST - 1;

    // directions of the last vector; elements pass in order, so every rotated
    // pair follows the vector of its own operation
    reg [1:0] stored_direction;

    // first micro-rotation
    wire first_down = in_vector ? in_v[15] : stored_direction[0];
    wire [15:0] v_shift_first = $signed(in_v) >>> FIRST;
    wire [15:0] u_shift_first = $signed(in_u) >>> FIRST;
    wire v_round_first = (FIRST == 0) ? 1'b0 : in_v[FIRST_ROUND];
    wire u_round_first = (FIRST == 0) ? 1'b0 : in_u[FIRST_ROUND];

    // rounding half up enters as the carry: u - rs(v) = u + ~(v >>> i) + !v[i-1]
    wire [15:0] u_middle = in_u + (v_shift_first ^ {16{first_down}}) + {15'd0, v_round_first ^ first_down};
    wire [15:0] v_middle = in_v + (u_shift_first ^ {16{~first_down}}) + {15'd0, u_round_first ^ ~first_down};

    // second micro-rotation
    wire second_down = in_vector ? v_middle[15] : stored_direction[1];
    wire [15:0] v_shift_second = $signed(v_middle) >>> SECOND;
    wire [15:0] u_shift_second = $signed(u_middle) >>> SECOND;
    wire v_round_second = v_middle[SECOND - 1];
    wire u_round_second = u_middle[SECOND - 1];

    wire [15:0] u_next = u_middle + (v_shift_second ^ {16{second_down}}) + {15'd0, v_round_second ^ second_down};
    wire [15:0] v_next = v_middle + (u_shift_second ^ {16{~second_down}}) + {15'd0, u_round_second ^ ~second_down};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_direction <= 2'b00;
        end else if (in_vector) begin
            stored_direction <= {second_down, first_down};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_vector <= 1'b0;
            out_u <= 16'd0;
            out_v <= 16'd0;
        end else begin
            out_vector <= in_vector;
            out_u <= u_next;
            out_v <= v_next;
        end
    end

endmodule
