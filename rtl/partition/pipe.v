module pipe #(
    parameter PIPES = 1
) (
    input clk,
    input rst_n,
    input scan_en,

    input factor_start,
    input [4:0] factor_start_tone,
    input [11:0] factor_start_sigma,
    output factor_ready,
    output h_request,
    output [2:0] h_word,
    input h_grant,
    input h_read_valid,
    input [47:0] h_read_data,
    output f_write_valid,
    output [3:0] f_word,
    output [47:0] f_write_data,
    input f_write_ready,
    output factor_done,
    output factor_filling,

    input detect_start,
    input [4:0] detect_tone,
    input detect_bank,
    input detect_factors_valid,
    input [11:0] detect_level,
    input detect_enable,
    input detect_last,
    input detect_beat,
    input [31:0] detect_data,
    output detect_ready,
    output read_request,
    output [3:0] read_word,
    output read_bank,
    output [4:0] read_tone,
    input read_valid,
    input [47:0] read_data,
    output result_valid,
    output [39:0] result_data,
    output result_last
);

    wire factor_busy;
    wire detect_busy;
    wire factor_clock;
    wire detect_clock;

    // the engines' clocks also run while the reset is asserted, so that every
    // register of an engine is cleared however the gate's enable came up
    wire resetting = ~rst_n;

    clock_gate factor_gate (
        .clk(clk),
        .enable(factor_busy | factor_start | resetting),
        .test_enable(scan_en),
        .gated_clk(factor_clock)
    );

    clock_gate detect_gate (
        .clk(clk),
        .enable(detect_busy | detect_start | resetting),
        .test_enable(scan_en),
        .gated_clk(detect_clock)
    );

    // With more pipes several factor engines can write the bank that the data
    // tones read, and tone_input lets no tone in while a queue holds 14 words.
    // Up to five data tones still read after that, so a queue can reach 31.
    factor_engine #(
        .QUEUE_DEPTH(PIPES == 1 ? 3 : 32),
        .QUEUE_FILL(PIPES == 1 ? 3 : 14)
    ) factor (
        .clk(factor_clock),
        .rst_n(rst_n),
        .start(factor_start),
        .start_tone(factor_start_tone),
        .start_sigma(factor_start_sigma),
        .ready(factor_ready),
        .busy(factor_busy),
        .h_req(h_request),
        .h_word(h_word),
        .h_grant(h_grant),
        .h_rvalid(h_read_valid),
        .h_rdata(h_read_data),
        .f_wvalid(f_write_valid),
        .f_word(f_word),
        .f_wdata(f_write_data),
        .f_wready(f_write_ready),
        .done(factor_done),
        .done_tone(),
        .filling(factor_filling)
    );

    detect_engine detect (
        .clk(detect_clock),
        .rst_n(rst_n),
        .start(detect_start),
        .start_tone(detect_tone),
        .start_bank(detect_bank),
        .start_valid(detect_factors_valid),
        .start_level(detect_level),
        .start_enable(detect_enable),
        .start_last(detect_last),
        .y_valid(detect_beat),
        .y_data(detect_data),
        .ready(detect_ready),
        .busy(detect_busy),
        .rd_req(read_request),
        .rd_word(read_word),
        .rd_bank(read_bank),
        .rd_tone(read_tone),
        .rd_valid(read_valid),
        .rd_data(read_data),
        .res_valid(result_valid),
        .res_data(result_data),
        .res_last(result_last)
    );

endmodule
