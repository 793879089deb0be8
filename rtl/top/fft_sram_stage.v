// the read is issued on early_valid, two cycles before the word arrives on
// in_valid, and early_out_valid leads out_valid by two cycles in the same way.
module fft_sram_stage #(
  parameter WORDS  = 256,
  parameter ROTATE = 0,
  parameter OFFSET = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        early_valid,
  input  wire        in_valid,
  input  wire [31:0] in_data,
  output wire        early_out_valid,
  output reg         out_valid,
  output reg  [31:0] out_data,
  output wire        busy
);

  localparam HALF_BIT = $clog2(WORDS);
  localparam BITS = (ROTATE != 0) ? HALF_BIT + 2 : HALF_BIT + 1;
  localparam [BITS-1:0] START = (512 - OFFSET) % (1 << BITS);

  // counted on the reads, where an early_valid with clear is the first new word
  reg  [BITS-1:0] position;
  wire [BITS-1:0] read_position = clear ? START : position;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else if (early_valid) begin
      position <= read_position + 1'b1;
    end else if (clear) begin
      position <= START;
    end
  end

  // the position bits above the address wait with the read, they give the
  // half and, for -j, the quarter of the stage pair's block
  wire [HALF_BIT-1:0]      read_address = read_position[HALF_BIT-1:0];
  wire [BITS-HALF_BIT-1:0] read_block = read_position[BITS-1:HALF_BIT];

  reg                      pending_valid;
  reg [HALF_BIT-1:0]       pending_address;
  reg [BITS-HALF_BIT-1:0]  pending_block;
  reg [HALF_BIT-1:0]       ready_address;
  reg [BITS-HALF_BIT-1:0]  ready_block;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_address <= {HALF_BIT{1'b0}};
      pending_block <= {(BITS - HALF_BIT){1'b0}};
      ready_address <= {HALF_BIT{1'b0}};
      ready_block <= {(BITS - HALF_BIT){1'b0}};
    end else begin
      pending_valid <= early_valid;
      pending_address <= read_address;
      pending_block <= read_block;
      ready_address <= pending_address;
      ready_block <= pending_block;
    end
  end

  wire second_half = ready_block[0];
  wire rotate = (ROTATE != 0) && ready_block[BITS-HALF_BIT-1] && ready_block[0];

  assign early_out_valid = pending_valid && !clear;

  // read data register beside the macro, with nothing in front of it
  wire [31:0] memory_data;
  reg  [31:0] delayed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= 32'd0;
    end else begin
      delayed <= memory_data;
    end
  end

  wire [31:0] result;
  wire [31:0] feedback;

  fft_butterfly butterfly (
    .delayed     (delayed),
    .current     (in_data),
    .second_half (second_half),
    .rotate      (rotate),
    .out         (result),
    .feedback    (feedback)
  );

  reg                write_valid;
  reg [HALF_BIT-1:0] write_address;
  reg [31:0]         write_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
      write_valid <= 1'b0;
      write_address <= {HALF_BIT{1'b0}};
      write_data <= 32'd0;
    end else begin
      out_valid <= in_valid && !clear;
      out_data <= result;
      write_valid <= in_valid && !clear;
      write_address <= ready_address;
      write_data <= feedback;
    end
  end

  wire [7:0] memory_write_address = write_address;
  wire [7:0] memory_read_address = read_address;

  // the feedback word is written to the address that it was read from, one
  // cycle after the butterfly. the reads in that cycle are of the next three
  // words at most, which the delay of 128 or 256 words keeps at other addresses.
  sram_2p_256x32 memory (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (memory_write_address),
    .write_data    (write_data),
    .read_enable   (early_valid),
    .read_address  (memory_read_address),
    .read_data     (memory_data)
  );

  assign busy = pending_valid || out_valid || write_valid;

endmodule
