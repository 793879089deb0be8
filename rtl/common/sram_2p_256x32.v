// port A of the macro writes and port B reads. read_data changes after the edge
// that takes read_enable and holds until the next read. it must go straight
// into a register beside the macro, because the access takes up to 5.5 ns at
// the slow corner. the macro has no collision handling, so an address must
// never be read and written in the same cycle.
module sram_2p_256x32 (
  input  wire        clk,
  input  wire        write_enable,   // write write_data at write_address
  input  wire [7:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read_enable,    // read read_address, data on read_data one edge later
  input  wire [7:0]  read_address,
  output wire [31:0] read_data
);

  RM_IHPSG13_2P_256x32_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // no read of the address being written
  always @(posedge clk) begin
    if (write_enable && read_enable) begin
      assert (write_address != read_address)
        else $error("sram_2p_256x32: address %0d read and written in one cycle", write_address);
    end
  end

endmodule
