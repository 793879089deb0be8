// the top with its functional inputs held low and both resets from the bench
module scan_dut #(parameter int CHAINS = 20) (
  input clk,
  input rst_n,
  input scan_en,
  input test_mode,
  input [CHAINS-1:0] scan_in,
  output [CHAINS-1:0] scan_out
);

  bullace_mrx top (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out),
    .sample_valid(1'b0), .sample_sync(1'b0), .sample_frame(1'b0), .sample_data(48'd0),
    .result_valid(), .result_ready(1'b0), .result_last(), .result_symbol(), .result_data(),
    .axi_aclk(), .axi_aresetn(rst_n),
    .axi_awaddr(12'd0), .axi_awprot(3'd0), .axi_awvalid(1'b0), .axi_awready(),
    .axi_wdata(32'd0), .axi_wstrb(4'd0), .axi_wvalid(1'b0), .axi_wready(),
    .axi_bresp(), .axi_bvalid(), .axi_bready(1'b0),
    .axi_araddr(12'd0), .axi_arprot(3'd0), .axi_arvalid(1'b0), .axi_arready(),
    .axi_rdata(), .axi_rresp(), .axi_rvalid(), .axi_rready(1'b0));

endmodule
