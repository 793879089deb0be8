// every stage moves on the words that reach it rather than on a common enable,
// so the output depends only on the sequence of pushes, whatever the gaps.
module fft (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sram_rst_n,
  input  wire        scan_en,
  input  wire        clear,
  input  wire        push,
  input  wire [31:0] push_data,
  output reg         out_valid,
  output reg  [31:0] out_data,
  output reg  [8:0]  out_index
);

  wire gated_clk;
  wire busy;

  // the clock also runs while the reset is asserted, so that every register
  // is cleared however the gate's enable came up
  clock_gate gate (
    .clk         (clk),
    .enable      (push || clear || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // words wait two cycles for their reads in stage 0
  reg        input_valid;
  reg [31:0] input_data;
  reg        waiting_valid;
  reg [31:0] waiting_data;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data <= 32'd0;
      waiting_valid <= 1'b0;
      waiting_data <= 32'd0;
    end else begin
      input_valid <= push;
      input_data <= push_data;
      waiting_valid <= input_valid && !clear;
      waiting_data <= input_data;
    end
  end

  // stage pair 0
  wire        stage0_early_valid;
  wire        stage0_valid;
  wire [31:0] stage0_data;
  wire        stage0_busy;
  wire        stage1_valid;
  wire [31:0] stage1_data;
  wire        stage1_busy;
  wire        twiddle0_valid;
  wire [31:0] twiddle0_data;
  wire        twiddle0_busy;

  fft_sram_stage #(
    .WORDS  (256),
    .ROTATE (0),
    .OFFSET (0)
  ) stage0 (
    .clk             (gated_clk),
    .rst_n           (sram_rst_n),
    .clear           (clear),
    .early_valid     (push),
    .in_valid        (waiting_valid),
    .in_data         (waiting_data),
    .early_out_valid (stage0_early_valid),
    .out_valid       (stage0_valid),
    .out_data        (stage0_data),
    .busy            (stage0_busy)
  );

  fft_sram_stage #(
    .WORDS  (128),
    .ROTATE (1),
    .OFFSET (256)
  ) stage1 (
    .clk             (gated_clk),
    .rst_n           (sram_rst_n),
    .clear           (clear),
    .early_valid     (stage0_early_valid),
    .in_valid        (stage0_valid),
    .in_data         (stage0_data),
    .early_out_valid (),
    .out_valid       (stage1_valid),
    .out_data        (stage1_data),
    .busy            (stage1_busy)
  );

  fft_twiddle #(
    .PAIR   (0),
    .OFFSET (384)
  ) twiddle0 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (stage1_valid),
    .in_data   (stage1_data),
    .out_valid (twiddle0_valid),
    .out_data  (twiddle0_data),
    .busy      (twiddle0_busy)
  );

  // stage pair 1
  wire        stage2_valid;
  wire [31:0] stage2_data;
  wire        stage3_valid;
  wire [31:0] stage3_data;
  wire        twiddle1_valid;
  wire [31:0] twiddle1_data;
  wire        twiddle1_busy;

  fft_stage #(
    .WORDS  (64),
    .ROTATE (0),
    .OFFSET (384)
  ) stage2 (
    .clk       (gated_clk),
    .free_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (twiddle0_valid),
    .in_data   (twiddle0_data),
    .out_valid (stage2_valid),
    .out_data  (stage2_data)
  );

  fft_stage #(
    .WORDS  (32),
    .ROTATE (1),
    .OFFSET (448)
  ) stage3 (
    .clk       (gated_clk),
    .free_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (stage2_valid),
    .in_data   (stage2_data),
    .out_valid (stage3_valid),
    .out_data  (stage3_data)
  );

  fft_twiddle #(
    .PAIR   (1),
    .OFFSET (480)
  ) twiddle1 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (stage3_valid),
    .in_data   (stage3_data),
    .out_valid (twiddle1_valid),
    .out_data  (twiddle1_data),
    .busy      (twiddle1_busy)
  );

  // stage pair 2
  wire        stage4_valid;
  wire [31:0] stage4_data;
  wire        stage5_valid;
  wire [31:0] stage5_data;
  wire        twiddle2_valid;
  wire [31:0] twiddle2_data;
  wire        twiddle2_busy;

  fft_stage #(
    .WORDS  (16),
    .ROTATE (0),
    .OFFSET (480)
  ) stage4 (
    .clk       (gated_clk),
    .free_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (twiddle1_valid),
    .in_data   (twiddle1_data),
    .out_valid (stage4_valid),
    .out_data  (stage4_data)
  );

  fft_stage #(
    .WORDS  (8),
    .ROTATE (1),
    .OFFSET (496)
  ) stage5 (
    .clk       (gated_clk),
    .free_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (stage4_valid),
    .in_data   (stage4_data),
    .out_valid (stage5_valid),
    .out_data  (stage5_data)
  );

  fft_last_twiddle #(
    .OFFSET (504)
  ) twiddle2 (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (stage5_valid),
    .in_data   (stage5_data),
    .out_valid (twiddle2_valid),
    .out_data  (twiddle2_data),
    .busy      (twiddle2_busy)
  );

  // stage pair 3, whose twiddle factors are all W(0)
  wire        stage6_valid;
  wire [31:0] stage6_data;
  wire        stage7_valid;
  wire [31:0] stage7_data;

  fft_stage #(
    .WORDS  (4),
    .ROTATE (0),
    .OFFSET (504)
  ) stage6 (
    .clk       (gated_clk),
    .free_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (twiddle2_valid),
    .in_data   (twiddle2_data),
    .out_valid (stage6_valid),
    .out_data  (stage6_data)
  );

  fft_stage #(
    .WORDS  (2),
    .ROTATE (1),
    .OFFSET (508)
  ) stage7 (
    .clk       (gated_clk),
    .free_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (stage6_valid),
    .in_data   (stage6_data),
    .out_valid (stage7_valid),
    .out_data  (stage7_data)
  );

  // hold back one more word, so that the first output word of a symbol (bin 0
  // of frame A) is released by the push of the symbol's last word. a clear
  // between those two pushes then drops the whole symbol.
  reg [31:0] held_data;
  reg [8:0]  position;
  reg        primed;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= 32'd0;
      position <= 9'd1;
      primed <= 1'b0;
    end else if (clear) begin
      position <= 9'd1;
      primed <= 1'b0;
    end else if (stage7_valid) begin
      held_data <= stage7_data;
      position <= position + 9'd1;
      if (position == 9'd0) begin
        primed <= 1'b1;
      end
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
      out_index <= 9'd0;
    end else begin
      out_valid <= stage7_valid && !clear && (primed || position == 9'd0);
      out_data <= held_data;
      out_index <= position;
    end
  end

  assign busy = input_valid || waiting_valid || stage0_busy || stage1_busy || twiddle0_busy || stage2_valid
             || stage3_valid || twiddle1_busy || stage4_valid || stage5_valid || twiddle2_busy
             || stage6_valid || stage7_valid || out_valid;

endmodule
