// The engine runs on a clock gated by busy | start, as in the pipe, so a busy
// that falls too early shows up as wrong results. Reads are answered two cycles
// after each request, with noise on rd_data in the cycles between.
`timescale 1ns / 1ps

module detect_engine_tb;

  localparam MAX_TONES = 4096;
  // specification budget of the engine: the result at most 33 cycles after the
  // start, and a new start at most 16 cycles after the last
  localparam LATENCY_LIMIT = 33;
  localparam INTERVAL_LIMIT = 16;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  reg         start = 1'b0;
  reg  [4:0]  start_tone = 5'd0;
  reg         start_bank = 1'b0;
  reg         start_valid = 1'b0;
  reg  [11:0] start_level = 12'd0;
  reg         start_enable = 1'b0;
  reg         start_last = 1'b0;
  reg         y_valid = 1'b0;
  reg  [31:0] y_data = 32'd0;
  wire        ready;
  wire        busy;
  wire        rd_req;
  wire [3:0]  rd_word;
  wire        rd_bank;
  wire [4:0]  rd_tone;
  reg         rd_valid = 1'b0;
  reg  [47:0] rd_data = 48'd0;
  wire        res_valid;
  wire [39:0] res_data;
  wire        res_last;

  // clock gate, enable latched while the clock is low
  reg  gate_enable = 1'b0;
  wire engine_clock = clk & gate_enable;

  always @(clk or busy or start) begin
    if (!clk) begin
      gate_enable <= busy | start;
    end
  end

  detect_engine dut (
    .clk          (engine_clock),
    .rst_n        (rst_n),
    .start        (start),
    .start_tone   (start_tone),
    .start_bank   (start_bank),
    .start_valid  (start_valid),
    .start_level  (start_level),
    .start_enable (start_enable),
    .start_last   (start_last),
    .y_valid      (y_valid),
    .y_data       (y_data),
    .ready        (ready),
    .busy         (busy),
    .rd_req       (rd_req),
    .rd_word      (rd_word),
    .rd_bank      (rd_bank),
    .rd_tone      (rd_tone),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last)
  );

  always #3.333 clk = ~clk;

  reg [63:0]  tones    [0:MAX_TONES-1];
  reg [127:0] vectors  [0:MAX_TONES-1];
  reg [575:0] factors  [0:MAX_TONES-1];
  reg [40:0]  expected [0:MAX_TONES-1];
  reg [31:0]  count_file [0:0];
  integer     start_cycle [0:MAX_TONES-1];
  reg         packed_beats [0:MAX_TONES-1];

  // factor store: bank, tone and word
  reg [47:0] store [0:767];
  reg [47:0] read_data_1;
  reg        read_valid_1 = 1'b0;

  integer cycle = 0;
  integer count;
  integer issued = 0;
  integer results = 0;
  integer matched = 0;
  integer errors = 0;
  integer worst_latency = 0;
  integer worst_interval = 0;
  integer idle_cycles = 0;
  integer lfsr = 1;
  reg [8*256-1:0] directory;

  task automatic fail(input [8*160-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("cycle %0d: %0s", cycle, message);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!gate_enable) begin
      idle_cycles <= idle_cycles + 1;
    end
  end

  // reads: data two cycles after the request, noise when no read is answered
  always @(posedge clk) begin
    lfsr = (lfsr * 1103515245 + 12345) & 32'h7fffffff;
    read_valid_1 <= rd_req;
    read_data_1 <= store[{rd_bank, rd_tone} * 12 + rd_word];
    rd_valid <= read_valid_1;
    rd_data <= read_valid_1 ? read_data_1 : {lfsr[15:0], lfsr[31:0]};
  end

  // Reads belong to the tone started last, but in a start cycle they may still
  // be the previous tone's. Only a valid, enabled tone reads.
  reg [5:0] owner_slot = 6'd0;
  reg       owner_reads = 1'b0;
  reg [5:0] previous_slot = 6'd0;
  reg       previous_reads = 1'b0;

  always @(posedge clk) begin
    if (rst_n && rd_req === 1'b1) begin
      if (rd_word > 4'd11) begin
        fail("read of a word beyond 11");
      end
      if (start && {rd_bank, rd_tone} == previous_slot) begin
        if (!previous_reads) begin
          fail("read for a tone that gives zeros");
        end
      end else if ({rd_bank, rd_tone} != owner_slot) begin
        fail("read of another tone or bank");
      end else if (!owner_reads) begin
        fail("read for a tone that gives zeros");
      end
    end
  end

  // results, in order
  always @(negedge clk) begin
    if (rst_n && res_valid === 1'b1) begin
      if (results >= count) begin
        fail("result beyond the last tone");
      end else begin
        if (res_data !== expected[results][39:0] || res_last !== expected[results][40]) begin
          if (errors < 10) begin
            $display("cycle %0d: tone %0d: result %010h last %0d, expected %010h last %0d",
                     cycle, results, res_data, res_last, expected[results][39:0], expected[results][40]);
          end
          fail("result mismatch");
        end else begin
          matched = matched + 1;
        end
        if (packed_beats[results] && cycle - start_cycle[results] > worst_latency) begin
          worst_latency = cycle - start_cycle[results];
        end
      end
      results = results + 1;
    end
    if (rst_n && (res_valid !== 1'b0 && res_valid !== 1'b1)) begin
      fail("res_valid unknown");
    end
  end

  // one tone: wait, start when ready, then its four beats
  task automatic run_tone(input integer n);
    integer gap;
    integer delay;
    integer beat;
    integer word;
    integer waited;
    begin
      gap = tones[n][7:0];
      waited = 0;
      while (ready !== 1'b1) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited == 100) begin
          $display("FAIL: ready stays low at tone %0d", n);
          $fatal(1);
        end
      end
      repeat (gap) @(negedge clk);
      if (n > 0 && gap == 0 && packed_beats[n - 1] && cycle - start_cycle[n - 1] > worst_interval) begin
        worst_interval = cycle - start_cycle[n - 1];
      end
      for (word = 0; word < 12; word = word + 1) begin
        store[{tones[n][32], tones[n][28:24]} * 12 + word] = factors[n][48 * word +: 48];
      end
      previous_slot = owner_slot;
      previous_reads = owner_reads;
      owner_slot = {tones[n][32], tones[n][28:24]};
      owner_reads = tones[n][36] && tones[n][40];
      start = 1'b1;
      start_tone = tones[n][28:24];
      start_bank = tones[n][32];
      start_valid = tones[n][36];
      start_enable = tones[n][40];
      start_last = tones[n][44];
      start_level = tones[n][59:48];
      start_cycle[n] = cycle;
      packed_beats[n] = tones[n][23:8] == 16'h1110;
      for (beat = 0; beat < 4; beat = beat + 1) begin
        delay = tones[n][8 + 4 * beat +: 4];
        while (delay > 0) begin
          @(negedge clk);
          start = 1'b0;
          y_valid = 1'b0;
          delay = delay - 1;
        end
        y_valid = 1'b1;
        y_data = vectors[n][32 * beat +: 32];
      end
      @(negedge clk);
      start = 1'b0;
      y_valid = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/detect/unit";
    end
    $readmemh({directory, "/count.txt"}, count_file);
    count = count_file[0];
    if (count <= 0 || count > MAX_TONES) begin
      $display("FAIL: no tones in %0s", directory);
      $fatal(1);
    end
    $readmemh({directory, "/tones.hex"}, tones);
    $readmemh({directory, "/vectors.hex"}, vectors);
    $readmemh({directory, "/factors.hex"}, factors);
    $readmemh({directory, "/expected.hex"}, expected);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (issued = 0; issued < count; issued = issued + 1) begin
      run_tone(issued);
    end
    repeat (60) @(negedge clk);

    if (results != count) begin
      fail("missing results");
    end
    if (busy !== 1'b0) begin
      fail("busy after the last result");
    end
    if (worst_latency > LATENCY_LIMIT) begin
      fail("latency over the limit");
    end
    if (worst_interval > INTERVAL_LIMIT) begin
      fail("start interval over the limit");
    end
    $display("%0d tones, %0d results, worst latency %0d cycles, start interval %0d cycles, clock gated %0d of %0d cycles",
             count, results, worst_latency, worst_interval, idle_cycles, cycle);
    if (errors == 0) begin
      $display("PASS");
      $display("detect_engine: %0d passed, 0 failed", matched);
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $display("detect_engine: %0d passed, %0d failed", matched, count - matched);
      $fatal(1);
    end
  end

  initial begin
    #20000000;
    $display("FAIL: watchdog");
    $fatal(1);
  end

endmodule
