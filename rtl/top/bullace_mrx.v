module bullace_mrx (
  input  wire        clk,
  input  wire        rst_n,

  // samples
  input  wire        sample_valid,
  input  wire        sample_sync,
  input  wire        sample_frame,
  input  wire [47:0] sample_data,

  // results
  output wire        result_valid,
  input  wire        result_ready,
  output wire        result_last,
  output wire [7:0]  result_symbol,
  output wire [39:0] result_data,

  // configuration
  output wire        axi_aclk,
  input  wire        axi_aresetn,
  input  wire [11:0] axi_awaddr,
  input  wire [2:0]  axi_awprot,
  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  output wire [1:0]  axi_bresp,
  output wire        axi_bvalid,
  input  wire        axi_bready,
  input  wire [11:0] axi_araddr,
  input  wire [2:0]  axi_arprot,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  output wire [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,
  output wire        axi_rvalid,
  input  wire        axi_rready,

  // test
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [19:0] scan_in,
  output wire [19:0] scan_out
);

  // clocks and resets
  // the top's own registers run on a free-running gate, so that every register of
  // both levels sits one gate stage from clk, as the gated engines do. this keeps
  // the tree balanced alike and makes zero-delay simulation order match silicon.
  wire core_clk;

  clock_gate u_core_clock_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  wire core_reset_n;
  wire axi_clock;
  wire axi_reset_n;
  wire axi_clock_high;
  wire axi_core_reset_n;
  wire divider_reset_n;

  clock_reset u_clock_reset (
    .clk                (clk),
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .axi_aresetn        (axi_aresetn),
    .test_mode          (test_mode),
    .divider_clear_n    (axi_core_reset_n),
    .divider_reset_n    (divider_reset_n),
    .core_reset_n       (core_reset_n),
    .axi_clock          (axi_clock),
    .axi_clock_high     (axi_clock_high),
    .axi_reset_n        (axi_reset_n),
    .axi_aclk           (axi_aclk)
  );

  // core reset pipelines
  // The synchronized core reset reaches every region through the same number of register stages, so that
  // every region enters and leaves reset on the same edge of clk. The stages stand about a millimetre
  // apart on the way from the synchronizer to the region's loads. Every pipeline runs on core_clk, one
  // gate from clk like the FFT's and the partitions' own registers, since a register on clk itself
  // would take the clock at the root of the tree, over 2 ns ahead of every other register.
  localparam RESET_DEPTH = 5;

  // The FFT's SRAM stages, each partition link of the corner turn and each partition queue of the
  // merge take a copy of their own from the last stage, beside their loads. The rest of the corner turn
  // and of the merge shares the copy of partition 1, nearest the middle of the die. No region takes more
  // than four copies, since the stage before them also drives each copy's test-mode bypass.
  wire [1:0] fft_reset_n;
  wire       sample_reset_n;
  wire [3:0] turn_reset_n;
  wire [3:0] merge_reset_n;
  wire [3:0] partition_rst_n;

  reset_pipeline #(
    .DEPTH  (RESET_DEPTH),
    .COPIES (2)
  ) u_reset_fft (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (fft_reset_n)
  );

  reset_pipeline #(
    .DEPTH (RESET_DEPTH)
  ) u_reset_sample_input (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (sample_reset_n)
  );

  reset_pipeline #(
    .DEPTH  (RESET_DEPTH),
    .COPIES (4)
  ) u_reset_corner_turn (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (turn_reset_n)
  );

  reset_pipeline #(
    .DEPTH  (RESET_DEPTH),
    .COPIES (4)
  ) u_reset_result_merge (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (merge_reset_n)
  );

  reset_pipeline #(
    .DEPTH (RESET_DEPTH)
  ) u_reset_axi (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_core_reset_n)
  );

  // The divider's own reset pin follows the AXI region's copy two edges later. Its synchronizer stands
  // outside the clock and reset logic, so that it is placed with the divider under the AXI pins.
  reset_sync u_divider_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (axi_core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (divider_reset_n)
  );

  reset_pipeline #(
    .DEPTH (RESET_DEPTH)
  ) u_reset_partition0 (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (partition_rst_n[0])
  );

  reset_pipeline #(
    .DEPTH (RESET_DEPTH)
  ) u_reset_partition1 (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (partition_rst_n[1])
  );

  reset_pipeline #(
    .DEPTH (RESET_DEPTH)
  ) u_reset_partition2 (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (partition_rst_n[2])
  );

  reset_pipeline #(
    .DEPTH (RESET_DEPTH)
  ) u_reset_partition3 (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (partition_rst_n[3])
  );

  // sample input and FFT
  wire        fft_clear;
  wire        fft_push;
  wire [31:0] fft_push_data;
  wire        fft_valid;
  wire [31:0] fft_data;
  wire [8:0]  fft_index;
  wire        descriptor_valid;
  wire [7:0]  descriptor_number;
  wire        descriptor_pilot;
  wire [1:0]  descriptor_rotation;
  wire        descriptor_restart;
  wire        descriptor_drop;
  wire        abandoned_valid;
  wire [1:0]  abandoned_count;
  wire        framed;
  wire [1:0]  pilot_count;
  wire [31:0] symbol_count;
  wire [15:0] cut_drops;
  wire [15:0] busy_drops;
  wire [15:0] resync_count;

  sample_input u_sample_input (
    .clk                 (core_clk),
    .reset_n             (sample_reset_n),
    .sample_valid        (sample_valid),
    .sample_sync         (sample_sync),
    .sample_frame        (sample_frame),
    .sample_data         (sample_data),
    .fft_clear           (fft_clear),
    .fft_push            (fft_push),
    .fft_push_data       (fft_push_data),
    .descriptor_valid    (descriptor_valid),
    .descriptor_number   (descriptor_number),
    .descriptor_pilot    (descriptor_pilot),
    .descriptor_rotation (descriptor_rotation),
    .descriptor_restart  (descriptor_restart),
    .descriptor_drop     (descriptor_drop),
    .abandoned_valid     (abandoned_valid),
    .abandoned_count     (abandoned_count),
    .framed              (framed),
    .rotation            (pilot_count),
    .symbol_count        (symbol_count),
    .cut_drops           (cut_drops),
    .resync_count        (resync_count)
  );

  fft u_fft (
    .clk        (clk),
    .rst_n      (fft_reset_n[0]),
    .sram_rst_n (fft_reset_n[1]),
    .scan_en    (scan_en),
    .clear      (fft_clear),
    .push       (fft_push),
    .push_data  (fft_push_data),
    .out_valid  (fft_valid),
    .out_data   (fft_data),
    .out_index  (fft_index)
  );

  // corner turn
  wire         shadow_load;
  wire [11:0]  shadow_noise;
  wire [7:0]   shadow_gain;
  wire [11:0]  shadow_level;
  wire         shadow_enable;
  wire         queue_push;
  wire [7:0]   queue_number;
  wire [3:0]   tone_valid;
  wire [3:0]   tone_ready;
  wire [3:0]   tone_first;
  wire [3:0]   tone_pilot;
  wire [3:0]   tone_restart;
  wire [7:0]   tone_column;
  wire [19:0]  tone_index;
  wire [127:0] tone_data;
  wire [47:0]  cfg_noise;
  wire [31:0]  cfg_gain;
  wire [47:0]  cfg_level;
  wire [3:0]   cfg_enable;

  corner_turn u_corner_turn (
    .clk                 (core_clk),
    .reset_n             (turn_reset_n[1]),
    .link_reset_n        (turn_reset_n),
    .fft_valid           (fft_valid),
    .fft_data            (fft_data),
    .fft_index           (fft_index),
    .descriptor_valid    (descriptor_valid),
    .descriptor_number   (descriptor_number),
    .descriptor_pilot    (descriptor_pilot),
    .descriptor_rotation (descriptor_rotation),
    .descriptor_restart  (descriptor_restart),
    .descriptor_drop     (descriptor_drop),
    .fft_clear           (fft_clear),
    .abandoned_valid     (abandoned_valid),
    .abandoned_count     (abandoned_count),
    .shadow_load         (shadow_load),
    .shadow_noise        (shadow_noise),
    .shadow_gain         (shadow_gain),
    .shadow_level        (shadow_level),
    .shadow_enable       (shadow_enable),
    .queue_push          (queue_push),
    .queue_number        (queue_number),
    .busy_drops          (busy_drops),
    .tone_valid          (tone_valid),
    .tone_first          (tone_first),
    .tone_pilot          (tone_pilot),
    .tone_restart        (tone_restart),
    .tone_column         (tone_column),
    .tone_index          (tone_index),
    .tone_data           (tone_data),
    .cfg_noise           (cfg_noise),
    .cfg_gain            (cfg_gain),
    .cfg_level           (cfg_level),
    .cfg_enable          (cfg_enable),
    .tone_ready          (tone_ready)
  );

  // partitions
  wire [3:0]   part_valid;
  wire [3:0]   part_ready;
  wire [3:0]   part_last;
  wire [159:0] part_data;

  detect_partition u_partition0 (
    .clk          (clk),
    .rst_n        (partition_rst_n[0]),
    .tone_valid   (tone_valid[0]),
    .tone_ready   (tone_ready[0]),
    .tone_first   (tone_first[0]),
    .tone_pilot   (tone_pilot[0]),
    .tone_restart (tone_restart[0]),
    .tone_column  (tone_column[1:0]),
    .tone_index   (tone_index[4:0]),
    .tone_data    (tone_data[31:0]),
    .cfg_noise    (cfg_noise[11:0]),
    .cfg_gain     (cfg_gain[7:0]),
    .cfg_level    (cfg_level[11:0]),
    .cfg_enable   (cfg_enable[0]),
    .result_valid (part_valid[0]),
    .result_ready (part_ready[0]),
    .result_last  (part_last[0]),
    .result_data  (part_data[39:0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  detect_partition u_partition1 (
    .clk          (clk),
    .rst_n        (partition_rst_n[1]),
    .tone_valid   (tone_valid[1]),
    .tone_ready   (tone_ready[1]),
    .tone_first   (tone_first[1]),
    .tone_pilot   (tone_pilot[1]),
    .tone_restart (tone_restart[1]),
    .tone_column  (tone_column[3:2]),
    .tone_index   (tone_index[9:5]),
    .tone_data    (tone_data[63:32]),
    .cfg_noise    (cfg_noise[23:12]),
    .cfg_gain     (cfg_gain[15:8]),
    .cfg_level    (cfg_level[23:12]),
    .cfg_enable   (cfg_enable[1]),
    .result_valid (part_valid[1]),
    .result_ready (part_ready[1]),
    .result_last  (part_last[1]),
    .result_data  (part_data[79:40]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  detect_partition u_partition2 (
    .clk          (clk),
    .rst_n        (partition_rst_n[2]),
    .tone_valid   (tone_valid[2]),
    .tone_ready   (tone_ready[2]),
    .tone_first   (tone_first[2]),
    .tone_pilot   (tone_pilot[2]),
    .tone_restart (tone_restart[2]),
    .tone_column  (tone_column[5:4]),
    .tone_index   (tone_index[14:10]),
    .tone_data    (tone_data[95:64]),
    .cfg_noise    (cfg_noise[35:24]),
    .cfg_gain     (cfg_gain[23:16]),
    .cfg_level    (cfg_level[35:24]),
    .cfg_enable   (cfg_enable[2]),
    .result_valid (part_valid[2]),
    .result_ready (part_ready[2]),
    .result_last  (part_last[2]),
    .result_data  (part_data[119:80]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  detect_partition u_partition3 (
    .clk          (clk),
    .rst_n        (partition_rst_n[3]),
    .tone_valid   (tone_valid[3]),
    .tone_ready   (tone_ready[3]),
    .tone_first   (tone_first[3]),
    .tone_pilot   (tone_pilot[3]),
    .tone_restart (tone_restart[3]),
    .tone_column  (tone_column[7:6]),
    .tone_index   (tone_index[19:15]),
    .tone_data    (tone_data[127:96]),
    .cfg_noise    (cfg_noise[47:36]),
    .cfg_gain     (cfg_gain[31:24]),
    .cfg_level    (cfg_level[47:36]),
    .cfg_enable   (cfg_enable[3]),
    .result_valid (part_valid[3]),
    .result_ready (part_ready[3]),
    .result_last  (part_last[3]),
    .result_data  (part_data[159:120]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;

  // results
  result_merge u_result_merge (
    .clk           (core_clk),
    .reset_n       (merge_reset_n[1]),
    .queue_reset_n (merge_reset_n),
    .part_valid    (part_valid),
    .part_last     (part_last),
    .part_data     (part_data),
    .part_ready    (part_ready),
    .queue_push    (queue_push),
    .queue_number  (queue_number),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_last   (result_last),
    .result_symbol (result_symbol),
    .result_data   (result_data)
  );

  // configuration
  axi_config u_axi_config (
    .axi_clock      (axi_clock),
    .axi_reset_n    (axi_reset_n),
    .clk            (core_clk),
    .core_reset_n   (axi_core_reset_n),
    .axi_clock_high (axi_clock_high),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .framed         (framed),
    .pilot_count    (pilot_count),
    .symbol_count   (symbol_count),
    .cut_drops      (cut_drops),
    .busy_drops     (busy_drops),
    .resync_count   (resync_count),
    .shadow_load    (shadow_load),
    .shadow_noise   (shadow_noise),
    .shadow_gain    (shadow_gain),
    .shadow_level   (shadow_level),
    .shadow_enable  (shadow_enable)
  );

endmodule
