module tone_split (
  input  wire [31:0] first,
  input  wire [31:0] second,
  output wire [31:0] even,
  output wire [31:0] odd
);

  // first is Z(k) and second Z(256 - k), each {imaginary, real}
  wire signed [16:0] first_real = {first[15], first[15:0]};
  wire signed [16:0] first_imag = {first[31], first[31:16]};
  wire signed [16:0] second_real = {second[15], second[15:0]};
  wire signed [16:0] second_imag = {second[31], second[31:16]};

  wire signed [16:0] even_real = first_real + second_real;
  wire signed [16:0] even_imag = first_imag - second_imag;
  wire signed [16:0] odd_real = first_imag + second_imag;
  wire signed [16:0] odd_imag = second_real - first_real;

  assign even = {even_imag[16:1], even_real[16:1]};
  assign odd = {odd_imag[16:1], odd_real[16:1]};

endmodule
