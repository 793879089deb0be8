module reset_sync #(
  parameter ASYNC_ASSERT = 0
) (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n
);

  reg first_stage;
  reg second_stage;

  // With ASYNC_ASSERT at 0 the reset is sampled as data, so that it asserts and releases on an edge of
  // clk, and these two registers have no reset of their own. With ASYNC_ASSERT at 1 the reset clears
  // both at once and only its release waits for two edges, so that the logic behind it is cleared as
  // soon as its source is.
  generate
    if (ASYNC_ASSERT) begin : assert_at_once
      always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
          first_stage <= 1'b0;
          second_stage <= 1'b0;
        end else begin
          first_stage <= 1'b1;
          second_stage <= first_stage;
        end
      end
    end else begin : assert_on_edge
      always @(posedge clk) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
      end
    end
  endgenerate

  // the tester drives the reset directly in test mode
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
