module factor_engine (
    input clk,
    input rst_n,
    input start,
    input [4:0] start_tone,
    input [11:0] start_sigma,
    output ready,
    output busy,
    output h_req,
    output [2:0] h_word,
    input h_grant,
    input h_rvalid,
    input [47:0] h_rdata,
    output f_wvalid,
    output [3:0] f_word,
    output [47:0] f_wdata,
    input f_wready,
    output done,
    output [4:0] done_tone
);

    wire pending;
    wire loaded;
    wire [11:0] pending_sigma;
    wire pending_parity;
    wire [2:0] in_flight;

    wire [3:0] slot_start;
    wire [3:0] active;
    wire [3:0] current_valid;
    wire [47:0] current_sigma;
    wire [3:0] current_parity;
    wire [7:0] row_time;
    wire [19:0] position;
    wire [11:0] row_entry;
    wire [63:0] row_out;

    wire [3:0] result_valid;
    wire [11:0] result_entry;
    wire [3:0] result_word;
    wire [47:0] result_value;
    wire [3:0] result_parity;

    // the columns run while a tone is inside; when the last one has left they
    // return to their starting phase, so the next tone enters at once
    wire advance = (|active) | loaded;
    wire take = advance & slot_start[0] & loaded;

    // a new start is taken once the last one has entered the first column, so
    // several tones are in flight: reads belong to the newest tone, factor
    // writes and done to the oldest, in start order
    assign ready = ~pending & (in_flight != 3'd4);
    assign busy = (in_flight != 3'd0) | done | (|active);

    wire [15:0] first_real;
    wire [15:0] first_imaginary;

    factor_input input_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .start_sigma(start_sigma),
        .pending(pending),
        .loaded(loaded),
        .pending_sigma(pending_sigma),
        .pending_parity(pending_parity),
        .take(take),
        .first_row_time(row_time[1:0]),
        .first_position(position[4:0]),
        .advance(advance),
        .h_req(h_req),
        .h_word(h_word),
        .h_grant(h_grant),
        .h_rvalid(h_rvalid),
        .h_rdata(h_rdata),
        .read_row(row_time[1:0]),
        .read_entry(row_entry[2:0]),
        .read_real(first_real),
        .read_imaginary(first_imaginary)
    );

    // a later column takes a row from the givens outputs of the column before:
    // the real part one cycle old, the imaginary part as it leaves. The second
    // column starts one cycle later, because the first column's entry 7 leaves
    // out of step, so it takes the other entries one cycle older.
    reg [47:0] row_previous;
    reg [15:0] row_older;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_previous <= 48'd0;
            row_older <= 16'd0;
        end else begin
            row_previous <= row_out[47:0];
            row_older <= row_previous[15:0];
        end
    end

    wire last_entry = row_entry[5:3] == 3'd6;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : columns
            wire enter_valid;
            wire [11:0] enter_sigma;
            wire enter_parity;
            wire [15:0] row_real;
            wire [15:0] row_imaginary;

            if (column == 0) begin : first
                assign enter_valid = loaded;
                assign enter_sigma = pending_sigma;
                assign enter_parity = pending_parity;
                assign row_real = first_real;
                assign row_imaginary = first_imaginary;
            end else if (column == 1) begin : second
                assign enter_valid = current_valid[0];
                assign enter_sigma = current_sigma[11:0];
                assign enter_parity = current_parity[0];
                assign row_real = last_entry ? row_previous[15:0] : row_older;
                assign row_imaginary = last_entry ? row_out[15:0] : row_previous[15:0];
            end else begin : later
                assign enter_valid = current_valid[column - 1];
                assign enter_sigma = current_sigma[12*(column - 1) +: 12];
                assign enter_parity = current_parity[column - 1];
                assign row_real = row_previous[16*(column - 1) +: 16];
                assign row_imaginary = row_out[16*(column - 1) +: 16];
            end

            factor_column #(
                .COLUMN(column)
            ) stage (
                .clk(clk),
                .rst_n(rst_n),
                .advance(advance),
                .slot_start(slot_start[column]),
                .row_time(row_time[2*column +: 2]),
                .position(position[5*column +: 5]),
                .enter_valid(enter_valid),
                .enter_sigma(enter_sigma),
                .enter_parity(enter_parity),
                .current_valid(current_valid[column]),
                .current_sigma(current_sigma[12*column +: 12]),
                .current_parity(current_parity[column]),
                .active(active[column]),
                .row_entry(row_entry[3*column +: 3]),
                .row_real(row_real),
                .row_imaginary(row_imaginary),
                .row_out(row_out[16*column +: 16]),
                .result_valid(result_valid[column]),
                .result_entry(result_entry[3*column +: 3]),
                .result_word(result_word[column]),
                .result_value(result_value[12*column +: 12]),
                .result_parity(result_parity[column])
            );
        end
    endgenerate

    factor_output output_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .start_tone(start_tone),
        .in_flight(in_flight),
        .result_valid(result_valid),
        .result_entry(result_entry),
        .result_word(result_word),
        .result_value(result_value),
        .result_parity(result_parity),
        .f_wvalid(f_wvalid),
        .f_word(f_word),
        .f_wdata(f_wdata),
        .f_wready(f_wready),
        .done(done),
        .done_tone(done_tone)
    );

endmodule
