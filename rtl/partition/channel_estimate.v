module channel_estimate (
    input clk,
    input rst_n,

    input pilot_valid,
    input beat_first,
    input restart_clear,
    input [4:0] beat_index,
    input [1:0] beat_column,
    input [31:0] beat_data,
    input [7:0] pilot_gain,
    input [11:0] pilot_sigma,

    output refresh_claim,
    output [4:0] claim_tone,
    output [11:0] claim_sigma,
    output open_valid,
    output [4:0] open_tone,
    output tail_valid,
    output [4:0] tail_tone,
    output reg channel_write,
    output reg [7:0] channel_address,
    output reg [47:0] channel_data
);

    integer n;

    // beat position within the tone
    reg [1:0] next_beat;
    wire [1:0] beat_number = beat_first ? 2'd0 : next_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            next_beat <= 2'd0;
        else if (pilot_valid)
            next_beat <= beat_number + 2'd1;
    end

    // column valid bits, four per tone
    reg [127:0] column_valid;
    wire [3:0] tone_columns = restart_clear ? 4'd0 : column_valid[beat_index*4 +: 4];
    wire [3:0] column_bit = 4'd1 << beat_column;
    wire [3:0] new_columns = tone_columns | column_bit;

    // a tone with all four columns asks for a refresh at its first beat
    assign refresh_claim = pilot_valid & beat_first & (&new_columns);
    assign claim_tone = beat_index;
    assign claim_sigma = pilot_sigma;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_valid <= 128'd0;
        end else begin
            for (n = 0; n < 32; n = n + 1) begin
                if (pilot_valid && beat_first && beat_index == n)
                    column_valid[n*4 +: 4] <= new_columns;
                else if (restart_clear)
                    column_valid[n*4 +: 4] <= 4'd0;
            end
        end
    end

    // tones whose channel words are still being written: the open one from its
    // first beat to its last, and the tail of the one before it in the stages
    reg open_register;
    reg [4:0] open_register_tone;
    reg [1:0] tail_count;
    reg [4:0] tail_register_tone;

    assign open_valid = (pilot_valid & beat_first) | open_register;
    assign open_tone = (pilot_valid & beat_first) ? beat_index : open_register_tone;
    assign tail_valid = (tail_count != 2'd0);
    assign tail_tone = tail_register_tone;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_register <= 1'b0;
            open_register_tone <= 5'd0;
            tail_count <= 2'd0;
            tail_register_tone <= 5'd0;
        end else begin
            if (pilot_valid && beat_number == 2'd3) begin
                open_register <= 1'b0;
                tail_count <= 2'd3;
                tail_register_tone <= beat_index;
            end else begin
                if (pilot_valid && beat_first) begin
                    open_register <= 1'b1;
                    open_register_tone <= beat_index;
                end
                if (tail_count != 2'd0)
                    tail_count <= tail_count - 2'd1;
            end
        end
    end

    // stage 1: products with the two halves of the gain
    wire signed [15:0] data_real = beat_data[15:0];
    wire signed [15:0] data_imag = beat_data[31:16];
    wire signed [4:0] gain_low = {1'b0, pilot_gain[3:0]};
    wire signed [4:0] gain_high = {1'b0, pilot_gain[7:4]};

    reg stage1_valid;
    reg [1:0] stage1_beat;
    reg [4:0] stage1_index;
    reg [1:0] stage1_column;
    reg signed [20:0] real_low;
    reg signed [20:0] real_high;
    reg signed [20:0] imag_low;
    reg signed [20:0] imag_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_beat <= 2'd0;
            stage1_index <= 5'd0;
            stage1_column <= 2'd0;
            real_low <= 21'sd0;
            real_high <= 21'sd0;
            imag_low <= 21'sd0;
            imag_high <= 21'sd0;
        end else begin
            stage1_valid <= pilot_valid;
            if (pilot_valid) begin
                stage1_beat <= beat_number;
                stage1_index <= beat_index;
                stage1_column <= beat_column;
                real_low <= data_real * gain_low;
                real_high <= data_real * gain_high;
                imag_low <= data_imag * gain_low;
                imag_high <= data_imag * gain_high;
            end
        end
    end

    // stage 2: sum and scale
    wire [24:0] real_product = {{4{real_low[20]}}, real_low} + {real_high, 4'd0};
    wire [24:0] imag_product = {{4{imag_low[20]}}, imag_low} + {imag_high, 4'd0};

    reg stage2_valid;
    reg [1:0] stage2_beat;
    reg [4:0] stage2_index;
    reg [1:0] stage2_column;
    reg signed [18:0] real_scaled;
    reg signed [18:0] imag_scaled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_beat <= 2'd0;
            stage2_index <= 5'd0;
            stage2_column <= 2'd0;
            real_scaled <= 19'sd0;
            imag_scaled <= 19'sd0;
        end else begin
            stage2_valid <= stage1_valid;
            if (stage1_valid) begin
                stage2_beat <= stage1_beat;
                stage2_index <= stage1_index;
                stage2_column <= stage1_column;
                real_scaled <= real_product[24:6];
                imag_scaled <= imag_product[24:6];
            end
        end
    end

    // stage 3: saturate and pair rows 2h and 2h+1 into one channel word
    wire [11:0] real_saturated = (real_scaled > 19'sd2047) ? 12'h7ff : (real_scaled < -19'sd2048) ? 12'h800 : real_scaled[11:0];
    wire [11:0] imag_saturated = (imag_scaled > 19'sd2047) ? 12'h7ff : (imag_scaled < -19'sd2048) ? 12'h800 : imag_scaled[11:0];
    wire [23:0] entry = {imag_saturated, real_saturated};

    reg [23:0] even_entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_entry <= 24'd0;
            channel_write <= 1'b0;
            channel_address <= 8'd0;
            channel_data <= 48'd0;
        end else begin
            channel_write <= stage2_valid & stage2_beat[0];
            if (stage2_valid && !stage2_beat[0])
                even_entry <= entry;
            if (stage2_valid && stage2_beat[0]) begin
                channel_address <= {stage2_index, stage2_column, stage2_beat[1]};
                channel_data <= {entry, even_entry};
            end
        end
    end

endmodule
