`timescale 1ns/1ps

// Scan shift through every chain of a routed netlist: a random stream goes into each scan_in,
// and each scan_out must give it back, bit for bit and never unknown, a fixed number of shifts
// later. Outputs are sampled just after the edge, so a chain of N registers shows N - 1.
module scan_shift_tb;

  parameter string TOP = "detect_partition";
  parameter int CHAINS = 4;
  parameter int MAX_LENGTH = 4096;

  localparam real HALF_PERIOD = 20.0;
  localparam int SHIFTS = 2 * MAX_LENGTH + 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  scan_dut #(.CHAINS(CHAINS)) dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out));

  logic [CHAINS-1:0] sent [0:SHIFTS-1];
  logic [CHAINS-1:0] seen [0:SHIFTS-1];

  initial begin
    int errors;
    errors = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(negedge clk);

    // shift: inputs change away from the rising edge, outputs are sampled just before it
    for (int t = 0; t < SHIFTS; t++) begin
      sent[t] = CHAINS'($urandom);
      scan_in = sent[t];
      @(posedge clk);
      #1;
      seen[t] = scan_out;
      @(negedge clk);
    end

    for (int c = 0; c < CHAINS; c++) begin
      int length;
      length = -1;
      for (int l = 1; l <= MAX_LENGTH && length < 0; l++) begin
        bit match;
        match = 1'b1;
        for (int t = l; t < SHIFTS && match; t++)
          if (seen[t][c] !== sent[t - l][c])
            match = 1'b0;
        if (match)
          length = l;
      end
      if (length < 0) begin
        $display("ERROR chain %0d: scan_out never repeats scan_in within %0d shifts", c, MAX_LENGTH);
        errors++;
      end else begin
        $display("SCAN chain %0d: %0d registers from scan_in to scan_out", c, length + 1);
      end
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", errors);
    $finish;
  end

endmodule
