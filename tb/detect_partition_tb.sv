module detect_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POOL_BEATS = 32 * 128 * 4;
  localparam int BLOCK_WORDS = 32 * 256;
  localparam int STEP_COUNT = 512;
  localparam int OUTCOME_COUNT = 512;
  localparam logic [7:0] ANY_EPOCH = 8'hff;
  localparam int ERROR_LIMIT = 8;
  localparam int PENDING_LIMIT = 48;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_TONES = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_CONFIG = 8'h03;
  localparam logic [7:0] OP_PACE = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_READY = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h08;
  localparam logic [7:0] OP_MEASURE = 8'h09;
  localparam logic [7:0] OP_WIGGLE = 8'h0A;
  localparam logic [7:0] OP_STALL = 8'h0B;
  localparam logic [7:0] OP_GAP = 8'h0C;
  localparam logic [7:0] OP_LIMIT = 8'h0D;
  localparam logic [7:0] OP_SEGMENT = 8'h0E;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // ports
  logic clk;
  logic rst_n;
  logic tone_valid;
  logic tone_ready;
  logic tone_first;
  logic tone_pilot;
  logic tone_restart;
  logic [1:0] tone_column;
  logic [4:0] tone_index;
  logic [31:0] tone_data;
  logic [11:0] cfg_noise;
  logic [7:0] cfg_gain;
  logic [11:0] cfg_level;
  logic cfg_enable;
  logic result_valid;
  logic result_ready;
  logic result_last;
  logic [39:0] result_data;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  detect_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_first(tone_first),
    .tone_pilot(tone_pilot),
    .tone_restart(tone_restart),
    .tone_column(tone_column),
    .tone_index(tone_index),
    .tone_data(tone_data),
    .cfg_noise(cfg_noise),
    .cfg_gain(cfg_gain),
    .cfg_level(cfg_level),
    .cfg_enable(cfg_enable),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_last(result_last),
    .result_data(result_data),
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

  // case files
  string test_name;
  logic [63:0] steps [0:STEP_COUNT-1];
  logic [159:0] outcomes [0:OUTCOME_COUNT-1];
  logic [31:0] beats [0:POOL_BEATS-1];
  logic [39:0] block_words [0:BLOCK_WORDS-1];

  // errors, figures and the end of a run
  int errors;
  bit finished;
  // detection latency of the specification, first beat in to result out
  localparam int LATENCY_LIMIT = 40;
  // result timing of the interface, with result_ready high; with more pipes a word also
  // waits for the word of the pipe's own tone before it, and the pipes runs set the count
  localparam int PIPES = 1;
  localparam int FOURTH_BEAT_CYCLES = 25;
  localparam int WORD_SPACING = 17;
  localparam int NEXT_WORD_SPACING = 8;
  localparam int FIRST_BEAT_LIMIT = 36;
  localparam int CLOSE_BEAT_GAP = 2;
  localparam int READY_CLEARANCE = 64;
  int worst_latency;
  int latency_count;
  longint first_tone_cycle;
  longint last_tone_cycle;
  int measured_tones;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0 && latency_count > 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
    if (errors == 0 && measured_tones > 1)
      $display("FIGURE tone_cycles %0d",
               (last_tone_cycle - first_tone_cycle + (measured_tones - 1) / 2)
               / (measured_tones - 1));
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

  // results

  typedef struct packed {
    logic [15:0] outcome;
    logic [4:0] index;
    logic [31:0] accepted;
    logic [31:0] fourth;
    logic [31:0] earlier;
    logic close_beats;
    logic measured;
  } pending_t;

  pending_t pending [$];
  int ready_mode;
  int ready_parameter;
  int ready_low_left;
  bit measuring;
  bit checks;
  int reset_cycles;
  int release_edges;
  int tone_epoch [0:31];
  bit held_valid;
  logic [39:0] held_data;
  logic held_last;
  bit first_seen;
  longint last_word_cycle;
  int segment_base;
  int segment_count;
  longint ready_low_cycle;
  longint previous_word_cycle;
  longint word_cycles [$];
  longint previous_first_cycle;
  bit word_since_reset;
  bit tone_since_reset;

  task automatic check_timing(input pending_t expected);
    longint due;
    due = longint'(expected.fourth) + FOURTH_BEAT_CYCLES;
    if (word_since_reset && previous_word_cycle + NEXT_WORD_SPACING > due)
      due = previous_word_cycle + NEXT_WORD_SPACING;
    if (word_cycles.size() == PIPES && word_cycles[0] + WORD_SPACING > due)
      due = word_cycles[0] + WORD_SPACING;
    if (cycle != due)
      fail($sformatf("tone %0d left in cycle %0d, due in %0d (fourth beat %0d)",
                     expected.index, cycle, due, expected.fourth));
    if (expected.close_beats && cycle - longint'(expected.accepted) > FIRST_BEAT_LIMIT)
      fail($sformatf("tone %0d left %0d cycles after its first beat", expected.index,
                     int'(cycle - longint'(expected.accepted))));
  endtask

  task automatic take_word();
    pending_t expected;
    logic [159:0] entry;
    int candidates;
    int chosen;
    int chosen_epoch;
    bit older;

    if (pending.size() == 0) begin
      fail("result word with no data tone pending");
      return;
    end
    expected = pending.pop_front();
    entry = outcomes[int'(expected.outcome)];
    if (result_last != (expected.index == 5'd31))
      fail($sformatf("result_last %0d on tone %0d", result_last, expected.index));

    candidates = int'(entry[125:123]);
    chosen = -1;
    chosen_epoch = 0;
    older = 1'b0;
    for (int c = 0; c < candidates; c++) begin
      logic [19:0] candidate;
      candidate = entry[119 - 20 * c -: 20];
      if (block_words[int'(candidate[19:8]) * 32 + int'(expected.index)] == result_data) begin
        if (candidate[7:0] == ANY_EPOCH) begin
          if (chosen < 0) begin
            chosen = c;
            chosen_epoch = tone_epoch[expected.index];
          end
        end else if (int'(candidate[7:0]) < tone_epoch[expected.index])
          older = 1'b1;
        else if (chosen < 0) begin
          chosen = c;
          chosen_epoch = int'(candidate[7:0]);
        end
      end
    end
    if (chosen < 0) begin
      if (older)
        fail($sformatf("data symbol %0d tone %0d went back to older factors",
                       int'(expected.outcome) - segment_base, expected.index));
      else
        fail($sformatf("data symbol %0d tone %0d: %h, expected %h%s",
                       int'(expected.outcome) - segment_base, expected.index, result_data,
                       block_words[int'(entry[119:108]) * 32 + int'(expected.index)],
                       candidates > 1 ? " or a newer word" : ""));
    end else begin
      tone_epoch[expected.index] = chosen_epoch;
    end
    if (!first_seen && ready_low_cycle + READY_CLEARANCE < longint'(expected.earlier))
      check_timing(expected);
    previous_word_cycle = cycle;
    word_since_reset = 1'b1;
    word_cycles.push_back(cycle);
    if (word_cycles.size() > PIPES)
      void'(word_cycles.pop_front());
    if (expected.measured && !first_seen) begin
      latency_count = latency_count + 1;
      if (int'(cycle - longint'(expected.accepted)) > worst_latency)
        worst_latency = int'(cycle - longint'(expected.accepted));
      if (int'(cycle - longint'(expected.accepted)) > LATENCY_LIMIT)
        fail($sformatf("tone %0d took %0d cycles from its first beat to its result",
                       expected.index, int'(cycle - longint'(expected.accepted))));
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
    if (!ready_next)
      ready_low_cycle = cycle;
    if (!checks)
      return;

    // the reset pin clears the partition at once
    if (!rst_n) begin
      if (result_valid)
        fail("result_valid high during reset");
      if (tone_ready)
        fail("tone_ready high during reset");
      held_valid = 1'b0;
      pending.delete();
      return;
    end

    // the partition leaves reset on the second edge with rst_n high and raises tone_ready on the third
    if (release_edges < 3 && tone_ready)
      fail("tone_ready high before the third edge after reset");

    if (reset_cycles > 0) begin
      held_valid = 1'b0;
      return;
    end

    if (held_valid) begin
      if (!result_valid)
        fail("result_valid fell before the word was taken");
      else if (result_data != held_data || result_last != held_last)
        fail("result word changed before it was taken");
    end
    if (result_valid && result_ready)
      take_word();
    else if (result_valid && pending.size() == 0)
      fail("result_valid high with no data tone pending");
    first_seen = result_valid && !result_ready;
    held_valid = result_valid && !result_ready;
    held_data = result_data;
    held_last = result_last;
    if (pending.size() > PENDING_LIMIT)
      fail("data tones taken with no room for their results");
  endtask

  // The result agent acts a little after the falling edge, once the sequencer has acted on
  // that edge, so that each cycle sees one order of events.
  always @(negedge clk) begin
    #(agent_delay_ns);
    result_agent();
  end

  always @(posedge clk) begin
    if (!rst_n)
      reset_cycles <= reset_cycles + 1;
    else
      reset_cycles <= 0;
    if (!rst_n)
      release_edges <= 0;
    else if (release_edges < 3)
      release_edges <= release_edges + 1;
  end

  // tones

  int pace_mode;
  int pace_cycles;
  int beat_gap;
  longint next_tone_cycle;
  bit wiggle;
  logic [11:0] config_noise;
  logic [7:0] config_gain;
  logic [11:0] config_level;
  logic config_enable;
  longint longest_pilot_wait;
  int data_symbols;

  task automatic drive_config();
    cfg_noise = config_noise;
    cfg_gain = config_gain;
    cfg_level = config_level;
    cfg_enable = config_enable;
  endtask

  task automatic quiet_tones();
    tone_valid = 1'b0;
    tone_first = $urandom_range(1);
    tone_pilot = $urandom_range(1);
    tone_restart = $urandom_range(1);
    tone_column = 2'($urandom_range(3));
    tone_index = 5'($urandom_range(31));
    tone_data = $urandom;
  endtask

  // one beat, held until the partition takes it
  task automatic send_beat(input logic [31:0] data, input bit first, input bit pilot,
                           input bit restart, input logic [1:0] column,
                           input logic [4:0] index, output longint taken);
    tone_valid = 1'b1;
    tone_first = first;
    tone_pilot = pilot;
    tone_restart = restart;
    // index and column are read with the first beat only
    tone_column = (pilot && first) ? column : 2'($urandom_range(3));
    tone_index = first ? index : 5'($urandom);
    tone_data = data;
    if (wiggle && !pilot) begin
      cfg_noise = 12'($urandom);
      cfg_gain = 8'($urandom);
      cfg_level = 12'($urandom);
      cfg_enable = 1'($urandom);
    end else begin
      drive_config();
    end
    while (!tone_ready) begin
      @(negedge clk);
      if (cycle - next_tone_cycle > 20000) begin
        fail("tone_ready stayed low");
        finish_run();
      end
    end
    taken = cycle + 1;
    @(negedge clk);
  endtask

  task automatic send_tones(input int symbol, input logic [31:0] flags);
    bit pilot;
    bit restart;
    int rotation;
    bit skip;
    int partition;
    int count;
    int first;
    int outcome;
    longint taken;
    longint first_taken;
    longint offered;

    pilot = flags[31];
    restart = flags[30];
    rotation = int'(flags[29:28]);
    skip = flags[27];
    partition = int'(flags[26:25]);
    count = int'(flags[5:0]);
    first = int'(flags[10:6]);
    outcome = segment_base + data_symbols;
    if (!pilot) begin
      if (data_symbols >= segment_count)
        fail("more data symbols than the case holds");
      data_symbols = data_symbols + 1;
    end
    for (int i = first; i < first + count; i++) begin
      if (skip && i == 0)
        continue;
      if (pace_mode == 1)
        while (cycle + 1 < next_tone_cycle) begin
          quiet_tones();
          @(negedge clk);
        end
      next_tone_cycle = cycle + 1 + pace_cycles;
      for (int b = 0; b < 4; b++) begin
        if (b > 0)
          repeat (beat_gap) begin
            quiet_tones();
            @(negedge clk);
          end
        offered = cycle + 1;
        send_beat(beats[(symbol * 128 + 4 * i + partition) * 4 + b], b == 0, pilot,
                  restart && i == ((skip && first == 0) ? 1 : first), 2'((i + rotation) % 4),
                  5'(i), taken);
        if (b == 3 && !pilot)
          pending[pending.size() - 1].fourth = 32'(taken);
        if (b == 0) begin
          first_taken = taken;
          if (pilot && taken - offered > longest_pilot_wait)
            longest_pilot_wait = taken - offered;
          if (!pilot) begin
            pending_t entry;
            entry.outcome = 16'(outcome);
            entry.index = 5'(i);
            entry.accepted = 32'(taken);
            entry.fourth = 32'(taken);
            entry.earlier = 32'(tone_since_reset ? previous_first_cycle : taken);
            entry.close_beats = beat_gap <= CLOSE_BEAT_GAP;
            entry.measured = measuring;
            pending.push_back(entry);
            previous_first_cycle = taken;
            tone_since_reset = 1'b1;
          end
          if (measuring) begin
            if (measured_tones == 0)
              first_tone_cycle = taken;
            last_tone_cycle = taken;
            measured_tones = measured_tones + 1;
          end
        end
      end
      if (pace_mode == 1)
        quiet_tones();
    end
    quiet_tones();
  endtask

  task automatic drain(input int quiet);
    longint start;
    quiet_tones();
    start = cycle;
    while (pending.size() > 0 || cycle - last_word_cycle < quiet || cycle - start < quiet) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%0d results missing", pending.size()));
        pending.delete();
        return;
      end
    end
  endtask

  task automatic partition_reset(input int cycles);
    quiet_tones();
    rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      tone_valid = $urandom_range(1);
      tone_first = 1'b1;
    end
    quiet_tones();
    rst_n = 1'b1;
    for (int k = 0; k < 32; k++)
      tone_epoch[k] = 0;
    word_since_reset = 1'b0;
    word_cycles.delete();
    tone_since_reset = 1'b0;
    ready_low_cycle = cycle;
  endtask

  // sequencer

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
        OP_SEGMENT: begin
          segment_base = int'(a);
          segment_count = int'(b);
          data_symbols = 0;
        end
        OP_TONES: send_tones(int'(a), b);
        OP_IDLE: begin
          quiet_tones();
          repeat (b)
            @(negedge clk);
        end
        OP_CONFIG: begin
          config_enable = a[8];
          config_gain = a[7:0];
          config_noise = b[23:12];
          config_level = b[11:0];
          drive_config();
        end
        OP_PACE: begin
          pace_mode = int'(a);
          pace_cycles = int'(b);
        end
        OP_RESET: partition_reset(int'(b));
        OP_READY: begin
          if (int'(a) == READY_LOW) begin
            ready_low_left = int'(b);
          end else begin
            ready_mode = int'(a);
            ready_parameter = int'(b);
          end
        end
        OP_DRAIN: drain(int'(b));
        OP_MEASURE: measuring = a[0];
        OP_GAP: beat_gap = int'(b);
        OP_WIGGLE: wiggle = a[0];
        OP_STALL: begin
          if (longest_pilot_wait > longint'(b))
            fail($sformatf("a pilot tone waited %0d cycles for tone_ready",
                           longest_pilot_wait));
          longest_pilot_wait = 0;
        end
        default: fail($sformatf("unknown step %h", word));
      endcase
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    finished = 1'b0;
    worst_latency = 0;
    latency_count = 0;
    first_tone_cycle = 0;
    last_tone_cycle = 0;
    measured_tones = 0;
    ready_mode = READY_HIGH;
    ready_parameter = 0;
    ready_low_left = 0;
    measuring = 1'b0;
    checks = 1'b0;
    reset_cycles = 0;
    release_edges = 0;
    held_valid = 1'b0;
    first_seen = 1'b0;
    last_word_cycle = 0;
    segment_base = 0;
    segment_count = 0;
    ready_low_cycle = 0;
    previous_word_cycle = 0;
    previous_first_cycle = 0;
    word_since_reset = 1'b0;
    tone_since_reset = 1'b0;
    pace_mode = 0;
    pace_cycles = 0;
    beat_gap = 0;
    next_tone_cycle = 0;
    wiggle = 1'b0;
    longest_pilot_wait = 0;
    data_symbols = 0;
    for (int k = 0; k < 32; k++)
      tone_epoch[k] = 0;
    config_noise = 12'd0;
    config_gain = 8'd0;
    config_level = 12'd0;
    config_enable = 1'b0;
    drive_config();
    quiet_tones();
    result_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $readmemh({"tests/cases/partition/", test_name, ".steps"}, steps);
    $readmemh({"tests/cases/partition/", test_name, ".outcome"}, outcomes);
    $readmemh("tests/cases/partition/beats.hex", beats);
    $readmemh("tests/cases/partition/words.hex", block_words);
    if (steps[0][63:56] != OP_LIMIT) begin
      fail($sformatf("no case %s", test_name));
      finish_run();
    end

    // the top's synchronizer takes two of the sixteen cycles of a core reset
    rst_n = 1'b0;
    repeat (14)
      @(negedge clk);
    checks = 1'b1;
    rst_n = 1'b1;
    run_steps();
    drain(200);
    finish_run();
  end

endmodule
