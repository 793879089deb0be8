// the routed partition with its functional inputs held low
module scan_dut #(parameter int CHAINS = 4) (
  input clk,
  input rst_n,
  input scan_en,
  input test_mode,
  input [CHAINS-1:0] scan_in,
  output [CHAINS-1:0] scan_out
);

  detect_partition partition (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out),
    .cfg_enable(1'b0), .cfg_gain(8'd0), .cfg_level(12'd0), .cfg_noise(12'd0),
    .result_ready(1'b0), .result_last(), .result_valid(), .result_data(),
    .tone_first(1'b0), .tone_pilot(1'b0), .tone_ready(), .tone_restart(1'b0), .tone_valid(1'b0),
    .tone_column(2'd0), .tone_data(32'd0), .tone_index(5'd0));

endmodule
