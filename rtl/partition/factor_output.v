module factor_output #(
    parameter DEPTH = 3
) (
    input clk,
    input rst_n,

    input strobe,
    input [1:0] row,
    input [3:0] element,
    input [15:0] value,
    output empty,
    output busy,

    output f_wvalid,
    output [3:0] f_word,
    output [47:0] f_wdata,
    input f_wready,
    output reg done
);

    // final row j: the diagonal first, then real and imaginary parts of R(j, c)
    // up to column 3 and of Q(j, c - 4) beyond
    wire [15:0] halved = {value[15], value[15:1]};
    wire too_high = ~halved[15] & (halved[14:11] != 4'b0000);
    wire too_low = halved[15] & (halved[14:11] != 4'b1111);
    wire [11:0] field = too_high ? 12'h7ff : (too_low ? 12'h800 : halved[11:0]);

    wire diagonal_entry = element == 4'd0;
    wire [3:0] half = (element + 4'd1) >> 1;
    wire [2:0] entry = {1'b0, row} + half[2:0];
    wire imaginary = ~diagonal_entry & ~element[0];

    // fields fill a word from the bottom
    reg [47:0] assembly;
    reg [23:0] carry;
    reg [35:0] diagonal;

    wire [47:0] assembled = {field, assembly[47:12]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly <= 48'd0;
            carry <= 24'd0;
            diagonal <= 36'd0;
        end else if (strobe) begin
            if (diagonal_entry)
                diagonal <= {field, diagonal[35:12]};
            else
                assembly <= assembled;
            if (imaginary && entry == 3'd3)
                carry <= assembled[47:24];
        end
    end

    // R words 8 to 11 and Q words 2j and 2j + 1
    reg push;
    reg [3:0] push_word;
    reg [47:0] push_data;

    always @(*) begin
        push = 1'b0;
        push_word = 4'd0;
        push_data = assembled;
        if (strobe) begin
            if (diagonal_entry) begin
                push = row == 2'd3;
                push_word = 4'd11;
                push_data = {field, diagonal};
            end else if (imaginary) begin
                if (entry == 3'd2 && row == 2'd0) begin
                    push = 1'b1;
                    push_word = 4'd8;
                end else if (entry == 3'd2 && row == 2'd1) begin
                    push = 1'b1;
                    push_word = 4'd9;
                    push_data = {assembled[47:24], carry};
                end else if (entry == 3'd3 && row == 2'd2) begin
                    push = 1'b1;
                    push_word = 4'd10;
                    push_data = {assembled[47:24], carry};
                end else if (entry == 3'd5) begin
                    push = 1'b1;
                    push_word = {1'b0, row, 1'b0};
                end else if (entry == 3'd7) begin
                    push = 1'b1;
                    push_word = {1'b0, row, 1'b1};
                end
            end
        end
    end

    // words of one row wait for the store
    reg [1:0] count;
    reg [3:0] queue_word [0:DEPTH-1];
    reg [47:0] queue_data [0:DEPTH-1];
    reg [3:0] taken;
    integer slot;

    wire take = f_wvalid & f_wready;
    wire [1:0] push_slot = count - {1'b0, take};

    assign f_wvalid = count != 2'd0;
    assign f_word = queue_word[0];
    assign f_wdata = queue_data[0];
    assign empty = count == 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                queue_word[slot] <= 4'd0;
                queue_data[slot] <= 48'd0;
            end
        end else begin
            count <= count + {1'b0, push} - {1'b0, take};
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (push && push_slot == slot) begin
                    queue_word[slot] <= push_word;
                    queue_data[slot] <= push_data;
                end else if (take && slot < DEPTH - 1) begin
                    queue_word[slot] <= queue_word[(slot < DEPTH - 1) ? slot + 1 : slot];
                    queue_data[slot] <= queue_data[(slot < DEPTH - 1) ? slot + 1 : slot];
                end
            end
        end
    end

    // a tone is done a cycle after its twelfth word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= take & (taken == 4'd11);
            if (take)
                taken <= (taken == 4'd11) ? 4'd0 : taken + 4'd1;
        end
    end

    assign busy = (count != 2'd0) | (taken != 4'd0) | done;

endmodule
