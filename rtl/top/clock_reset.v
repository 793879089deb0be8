module clock_reset (
  input  wire clk,
  input  wire core_clk,
  input  wire rst_n,
  input  wire axi_aresetn,
  input  wire test_mode,
  input  wire divider_clear_n,
  input  wire divider_reset_n,
  output wire core_reset_n,
  output wire axi_clock,
  output reg  axi_clock_high,
  output wire axi_reset_n,
  output wire axi_aclk
);

  // core reset
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // The divider is cleared synchronously by the AXI region's copy of the core reset, so that a high
  // phase of the AXI clock is never cut short. Its own reset pin follows two cycles later, when the
  // register is already low.
  always @(posedge core_clk or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      axi_clock_high <= 1'b0;
    end else begin
      axi_clock_high <= divider_clear_n & ~axi_clock_high;
    end
  end

  // AXI clock, clk itself in test mode. the mux takes clk ungated, so that in test
  // mode the AXI registers sit one cell from clk like every other register.
  clock_mux u_axi_clock_mux (
    .clock_0   (axi_clock_high),
    .clock_1   (clk),
    .select    (test_mode),
    .clock_out (axi_clock)
  );

  clock_buffer u_axi_clock_buffer (
    .clock_in  (axi_clock),
    .clock_out (axi_aclk)
  );

  // AXI reset
  reset_sync u_axi_reset_sync (
    .clk         (axi_clock),
    .reset_in_n  (axi_aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

endmodule
