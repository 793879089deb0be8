module fft_stage #(
  parameter WORDS  = 64,
  parameter ROTATE = 0,
  parameter OFFSET = 384
) (
  input  wire        clk,
  input  wire        free_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        clear,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output reg         out_valid,
  output reg  [31:0] out_data
);

  localparam HALF_BIT = $clog2(WORDS);
  localparam BITS = (ROTATE != 0) ? HALF_BIT + 2 : HALF_BIT + 1;
  localparam [BITS-1:0] START = (512 - OFFSET) % (1 << BITS);

  // the stages before hold back OFFSET words, so the position of the
  // first word after a clear is -OFFSET
  reg [BITS-1:0] position;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else if (clear) begin
      position <= START;
    end else if (in_valid) begin
      position <= position + 1'b1;
    end
  end

  // -j on the last quarter of each block of the stage pair
  wire second_half = position[HALF_BIT];
  wire rotate = (ROTATE != 0) && position[BITS-1] && position[HALF_BIT];

  wire [31:0] delayed;
  wire [31:0] result;
  wire [31:0] feedback;

  fft_delay_line #(
    .WORDS (WORDS)
  ) delay_line (
    .clk     (free_clk),
    .scan_en (scan_en),
    .shift   (in_valid),
    .in      (feedback),
    .out     (delayed)
  );

  fft_butterfly butterfly (
    .delayed     (delayed),
    .current     (in_data),
    .second_half (second_half),
    .rotate      (rotate),
    .out         (result),
    .feedback    (feedback)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && !clear;
    end
  end

  // data words follow their valid and need no reset
  always @(posedge clk) begin
    out_data <= result;
  end

endmodule
