// three products instead of four, using zr C + zi S = C (zr + zi) - zi (C - S)
// and zi C - zr S = C (zr + zi) - zr (C + S), which stay exact
module fft_complex_multiplier (
  input  wire        clk,
  input  wire [31:0] data,
  input  wire [15:0] cosine,
  input  wire [15:0] sine,
  output reg  [31:0] product
);

  wire signed [15:0] data_real = data[15:0];
  wire signed [15:0] data_imag = data[31:16];
  wire signed [15:0] cosine_value = cosine;
  wire signed [15:0] sine_value = sine;

  // operand sums, where |C - S| and |C + S| stay within 23170
  reg signed [16:0] data_sum;
  reg signed [15:0] real_part;
  reg signed [15:0] imag_part;
  reg signed [15:0] cosine_factor;
  reg signed [15:0] difference_factor;
  reg signed [15:0] sum_factor;

  always @(posedge clk) begin
    data_sum <= data_real + data_imag;
    real_part <= data_real;
    imag_part <= data_imag;
    cosine_factor <= cosine_value;
    difference_factor <= cosine_value - sine_value;
    sum_factor <= cosine_value + sine_value;
  end

  // partial products
  // Each factor is split into a signed upper byte and an unsigned lower byte, and the two halves of
  // each product are added in the rounding stage. A whole 17 by 16 bit product did not fit the period
  // after placement, and the split keeps the latency and every bit of the result.
  wire signed [8:0] cosine_low = {1'b0, cosine_factor[7:0]};
  wire signed [7:0] cosine_high = cosine_factor[15:8];
  wire signed [8:0] difference_low = {1'b0, difference_factor[7:0]};
  wire signed [7:0] difference_high = difference_factor[15:8];
  wire signed [8:0] sum_low = {1'b0, sum_factor[7:0]};
  wire signed [7:0] sum_high = sum_factor[15:8];

  reg signed [25:0] common_low;
  reg signed [24:0] common_high;
  reg signed [24:0] imag_low;
  reg signed [23:0] imag_high;
  reg signed [24:0] real_low;
  reg signed [23:0] real_high;

  always @(posedge clk) begin
    common_low <= data_sum * cosine_low;
    common_high <= data_sum * cosine_high;
    imag_low <= imag_part * difference_low;
    imag_high <= imag_part * difference_high;
    real_low <= real_part * sum_low;
    real_high <= real_part * sum_high;
  end

  // whole products and rounding
  wire signed [32:0] common_product = (common_high <<< 8) + common_low;
  wire signed [32:0] imag_product = (imag_high <<< 8) + imag_low;
  wire signed [32:0] real_product = (real_high <<< 8) + real_low;
  wire signed [32:0] real_sum = common_product - imag_product + 33'sd8192;
  wire signed [32:0] imag_sum = common_product - real_product + 33'sd8192;

  always @(posedge clk) begin
    product <= {imag_sum[29:14], real_sum[29:14]};
  end

endmodule
