module fft_delay_line #(
  parameter WORDS = 64
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        shift,
  input  wire [31:0] in,
  output wire [31:0] out
);

  reg [32*WORDS-1:0] line;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= {32*WORDS{1'b0}};
    end else if (shift) begin
      line <= {line[32*WORDS-33:0], in};
    end
  end

  assign out = line[32*WORDS-1 -: 32];

endmodule
