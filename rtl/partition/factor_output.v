module factor_output (
    input clk,
    input rst_n,

    input start,
    input [4:0] start_tone,
    output reg [2:0] in_flight,

    input [3:0] result_valid,
    input [11:0] result_entry,
    input [3:0] result_word,
    input [47:0] result_value,
    input [3:0] result_parity,

    output reg f_wvalid,
    output reg [3:0] f_word,
    output reg [47:0] f_wdata,
    input f_wready,
    output reg done,
    output [4:0] done_tone
);

    // factor word and first 12-bit field of entry e of the final row j: the
    // diagonal for e = 0, R(j, j + e) up to column 3, Q(j, j + e - 4) beyond;
    // the imaginary part takes the next field
    function [3:0] field_word;
        input [4:0] row_entry;
        begin
            case (row_entry)
                5'd0: field_word = 4'd11;
                5'd1: field_word = 4'd8;
                5'd2: field_word = 4'd8;
                5'd3: field_word = 4'd9;
                5'd4: field_word = 4'd0;
                5'd5: field_word = 4'd0;
                5'd6: field_word = 4'd1;
                5'd7: field_word = 4'd1;
                5'd8: field_word = 4'd11;
                5'd9: field_word = 4'd9;
                5'd10: field_word = 4'd10;
                5'd11: field_word = 4'd2;
                5'd12: field_word = 4'd2;
                5'd13: field_word = 4'd3;
                5'd14: field_word = 4'd3;
                5'd16: field_word = 4'd11;
                5'd17: field_word = 4'd10;
                5'd18: field_word = 4'd4;
                5'd19: field_word = 4'd4;
                5'd20: field_word = 4'd5;
                5'd21: field_word = 4'd5;
                5'd24: field_word = 4'd11;
                5'd25: field_word = 4'd6;
                5'd26: field_word = 4'd6;
                5'd27: field_word = 4'd7;
                5'd28: field_word = 4'd7;
                default: field_word = 4'd0;
            endcase
        end
    endfunction

    function [1:0] field_slot;
        input [4:0] row_entry;
        begin
            case (row_entry)
                5'd0: field_slot = 2'd0;
                5'd1: field_slot = 2'd0;
                5'd2: field_slot = 2'd2;
                5'd3: field_slot = 2'd0;
                5'd4: field_slot = 2'd0;
                5'd5: field_slot = 2'd2;
                5'd6: field_slot = 2'd0;
                5'd7: field_slot = 2'd2;
                5'd8: field_slot = 2'd1;
                5'd9: field_slot = 2'd2;
                5'd10: field_slot = 2'd0;
                5'd11: field_slot = 2'd0;
                5'd12: field_slot = 2'd2;
                5'd13: field_slot = 2'd0;
                5'd14: field_slot = 2'd2;
                5'd16: field_slot = 2'd2;
                5'd17: field_slot = 2'd2;
                5'd18: field_slot = 2'd0;
                5'd19: field_slot = 2'd2;
                5'd20: field_slot = 2'd0;
                5'd21: field_slot = 2'd2;
                5'd24: field_slot = 2'd3;
                5'd25: field_slot = 2'd0;
                5'd26: field_slot = 2'd2;
                5'd27: field_slot = 2'd0;
                5'd28: field_slot = 2'd2;
                default: field_slot = 2'd0;
            endcase
        end
    endfunction

    // a word waits here until the tone before is done and must leave before the
    // same word of the next tone arrives. The first column's words 0, 1, 8 and 9
    // arrive while the tone before still finishes, and word 11 takes its
    // diagonal from all four columns, so these are held once per tone parity
    // (slots 12 to 16 for odd tones). f_wready must then not stay low for more
    // than about 40 cycles at a time.
    function banked;
        input [4:0] word;
        begin
            banked = (word == 5'd0) || (word == 5'd1) || (word == 5'd8) || (word == 5'd9) || (word == 5'd11);
        end
    endfunction

    function [4:0] odd_slot;
        input [4:0] word;
        begin
            if (word < 5'd2)
                odd_slot = word + 5'd12;
            else if (word < 5'd10)
                odd_slot = word + 5'd6;
            else
                odd_slot = 5'd16;
        end
    endfunction

    function [3:0] slot_word;
        input integer slot;
        integer result;
        begin
            if (slot < 12)
                result = slot;
            else if (slot < 14)
                result = slot - 12;
            else if (slot < 16)
                result = slot - 6;
            else
                result = 11;
            slot_word = result[3:0];
        end
    endfunction

    wire [17*48-1:0] factor;
    reg [16:0] complete;
    reg [11:0] complete_parity;
    reg write_parity;
    reg [3:0] written;

    integer candidate;
    integer pick;
    integer position;

    wire take = f_wvalid & f_wready;

    // next word of the tone being written
    reg found;
    reg [4:0] choice;

    always @(*) begin
        found = 1'b0;
        choice = 5'd0;
        for (candidate = 16; candidate >= 0; candidate = candidate - 1) begin
            if (complete[candidate]) begin
                if ((candidate >= 12 && write_parity)
                        || (candidate < 12 && banked(candidate[4:0]) && !write_parity)
                        || (candidate < 12 && !banked(candidate[4:0]) && complete_parity[candidate] == write_parity)) begin
                    found = 1'b1;
                    choice = candidate[4:0];
                end
            end
        end
    end

    wire load = found & (~f_wvalid | take);

    reg [47:0] chosen_word;
    reg [3:0] chosen_index;

    always @(*) begin
        chosen_word = 48'd0;
        chosen_index = 4'd0;
        for (pick = 0; pick < 17; pick = pick + 1) begin
            if (choice == pick[4:0]) begin
                chosen_word = factor[48*pick +: 48];
                chosen_index = slot_word(pick);
            end
        end
    end

    // a result goes to the field that its row and entry name, in the odd
    // slots for a banked word of an odd tone. Each field is its own register
    // with a decoded write, so that no tool has to follow indexed part-selects
    // into an array.
    reg [16:0] filled;
    reg [11:0] filled_parity;
    reg [11:0] filled_word;
    integer row;
    integer entry;
    integer part;

    always @(*) begin
        filled = 17'd0;
        filled_parity = 12'd0;
        filled_word = 12'd0;
        for (row = 0; row < 4; row = row + 1) begin
            for (entry = 0; entry < 8 - row; entry = entry + 1) begin
                for (part = 0; part < 2; part = part + 1) begin
                    if ((entry != 0 || part == 0) && result_valid[row] && result_entry[3*row +: 3] == entry[2:0]
                            && result_word[row] == part[0]
                            && field_slot({row[1:0], entry[2:0]}) + part[1:0] == 2'd3) begin
                        filled[(banked({1'b0, field_word({row[1:0], entry[2:0]})}) && result_parity[row])
                               ? odd_slot({1'b0, field_word({row[1:0], entry[2:0]})})
                               : {1'b0, field_word({row[1:0], entry[2:0]})}] = 1'b1;
                        if (!(banked({1'b0, field_word({row[1:0], entry[2:0]})}) && result_parity[row])) begin
                            filled_word[field_word({row[1:0], entry[2:0]})] = 1'b1;
                            filled_parity[field_word({row[1:0], entry[2:0]})] = result_parity[row];
                        end
                    end
                end
            end
        end
    end

    genvar slot;
    genvar field;
    generate
        for (slot = 0; slot < 17; slot = slot + 1) begin : slots
            for (field = 0; field < 4; field = field + 1) begin : fields
                reg write;
                reg [11:0] data;
                reg [11:0] value;
                integer r;
                integer e;
                integer q;

                always @(*) begin
                    write = 1'b0;
                    data = 12'd0;
                    for (r = 0; r < 4; r = r + 1) begin
                        for (e = 0; e < 8 - r; e = e + 1) begin
                            for (q = 0; q < 2; q = q + 1) begin
                                if ((e != 0 || q == 0) && result_valid[r] && result_entry[3*r +: 3] == e[2:0]
                                        && result_word[r] == q[0]
                                        && ((banked({1'b0, field_word({r[1:0], e[2:0]})}) && result_parity[r])
                                            ? odd_slot({1'b0, field_word({r[1:0], e[2:0]})})
                                            : {1'b0, field_word({r[1:0], e[2:0]})}) == slot
                                        && field_slot({r[1:0], e[2:0]}) + q[1:0] == field) begin
                                    write = 1'b1;
                                    data = result_value[12*r +: 12];
                                end
                            end
                        end
                    end
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        value <= 12'd0;
                    else if (write)
                        value <= data;
                end

                assign factor[48*slot + 12*field +: 12] = value;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete <= 17'd0;
            complete_parity <= 12'd0;
        end else begin
            complete <= (complete & ~({16'd0, load} << choice)) | filled;
            complete_parity <= (complete_parity & ~filled_word) | (filled_parity & filled_word);
        end
    end

    // writer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_wvalid <= 1'b0;
            f_word <= 4'd0;
            f_wdata <= 48'd0;
        end else if (load) begin
            f_wvalid <= 1'b1;
            f_word <= chosen_index;
            f_wdata <= chosen_word;
        end else if (take) begin
            f_wvalid <= 1'b0;
        end
    end

    // tones in flight, in start order
    reg [4:0] tone_queue [0:3];
    reg [1:0] queue_head;
    reg [1:0] queue_tail;

    assign done_tone = tone_queue[queue_head];

    wire last_word = take & (written == 4'd11);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (position = 0; position < 4; position = position + 1)
                tone_queue[position] <= 5'd0;
            queue_tail <= 2'd0;
        end else if (start) begin
            tone_queue[queue_tail] <= start_tone;
            queue_tail <= queue_tail + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 4'd0;
            write_parity <= 1'b0;
            done <= 1'b0;
            queue_head <= 2'd0;
            in_flight <= 3'd0;
        end else begin
            done <= last_word;
            if (done)
                queue_head <= queue_head + 2'd1;
            if (last_word) begin
                written <= 4'd0;
                write_parity <= ~write_parity;
            end else if (take) begin
                written <= written + 4'd1;
            end
            in_flight <= in_flight + {2'd0, start} - {2'd0, done};
        end
    end

endmodule
