module detect_engine (
    input clk,
    input rst_n,
    input start,
    input [4:0] start_tone,
    input start_bank,
    input start_valid,
    input [11:0] start_level,
    input start_enable,
    input start_last,
    input y_valid,
    input [31:0] y_data,
    output ready,
    output busy,
    output rd_req,
    output [3:0] rd_word,
    output rd_bank,
    output [4:0] rd_tone,
    input rd_valid,
    input [47:0] rd_data,
    output res_valid,
    output [39:0] res_data,
    output res_last
);

    integer i;

    // tone
    reg [4:0] tone;
    reg tone_bank;
    reg [11:0] tone_level;
    reg tone_blank;
    reg tone_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone <= 5'd0;
            tone_bank <= 1'b0;
            tone_level <= 12'd0;
            tone_blank <= 1'b0;
            tone_last <= 1'b0;
        end else if (start) begin
            tone <= start_tone;
            tone_bank <= start_bank;
            tone_level <= start_level;
            tone_blank <= ~(start_valid & start_enable);
            tone_last <= start_last;
        end
    end

    // received vector
    reg [2:0] beat_count;
    reg [31:0] stream_data [0:3];
    wire [1:0] beat_index = start ? 2'd0 : beat_count[1:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 3'd0;
        end else if (start) begin
            beat_count <= {2'b00, y_valid};
        end else if (y_valid) begin
            beat_count <= beat_count + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                stream_data[i] <= 32'd0;
            end
        end else if (y_valid) begin
            stream_data[beat_index] <= y_data;
        end
    end

    // read sequence
    // Step 0 reads the diagonal of R, odd steps the Q words of rows 3 to 0, and
    // steps 4, 8 and 12 the words of R(1,3), R(0,3) and R(0,1). The first Q word
    // waits for streams 0 and 1, the second for all four. A stream arriving in
    // the cycle of its step counts, since the read data that it multiplies comes
    // two cycles later and the stream is held from the next cycle.
    reg active;
    reg [3:0] step;

    wire [2:0] beats_by_data = beat_count + {2'd0, y_valid};
    wire waiting = (step == 4'd1 && beats_by_data < 3'd2) || (step == 4'd3 && beats_by_data != 3'd4);
    wire advance = active && !waiting;
    wire issue = advance && step[1:0] != 2'b10;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            step <= 4'd0;
        end else if (start) begin
            active <= 1'b1;
            step <= 4'd0;
        end else if (advance) begin
            step <= step + 4'd1;
            if (step == 4'd15) begin
                active <= 1'b0;
            end
        end
    end

    assign ready = !active || step == 4'd15;
    assign rd_req = issue && !tone_blank;
    assign rd_word = step[0] ? {1'b0, ~step[3:2], step[1]} : {2'b10, ~step[3:2]};
    assign rd_bank = tone_bank;
    assign rd_tone = tone;

    // read data arrives two cycles after its step
    reg read_issued;
    reg [3:0] read_step;
    reg arrival;
    reg [3:0] arrival_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_step <= 4'd0;
            arrival <= 1'b0;
            arrival_step <= 4'd0;
        end else begin
            read_issued <= issue;
            read_step <= step;
            arrival <= read_issued;
            arrival_step <= read_step;
        end
    end

    wire q_arrival = arrival && arrival_step[0];
    wire r_arrival = arrival && !arrival_step[0];
    wire diagonal_arrival = r_arrival && arrival_step[3:2] == 2'b00;

    // products of Q and y, one per cycle
    // Product k multiplies Q(3 - k/4, k mod 4) by y(k mod 4). The second entry of
    // each Q word is held for the cycle after the word.
    reg [23:0] second_entry;
    reg operand_valid;
    reg [3:0] operand_index;
    reg product_valid;
    reg [3:0] product_index;

    wire load_second = operand_valid && !operand_index[0];
    wire [3:0] load_index = q_arrival ? {arrival_step[3:1], 1'b0} : {operand_index[3:1], 1'b1};
    wire [23:0] entry = q_arrival ? rd_data[23:0] : second_entry;
    wire [31:0] stream = stream_data[load_index[1:0]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_entry <= 24'd0;
        end else if (q_arrival && rd_valid) begin
            second_entry <= rd_data[47:24];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_index <= 4'd0;
            product_valid <= 1'b0;
            product_index <= 4'd0;
        end else begin
            operand_valid <= q_arrival || load_second;
            operand_index <= load_index;
            product_valid <= operand_valid;
            product_index <= operand_index;
        end
    end

    wire signed [29:0] product_re;
    wire signed [29:0] product_im;

    complex_multiplier multiplier (
        .clk(clk),
        .rst_n(rst_n),
        .a_re(entry[11:0]),
        .a_im(entry[23:12]),
        .b_re(stream[15:0]),
        .b_im(stream[31:16]),
        .product_re(product_re),
        .product_im(product_im)
    );

    // schedule of the back end, by the product in the accumulator
    wire [3:0] k = product_index;
    wire row_start = product_valid && k[1:0] == 2'd0;
    wire absorb = product_valid && (k == 4'd6 || k == 4'd10 || k == 4'd15);
    wire slice_row = product_valid && (k == 4'd4 || k == 4'd8 || k == 4'd12);
    wire correct = product_valid && (k == 4'd5 || k == 4'd6 || k == 4'd9 || k == 4'd10 || k == 4'd12 || k == 4'd14);
    wire correct_fresh = k == 4'd5 || k == 4'd6 || k == 4'd10;
    wire coefficient_slot = k == 4'd6 || k == 4'd10 || k == 4'd14;

    // row sums, in units of 2^-10, with the cancellation of the layers above
    reg signed [31:0] sum_re;
    reg signed [31:0] sum_im;
    reg signed [21:0] correction_re;
    reg signed [21:0] correction_im;

    wire signed [31:0] sum_base_re = row_start ? 32'sd0 : sum_re;
    wire signed [31:0] sum_base_im = row_start ? 32'sd0 : sum_im;
    wire signed [31:0] absorbed_re = absorb ? $signed({correction_re, 10'd0}) : 32'sd0;
    wire signed [31:0] absorbed_im = absorb ? $signed({correction_im, 10'd0}) : 32'sd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_re <= 32'sd0;
            sum_im <= 32'sd0;
        end else if (product_valid) begin
            sum_re <= sum_base_re + product_re + absorbed_re;
            sum_im <= sum_base_im + product_im + absorbed_im;
        end
    end

    // R times LEVEL, one field per cycle
    // Each R word is taken in the field order 2, 3, 0, 1, the first straight from
    // the read data. The second entry of a word (fields 2 and 3) goes to
    // coefficient slot 0 and the first to slot 1, in the order that the
    // cancellation uses them.
    reg [35:0] factor_word;
    reg field_active;
    reg [1:0] field_count;
    reg field_diagonal;
    reg [11:0] scale_level;
    reg scale_valid;
    reg scale_diagonal;
    reg [1:0] scale_field;
    reg [11:0] scale_operand;

    wire [1:0] field = field_count + 2'd2;
    reg [11:0] field_value;

    always @(*) begin
        case (field)
            2'd0: field_value = factor_word[11:0];
            2'd1: field_value = factor_word[23:12];
            default: field_value = factor_word[35:24];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_word <= 36'd0;
            scale_level <= 12'd0;
        end else if (r_arrival) begin
            if (rd_valid) begin
                factor_word <= {rd_data[47:36], rd_data[23:0]};
            end
            scale_level <= tone_level;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_active <= 1'b0;
            field_count <= 2'd0;
            field_diagonal <= 1'b0;
        end else if (r_arrival) begin
            field_active <= 1'b1;
            field_count <= 2'd1;
            field_diagonal <= diagonal_arrival;
        end else if (field_active) begin
            field_count <= field_count + 2'd1;
            if (field_count == 2'd3) begin
                field_active <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid <= 1'b0;
            scale_diagonal <= 1'b0;
            scale_field <= 2'd0;
            scale_operand <= 12'd0;
        end else begin
            scale_valid <= r_arrival || field_active;
            scale_diagonal <= r_arrival ? diagonal_arrival : field_diagonal;
            scale_field <= r_arrival ? 2'd2 : field;
            scale_operand <= r_arrival ? rd_data[35:24] : field_value;
        end
    end

    // the diagonal is unsigned, the other entries signed
    wire signed [12:0] scale_factor = {scale_operand[11] & !scale_diagonal, scale_operand};
    wire signed [25:0] scaled = scale_factor * $signed({1'b0, scale_level});

    reg [16:0] threshold [0:3];
    reg signed [15:0] coefficient_re [0:1];
    reg signed [15:0] coefficient_im [0:1];
    wire scale_slot = !scale_field[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                threshold[i] <= 17'd0;
            end
        end else if (scale_valid && scale_diagonal) begin
            threshold[scale_field] <= scaled[23:7];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 2; i = i + 1) begin
                coefficient_re[i] <= 16'sd0;
                coefficient_im[i] <= 16'sd0;
            end
        end else if (scale_valid && !scale_diagonal) begin
            if (scale_field[0]) begin
                coefficient_im[scale_slot] <= scaled[23:8];
            end else begin
                coefficient_re[scale_slot] <= scaled[23:8];
            end
        end
    end

    // slicer
    // Rows 3, 2 and 1 are sliced while the next row starts, row 0 in the cycle
    // after its last product. Each decision and weight goes straight into the
    // result word, which also holds the decisions for the cancellation.
    reg final_slice;
    reg output_blank;
    reg output_last;
    reg result_valid;
    reg [39:0] result_data;
    reg result_last;
    integer slot;

    wire [1:0] layer = final_slice ? 2'd0 : 2'd0 - k[3:2];
    wire signed [21:0] level_re = sum_re[31:10];
    wire signed [21:0] level_im = sum_im[31:10];
    wire signed [22:0] limit = {6'd0, threshold[layer]};
    wire signed [22:0] above_re = level_re + limit;
    wire signed [22:0] below_re = level_re - limit;
    wire signed [22:0] above_im = level_im + limit;
    wire signed [22:0] below_im = level_im - limit;
    wire [1:0] code_re = level_re[21] ? {1'b0, !above_re[22]} : {1'b1, !below_re[22]};
    wire [1:0] code_im = level_im[21] ? {1'b0, !above_im[22]} : {1'b1, !below_im[22]};
    wire [5:0] layer_weight = |threshold[layer][16:9] ? 6'd63 : threshold[layer][8:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_slice <= 1'b0;
        end else begin
            final_slice <= product_valid && k == 4'd15;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_data <= 40'd0;
        end else if (final_slice && output_blank) begin
            result_data <= 40'd0;
        end else if (slice_row || final_slice) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (layer == slot) begin
                    result_data[4 * slot +: 4] <= {code_im, code_re};
                    result_data[16 + 6 * slot +: 6] <= layer_weight;
                end
            end
        end
    end

    // cancellation
    // Layer 3 goes to rows 2, 1 and 0 at k = 5, 6 and 10, layer 2 to rows 1 and
    // 0 at k = 9 and 12, layer 1 to row 0 at k = 14. Each row takes its sum of
    // corrections at k = 6, 10 and 15.
    wire [1:0] source = (k == 4'd9 || k == 4'd12) ? 2'd2 : (k == 4'd14 ? 2'd1 : 2'd3);
    wire [3:0] source_decision = result_data[4 * source +: 4];
    wire signed [2:0] source_re = {!source_decision[1], source_decision[0], 1'b1};
    wire signed [2:0] source_im = {!source_decision[3], source_decision[2], 1'b1};
    wire signed [15:0] cancel_re = coefficient_re[coefficient_slot];
    wire signed [15:0] cancel_im = coefficient_im[coefficient_slot];
    wire signed [18:0] cancelled_re = cancel_re * source_re - cancel_im * source_im;
    wire signed [18:0] cancelled_im = cancel_re * source_im + cancel_im * source_re;
    wire signed [21:0] correction_base_re = correct_fresh ? 22'sd0 : correction_re;
    wire signed [21:0] correction_base_im = correct_fresh ? 22'sd0 : correction_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            correction_re <= 22'sd0;
            correction_im <= 22'sd0;
        end else if (correct) begin
            correction_re <= correction_base_re - cancelled_re;
            correction_im <= correction_base_im - cancelled_im;
        end
    end

    // result
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_blank <= 1'b0;
            output_last <= 1'b0;
        end else if (slice_row && k == 4'd4) begin
            output_blank <= tone_blank;
            output_last <= tone_last;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_last <= 1'b0;
        end else begin
            result_valid <= final_slice;
            if (final_slice) begin
                result_last <= output_last;
            end
        end
    end

    assign res_valid = result_valid;
    assign res_data = result_data;
    assign res_last = result_last;

    assign busy = active || read_issued || arrival || operand_valid || product_valid || field_active || scale_valid || final_slice || result_valid;

endmodule
