// Result words of the data symbols that the bench measures, each symbol's 32 words taken with
// result_ready high. A pipe's own words lie PIPES words apart, so the spacing is taken over PIPES
// words and divided by PIPES: with two pipes the words alternate 8 and 9 cycles apart.
module word_rate #(
  parameter int PIPES = 1
) (
  input logic clk,
  input logic rst_n,
  input logic result_valid,
  input logic result_ready,
  input logic result_last,
  input bit measuring
);

  longint cycle;
  longint words [$];
  bit ready_fell;
  longint span_sum;
  int spans;

  initial begin
    cycle = 0;
    ready_fell = 1'b0;
    span_sum = 0;
    spans = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      words.delete();
      ready_fell = 1'b0;
    end else begin
      if (words.size() > 0 && !result_ready)
        ready_fell = 1'b1;
      if (result_valid && result_ready) begin
        words.push_back(cycle);
        if (result_last) begin
          if (measuring && !ready_fell && words.size() == 32) begin
            for (int n = PIPES; n < 32; n++)
              span_sum += words[n] - words[n - PIPES];
            spans += 32 - PIPES;
          end
          words.delete();
          ready_fell = 1'b0;
        end
      end
    end
  end

  // printed when the measurement ends, ahead of the bench's last line
  always @(negedge measuring)
    if (spans > 0)
      $display("FIGURE data_tone_cycles %0.2f (%0d symbols)", real'(span_sum) / real'(spans * PIPES),
               spans / (32 - PIPES));

endmodule

bind detect_partition_tb word_rate #(.PIPES(PIPES)) rate (.*);
