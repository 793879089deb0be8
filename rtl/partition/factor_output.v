module factor_output #(
    parameter DEPTH = 3,
    parameter FILL = 3
) (
    input clk,
    input rst_n,

    input [3:0] strobe,
    input [15:0] element,
    input [3:0] parity,
    input [63:0] value,
    output busy,

    output f_wvalid,
    output [3:0] f_word,
    output [47:0] f_wdata,
    input f_wready,
    output reg done,
    output filling
);

    localparam COUNT_BITS = $clog2(DEPTH + 1);

    integer slot;

    // Word 9 takes R(0, 3) from row 0 and R(1, 2) from row 1, word 10 R(1, 3) and
    // R(2, 3), and word 11 the diagonal of all four rows, which reaches row 3 after
    // row 0 of the next tone, so each tone parity keeps its own.
    reg [23:0] held_r03;
    reg [23:0] held_r13;
    reg [35:0] diagonal_even;
    reg [35:0] diagonal_odd;

    wire [1:0] push;
    wire [7:0] push_word;
    wire [95:0] push_data;
    wire [1:0] hold_r03;
    wire [1:0] hold_r13;
    wire [1:0] hold_diagonal;
    wire [3:0] held_row;
    wire [47:0] held_pair;
    wire [23:0] held_field;

    // Final row j holds R(j, j), then the real and imaginary parts of columns j + 1
    // to 7: R(j, c) up to column 3 and Q(j, c - 4) beyond. Rows 0 and 1 never meet
    // in time, nor rows 2 and 3, so each pair shares one assembly.
    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : assembly
            wire [1:0] row = strobe[2*half] ? 2*half : 2*half + 1;
            wire active = strobe[2*half] | strobe[2*half + 1];
            wire [3:0] index = element[4*row +: 4];
            wire [15:0] halved = {value[16*row + 15], value[16*row + 1 +: 15]};
            wire too_high = ~halved[15] & (halved[14:11] != 4'b0000);
            wire too_low = halved[15] & (halved[14:11] != 4'b1111);
            wire [11:0] field = too_high ? 12'h7ff : (too_low ? 12'h800 : halved[11:0]);
            wire [2:0] column = {1'b0, row} + {1'b0, index[3:1]};
            wire diagonal_entry = active & (index == 4'd0);
            wire imaginary = active & (index != 4'd0) & ~index[0];
            wire q_entry = column[2];

            reg [11:0] real_part;
            reg [23:0] low_field;

            wire [23:0] pair = {field, real_part};

            wire q_low = imaginary & q_entry & ~column[0];
            wire r_low = imaginary & (row == 2'd0) & (column == 3'd1);
            wire r03 = imaginary & (row == 2'd0) & (column == 3'd3);
            wire r13 = imaginary & (row == 2'd1) & (column == 3'd3);
            wire w8 = imaginary & (row == 2'd0) & (column == 3'd2);
            wire w9 = imaginary & (row == 2'd1) & (column == 3'd2);
            wire w10 = imaginary & (row == 2'd2) & (column == 3'd3);
            wire w11 = diagonal_entry & (row == 2'd3);
            wire q_word = imaginary & q_entry & column[0];

            assign hold_r03[half] = r03;
            assign hold_r13[half] = r13;
            assign hold_diagonal[half] = diagonal_entry & (row != 2'd3);
            assign held_row[2*half +: 2] = row;
            assign held_pair[24*half +: 24] = pair;
            assign held_field[12*half +: 12] = field;
            assign push[half] = q_word | w8 | w9 | w10 | w11;
            assign push_word[4*half +: 4] = w11 ? 4'd11 : w10 ? 4'd10 : w9 ? 4'd9 : w8 ? 4'd8 : {1'b0, row, column[1]};
            assign push_data[48*half +: 48] = w11 ? {field, parity[row] ? diagonal_odd : diagonal_even}
                                            : w10 ? {pair, held_r13}
                                            : w9 ? {pair, held_r03}
                                            : {pair, low_field};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    real_part <= 12'd0;
                    low_field <= 24'd0;
                end else begin
                    if (active & index[0])
                        real_part <= field;
                    if (q_low | r_low)
                        low_field <= pair;
                end
            end
        end
    endgenerate

    // rows 0 and 1 from the first assembly, row 2 from the second
    wire [2:0] diagonal_field = {hold_diagonal[1], hold_diagonal[0] & (held_row[1:0] == 2'd1),
                                 hold_diagonal[0] & (held_row[1:0] == 2'd0)};
    wire [1:0] diagonal_parity = {parity[2], parity[held_row[1:0]]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_r03 <= 24'd0;
            held_r13 <= 24'd0;
            diagonal_even <= 36'd0;
            diagonal_odd <= 36'd0;
        end else begin
            if (hold_r03[0])
                held_r03 <= held_pair[23:0];
            if (hold_r13[0])
                held_r13 <= held_pair[23:0];
            if (diagonal_field[0] && !diagonal_parity[0])
                diagonal_even[11:0] <= held_field[11:0];
            if (diagonal_field[0] && diagonal_parity[0])
                diagonal_odd[11:0] <= held_field[11:0];
            if (diagonal_field[1] && !diagonal_parity[0])
                diagonal_even[23:12] <= held_field[11:0];
            if (diagonal_field[1] && diagonal_parity[0])
                diagonal_odd[23:12] <= held_field[11:0];
            if (diagonal_field[2] && !diagonal_parity[1])
                diagonal_even[35:24] <= held_field[23:12];
            if (diagonal_field[2] && diagonal_parity[1])
                diagonal_odd[35:24] <= held_field[23:12];
        end
    end

    // words wait for the store, which refuses one for at most two cycles in a row
    // at one pipe
    reg [COUNT_BITS-1:0] count;
    reg [3:0] queue_word [0:DEPTH-1];
    reg [47:0] queue_data [0:DEPTH-1];

    wire take = f_wvalid & f_wready;
    wire [COUNT_BITS-1:0] kept = count - {{COUNT_BITS-1{1'b0}}, take};
    wire [COUNT_BITS-1:0] second = kept + {{COUNT_BITS-1{1'b0}}, push[0]};

    assign f_wvalid = count != {COUNT_BITS{1'b0}};

    // the engine cannot wait, so a word pushed into a full queue would be lost
    always @(posedge clk) begin
        if (rst_n)
            assert ({1'b0, kept} + push[0] + push[1] <= DEPTH)
                else $error("factor_output: word queue of %0d overflows", DEPTH);
    end

    assign f_word = queue_word[0];
    assign f_wdata = queue_data[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= {COUNT_BITS{1'b0}};
            done <= 1'b0;
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                queue_word[slot] <= 4'd0;
                queue_data[slot] <= 48'd0;
            end
        end else begin
            count <= kept + {{COUNT_BITS-1{1'b0}}, push[0]} + {{COUNT_BITS-1{1'b0}}, push[1]};
            done <= take & (f_word == 4'd7);
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (push[0] && kept == slot) begin
                    queue_word[slot] <= push_word[3:0];
                    queue_data[slot] <= push_data[47:0];
                end else if (push[1] && second == slot) begin
                    queue_word[slot] <= push_word[7:4];
                    queue_data[slot] <= push_data[95:48];
                end else if (take && slot < DEPTH - 1) begin
                    queue_word[slot] <= queue_word[(slot < DEPTH - 1) ? slot + 1 : slot];
                    queue_data[slot] <= queue_data[(slot < DEPTH - 1) ? slot + 1 : slot];
                end
            end
        end
    end

    assign busy = (count != {COUNT_BITS{1'b0}}) | done;
    assign filling = count >= FILL;

endmodule
