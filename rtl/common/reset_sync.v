module reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n
);

  // the reset is sampled as data, so that it asserts and releases on an edge of
  // clk. these two registers therefore have no reset of their own.
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // the tester drives the reset directly in test mode
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
