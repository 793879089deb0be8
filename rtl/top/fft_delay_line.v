// a clock gate in place of a load enable saves the multiplexer in front of
// every bit. it runs from the free clock, so that the line's clock passes one
// gate like the rest of the fft. the line has no reset, since the words that a
// reset leaves in it leave the fft before the first symbol, as those of the
// SRAM lines do.
module fft_delay_line #(
  parameter WORDS = 64
) (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        shift,
  input  wire [31:0] in,
  output wire [31:0] out
);

  wire line_clk;

  clock_gate gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  reg [32*WORDS-1:0] line;

  always @(posedge line_clk) begin
    line <= {line[32*WORDS-33:0], in};
  end

  assign out = line[32*WORDS-1 -: 32];

endmodule
