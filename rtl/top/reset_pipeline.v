module reset_pipeline #(
  parameter DEPTH  = 5,
  parameter COPIES = 1
) (
  input  wire              clk,
  input  wire              reset_in_n,
  input  wire              test_mode,
  output wire [COPIES-1:0] reset_out_n
);

  // Plain registers that sample the stage before, so that the reset asserts and releases through the same
  // number of edges in every region. They carry no reset of their own and sit on the scan chains, so in
  // test mode each stage passes its input on and the region takes the level of rst_n, as the tester drives it.
  (* keep *) reg [DEPTH-2:0]  stage;
  (* keep *) reg [COPIES-1:0] final_stage;

  wire [DEPTH-2:0] stage_out_n;

  // line to the region
  always @(posedge clk) begin
    stage[0] <= reset_in_n;
  end

  assign stage_out_n[0] = test_mode ? reset_in_n : stage[0];

  genvar k;
  generate
    for (k = 1; k < DEPTH - 1; k = k + 1) begin : line
      always @(posedge clk) begin
        stage[k] <= stage_out_n[k-1];
      end

      assign stage_out_n[k] = test_mode ? stage_out_n[k-1] : stage[k];
    end
  endgenerate

  // equal copies at the region's loads, each driving its own share
  always @(posedge clk) begin
    final_stage <= {COPIES{stage_out_n[DEPTH-2]}};
  end

  assign reset_out_n = test_mode ? {COPIES{stage_out_n[DEPTH-2]}} : final_stage;

endmodule
