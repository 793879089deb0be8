`timescale 1ns/1ps

module bullace_mrx_smoke_tb;

  localparam MAX_SYMBOLS = 64;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         sample_valid = 1'b0;
  reg         sample_sync = 1'b0;
  reg         sample_frame = 1'b0;
  reg  [47:0] sample_data = 48'd0;
  wire        result_valid;
  reg         result_ready = 1'b1;
  wire        result_last;
  wire [7:0]  result_symbol;
  wire [39:0] result_data;
  wire        axi_aclk;
  reg         axi_aresetn = 1'b0;
  reg  [11:0] axi_awaddr = 12'd0;
  reg         axi_awvalid = 1'b0;
  wire        axi_awready;
  reg  [31:0] axi_wdata = 32'd0;
  reg  [3:0]  axi_wstrb = 4'd0;
  reg         axi_wvalid = 1'b0;
  wire        axi_wready;
  wire [1:0]  axi_bresp;
  wire        axi_bvalid;
  reg         axi_bready = 1'b0;
  reg  [11:0] axi_araddr = 12'd0;
  reg         axi_arvalid = 1'b0;
  wire        axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rvalid;
  reg         axi_rready = 1'b0;
  wire [19:0] scan_out;

  bullace_mrx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_sync   (sample_sync),
    .sample_frame  (sample_frame),
    .sample_data   (sample_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_last   (result_last),
    .result_symbol (result_symbol),
    .result_data   (result_data),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (3'd0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (3'd0),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  always #3.333 clk = ~clk;

  integer errors = 0;
  string  vectors;
  string  ready_mode;
  integer seed = 1;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // AXI master
  task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe, input [1:0] response);
    int cycles;
    @(posedge axi_aclk);
    #1;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (!(axi_awready && axi_wready) && cycles < 20);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (cycles >= 20) fail("write not accepted");
    // bvalid rises on the edge after the accepting one
    if (axi_bvalid) fail("bvalid in the cycle after acceptance");
    @(posedge axi_aclk);
    #1;
    if (!axi_bvalid) fail("no write response");
    if (axi_bresp !== response) fail($sformatf("write %03x response %0d, expected %0d", address, axi_bresp, response));
    @(posedge axi_aclk);
    #1;
    axi_bready = 1'b0;
    if (axi_bvalid) fail("bvalid after the response was taken");
  endtask

  task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response);
    int cycles;
    @(posedge axi_aclk);
    #1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (!axi_arready && cycles < 20);
    #1;
    axi_arvalid = 1'b0;
    if (cycles >= 20) fail("read not accepted");
    if (axi_rvalid) fail("rvalid in the cycle after acceptance");
    if (axi_arready) fail("arready while a read is open");
    @(posedge axi_aclk);
    #1;
    if (!axi_rvalid) fail("no read response");
    data = axi_rdata;
    response = axi_rresp;
    @(posedge axi_aclk);
    #1;
    axi_rready = 1'b0;
    if (axi_rvalid) fail("rvalid after the response was taken");
  endtask

  // the write is offered first, so that the read is accepted on the write's edge
  task automatic read_and_write(input [11:0] address, input [31:0] data, input [31:0] old_value);
    @(posedge axi_aclk);
    #1;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'b1111;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    @(posedge axi_aclk);
    #1;
    if (!axi_awready || !axi_arready) fail("write and read not ready together");
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    @(posedge axi_aclk);
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    @(posedge axi_aclk);
    #1;
    if (!axi_rvalid || !axi_bvalid) fail("no responses to a write and a read on one edge");
    if (axi_rdata !== old_value) fail($sformatf("read on the write's edge gave %08x, expected %08x", axi_rdata, old_value));
    @(posedge axi_aclk);
    #1;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic check_read(input [11:0] address, input [31:0] expected, input [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (data !== expected || response !== expected_response)
      fail($sformatf("read %03x gave %08x/%0d, expected %08x/%0d", address, data, response, expected, expected_response));
  endtask

  // expected results
  integer expected_symbols = 0;
  integer symbol_number [0:MAX_SYMBOLS-1];
  integer word_count [0:MAX_SYMBOLS-1][0:127];
  logic [39:0] words [0:MAX_SYMBOLS-1][0:127][0:2];
  integer status_data = 0;
  integer status_symbols = 0;
  integer status_cut = 0;
  integer status_resync = 0;
  integer status_rotation = 0;

  task automatic load_expected;
    integer file;
    integer symbol, tone, count, fields;
    logic [39:0] word0, word1, word2;
    integer last_symbol;
    file = $fopen({vectors, "/expected.txt"}, "r");
    if (file == 0) begin
      fail("no expected.txt");
      return;
    end
    last_symbol = -1;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %h %h %h\n", symbol, tone, count, word0, word1, word2);
      if (fields != 6) break;
      if (tone == 0) begin
        expected_symbols++;
        symbol_number[expected_symbols - 1] = symbol;
      end
      word_count[expected_symbols - 1][tone] = count;
      words[expected_symbols - 1][tone][0] = word0;
      words[expected_symbols - 1][tone][1] = word1;
      words[expected_symbols - 1][tone][2] = word2;
    end
    $fclose(file);
    file = $fopen({vectors, "/status.txt"}, "r");
    fields = $fscanf(file, "%d %d %d %d %d\n", status_data, status_symbols, status_cut, status_resync, status_rotation);
    $fclose(file);
  endtask

  // result monitor
  integer received_symbols = 0;
  integer tone = 0;
  integer words_seen = 0;
  integer zero_words = 0;
  integer skipped = 0;
  logic [39:0] held_data;
  logic        held_valid = 1'b0;

  always @(posedge clk) begin
    // a word stays unchanged until it is taken
    if (held_valid && (!result_valid || result_data !== held_data)) fail("result word changed before it was taken");
    held_valid <= result_valid & ~result_ready;
    held_data <= result_data;

    if (result_valid && result_ready) begin
      words_seen++;
      // under back-pressure a missing data symbol was dropped at the corner turn,
      // and the words after it are no longer compared
      if (ready_mode == "backpressure" && tone == 0) begin
        while (received_symbols < expected_symbols && result_symbol != symbol_number[received_symbols][7:0]) begin
          received_symbols++;
          skipped++;
        end
      end
      if (received_symbols >= expected_symbols) begin
        fail($sformatf("unexpected word, symbol %0d tone %0d", result_symbol, tone));
      end else begin
        if (result_symbol != symbol_number[received_symbols][7:0])
          fail($sformatf("symbol %0d, expected %0d", result_symbol, symbol_number[received_symbols] & 255));
        if (result_last != (tone == 127))
          fail($sformatf("result_last %0d on tone %0d", result_last, tone));
        if (result_data == 40'd0) zero_words++;
        if (skipped == 0 &&
            !(result_data == words[received_symbols][tone][0] ||
              (word_count[received_symbols][tone] > 1 && result_data == words[received_symbols][tone][1]) ||
              (word_count[received_symbols][tone] > 2 && result_data == words[received_symbols][tone][2])))
          fail($sformatf("symbol %0d tone %0d word %010x, expected %010x", result_symbol, tone, result_data,
                         words[received_symbols][tone][0]));
      end
      if (tone == 127) begin
        tone = 0;
        received_symbols++;
      end else begin
        tone++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && $isunknown({result_valid, result_last})) fail("result control unknown");
  end

  // result_ready
  always @(posedge clk) begin
    if (ready_mode == "random") result_ready <= ($urandom % 2) == 0;
    else if (ready_mode == "stall") result_ready <= ($urandom % 8) != 0;
  end

  // sample driver
  task automatic drive_stream;
    integer file, fields, cycles;
    string kind;
    logic [47:0] data;
    integer sync, frame;
    file = $fopen({vectors, "/stream.txt"}, "r");
    if (file == 0) begin
      fail("no stream.txt");
      return;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1) break;
      if (kind == "G") begin
        fields = $fscanf(file, "%d\n", cycles);
        repeat (cycles) @(posedge clk);
      end else begin
        fields = $fscanf(file, "%h %d %d\n", data, sync, frame);
        #1;
        sample_valid = 1'b1;
        sample_sync = sync[0];
        sample_frame = frame[0];
        sample_data = data;
        @(posedge clk);
        #1;
        sample_valid = 1'b0;
        sample_sync = 1'b0;
        sample_frame = 1'b0;
        sample_data = 48'hx;
        @(posedge clk);
      end
    end
    $fclose(file);
  endtask

  // back-pressure run: long stretches with result_ready low
  integer busy_expected = 0;

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/top/smoke/normal";
    if (!$value$plusargs("ready=%s", ready_mode)) ready_mode = "always";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_expected();

    // resets
    repeat (20) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (8) @(posedge axi_aclk);
    #1 axi_aresetn = 1'b1;
    repeat (4) @(posedge axi_aclk);

    // no control output unknown after reset
    if ($isunknown({result_valid, result_last, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_aclk, scan_out}))
      fail("control output unknown after reset");

    // registers after reset
    check_read(12'h000, 32'h4d525801, 2'b00);
    check_read(12'h004, 32'h00000001, 2'b00);
    check_read(12'h008, 32'h00000006, 2'b00);
    check_read(12'h00c, 32'h000000f0, 2'b00);
    check_read(12'h010, 32'h00000020, 2'b00);
    check_read(12'h020, 32'h00000000, 2'b00);
    check_read(12'h024, 32'h00000000, 2'b00);
    check_read(12'h014, 32'h00000000, 2'b10);
    check_read(12'h034, 32'h00000000, 2'b10);
    check_read(12'h800, 32'h00000000, 2'b10);

    // writes, strobes and unmapped addresses
    axi_write(12'h008, 32'hffff_f123, 4'b0001, 2'b00);
    check_read(12'h008, 32'h00000023, 2'b00);
    axi_write(12'h008, 32'hffff_f456, 4'b0010, 2'b00);
    check_read(12'h008, 32'h00000423, 2'b00);
    axi_write(12'h00c, 32'h0000_1234, 4'b1110, 2'b00);
    check_read(12'h00c, 32'h000000f0, 2'b00);
    axi_write(12'h018, 32'h0000_0001, 4'b1111, 2'b10);
    axi_write(12'h000, 32'h0000_0000, 4'b1111, 2'b00);
    check_read(12'h000, 32'h4d525801, 2'b00);
    axi_write(12'h008, 32'h0000_0006, 4'b1111, 2'b00);
    check_read(12'h008, 32'h00000006, 2'b00);
    axi_write(12'h013, 32'h0000_0020, 4'b1111, 2'b00);
    check_read(12'h011, 32'h00000020, 2'b00);

    // a read and a write of one register accepted on one edge
    read_and_write(12'h008, 32'h0000_0123, 32'h0000_0006);
    check_read(12'h008, 32'h00000123, 2'b00);
    axi_write(12'h008, 32'h0000_0006, 4'b1111, 2'b00);

    // traffic
    fork
      drive_stream();
      begin
        if (ready_mode == "backpressure") begin
          repeat (4000) @(posedge clk);
          force result_ready = 1'b0;
          repeat (4000) @(posedge clk);
          release result_ready;
          result_ready = 1'b1;
        end
      end
    join
    repeat (4000) @(posedge clk);

    // status
    check_read(12'h020, 32'd1 | (status_rotation << 1), 2'b00);
    check_read(12'h024, status_symbols, 2'b00);
    check_read(12'h028, status_cut, 2'b00);
    check_read(12'h030, status_resync, 2'b00);
    axi_read(12'h02c, data, response);
    if (ready_mode != "backpressure") begin
      if (data != 0) fail($sformatf("BUSY_DROPS %0d", data));
      if (received_symbols != expected_symbols || tone != 0)
        fail($sformatf("%0d data symbols and %0d tones received, expected %0d", received_symbols, tone, expected_symbols));
    end else begin
      $display("back-pressure: BUSY_DROPS %0d, %0d data symbols missing", data, skipped);
      if (data == 0 || skipped == 0) fail("no busy drop under back-pressure");
      if (skipped > data) fail("more data symbols missing than dropped");
    end

    $display("%0d words, %0d data symbols, %0d zero words, %0d errors", words_seen, received_symbols, zero_words, errors);
    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
