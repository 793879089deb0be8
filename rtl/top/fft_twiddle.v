module fft_twiddle #(
  parameter PAIR   = 0,
  parameter OFFSET = 384
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output reg         out_valid,
  output wire [31:0] out_data,
  output wire        busy
);

  localparam BITS = 9 - 2 * PAIR;
  localparam [BITS-1:0] START = (512 - OFFSET) % (1 << BITS);

  // word position within the block of the stage pair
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

  // m = 0, 2 n 4^PAIR, n 4^PAIR or 3 n 4^PAIR in quarters q = 0 to 3
  wire [8:0] extended = position;
  wire [1:0] quarter = position[BITS-1:BITS-2];
  wire [5:0] index = extended[6:1];
  wire [5:0] index_scaled = index << (2 * PAIR);
  wire [7:0] single = {2'b00, index_scaled};
  wire [7:0] double = {1'b0, index_scaled, 1'b0};
  wire [7:0] triple = single + double;

  reg [7:0] exponent;

  always @(*) begin
    case (quarter)
      2'd0: exponent = 8'd0;
      2'd1: exponent = double;
      2'd2: exponent = single;
      default: exponent = triple;
    endcase
  end

  wire [15:0] cosine;
  wire [15:0] sine;

  fft_twiddle_rom rom (
    .exponent (exponent),
    .cosine   (cosine),
    .sine     (sine)
  );

  reg sum_valid;
  reg product_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid && !clear;
      product_valid <= sum_valid && !clear;
      out_valid <= product_valid && !clear;
    end
  end

  fft_complex_multiplier multiplier (
    .clk     (clk),
    .data    (in_data),
    .cosine  (cosine),
    .sine    (sine),
    .product (out_data)
  );

  assign busy = sum_valid || product_valid || out_valid;

endmodule
