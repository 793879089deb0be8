module bullace_mrx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SYMBOL_SAMPLES = 288;
  localparam int POOL_SAMPLES = SYMBOL_SAMPLES * 32;
  localparam int BLOCK_WORDS = 128 * 256;
  localparam int STEP_COUNT = 1024;
  localparam int OUTCOME_COUNT = 1024;
  localparam logic [7:0] ANY_EPOCH = 8'hff;
  localparam int ERROR_LIMIT = 8;
  // result timing of a continuous stream, with result_ready high
  localparam int RESULT_LATENCY = 1220;
  localparam int GROUP_CYCLES = 17;
  localparam int PARTITION_CYCLES = 2;
  // edges of clk from a change of rst_n to the core acting on it: two of the synchronizer and
  // five of the reset pipeline
  localparam int CORE_RESET_EDGES = 7;
  // first rise of axi_aclk, in edges of clk after rst_n rises
  localparam int ACLK_FIRST_EDGE = 10;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_AXI_RESET = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_READY = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h08;
  localparam logic [7:0] OP_WINDOW = 8'h09;
  localparam logic [7:0] OP_CHECK_BUSY = 8'h0A;
  localparam logic [7:0] OP_SELFTEST = 8'h0B;
  localparam logic [7:0] OP_WAIT_AXI = 8'h0C;
  localparam logic [7:0] OP_LIMIT = 8'h0D;
  localparam logic [7:0] OP_SEGMENT = 8'h0E;
  localparam logic [7:0] OP_TEST_RESET = 8'h0F;
  localparam logic [7:0] OP_POWER_ON = 8'h10;

  localparam int POWER_TOGETHER = 0;
  localparam int POWER_CORE_FIRST = 1;
  localparam int POWER_AXI_FIRST = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_NOISE = 12'h008;
  localparam logic [11:0] ADDRESS_GAIN = 12'h00C;
  localparam logic [11:0] ADDRESS_LEVEL = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_SYMBOL_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_CUT_DROPS = 12'h028;
  localparam logic [11:0] ADDRESS_BUSY_DROPS = 12'h02C;
  localparam logic [11:0] ADDRESS_RESYNC_COUNT = 12'h030;
  localparam logic [31:0] IDENTIFIER = 32'h4D525801;
  localparam logic [31:0] DEFAULT_CONTROL = 32'h0000_0001;
  localparam logic [31:0] DEFAULT_NOISE = 32'h0000_0006;
  localparam logic [31:0] DEFAULT_GAIN = 32'h0000_00F0;
  localparam logic [31:0] DEFAULT_LEVEL = 32'h0000_0020;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic clk;
  logic rst_n;
  logic sample_valid;
  logic sample_sync;
  logic sample_frame;
  logic [47:0] sample_data;
  logic result_valid;
  logic result_ready;
  logic result_last;
  logic [7:0] result_symbol;
  logic [39:0] result_data;
  logic axi_aclk;
  logic axi_aresetn;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  bullace_mrx dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_sync(sample_sync),
    .sample_frame(sample_frame),
    .sample_data(sample_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_last(result_last),
    .result_symbol(result_symbol),
    .result_data(result_data),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;
  real agent_delay_ns;
  longint cycle;

  initial begin
    period_ns = 6.666;
    void'($value$plusargs("period_ns=%f", period_ns));
    agent_delay_ns = period_ns / 8.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // The design's own assertions are held off until the core reset has acted. A start state
  // from power-on can hold any value, and the poweron_axi run clocks the core for a while
  // before its reset on purpose.
  initial begin
    $assertoff(0, dut);
    do
      @(posedge clk);
    while (rst_n !== 1'b0);
    @(posedge clk);
    $asserton(0, dut);
  end

  // case files
  string test_name;
  logic [63:0] steps [0:STEP_COUNT-1];
  logic [159:0] outcomes [0:OUTCOME_COUNT-1];
  logic [47:0] samples [0:POOL_SAMPLES-1];
  logic [39:0] block_words [0:BLOCK_WORDS-1];

  // errors and the end of a run
  int errors;
  bit finished;
  longint window_start;
  longint window_end;
  int window_first;
  int window_last;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0 && window_end > window_start && window_last >= window_first)
      $display("FIGURE symbol_cycles %0d",
               (window_end - window_start + (window_last - window_first + 1) / 2)
               / (window_last - window_first + 1));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors = errors + 1;
    $display("ERROR cycle %0d test %s: %s", cycle, test_name, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // bench view of the core reset, low from the edge on which every region is in reset, and of
  // the axi reset synchronizer. In test mode every stage takes the level of rst_n.
  logic [CORE_RESET_EDGES-1:0] core_stages;
  logic core_released;
  logic axi_sync1;
  logic axi_sync2;
  bit core_checks;
  bit axi_checks;

  always @(posedge clk) begin
    if (test_mode)
      core_stages <= {CORE_RESET_EDGES{rst_n}};
    else
      core_stages <= {core_stages[CORE_RESET_EDGES-2:0], rst_n};
  end

  assign core_released = core_stages[CORE_RESET_EDGES-1];

  // rising edges of clk since rst_n rose, counted only after a reset in functional mode
  int release_edges;
  bit release_timed;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges <= 0;
      release_timed <= !test_mode;
    end else if (release_edges < 1000) begin
      release_edges <= release_edges + 1;
    end
    if (test_mode)
      release_timed <= 1'b0;
  end

  // result port

  int ready_mode;
  int ready_parameter;
  int ready_low_left;
  int segment_base;
  int segment_count;
  int segment_samples;
  int next_symbol;
  int current_symbol;
  int tone;
  int tone_epoch [0:127];
  int missing;
  int symbols_received;
  bit busy_allowed;
  longint last_word_cycle;
  bit held_valid;
  logic [39:0] held_data;
  logic [7:0] held_symbol;
  logic held_last;
  logic previous_aclk;
  int core_run_cycles;
  int core_reset_cycles;
  longint sample_cycle [int];

  function automatic logic [159:0] outcome(input int symbol);
    return outcomes[segment_base + symbol];
  endfunction

  task automatic clear_results();
    tone = 0;
    next_symbol = 0;
    current_symbol = -1;
    missing = 0;
    held_valid = 1'b0;
    for (int k = 0; k < 128; k++)
      tone_epoch[k] = 0;
  endtask

  task automatic skip_symbol(input int symbol);
    if (outcome(symbol)[127:126] != 2'd1)
      return;
    if (busy_allowed)
      missing = missing + 1;
    else
      fail($sformatf("data symbol %0d gave no results", symbol));
  endtask

  // the word of tone k leaves in a fixed cycle after its symbol's first sample, when that
  // symbol and the next came without a gap
  task automatic check_word_cycle(input int first);
    int last;
    longint due;
    last = first + 2 * SYMBOL_SAMPLES - 1;
    if (!sample_cycle.exists(first) || !sample_cycle.exists(last)
        || sample_cycle[last] - sample_cycle[first] != 2 * (last - first)) begin
      fail($sformatf("symbol %0d is marked timed but its samples were not continuous",
                     current_symbol));
      return;
    end
    due = sample_cycle[first] + RESULT_LATENCY + GROUP_CYCLES * (tone / 4)
          + PARTITION_CYCLES * (tone % 4);
    if (cycle != due)
      fail($sformatf("symbol %0d tone %0d left in cycle %0d, due in %0d", current_symbol,
                     tone, cycle, due));
  endtask

  task automatic take_word();
    logic [159:0] entry;
    int symbol;
    int candidates;
    int chosen;
    int chosen_epoch;
    logic [39:0] expected;
    bit older;

    if (tone == 0) begin
      symbol = next_symbol + ((32'(result_symbol) - next_symbol) & 255);
      if (symbol >= segment_count) begin
        fail($sformatf("result for symbol %0d, only %0d symbols were sent", symbol,
                       segment_count));
        return;
      end
      for (int s = next_symbol; s < symbol; s++)
        skip_symbol(s);
      next_symbol = symbol + 1;
      current_symbol = symbol;
      entry = outcome(symbol);
      if (entry[127:126] != 2'd1) begin
        fail($sformatf("result for symbol %0d, which gives none", symbol));
        return;
      end
      if (int'(entry[159:128]) > segment_samples) begin
        fail($sformatf("result for symbol %0d before its last sample", symbol));
        return;
      end
      if (symbol == window_first)
        window_start = cycle;
    end else if (result_symbol != current_symbol[7:0]) begin
      fail($sformatf("result_symbol %0d in symbol %0d at tone %0d", result_symbol,
                     current_symbol, tone));
    end

    if (result_last != (tone == 127))
      fail($sformatf("result_last %0d at tone %0d of symbol %0d", result_last, tone,
                     current_symbol));

    entry = outcome(current_symbol);
    if (entry[122] && ready_mode == READY_HIGH && !busy_allowed)
      check_word_cycle(int'(entry[159:128]) - SYMBOL_SAMPLES);
    candidates = int'(entry[125:123]);
    chosen = -1;
    chosen_epoch = 0;
    older = 1'b0;
    for (int c = 0; c < candidates; c++) begin
      logic [19:0] candidate;
      candidate = entry[119 - 20 * c -: 20];
      if (block_words[int'(candidate[19:8]) * 128 + tone] == result_data) begin
        if (candidate[7:0] == ANY_EPOCH) begin
          if (chosen < 0) begin
            chosen = c;
            chosen_epoch = tone_epoch[tone];
          end
        end else if (int'(candidate[7:0]) < tone_epoch[tone])
          older = 1'b1;
        else if (chosen < 0) begin
          chosen = c;
          chosen_epoch = int'(candidate[7:0]);
        end
      end
    end
    if (chosen < 0) begin
      expected = block_words[int'(entry[119:108]) * 128 + tone];
      if (older)
        fail($sformatf("symbol %0d tone %0d went back to older factors", current_symbol,
                       tone));
      else
        fail($sformatf("symbol %0d tone %0d: %h, expected %h%s", current_symbol, tone,
                       result_data, expected, candidates > 1 ? " or a newer word" : ""));
    end else begin
      tone_epoch[tone] = chosen_epoch;
    end

    tone = tone + 1;
    if (tone == 128) begin
      tone = 0;
      symbols_received = symbols_received + 1;
      if (current_symbol == window_last)
        window_end = cycle;
    end
    last_word_cycle = cycle;
  endtask

  task automatic result_agent();
    logic ready_next;

    case (ready_mode)
      READY_RANDOM: ready_next = $urandom_range(255) >= ready_parameter;
      default: ready_next = 1'b1;
    endcase
    if (ready_low_left > 0) begin
      ready_next = 1'b0;
      ready_low_left = ready_low_left - 1;
    end
    result_ready = ready_next;
    if (!core_checks)
      return;

    // core reset holds the result port idle, and the axi clock low once the high phase
    // that may have begun on the edge where the reset acted is over
    if (!core_released) begin
      if (result_valid)
        fail("result_valid high during core reset");
      if (result_last || result_symbol != 8'd0 || result_data != 40'd0)
        fail("result word not cleared during core reset");
      if (axi_aclk && core_reset_cycles > 0)
        fail("axi_aclk high during core reset");
      held_valid = 1'b0;
      core_run_cycles = 0;
      core_reset_cycles = core_reset_cycles + 1;
      previous_aclk = axi_aclk;
      return;
    end
    core_reset_cycles = 0;
    core_run_cycles = core_run_cycles + 1;
    if (core_run_cycles > 3 && axi_aclk == previous_aclk)
      fail("axi_aclk is not clk divided by two");
    if (release_timed && rst_n && release_edges > 0
        && release_edges <= ACLK_FIRST_EDGE + 2
        && axi_aclk != (release_edges >= ACLK_FIRST_EDGE
                        && (release_edges - ACLK_FIRST_EDGE) % 2 == 0))
      fail($sformatf("axi_aclk %0d after rising edge %0d of clk since rst_n rose", axi_aclk,
                     release_edges));
    previous_aclk = axi_aclk;

    if (held_valid) begin
      if (!result_valid)
        fail("result_valid fell before the word was taken");
      else if (result_data != held_data || result_symbol != held_symbol
               || result_last != held_last)
        fail("result word changed before it was taken");
    end
    if (result_valid && result_ready && segment_count > 0)
      take_word();
    else if (result_valid && result_ready)
      fail("result word while none was due");
    held_valid = result_valid && !result_ready;
    held_data = result_data;
    held_symbol = result_symbol;
    held_last = result_last;
  endtask

  // The agents sample and drive a little after the falling edge, once the sequencer has
  // acted on that edge, so that each cycle sees one order of events.
  always @(negedge clk) begin
    #(agent_delay_ns);
    result_agent();
  end

  // axi4-lite port

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] mode;
    logic [11:0] tolerance;
    logic [31:0] alternative;
    logic [3:0] delay;
  } request_t;

  localparam logic [1:0] CHECK_MODEL = 2'd0;
  localparam logic [1:0] CHECK_RANGE = 2'd1;
  localparam logic [1:0] CHECK_EITHER = 2'd2;

  request_t write_queue [$];
  request_t read_queue [$];

  // master state
  int write_state;
  int read_state;
  request_t write_request;
  request_t read_request;
  int write_wait;
  int read_wait;
  int bready_wait;
  int rready_wait;
  bit axi_junk;
  int writes_done;
  int reads_done;
  int same_edge;

  // snapshot of the port ahead of an axi edge
  logic snap_awready;
  logic snap_wready;
  logic snap_bvalid;
  logic [1:0] snap_bresp;
  logic snap_arready;
  logic snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0] snap_rresp;

  // slave state as the interface defines it
  bit write_pending;
  bit read_pending;
  int write_age;
  int read_age;
  logic [1:0] write_expected_response;
  logic [1:0] read_expected_response;
  logic [31:0] read_expected;
  logic [31:0] read_alternative;
  logic [11:0] read_tolerance;
  logic [1:0] read_mode;
  logic [11:0] read_address;
  bit bvalid_held;
  bit rvalid_held;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;
  int cycles_out_of_reset;
  int write_stall;
  bit master_dropped;

  // configuration registers as the interface defines them
  logic [31:0] model_control;
  logic [31:0] model_noise;
  logic [31:0] model_gain;
  logic [31:0] model_level;

  task automatic model_defaults();
    model_control = DEFAULT_CONTROL;
    model_noise = DEFAULT_NOISE;
    model_gain = DEFAULT_GAIN;
    model_level = DEFAULT_LEVEL;
  endtask

  function automatic bit mapped(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_NOISE, ADDRESS_GAIN, ADDRESS_LEVEL,
      ADDRESS_STATUS, ADDRESS_SYMBOL_COUNT, ADDRESS_CUT_DROPS, ADDRESS_BUSY_DROPS,
      ADDRESS_RESYNC_COUNT:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit status_register(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDRESS_STATUS, ADDRESS_SYMBOL_COUNT, ADDRESS_CUT_DROPS, ADDRESS_BUSY_DROPS,
      ADDRESS_RESYNC_COUNT:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] model_value(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDRESS_ID: return IDENTIFIER;
      ADDRESS_CONTROL: return model_control;
      ADDRESS_NOISE: return model_noise;
      ADDRESS_GAIN: return model_gain;
      ADDRESS_LEVEL: return model_level;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] strobe, input logic [31:0] mask);
    logic [31:0] bytes;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return ((old & ~bytes) | (data & bytes)) & mask;
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe);
    case ({address[11:2], 2'b00})
      ADDRESS_CONTROL: model_control = merge(model_control, data, strobe, 32'h0000_0001);
      ADDRESS_NOISE: model_noise = merge(model_noise, data, strobe, 32'h0000_0FFF);
      ADDRESS_GAIN: model_gain = merge(model_gain, data, strobe, 32'h0000_00FF);
      ADDRESS_LEVEL: model_level = merge(model_level, data, strobe, 32'h0000_0FFF);
      default: ;
    endcase
  endtask

  function automatic bit axi_idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && write_state == 0
           && read_state == 0;
  endfunction

  task automatic axi_drive();
    snap_awready = axi_awready;
    snap_wready = axi_wready;
    snap_bvalid = axi_bvalid;
    snap_bresp = axi_bresp;
    snap_arready = axi_arready;
    snap_rvalid = axi_rvalid;
    snap_rdata = axi_rdata;
    snap_rresp = axi_rresp;
    axi_awprot = 3'($urandom_range(7));
    axi_arprot = 3'($urandom_range(7));

    // the master is held in reset with the port, and may offer junk to test it
    if (!axi_aresetn || !axi_sync2) begin
      axi_awvalid = axi_junk && !axi_aresetn && !axi_sync2;
      axi_wvalid = axi_junk && !axi_aresetn && !axi_sync2;
      axi_arvalid = axi_junk && !axi_aresetn && !axi_sync2;
      axi_awaddr = ADDRESS_CONTROL;
      axi_araddr = ADDRESS_CONTROL;
      axi_wdata = 32'd0;
      axi_wstrb = 4'hF;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    if (write_state == 0 && write_queue.size() > 0) begin
      write_request = write_queue.pop_front();
      write_state = 1;
      write_wait = int'(write_request.delay);
    end
    if (read_state == 0 && read_queue.size() > 0) begin
      read_request = read_queue.pop_front();
      read_state = 1;
      read_wait = int'(read_request.delay);
    end

    axi_awvalid = write_state == 1 && write_wait == 0;
    axi_wvalid = write_state == 1 && write_wait == 0;
    axi_awaddr = write_request.address;
    axi_wdata = write_request.data;
    axi_wstrb = write_request.strobe;
    axi_bready = write_state == 2 && bready_wait == 0;
    axi_arvalid = read_state == 1 && read_wait == 0;
    axi_araddr = read_request.address;
    axi_rready = read_state == 2 && rready_wait == 0;
  endtask

  task automatic check_read(input logic [31:0] data, input logic [1:0] response);
    if (response != read_expected_response) begin
      fail($sformatf("read of %h: rresp %0d", read_address, response));
      return;
    end
    case (read_mode)
      CHECK_RANGE: begin
        if (data > read_expected || data + 32'(read_tolerance) < read_expected)
          fail($sformatf("read of %h: %0d, expected %0d%s", read_address, data,
                         read_expected, read_tolerance != 0 ? " or a little less" : ""));
      end
      CHECK_EITHER: begin
        if (data != read_expected && data != read_alternative)
          fail($sformatf("read of %h: %0d, expected %0d or %0d", read_address, data,
                         read_expected, read_alternative));
      end
      default: begin
        if (data != read_expected)
          fail($sformatf("read of %h: %h, expected %h", read_address, data, read_expected));
      end
    endcase
  endtask

  task automatic axi_edge();
    bit in_reset;
    bit write_accepted;
    bit read_accepted;

    in_reset = !axi_sync2;
    write_accepted = 1'b0;
    read_accepted = 1'b0;

    if (axi_checks && in_reset) begin
      if (snap_awready || snap_wready || snap_arready || snap_bvalid || snap_rvalid)
        fail("axi handshake output high during axi reset");
    end else if (axi_checks) begin
      cycles_out_of_reset = cycles_out_of_reset + 1;

      // write channel rules
      if (snap_awready != snap_wready)
        fail("awready and wready differ");
      if (snap_awready && !(axi_awvalid && axi_wvalid) && !master_dropped && axi_aresetn)
        fail("awready high without awvalid and wvalid");
      if (snap_awready && write_pending)
        fail("write accepted before the last response was taken");
      if (snap_bvalid && !write_pending)
        fail("bvalid without an accepted write");
      if (write_pending && !snap_bvalid && write_age >= 2)
        fail("bvalid late after the write was accepted");
      if (bvalid_held && (!snap_bvalid || snap_bresp != held_bresp))
        fail("write response changed before it was taken");
      if (axi_awvalid && axi_wvalid && !write_pending && !snap_awready)
        write_stall = write_stall + 1;
      else
        write_stall = 0;
      if (write_stall > 3)
        fail("write not accepted");

      // read channel rules
      if (snap_arready == read_pending && cycles_out_of_reset > 1)
        fail($sformatf("arready %0d with a read response %swaiting", snap_arready,
                       read_pending ? "" : "not "));
      if (snap_rvalid && !read_pending)
        fail("rvalid without an accepted read");
      if (read_pending && !snap_rvalid && read_age >= 2)
        fail("rvalid late after the read was accepted");
      if (rvalid_held && (!snap_rvalid || snap_rdata != held_rdata
                          || snap_rresp != held_rresp))
        fail("read response changed before it was taken");
    end

    if (!in_reset) begin
      if (write_pending)
        write_age = write_age + 1;
      if (read_pending)
        read_age = read_age + 1;

      // a read takes the value before a write on the same edge
      if (axi_arvalid && snap_arready && !read_pending) begin
        read_accepted = 1'b1;
        read_pending = 1'b1;
        read_age = 0;
        read_address = axi_araddr;
        read_expected_response = mapped(axi_araddr) ? OKAY : SLVERR;
        read_mode = CHECK_MODEL;
        read_expected = model_value(axi_araddr);
        read_tolerance = 0;
        if (status_register(axi_araddr) && read_state == 1) begin
          read_mode = read_request.mode;
          read_expected = read_request.data;
          read_alternative = read_request.alternative;
          read_tolerance = read_request.tolerance;
        end
        if (read_state == 1) begin
          read_state = 2;
          rready_wait = $urandom_range(3) == 0 ? $urandom_range(3) : 0;
        end
      end
      if (axi_awvalid && axi_wvalid && snap_awready && snap_wready && !write_pending) begin
        write_accepted = 1'b1;
        write_pending = 1'b1;
        write_age = 0;
        write_expected_response = mapped(axi_awaddr) ? OKAY : SLVERR;
        model_write(axi_awaddr, axi_wdata, axi_wstrb);
        if (write_state == 1) begin
          write_state = 2;
          bready_wait = $urandom_range(3) == 0 ? $urandom_range(3) : 0;
        end
      end
      if (read_accepted && write_accepted && axi_araddr[11:2] == axi_awaddr[11:2])
        same_edge = same_edge + 1;

      if (snap_bvalid && axi_bready && write_pending && !write_accepted) begin
        if (snap_bresp != write_expected_response)
          fail($sformatf("bresp %0d, expected %0d", snap_bresp, write_expected_response));
        write_pending = 1'b0;
        if (write_state == 2) begin
          write_state = 0;
          writes_done = writes_done + 1;
        end
      end
      if (snap_rvalid && axi_rready && read_pending && !read_accepted) begin
        check_read(snap_rdata, snap_rresp);
        read_pending = 1'b0;
        if (read_state == 2) begin
          read_state = 0;
          reads_done = reads_done + 1;
        end
      end
      bvalid_held = snap_bvalid && !(axi_bready && !write_accepted);
      rvalid_held = snap_rvalid && !(axi_rready && !read_accepted);
      held_bresp = snap_bresp;
      held_rdata = snap_rdata;
      held_rresp = snap_rresp;

      if (write_state == 1 && write_wait > 0)
        write_wait = write_wait - 1;
      if (read_state == 1 && read_wait > 0)
        read_wait = read_wait - 1;
      if (write_state == 2 && bready_wait > 0)
        bready_wait = bready_wait - 1;
      if (read_state == 2 && rready_wait > 0)
        rready_wait = rready_wait - 1;
    end

    // the master drops its transfers when the reset pin falls
    master_dropped = !axi_aresetn;
    if (!axi_aresetn) begin
      write_state = 0;
      read_state = 0;
    end

    // synchronizer, and the reset taking effect
    axi_sync2 = axi_sync1;
    axi_sync1 = axi_aresetn;
    if (!axi_sync2) begin
      model_defaults();
      write_pending = 1'b0;
      read_pending = 1'b0;
      bvalid_held = 1'b0;
      rvalid_held = 1'b0;
      write_stall = 0;
      cycles_out_of_reset = 0;
    end
  endtask

  always @(negedge clk or posedge axi_aclk) begin
    if (clk) begin
      axi_edge();
    end else begin
      #(agent_delay_ns);
      if (!axi_aclk)
        axi_drive();
    end
  end

  task automatic queue_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF, input int delay = 0);
    request_t request;
    request = '0;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.delay = 4'(delay);
    write_queue.push_back(request);
  endtask

  task automatic queue_read(input logic [11:0] address, input logic [1:0] mode = CHECK_MODEL,
                            input logic [31:0] expected = 0, input int tolerance = 0,
                            input logic [31:0] alternative = 0, input int delay = 0);
    request_t request;
    request = '0;
    request.address = address;
    request.mode = mode;
    request.data = expected;
    request.tolerance = 12'(tolerance);
    request.alternative = alternative;
    request.delay = 4'(delay);
    read_queue.push_back(request);
  endtask

  task automatic wait_axi(input int limit = 4000);
    int waited;
    waited = 0;
    while (!axi_idle()) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail("axi transfers did not complete");
        write_queue.delete();
        read_queue.delete();
        return;
      end
    end
  endtask

  // resets

  task automatic begin_segment(input int base, input int count);
    segment_base = base;
    segment_count = count;
    segment_samples = 0;
    sample_cycle.delete();
    busy_allowed = 1'b0;
    clear_results();
  endtask

  task automatic end_segment();
    segment_count = 0;
    clear_results();
  endtask

  task automatic wait_core_reset_end();
    do
      @(negedge clk);
    while (!core_released);
  endtask

  task automatic wait_axi_reset_end();
    do
      @(negedge clk);
    while (!axi_sync2 || !axi_aresetn);
  endtask

  task automatic drive_junk_sample();
    sample_valid = 1'b1;
    sample_sync = 1'b1;
    sample_frame = $urandom_range(1);
    sample_data = {$urandom, $urandom};
  endtask

  task automatic quiet_samples();
    sample_valid = 1'b0;
    sample_sync = 1'b0;
    sample_frame = 1'b0;
  endtask

  // Both resets are held for their minimum lengths. The axi reset is held for four axi_aclk
  // cycles after the core reset ends, since it cannot act while the axi clock is stopped.
  task automatic core_reset(input int cycles, input bit with_axi, input bit junk);
    rst_n = 1'b0;
    if (with_axi)
      axi_aresetn = 1'b0;
    quiet_samples();
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      if (!core_released) begin
        end_segment();
        if (junk && n < cycles - 1)
          drive_junk_sample();
        else
          quiet_samples();
      end
    end
    quiet_samples();

    // offer an axi transfer from the first cycle after the reset
    if (axi_idle() && !with_axi) begin
      queue_write(ADDRESS_CONTROL, model_control);
      queue_read(ADDRESS_CONTROL);
    end
    rst_n = 1'b1;
    wait_core_reset_end();
    if (with_axi) begin
      axi_reset_hold(4);
      wait_axi_reset_end();
    end
  endtask

  task automatic axi_reset_hold(input int cycles);
    axi_junk = 1'b1;
    repeat (cycles)
      @(posedge axi_aclk);
    @(negedge clk);
    if (axi_idle()) begin
      queue_write(ADDRESS_LEVEL, DEFAULT_LEVEL);
      queue_read(ADDRESS_LEVEL);
    end
    axi_junk = 1'b0;
    axi_aresetn = 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    axi_aresetn = 1'b0;
    axi_reset_hold(cycles);
  endtask

  // An axi reset of the given length with the core out of reset. The port is checked from
  // the edge on which the reset takes effect.
  task automatic axi_reset_alone(input int cycles);
    axi_aresetn = 1'b0;
    repeat (2)
      @(posedge axi_aclk);
    @(negedge clk);
    axi_checks = 1'b1;
    axi_reset_hold(cycles - 2);
    wait_axi_reset_end();
  endtask

  // Both resets from the first cycle, or one of them alone while the other domain keeps
  // its start state and is reset after it. Each reset has its minimum length.
  task automatic power_on(input int order);
    rst_n = order == POWER_AXI_FIRST;
    axi_aresetn = order != POWER_TOGETHER;
    if (order == POWER_AXI_FIRST) begin
      repeat (4)
        @(negedge clk);
      axi_reset_alone(4);
      rst_n = 1'b0;
    end
    repeat (CORE_RESET_EDGES + 1)
      @(negedge clk);
    core_checks = 1'b1;
    repeat (16 - CORE_RESET_EDGES - 1)
      @(negedge clk);
    if (order == POWER_TOGETHER) begin
      leave_reset();
    end else begin
      rst_n = 1'b1;
      wait_core_reset_end();
      if (order == POWER_CORE_FIRST)
        axi_reset_alone(4);
    end
  endtask

  task automatic leave_reset();
    rst_n = 1'b1;
    wait_core_reset_end();
    repeat (2)
      @(posedge axi_aclk);
    @(negedge clk);
    axi_checks = 1'b1;
    repeat (2)
      @(posedge axi_aclk);
    @(negedge clk);
    axi_aresetn = 1'b1;
    wait_axi_reset_end();
  endtask

  // Test mode is entered in mid-traffic and left with both resets already low at the
  // pins, as after a scan test. It is done twice, a cycle apart, so that the reset meets
  // the divider in each of its phases, and the first time a core reset is also given in
  // test mode.
  task automatic test_mode_reset(input int cycles);
    wait_axi();
    for (int phase = 0; phase < 2; phase++) begin
      core_checks = 1'b0;
      axi_checks = 1'b0;
      quiet_samples();
      test_mode = 1'b1;
      for (int n = 0; n < 6 + phase; n++) begin
        @(posedge clk);
        #(agent_delay_ns);
        if (!axi_aclk)
          fail("axi_aclk low while clk is high in test mode");
        @(negedge clk);
        #(agent_delay_ns);
        if (axi_aclk)
          fail("axi_aclk high while clk is low in test mode");
      end

      // every region follows rst_n in test mode, so a pulse on the pin alone clears the status
      if (phase == 0) begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4)
          @(negedge clk);
        rst_n = 1'b1;
        repeat (4)
          @(negedge clk);
        queue_read(ADDRESS_SYMBOL_COUNT, CHECK_RANGE, 0);
        queue_read(ADDRESS_STATUS, CHECK_RANGE, 0);
        wait_axi();
      end
      @(negedge clk);
      rst_n = 1'b0;
      axi_aresetn = 1'b0;
      end_segment();
      repeat (2)
        @(negedge clk);
      test_mode = 1'b0;
      core_checks = 1'b1;
      repeat (cycles)
        @(negedge clk);
      leave_reset();
    end
  endtask

  // sample stream

  task automatic send_sample(input logic [47:0] data, input bit sync, input bit frame);
    sample_valid = 1'b1;
    sample_sync = sync;
    sample_frame = frame;
    sample_data = data;
    sample_cycle[segment_samples] = cycle;
    segment_samples = segment_samples + 1;
    @(negedge clk);
    quiet_samples();
    sample_data = {$urandom, $urandom};
    @(negedge clk);
  endtask

  task automatic send(input int symbol, input logic [31:0] flags);
    int first;
    int count;
    first = int'(flags[8:0]);
    count = int'(flags[17:9]);
    for (int n = first; n < first + count; n++)
      send_sample(samples[symbol * 288 + n], flags[24] && n == first, flags[25] && n == first);
  endtask

  task automatic idle(input int cycles);
    quiet_samples();
    repeat (cycles - 1)
      @(negedge clk);
  endtask

  task automatic drain(input int quiet);
    longint start;
    start = cycle;
    while (cycle - start < 576 + 512 + quiet || cycle - last_word_cycle < quiet) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        fail("results did not stop");
        return;
      end
    end
    for (int s = next_symbol; s < segment_count; s++)
      if (int'(outcome(s)[159:128]) <= segment_samples)
        skip_symbol(s);
    next_symbol = segment_count;
    if (tone != 0)
      fail($sformatf("symbol %0d stopped at tone %0d", current_symbol, tone));
  endtask

  // built-in tests

  task automatic register_test(input bit fresh);
    logic [31:0] control;
    logic [31:0] noise;
    logic [31:0] gain;
    logic [31:0] level;
    logic [11:0] registers [4];
    logic [11:0] unmapped [12];
    logic [11:0] status [5];

    registers = '{ADDRESS_CONTROL, ADDRESS_NOISE, ADDRESS_GAIN, ADDRESS_LEVEL};
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100,
                 12'h404, 12'h7FC, 12'h824, 12'hFFC};
    status = '{ADDRESS_STATUS, ADDRESS_SYMBOL_COUNT, ADDRESS_CUT_DROPS, ADDRESS_BUSY_DROPS,
               ADDRESS_RESYNC_COUNT};
    control = model_control;
    noise = model_noise;
    gain = model_gain;
    level = model_level;

    // reset values and identity
    queue_read(ADDRESS_ID);
    foreach (registers[r])
      queue_read(registers[r]);
    if (fresh)
      foreach (status[r])
        queue_read(status[r], CHECK_RANGE, 0);
    wait_axi();

    // every bit of every field, byte strobes and ignored address bits
    foreach (registers[r]) begin
      queue_write(registers[r], 32'hFFFF_FFFF);
      queue_read(registers[r]);
      queue_write(registers[r], 32'h0000_0000);
      queue_read(registers[r] | 12'h001);
      queue_write(registers[r] | 12'h002, 32'hA5A5_A5A5, 4'b0101);
      queue_read(registers[r] | 12'h003);
      queue_write(registers[r], 32'h5A5A_5A5A, 4'b0010);
      queue_read(registers[r]);
      queue_write(registers[r] | 12'h001, 32'hFFFF_FFFF, 4'b1100);
      queue_read(registers[r]);
      queue_write(registers[r], 32'h0000_0C3C, 4'b0001);
      queue_read(registers[r]);
      wait_axi();
    end

    // read-only and unmapped addresses
    queue_write(ADDRESS_ID, 32'h1234_5678);
    queue_read(ADDRESS_ID);
    foreach (unmapped[u]) begin
      queue_write(unmapped[u], 32'hFFFF_FFFF);
      queue_read(unmapped[u]);
    end
    if (fresh)
      foreach (status[r]) begin
        queue_write(status[r], 32'hFFFF_FFFF);
        queue_read(status[r], CHECK_RANGE, 0);
      end
    foreach (registers[r])
      queue_read(registers[r]);
    wait_axi();

    // back to where it was
    queue_write(ADDRESS_CONTROL, control);
    queue_write(ADDRESS_NOISE, noise);
    queue_write(ADDRESS_GAIN, gain);
    queue_write(ADDRESS_LEVEL, level);
    foreach (registers[r])
      queue_read(registers[r]);
    wait_axi();
  endtask

  task automatic same_edge_test();
    logic [31:0] level;
    level = model_level;
    for (int delay = 0; delay < 4; delay++) begin
      queue_write(ADDRESS_LEVEL, 32'(12'h111 * (delay + 1)));
      queue_read(ADDRESS_LEVEL, CHECK_MODEL, 0, 0, 0, delay);
      wait_axi();
      queue_read(ADDRESS_LEVEL, CHECK_MODEL, 0, 0, 0, 0);
      queue_write(ADDRESS_LEVEL, 32'(12'h0F0 + delay), 4'hF, delay);
      wait_axi();
    end
    if (same_edge == 0)
      $display("note: no read and write met on one edge");
    queue_write(ADDRESS_LEVEL, level);
    wait_axi();
  endtask

  // A reset asserted in each clk cycle of a write and a read that cross between the clocks. The
  // core reset alone also starts up to five cycles before the transfer is offered, so that the
  // edge on which it acts meets every cycle of the transfer.
  task automatic reset_sweep(input bit core, input bit axi);
    for (int offset = (core && !axi) ? 2 - CORE_RESET_EDGES : 0; offset < 14; offset++) begin
      if (core) begin
        send_sample(samples[0], 1'b1, 1'b1);
        repeat (8)
          @(negedge clk);
      end
      if (offset < 0) begin
        fork
          automatic int delay = -offset;
          begin
            repeat (delay)
              @(negedge clk);
            queue_write(ADDRESS_LEVEL, 32'(12'h200 + offset));
            queue_read(ADDRESS_SYMBOL_COUNT, CHECK_EITHER, 1, 0, 0);
          end
        join_none
      end else begin
        queue_write(ADDRESS_LEVEL, 32'(12'h200 + offset));
        if (core && !axi)
          queue_read(ADDRESS_SYMBOL_COUNT, CHECK_EITHER, 1, 0, 0);
        else
          queue_read(ADDRESS_LEVEL);
        repeat (offset)
          @(negedge clk);
      end
      if (core) begin
        core_reset(16, axi, 1'b0);
      end else begin
        axi_reset(4);
        wait_axi_reset_end();
      end
      wait_axi();
      queue_read(ADDRESS_LEVEL);
      queue_read(ADDRESS_SYMBOL_COUNT, CHECK_RANGE, 0);
      wait_axi();
      repeat (4)
        @(negedge clk);
    end
  endtask

  // sequencer

  int missing_at_check;

  task automatic watchdog(input longint cycles);
    fork
      begin
        longint start;
        start = cycle;
        while (cycle - start < cycles)
          @(negedge clk);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
  endtask

  task automatic run_steps();
    logic [63:0] word;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    for (int index = 0; index < STEP_COUNT; index++) begin
      word = steps[index];
      op = word[63:56];
      a = word[55:32];
      b = word[31:0];
      case (op)
        OP_END: return;
        OP_LIMIT: watchdog(longint'(b));
        OP_SEGMENT: begin_segment(int'(a), int'(b));
        OP_SEND: send(int'(a), b);
        OP_IDLE: idle(int'(b));
        OP_WRITE: queue_write(a[11:0], b, a[15:12] == 0 ? 4'hF : a[15:12]);
        OP_READ: queue_read(a[11:0], CHECK_RANGE, b, int'(a[23:12]));
        // the length and delay are taken when the step runs, since a and b move on with
        // the next step
        OP_AXI_RESET: fork
          automatic int hold = int'(b);
          automatic int delay = int'(a);
          begin
            repeat (delay)
              @(negedge clk);
            axi_reset(hold);
          end
        join_none
        OP_CORE_RESET: core_reset(int'(b), a[0], a[1]);
        OP_TEST_RESET: test_mode_reset(int'(b));
        OP_POWER_ON: ;
        OP_READY: begin
          if (int'(a) == READY_LOW) begin
            ready_low_left = int'(b);
          end else begin
            ready_mode = int'(a);
            ready_parameter = int'(b);
          end
          if (int'(a) != READY_HIGH)
            busy_allowed = 1'b1;
        end
        OP_DRAIN: drain(int'(b));
        OP_WINDOW: begin
          window_first = int'(a);
          window_last = int'(b);
        end
        OP_CHECK_BUSY: begin
          if (missing == 0)
            fail("back-pressure dropped no symbol");
          queue_read(ADDRESS_BUSY_DROPS, CHECK_RANGE, 32'(missing) + 32'(a), int'(a));
          wait_axi();
        end
        OP_SELFTEST: begin
          case (int'(a[7:0]))
            1: register_test(a[8]);
            2: same_edge_test();
            3: reset_sweep(1'b1, 1'b0);
            4: reset_sweep(1'b0, 1'b1);
            5: reset_sweep(1'b1, 1'b1);
            default: fail("unknown built-in test");
          endcase
        end
        OP_WAIT_AXI: wait_axi();
        default: fail($sformatf("unknown step %h", word));
      endcase
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    window_start = 0;
    window_end = 0;
    window_first = -1;
    window_last = -2;
    core_stages = '0;
    axi_sync1 = 1'b0;
    axi_sync2 = 1'b0;
    core_checks = 1'b0;
    axi_checks = 1'b0;
    ready_mode = READY_HIGH;
    ready_parameter = 0;
    ready_low_left = 0;
    segment_base = 0;
    segment_count = 0;
    segment_samples = 0;
    symbols_received = 0;
    busy_allowed = 1'b0;
    last_word_cycle = 0;
    previous_aclk = 1'b0;
    core_run_cycles = 0;
    core_reset_cycles = 0;
    release_edges = 0;
    release_timed = 1'b0;
    clear_results();
    write_state = 0;
    read_state = 0;
    write_request = '0;
    read_request = '0;
    write_wait = 0;
    read_wait = 0;
    bready_wait = 0;
    rready_wait = 0;
    axi_junk = 1'b0;
    writes_done = 0;
    reads_done = 0;
    same_edge = 0;
    write_pending = 1'b0;
    read_pending = 1'b0;
    write_age = 0;
    read_age = 0;
    bvalid_held = 1'b0;
    rvalid_held = 1'b0;
    cycles_out_of_reset = 0;
    write_stall = 0;
    master_dropped = 1'b0;
    snap_awready = 1'b0;
    snap_wready = 1'b0;
    snap_bvalid = 1'b0;
    snap_arready = 1'b0;
    snap_rvalid = 1'b0;
    model_defaults();

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    quiet_samples();
    sample_data = 48'd0;
    result_ready = 1'b0;
    axi_awaddr = 12'd0;
    axi_awprot = 3'd0;
    axi_awvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = 12'd0;
    axi_arprot = 3'd0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $readmemh({"tests/cases/top/", test_name, ".steps"}, steps);
    $readmemh({"tests/cases/top/", test_name, ".outcome"}, outcomes);
    $readmemh("tests/cases/top/samples.hex", samples);
    $readmemh("tests/cases/top/words.hex", block_words);
    if (steps[0][63:56] != OP_LIMIT) begin
      fail($sformatf("no case %s", test_name));
      finish_run();
    end

    power_on(steps[1][63:56] == OP_POWER_ON ? int'(steps[1][39:32]) : POWER_TOGETHER);
    run_steps();
    wait_axi();
    finish_run();
  end

endmodule
