module fft_butterfly (
  input  wire [31:0] delayed,
  input  wire [31:0] current,
  input  wire        second_half,
  input  wire        rotate,
  output wire [31:0] out,
  output wire [31:0] feedback
);

  wire [16:0] delayed_real = {delayed[15], delayed[15:0]};
  wire [16:0] delayed_imag = {delayed[31], delayed[31:16]};
  wire [16:0] current_real = {current[15], current[15:0]};
  wire [16:0] current_imag = {current[31], current[31:16]};

  // -j (re, im) is (im, -re)
  wire [16:0] other_real = rotate ? current_imag : current_real;
  wire [16:0] other_imag = rotate ? current_real : current_imag;

  // the negated real part of a rotated word goes in as inverted bits and a carry
  wire [16:0] sum_real = delayed_real + other_real;
  wire [16:0] difference_real = delayed_real - other_real;
  wire [16:0] sum_imag = delayed_imag + (other_imag ^ {17{rotate}}) + {16'd0, rotate};
  wire [16:0] difference_imag = delayed_imag + (other_imag ^ {17{~rotate}}) + {16'd0, ~rotate};

  assign out = second_half ? {sum_imag[16:1], sum_real[16:1]} : delayed;
  assign feedback = second_half ? {difference_imag[16:1], difference_real[16:1]} : current;

endmodule
