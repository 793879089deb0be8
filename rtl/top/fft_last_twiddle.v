// stage pair 2 needs W(m) only for m = 0, 16, 32, 48, 64, 96 and 144, so its
// products are built from shifts and adds. the word is swapped so that the real
// part is always K1 w1 + K2 w2 and the imaginary part K1 w2 - K2 w1, and a
// negated part is rounded as -((x + 8191) >>> 14), which equals
// (-x + 8192) >>> 14. results and latency are those of fft_twiddle with PAIR = 2.
module fft_last_twiddle #(
  parameter OFFSET = 504
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output reg         out_valid,
  output reg  [31:0] out_data,
  output wire        busy
);

  localparam [4:0] START = (512 - OFFSET) % 32;

  // controls by m, where m = 0, 2 n 16, n 16 or 3 n 16 in the quarters q = 0
  // to 3 of a block and the position is {q, n, frame}
  //   m     K1     K2    turn       swap  negated
  //   0     16384  0     -          no    none
  //   16    15137  6270  sixteenth  no    none
  //   32    11585  0     eighth     no    none
  //   48    15137  6270  sixteenth  yes   imaginary
  //   64    16384  0     -          yes   imaginary
  //   96    11585  0     eighth     yes   imaginary
  //   144   15137  6270  sixteenth  no    both
  // for an eighth turn, w1 and w2 are zr + zi and zi - zr before the swap
  function [4:0] decode;
    input [4:0] word_position;
    begin
      case (word_position[4:1])
        4'b01_01: decode = 5'b01_0_00;
        4'b01_10: decode = 5'b00_1_01;
        4'b01_11: decode = 5'b01_1_01;
        4'b10_01: decode = 5'b10_0_00;
        4'b10_10: decode = 5'b01_0_00;
        4'b10_11: decode = 5'b10_1_01;
        4'b11_01: decode = 5'b10_1_01;
        4'b11_10: decode = 5'b01_1_01;
        4'b11_11: decode = 5'b10_0_11;
        default: decode = 5'b00_0_00;
      endcase
    end
  endfunction

  // word position within the block of the stage pair, with the controls of
  // the word at that position decoded one word ahead
  reg [4:0] position;
  reg       sixteenth_turn;
  reg       eighth_turn;
  reg       swap;
  reg       negate_real;
  reg       negate_imag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
      {sixteenth_turn, eighth_turn, swap, negate_real, negate_imag} <= decode(START);
    end else if (clear) begin
      position <= START;
      {sixteenth_turn, eighth_turn, swap, negate_real, negate_imag} <= decode(START);
    end else if (in_valid) begin
      position <= position + 5'd1;
      {sixteenth_turn, eighth_turn, swap, negate_real, negate_imag} <= decode(position + 5'd1);
    end
  end

  // operands
  wire signed [15:0] data_real = in_data[15:0];
  wire signed [15:0] data_imag = in_data[31:16];
  wire signed [16:0] sum = data_real + data_imag;
  wire signed [16:0] difference = data_imag - data_real;
  wire signed [16:0] unswapped1 = eighth_turn ? sum : data_real;
  wire signed [16:0] unswapped2 = eighth_turn ? difference : data_imag;

  reg signed [16:0] operand1;
  reg signed [16:0] operand2;
  reg               operand_sixteenth_turn;
  reg               operand_eighth_turn;
  reg               operand_negate_real;
  reg               operand_negate_imag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand1 <= 17'sd0;
      operand2 <= 17'sd0;
      operand_sixteenth_turn <= 1'b0;
      operand_eighth_turn <= 1'b0;
      operand_negate_real <= 1'b0;
      operand_negate_imag <= 1'b0;
    end else begin
      operand1 <= swap ? unswapped2 : unswapped1;
      operand2 <= swap ? unswapped1 : unswapped2;
      operand_sixteenth_turn <= sixteenth_turn;
      operand_eighth_turn <= eighth_turn;
      operand_negate_real <= negate_real;
      operand_negate_imag <= negate_imag;
    end
  end

  // K1 main + K2 other, with K1 = 2^14 - 2^10 - 2^8 + 2^5 + 1 (15137),
  // 2^14 - 2^12 - 2^10 + 2^8 + 2^6 + 1 (11585) or 2^14, and K2 = 2^13 - 2^11 + 2^7 - 2
  // (6270) or 0. row8 takes ~main for -main, so 2^8 is due in the constant.
  function [29:0] shift_add;
    input [16:0] main;
    input [16:0] other;
    input        is_sixteenth;
    input        is_eighth;
    reg   [29:0] wide;
    reg   [29:0] row0;
    reg   [29:0] row5;
    reg   [29:0] row6;
    reg   [29:0] row8;
    reg   [29:0] row12;
    reg   [29:0] other_row;
    begin
      wide = {{13{main[16]}}, main};
      row0 = (is_sixteenth || is_eighth) ? wide : 30'd0;
      row5 = is_sixteenth ? wide : 30'd0;
      row6 = is_eighth ? wide : 30'd0;
      row8 = is_sixteenth ? ~wide : is_eighth ? wide : 30'd0;
      row12 = is_eighth ? wide : 30'd0;
      other_row = is_sixteenth ? {{13{other[16]}}, other} : 30'd0;
      shift_add = (wide << 14) - (row12 << 12) - (row0 << 10) + (row8 << 8) + (row6 << 6) + (row5 << 5) + row0
                + (other_row << 13) - (other_row << 11) + (other_row << 7) - (other_row << 1);
    end
  endfunction

  // the imaginary part takes -w1 as ~w1 + 1, so 6270 more is due in its constant
  wire [29:0] real_constant = operand_sixteenth_turn ? (operand_negate_real ? 30'd8447 : 30'd8448)
                                                : (operand_negate_real ? 30'd8191 : 30'd8192);
  wire [29:0] imag_constant = operand_sixteenth_turn ? (operand_negate_imag ? 30'd14717 : 30'd14718)
                                                : (operand_negate_imag ? 30'd8191 : 30'd8192);

  wire [29:0] real_total = shift_add(operand1, operand2, operand_sixteenth_turn, operand_eighth_turn) + real_constant;
  wire [29:0] imag_total = shift_add(operand2, ~operand1, operand_sixteenth_turn, operand_eighth_turn) + imag_constant;

  reg [15:0] rounded_real;
  reg [15:0] rounded_imag;
  reg        rounded_negate_real;
  reg        rounded_negate_imag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_real <= 16'd0;
      rounded_imag <= 16'd0;
      rounded_negate_real <= 1'b0;
      rounded_negate_imag <= 1'b0;
    end else begin
      rounded_real <= real_total[29:14];
      rounded_imag <= imag_total[29:14];
      rounded_negate_real <= operand_negate_real;
      rounded_negate_imag <= operand_negate_imag;
    end
  end

  // negation
  wire [15:0] result_real = (rounded_real ^ {16{rounded_negate_real}}) + {15'd0, rounded_negate_real};
  wire [15:0] result_imag = (rounded_imag ^ {16{rounded_negate_imag}}) + {15'd0, rounded_negate_imag};

  reg operand_valid;
  reg rounded_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      rounded_valid <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end else begin
      operand_valid <= in_valid && !clear;
      rounded_valid <= operand_valid && !clear;
      out_valid <= rounded_valid && !clear;
      out_data <= {result_imag, result_real};
    end
  end

  assign busy = operand_valid || rounded_valid || out_valid;

endmodule
