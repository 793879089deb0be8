`timescale 1ns / 1ps

module partition_smoke #(
    parameter PIPES = 1
);

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg tone_valid = 1'b0;
    wire tone_ready;
    reg tone_first = 1'b0;
    reg tone_pilot = 1'b0;
    reg tone_restart = 1'b0;
    reg [1:0] tone_column = 2'd0;
    reg [4:0] tone_index = 5'd0;
    reg [31:0] tone_data = 32'd0;
    reg [11:0] cfg_noise = 12'd0;
    reg [7:0] cfg_gain = 8'd0;
    reg [11:0] cfg_level = 12'd0;
    reg cfg_enable = 1'b0;
    wire result_valid;
    reg result_ready = 1'b0;
    wire result_last;
    wire [39:0] result_data;
    wire [3:0] scan_out;

    detect_partition #(
        .PIPES(PIPES)
    ) dut (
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
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out)
    );

    always #3.333 clk = ~clk;

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    int errors = 0;

    // expected words, one line per data tone
    int expected_count [$];
    bit expected_last [$];
    logic [39:0] expected_word [$][3];
    longint first_beat_cycle [$];
    bit latency_tone [$];

    int received = 0;
    int checked = 0;
    int reset_marks [$];
    bit in_reset = 1'b0;
    int sent_data = 0;
    int worst_latency = 0;
    int latency_samples = 0;
    bit measuring = 1'b0;
    int ready_mode = 0;
    int gap_mode = 0;
    int ready_low_left = 0;
    bit hold_phase = 1'b0;
    int hold_cycles = 0;
    int ready_low_run = 0;
    int longest_ready_low = 0;
    longint busy_start = 0;
    int busy_tones = 0;
    real tone_cycles = 0.0;

    // a shown word stays until it is taken
    bit shown = 1'b0;
    logic [40:0] shown_word;

    always @(posedge clk) begin
        if (rst_n && !in_reset && shown && (!result_valid || {result_last, result_data} != shown_word)) begin
            $display("ERROR cycle %0d: result word withdrawn or changed before it was taken", cycle);
            errors++;
        end
        shown = rst_n && !in_reset && result_valid && !result_ready;
        shown_word = {result_last, result_data};
    end

    // result port
    always @(posedge clk) begin
        if (rst_n && !in_reset && result_valid && result_ready) begin
            if (received >= expected_count.size()) begin
                $display("ERROR cycle %0d: unexpected result %h", cycle, result_data);
                errors++;
            end else begin
                automatic bit match = 1'b0;
                for (int n = 0; n < expected_count[received]; n++)
                    if (result_data == expected_word[received][n])
                        match = 1'b1;
                if (!match) begin
                    if (errors < 20)
                        $display("ERROR cycle %0d: result %0d is %h, expected %h (of %0d)", cycle, received, result_data, expected_word[received][0], expected_count[received]);
                    errors++;
                end
                checked++;
                if (result_last != expected_last[received]) begin
                    $display("ERROR cycle %0d: result %0d last is %b", cycle, received, result_last);
                    errors++;
                end
                if (received < first_beat_cycle.size() && latency_tone[received]) begin
                    automatic int latency = int'(cycle - first_beat_cycle[received]);
                    latency_samples++;
                    if ($test$plusargs("latency"))
                        $display("latency %0d tone %0d", latency, received);
                    if (latency > worst_latency)
                        worst_latency = latency;
                end
            end
            received++;
        end
    end

    always @(negedge clk) begin
        case (ready_mode)
            0: result_ready <= 1'b1;
            1: result_ready <= ($urandom % 3) != 0;
            default: begin
                if (ready_low_left > 0) begin
                    result_ready <= 1'b0;
                    ready_low_left--;
                end else begin
                    result_ready <= 1'b1;
                end
            end
        endcase
    end

    // nothing is offered or taken in reset, two cycles after it reaches the pins
    int reset_cycles = 0;

    always @(posedge clk) begin
        reset_cycles = rst_n ? 0 : reset_cycles + 1;
        if (reset_cycles > 2 && (tone_ready || result_valid)) begin
            $display("ERROR cycle %0d: port active in reset", cycle);
            errors++;
        end
    end

    // outputs are known once reset has acted
    always @(posedge clk) begin
        if (rst_n && $isunknown({tone_ready, result_valid, result_last, result_data, scan_out})) begin
            $display("ERROR cycle %0d: unknown output", cycle);
            errors++;
        end
    end

    // first beats of data tones, as the pins transfer them
    always @(posedge clk) begin
        if (rst_n && tone_valid && tone_ready && tone_first && !tone_pilot) begin
            first_beat_cycle.push_back(cycle);
            latency_tone.push_back(measuring);
        end
    end

    // pilot hold and tone_ready watch
    always @(posedge clk) begin
        if (rst_n && hold_phase && !tone_ready && dut.input_stage.head_valid && dut.input_stage.head_first && dut.input_stage.head_pilot && !dut.input_stage.pilot_allowed)
            hold_cycles++;
        if (rst_n && !tone_ready && tone_valid) begin
            ready_low_run++;
            if (ready_low_run > longest_ready_low)
                longest_ready_low = ready_low_run;
        end else begin
            ready_low_run = 0;
        end
    end

    // refreshes joined by a later pilot tone
    int merges = 0;

    always @(posedge clk) begin
        if (rst_n && dut.store.refresh_claim && dut.store.queued[dut.store.claim_tone])
            merges++;
    end

    // the factor engine's output room is never overrun: with one pipe it holds one word, on the
    // store refusing a word for at most two cycles in a row
    always @(posedge clk) begin
        if (rst_n && dut.pipes[0].lane.factor.output_words.push
                && dut.pipes[0].lane.factor.output_words.count == dut.pipes[0].lane.factor.output_words.DEPTH
                && !dut.pipes[0].lane.factor.output_words.take) begin
            $display("ERROR cycle %0d: factor word pushed into a full output queue", cycle);
            errors++;
        end
    end

    // a refresh never reads a tone whose channel words are being written
    always @(posedge clk) begin
        if (rst_n && dut.channel_write) begin
            for (int e = 0; e < dut.PIPES; e++)
                if (dut.reading_valid[e] && dut.reading_tone[e*5 +: 5] == dut.channel_address[7:3]) begin
                    $display("ERROR cycle %0d: channel of tone %0d written while a refresh reads it", cycle, dut.channel_address[7:3]);
                    errors++;
                end
        end
    end

    // detect reads must never meet on one memory
    always @(posedge clk) begin
        if (rst_n) begin
            for (int a = 0; a < dut.PIPES; a++)
                for (int b = a + 1; b < dut.PIPES; b++)
                    if (dut.read_request[a] && dut.read_request[b] && dut.store.reader_memory[a*2 +: 2] == dut.store.reader_memory[b*2 +: 2]) begin
                        $display("ERROR cycle %0d: detect reads of pipes %0d and %0d meet", cycle, a, b);
                        errors++;
                    end
        end
    end

    task automatic send_beat(input bit first, input bit pilot, input bit restart, input [1:0] column, input [4:0] index, input [31:0] data);
        if (gap_mode == 1) begin
            while (($urandom % 4) == 0)
                @(negedge clk);
        end
        if (gap_mode == 2 && !first)
            @(negedge clk);
        tone_valid <= 1'b1;
        tone_first <= first;
        tone_pilot <= pilot;
        tone_restart <= restart;
        tone_column <= column;
        tone_index <= index;
        tone_data <= data;
        forever begin
            @(posedge clk);
            if (tone_ready)
                break;
        end
        @(negedge clk);
        tone_valid <= 1'b0;
        tone_first <= 1'b0;
    endtask

    task automatic wait_results(input int limit);
        int waited = 0;
        while (received < sent_data && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (received < sent_data) begin
            $display("ERROR: %0d results missing", sent_data - received);
            errors++;
        end
    endtask

    string folder;
    int stimulus;
    int expected;

    initial begin
        string kind;
        int code;
        int value [0:3];
        logic [31:0] beat [0:3];
        int count;
        int last;
        logic [39:0] word [3];

        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/partition/vectors";
        expected = $fopen({folder, "/expected.txt"}, "r");
        stimulus = $fopen({folder, "/stimulus.txt"}, "r");
        if (expected == 0 || stimulus == 0) begin
            $display("BENCH FAIL: no vectors in %s", folder);
            $finish;
        end
        while ($fscanf(expected, "%d %d %h %h %h", count, last, word[0], word[1], word[2]) == 5) begin
            if (count == 9)
                reset_marks.push_back(expected_count.size());
            expected_count.push_back(count);
            expected_last.push_back(last[0]);
            expected_word.push_back(word);
        end

        repeat (20) @(negedge clk);
        rst_n <= 1'b1;
        repeat (4) @(negedge clk);

        forever begin
            code = $fscanf(stimulus, "%s", kind);
            if (code != 1 || kind == "E")
                break;
            case (kind)
                "C": begin
                    code = $fscanf(stimulus, "%d %d %d %d", value[0], value[1], value[2], value[3]);
                    cfg_noise <= value[0][11:0];
                    cfg_gain <= value[1][7:0];
                    cfg_level <= value[2][11:0];
                    cfg_enable <= value[3][0];
                end
                "G": code = $fscanf(stimulus, "%d", gap_mode);
                "R": begin
                    code = $fscanf(stimulus, "%d", ready_mode);
                    if (ready_mode == 2)
                        ready_low_left = 300;
                end
                "H": begin
                    code = $fscanf(stimulus, "%d", value[0]);
                    hold_phase = value[0][0];
                end
                "L": begin
                    code = $fscanf(stimulus, "%d", value[0]);
                    measuring = value[0][0];
                    if (measuring) begin
                        busy_start = cycle;
                        busy_tones = 0;
                    end else if (tone_cycles == 0.0) begin
                        tone_cycles = real'(cycle - busy_start) / real'(busy_tones);
                    end
                end
                "X": begin
                    repeat (3) @(negedge clk);
                    rst_n <= 1'b0;
                    in_reset = 1'b1;
                    repeat (16) @(negedge clk);
                    rst_n <= 1'b1;
                    in_reset = 1'b0;
                    received = reset_marks.pop_front() + 1;
                    sent_data = received;
                    first_beat_cycle = {};
                    latency_tone = {};
                    repeat (received) begin
                        first_beat_cycle.push_back(0);
                        latency_tone.push_back(1'b0);
                    end
                end
                "I": begin
                    code = $fscanf(stimulus, "%d", value[0]);
                    repeat (value[0]) @(negedge clk);
                end
                "W": begin
                    code = $fscanf(stimulus, "%d", value[0]);
                    wait_results(20000);
                    repeat (value[0]) @(negedge clk);
                end
                "P": begin
                    code = $fscanf(stimulus, "%d %d %d %h %h %h %h", value[0], value[1], value[2], beat[0], beat[1], beat[2], beat[3]);
                    for (int n = 0; n < 4; n++)
                        send_beat(n == 0, 1'b1, value[0][0], value[1][1:0], value[2][4:0], beat[n]);
                end
                "D": begin
                    code = $fscanf(stimulus, "%d %h %h %h %h", value[0], beat[0], beat[1], beat[2], beat[3]);
                    for (int n = 0; n < 4; n++)
                        send_beat(n == 0, 1'b0, 1'b0, 2'd0, value[0][4:0], beat[n]);
                    sent_data++;
                    busy_tones++;
                end
                default: begin
                    $display("BENCH FAIL: unknown command %s", kind);
                    $finish;
                end
            endcase
        end

        wait_results(20000);
        repeat (50) @(negedge clk);
        if (received != expected_count.size()) begin
            $display("ERROR: %0d results, %0d expected", received, expected_count.size());
            errors++;
        end
        if (hold_cycles == 0) begin
            $display("ERROR: no pilot tone was held");
            errors++;
        end
        if (worst_latency > 40) begin
            $display("ERROR: latency %0d cycles", worst_latency);
            errors++;
        end
        $display("PIPES %0d", dut.PIPES);
        $display("FIGURE results %0d", checked);
        $display("FIGURE latency_cycles %0d (over %0d tones)", worst_latency, latency_samples);
        $display("FIGURE tone_cycles %0.2f", tone_cycles);
        $display("FIGURE pilot_hold_cycles %0d", hold_cycles);
        $display("FIGURE merged_refreshes %0d", merges);
        $display("FIGURE longest_tone_ready_low %0d", longest_ready_low);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
