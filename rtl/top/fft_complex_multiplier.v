// three products instead of four, using zr C + zi S = C (zr + zi) - zi (C - S)
// and zi C - zr S = C (zr + zi) - zr (C + S), which stay exact
module fft_complex_multiplier (
  input  wire        clk,
  input  wire        rst_n,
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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_sum <= 17'sd0;
      real_part <= 16'sd0;
      imag_part <= 16'sd0;
      cosine_factor <= 16'sd0;
      difference_factor <= 16'sd0;
      sum_factor <= 16'sd0;
    end else begin
      data_sum <= data_real + data_imag;
      real_part <= data_real;
      imag_part <= data_imag;
      cosine_factor <= cosine_value;
      difference_factor <= cosine_value - sine_value;
      sum_factor <= cosine_value + sine_value;
    end
  end

  // products
  reg signed [32:0] common_product;
  reg signed [31:0] imag_product;
  reg signed [31:0] real_product;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_product <= 33'sd0;
      imag_product <= 32'sd0;
      real_product <= 32'sd0;
    end else begin
      common_product <= data_sum * cosine_factor;
      imag_product <= imag_part * difference_factor;
      real_product <= real_part * sum_factor;
    end
  end

  // rounding
  wire signed [32:0] real_sum = common_product - imag_product + 33'sd8192;
  wire signed [32:0] imag_sum = common_product - real_product + 33'sd8192;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 32'd0;
    end else begin
      product <= {imag_sum[29:14], real_sum[29:14]};
    end
  end

endmodule
