// unit testbench of the FFT. the stimulus and the expected words come from
// make_vectors.py (+vectors=DIR). every output word is compared in order with
// the next expected one. at a clear, the words not yet out are skipped, but
// only if their releasing push was less than LATENCY cycles before.
`timescale 1ns / 1ps

module fft_tb;

  localparam MAX_CYCLES = 65536;
  localparam MAX_WORDS = 32768;
  localparam LATENCY = 64;

  reg        clk = 1'b0;
  reg        rst_n = 1'b1;
  reg        clear = 1'b0;
  reg        push = 1'b0;
  reg [31:0] push_data = 32'd0;
  wire        out_valid;
  wire [31:0] out_data;
  wire [8:0]  out_index;

  fft dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sram_rst_n (rst_n),
    .scan_en    (1'b0),
    .clear      (clear),
    .push       (push),
    .push_data  (push_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_index  (out_index)
  );

  always #3.333 clk = ~clk;

  reg [33:0] stimulus [0:MAX_CYCLES-1];
  reg [95:0] expected [0:MAX_WORDS-1];
  integer cycles;
  integer words;
  integer next;
  integer segment;
  integer checked;
  integer skipped;
  integer errors;
  integer cycle;
  reg [8*256-1:0] vectors;

  task automatic fail(input [8*200-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("cycle %0d: %0s", cycle, message);
      end
    end
  endtask

  // compare one output word with the next expected one
  task automatic check_output;
    reg [31:0] release_cycle;
    reg [15:0] word_segment;
    reg [8:0]  word_index;
    reg [31:0] word_data;
    begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid unknown");
      end else if (out_valid) begin
        if (next >= words) begin
          fail("output word beyond the expected ones");
        end else begin
          {release_cycle, word_segment, word_index, word_data} = {expected[next][95:48], expected[next][40:0]};
          if (word_segment != segment[15:0]) begin
            fail("output word of a later segment");
          end else if (out_index !== word_index || out_data !== word_data) begin
            if (errors < 10) begin
              $display("cycle %0d: word %0d: index %0d data %08h, expected index %0d data %08h",
                       cycle, next, out_index, out_data, word_index, word_data);
            end
            fail("output mismatch");
          end
          checked = checked + 1;
          next = next + 1;
        end
      end
    end
  endtask

  // words of the old segment that were due must be out by now
  task automatic close_segment;
    begin
      while (next < words && expected[next][63:48] == segment[15:0]) begin
        if (expected[next][95:64] + LATENCY <= cycle) begin
          if (errors < 10) begin
            $display("cycle %0d: word %0d released at cycle %0d never came out",
                     cycle, next, expected[next][95:64]);
          end
          fail("missing output word");
        end
        skipped = skipped + 1;
        next = next + 1;
      end
      segment = segment + 1;
    end
  endtask

  initial begin
    integer file;
    integer count;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/fft/unit";
    end
    file = $fopen({vectors, "/sizes.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: no vectors in %0s", vectors);
      $fatal(1);
    end
    count = $fscanf(file, "%d %d", cycles, words);
    $fclose(file);
    $readmemh({vectors, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({vectors, "/expected.hex"}, expected, 0, words - 1);

    next = 0;
    segment = 0;
    checked = 0;
    skipped = 0;
    errors = 0;
    cycle = -1;

    // a falling edge, so that every register sees the asynchronous reset
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      check_output;
      {clear, push, push_data} = stimulus[cycle];
      if (clear) begin
        close_segment;
      end
    end
    @(negedge clk);
    check_output;
    close_segment;

    $display("fft: %0d cycles, %0d words checked, %0d skipped at clears, %0d errors",
             cycles, checked, skipped, errors);
    if (errors == 0 && checked > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #10ms;
    $display("FAIL: watchdog");
    $fatal(1);
  end

endmodule
