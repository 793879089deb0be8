module detect_partition #(
    parameter PIPES = 1
) (
    input clk,
    input rst_n,

    input tone_valid,
    output tone_ready,
    input tone_first,
    input tone_pilot,
    input tone_restart,
    input [1:0] tone_column,
    input [4:0] tone_index,
    input [31:0] tone_data,
    input [11:0] cfg_noise,
    input [7:0] cfg_gain,
    input [11:0] cfg_level,
    input cfg_enable,

    output result_valid,
    input result_ready,
    output result_last,
    output [39:0] result_data,

    input scan_en,
    input test_mode,
    input [3:0] scan_in,
    output [3:0] scan_out
);

    localparam RESULT_DEPTH = 3;

    // every register of the partition sits one clock gate from the pin: this
    // free-running gate drives all but the pipes' engines, whose own gates take
    // the pin's clock, so the tree is balanced alike and zero-delay simulation
    // orders same-edge updates as the silicon does
    wire core_clk;

    clock_gate core_gate (
        .clk(clk),
        .enable(1'b1),
        .test_enable(scan_en),
        .gated_clk(core_clk)
    );

    // The reset pin clears both stages at once, so that the ports are idle from the edge on which the
    // top's reset acts. The release takes two edges, so that only these two registers see the pin and
    // the buffer tree starts at the second.
    wire reset_n;

    reset_sync #(
        .ASYNC_ASSERT(1)
    ) reset_stages (
        .clk(core_clk),
        .reset_in_n(rst_n),
        .test_mode(test_mode),
        .reset_out_n(reset_n)
    );

    // boundary registers
    reg tone_valid_in;
    reg tone_first_in;
    reg tone_pilot_in;
    reg tone_restart_in;
    reg [1:0] tone_column_in;
    reg [4:0] tone_index_in;
    reg [31:0] tone_data_in;
    reg [11:0] cfg_noise_in;
    reg [7:0] cfg_gain_in;
    reg [11:0] cfg_level_in;
    reg cfg_enable_in;

    always @(posedge core_clk or negedge reset_n) begin
        if (!reset_n) begin
            tone_valid_in <= 1'b0;
            tone_first_in <= 1'b0;
            tone_pilot_in <= 1'b0;
            tone_restart_in <= 1'b0;
            tone_column_in <= 2'd0;
            tone_index_in <= 5'd0;
            tone_data_in <= 32'd0;
            cfg_noise_in <= 12'd0;
            cfg_gain_in <= 8'd0;
            cfg_level_in <= 12'd0;
            cfg_enable_in <= 1'b0;
        end else begin
            tone_valid_in <= tone_valid;
            tone_first_in <= tone_first;
            tone_pilot_in <= tone_pilot;
            tone_restart_in <= tone_restart;
            tone_column_in <= tone_column;
            tone_index_in <= tone_index;
            tone_data_in <= tone_data;
            cfg_noise_in <= cfg_noise;
            cfg_gain_in <= cfg_gain;
            cfg_level_in <= cfg_level;
            cfg_enable_in <= cfg_enable;
        end
    end

    // scan chains are stitched in the layout
    assign scan_out = 4'd0;

    // dispatch
    wire [PIPES-1:0] reading_valid;
    wire [PIPES*5-1:0] reading_tone;
    wire candidate_valid;
    wire [4:0] candidate_tone;
    wire [31:0] bank_select;
    wire [31:0] factor_valid;
    wire [PIPES-1:0] detect_ready;
    wire result_released;
    wire [PIPES-1:0] factor_filling;
    wire write_stalled;
    wire beat_first;
    wire [4:0] beat_index;
    wire [1:0] beat_column;
    wire [31:0] beat_data;
    wire pilot_valid;
    wire restart_clear;
    wire [7:0] pilot_gain;
    wire [11:0] pilot_sigma;
    wire [PIPES-1:0] detect_start;
    wire [PIPES-1:0] detect_beat;
    wire detect_bank;
    wire detect_factors_valid;
    wire [11:0] detect_level;
    wire detect_enable;
    wire detect_last;

    tone_input #(
        .PIPES(PIPES),
        .RESULT_SLOTS(PIPES * RESULT_DEPTH)
    ) input_stage (
        .clk(core_clk),
        .rst_n(reset_n),
        .tone_valid_in(tone_valid_in),
        .tone_first_in(tone_first_in),
        .tone_pilot_in(tone_pilot_in),
        .tone_restart_in(tone_restart_in),
        .tone_column_in(tone_column_in),
        .tone_index_in(tone_index_in),
        .tone_data_in(tone_data_in),
        .cfg_noise_in(cfg_noise_in),
        .cfg_gain_in(cfg_gain_in),
        .cfg_level_in(cfg_level_in),
        .cfg_enable_in(cfg_enable_in),
        .tone_ready(tone_ready),
        .reading_valid(reading_valid),
        .reading_tone(reading_tone),
        .candidate_valid(candidate_valid),
        .candidate_tone(candidate_tone),
        .bank_select(bank_select),
        .factor_valid(factor_valid),
        .detect_ready(detect_ready),
        .result_released(result_released),
        .factor_hold((|factor_filling) | write_stalled),
        .beat_first(beat_first),
        .beat_index(beat_index),
        .beat_column(beat_column),
        .beat_data(beat_data),
        .pilot_valid(pilot_valid),
        .restart_clear(restart_clear),
        .pilot_gain(pilot_gain),
        .pilot_sigma(pilot_sigma),
        .detect_start(detect_start),
        .detect_beat(detect_beat),
        .detect_bank(detect_bank),
        .detect_factors_valid(detect_factors_valid),
        .detect_level(detect_level),
        .detect_enable(detect_enable),
        .detect_last(detect_last)
    );

    // channel estimate
    wire refresh_claim;
    wire [4:0] claim_tone;
    wire [11:0] claim_sigma;
    wire open_valid;
    wire [4:0] open_tone;
    wire tail_valid;
    wire [4:0] tail_tone;
    wire channel_write;
    wire [7:0] channel_address;
    wire [47:0] channel_data;

    channel_estimate estimate (
        .clk(core_clk),
        .rst_n(reset_n),
        .pilot_valid(pilot_valid),
        .beat_first(beat_first),
        .restart_clear(restart_clear),
        .beat_index(beat_index),
        .beat_column(beat_column),
        .beat_data(beat_data),
        .pilot_gain(pilot_gain),
        .pilot_sigma(pilot_sigma),
        .refresh_claim(refresh_claim),
        .claim_tone(claim_tone),
        .claim_sigma(claim_sigma),
        .open_valid(open_valid),
        .open_tone(open_tone),
        .tail_valid(tail_valid),
        .tail_tone(tail_tone),
        .channel_write(channel_write),
        .channel_address(channel_address),
        .channel_data(channel_data)
    );

    // memories and their arbitration
    wire [PIPES-1:0] factor_start;
    wire [4:0] factor_start_tone;
    wire [11:0] factor_start_sigma;
    wire [PIPES-1:0] factor_ready;
    wire [PIPES-1:0] h_request;
    wire [PIPES*3-1:0] h_word;
    wire [PIPES-1:0] h_grant;
    wire [PIPES-1:0] h_read_valid;
    wire [47:0] h_read_data;
    wire [PIPES-1:0] f_write_valid;
    wire [PIPES*4-1:0] f_word;
    wire [PIPES*48-1:0] f_write_data;
    wire [PIPES-1:0] f_write_ready;
    wire [PIPES-1:0] factor_done;
    wire [PIPES-1:0] read_request;
    wire [PIPES*4-1:0] read_word;
    wire [PIPES-1:0] read_bank;
    wire [PIPES*5-1:0] read_tone;
    wire [PIPES-1:0] read_valid;
    wire [PIPES*48-1:0] read_data;

    factor_store #(
        .PIPES(PIPES),
        .READERS(PIPES)
    ) store (
        .clk(core_clk),
        .rst_n(reset_n),
        .restart_clear(restart_clear),
        .channel_write(channel_write),
        .channel_address(channel_address),
        .channel_data(channel_data),
        .refresh_claim(refresh_claim),
        .claim_tone(claim_tone),
        .claim_sigma(claim_sigma),
        .open_valid(open_valid),
        .open_tone(open_tone),
        .tail_valid(tail_valid),
        .tail_tone(tail_tone),
        .reading_valid(reading_valid),
        .reading_tone(reading_tone),
        .candidate_valid(candidate_valid),
        .candidate_tone(candidate_tone),
        .bank_select(bank_select),
        .factor_valid(factor_valid),
        .factor_start(factor_start),
        .factor_start_tone(factor_start_tone),
        .factor_start_sigma(factor_start_sigma),
        .factor_ready(factor_ready),
        .h_request(h_request),
        .h_word(h_word),
        .h_grant(h_grant),
        .h_read_valid(h_read_valid),
        .h_read_data(h_read_data),
        .f_write_valid(f_write_valid),
        .f_word(f_word),
        .f_write_data(f_write_data),
        .f_write_ready(f_write_ready),
        .factor_done(factor_done),
        .write_stalled(write_stalled),
        .read_request(read_request),
        .read_word(read_word),
        .read_bank(read_bank),
        .read_tone(read_tone),
        .read_valid(read_valid),
        .read_data(read_data)
    );

    // pipes
    wire [PIPES-1:0] pipe_result_valid;
    wire [PIPES*40-1:0] pipe_result_data;
    wire [PIPES-1:0] pipe_result_last;

    genvar index;
    generate
        for (index = 0; index < PIPES; index = index + 1) begin : pipes
            pipe #(
                .PIPES(PIPES)
            ) lane (
                .clk(clk),
                .rst_n(reset_n),
                .scan_en(scan_en),
                .factor_start(factor_start[index]),
                .factor_start_tone(factor_start_tone),
                .factor_start_sigma(factor_start_sigma),
                .factor_ready(factor_ready[index]),
                .h_request(h_request[index]),
                .h_word(h_word[index*3 +: 3]),
                .h_grant(h_grant[index]),
                .h_read_valid(h_read_valid[index]),
                .h_read_data(h_read_data),
                .f_write_valid(f_write_valid[index]),
                .f_word(f_word[index*4 +: 4]),
                .f_write_data(f_write_data[index*48 +: 48]),
                .f_write_ready(f_write_ready[index]),
                .factor_done(factor_done[index]),
                .factor_filling(factor_filling[index]),
                .detect_start(detect_start[index]),
                .detect_tone(beat_index),
                .detect_bank(detect_bank),
                .detect_factors_valid(detect_factors_valid),
                .detect_level(detect_level),
                .detect_enable(detect_enable),
                .detect_last(detect_last),
                .detect_beat(detect_beat[index]),
                .detect_data(beat_data),
                .detect_ready(detect_ready[index]),
                .read_request(read_request[index]),
                .read_word(read_word[index*4 +: 4]),
                .read_bank(read_bank[index]),
                .read_tone(read_tone[index*5 +: 5]),
                .read_valid(read_valid[index]),
                .read_data(read_data[index*48 +: 48]),
                .result_valid(pipe_result_valid[index]),
                .result_data(pipe_result_data[index*40 +: 40]),
                .result_last(pipe_result_last[index])
            );
        end
    endgenerate

    // results in tone order; result_ready goes straight to the skid buffer's
    // registers, as at the top's result port, so that a word stays shown until
    // it is taken
    result_output #(
        .PIPES(PIPES),
        .DEPTH(RESULT_DEPTH)
    ) output_stage (
        .clk(core_clk),
        .rst_n(reset_n),
        .detect_valid(pipe_result_valid),
        .detect_data(pipe_result_data),
        .detect_last(pipe_result_last),
        .result_ready(result_ready),
        .result_valid(result_valid),
        .result_last(result_last),
        .result_data(result_data),
        .result_released(result_released)
    );

endmodule
