`timescale 1ns/1ps

module factor_engine_tb;

    localparam MAX_TONES = 1024;
    localparam TIMEOUT = 20000;

    reg [31:0] setup [0:MAX_TONES-1];
    reg [47:0] channel [0:8*MAX_TONES-1];
    reg [47:0] expected [0:12*MAX_TONES-1];
    reg [31:0] count_word [0:0];
    integer tones;

    reg clk = 1'b0;
    always #3.333 clk = ~clk;
    reg rst_n = 1'b1;

    // clock gate of the pipe: enable sampled while the clock is low
    wire gate_enable;
    reg gate_open = 1'b0;
    always @(clk or gate_enable)
        if (!clk)
            gate_open = gate_enable;
    wire engine_clk = clk & gate_open;

    reg start = 1'b0;
    reg [4:0] start_tone = 5'd0;
    reg [11:0] start_sigma = 12'd0;
    wire ready;
    wire busy;
    wire h_req;
    wire [2:0] h_word;
    wire h_grant;
    reg h_rvalid = 1'b0;
    reg [47:0] h_rdata = 48'd0;
    wire f_wvalid;
    wire [3:0] f_word;
    wire [47:0] f_wdata;
    wire f_wready;
    wire done;
    wire [4:0] done_tone;

    assign gate_enable = busy | start;

    factor_engine dut (
        .clk(engine_clk),
        .rst_n(rst_n),
        .start(start),
        .start_tone(start_tone),
        .start_sigma(start_sigma),
        .ready(ready),
        .busy(busy),
        .h_req(h_req),
        .h_word(h_word),
        .h_grant(h_grant),
        .h_rvalid(h_rvalid),
        .h_rdata(h_rdata),
        .f_wvalid(f_wvalid),
        .f_word(f_word),
        .f_wdata(f_wdata),
        .f_wready(f_wready),
        .done(done),
        .done_tone(done_tone)
    );

    // stall control: phase 0 has none, phase 1 random stalls, phase 2 random
    // stalls, idle gaps and some tones started only when the engine is empty. As
    // in the partition at one pipe, a channel read is refused for at most one cycle
    // in a row and a factor word for at most two.
    integer phase = 0;
    reg grant_open = 1'b1;
    reg write_open = 1'b1;
    reg write_shut = 1'b0;
    integer seed = 1;

    assign h_grant = h_req & grant_open;
    assign f_wready = write_open;

    // channel store model of the partition
    reg [47:0] memory [0:255];
    reg read_pending = 1'b0;
    reg [7:0] read_address = 8'd0;
    reg [4:0] reading_tone = 5'd0;

    // tones in flight, oldest first; a factor word belongs to the oldest of them
    // that has not yet written that word
    integer queue [0:15];
    integer queue_head = 0;
    integer queue_tail = 0;
    reg [47:0] written [0:16*12-1];
    reg [11:0] written_mask [0:15];
    integer owner;
    integer refresh_first = 0;
    integer refresh_cycles = 0;

    integer started = 0;
    integer finished = 0;
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;
    integer cycle = 0;
    integer wait_cycles = 0;
    reg single = 1'b0;
    integer idle_cycles = 0;
    integer last_progress = 0;
    integer start_time [0:MAX_TONES-1];
    integer latency_total = 0;
    integer latency_worst = 0;
    integer latency_first = 0;
    integer interval_total = 0;
    integer interval_count = 0;
    integer gated_cycles = 0;
    integer word;
    integer index;
    reg good;

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path))
            path = "build/factor/unit";
        if ($value$plusargs("seed=%d", seed))
            ;
        $readmemh({path, "/count.hex"}, count_word);
        tones = count_word[0];
        $readmemh({path, "/setup.hex"}, setup, 0, tones - 1);
        $readmemh({path, "/channel.hex"}, channel, 0, 8 * tones - 1);
        $readmemh({path, "/factors.hex"}, expected, 0, 12 * tones - 1);
        for (index = 0; index < 256; index = index + 1)
            memory[index] = 48'd0;
        // a falling edge, because the gated engine clock gives no edge during reset
        #1 rst_n = 1'b0;
        repeat (16) @(posedge clk);
        rst_n = 1'b1;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!gate_open)
            gated_cycles <= gated_cycles + 1;

        // stall patterns for the next cycle
        if (phase == 0) begin
            grant_open <= 1'b1;
            write_open <= 1'b1;
        end else begin
            grant_open <= !grant_open || (($urandom % 100) >= 35);
            write_open <= (write_shut && !write_open) || (($urandom % 100) >= 45);
            write_shut <= !write_open;
        end

        // channel reads return two cycles after the granting cycle
        read_pending <= h_req & h_grant;
        read_address <= {reading_tone, h_word};
        h_rvalid <= read_pending;
        h_rdata <= memory[read_address];

        // starts; the tone and SIGMA inputs carry junk while start is low
        start <= 1'b0;
        start_tone <= $urandom;
        start_sigma <= $urandom;
        if (rst_n && ready && !start && started < tones) begin
            if (wait_cycles > 0) begin
                wait_cycles <= wait_cycles - 1;
            end else if (!single || queue_head == queue_tail) begin
                start <= 1'b1;
                start_tone <= setup[started][4:0];
                start_sigma <= setup[started][27:16];
                reading_tone <= setup[started][4:0];
                for (index = 0; index < 8; index = index + 1)
                    memory[{setup[started][4:0], index[2:0]}] <= channel[8 * started + index];
                queue[queue_tail % 16] = started;
                written_mask[queue_tail % 16] = 12'd0;
                queue_tail = queue_tail + 1;
                start_time[started] = cycle;
                if (started == 0)
                    refresh_first = cycle;
                if (phase == 0 && started > 2) begin
                    interval_total = interval_total + cycle - start_time[started - 1];
                    interval_count = interval_count + 1;
                end
                started <= started + 1;
                if (phase == 2) begin
                    single <= ($urandom % 3) == 0;
                    case ($urandom % 4)
                        0: wait_cycles <= 300 + ($urandom % 200);
                        1: wait_cycles <= $urandom % 40;
                        default: wait_cycles <= 0;
                    endcase
                end
                if (started + 1 == tones / 3)
                    phase = 1;
                if (started + 1 == (2 * tones) / 3)
                    phase = 2;
            end
        end

        if (f_wvalid && f_wready) begin
            owner = -1;
            for (index = queue_head; index < queue_tail; index = index + 1)
                if (owner < 0 && f_word <= 4'd11 && !written_mask[index % 16][f_word])
                    owner = index;
            if (owner < 0) begin
                $display("ERROR: cycle %0d: factor word %0d with no tone in flight that lacks it", cycle, f_word);
                errors = errors + 1;
            end else begin
                written[12 * (owner % 16) + f_word] = f_wdata;
                written_mask[owner % 16][f_word] = 1'b1;
            end
            last_progress <= cycle;
        end

        if (done) begin
            if (queue_head == queue_tail) begin
                $display("ERROR: cycle %0d: done with no tone in flight", cycle);
                errors = errors + 1;
            end else begin
                index = queue[queue_head % 16];
                owner = queue_head % 16;
                good = (done_tone == setup[index][4:0]) && (written_mask[owner] == 12'hfff);
                for (word = 0; word < 12; word = word + 1) begin
                    if (written[12 * owner + word] !== expected[12 * index + word]) begin
                        if (good || failed < 4)
                            $display("ERROR: tone case %0d word %0d: got %012x, expected %012x", index, word,
                                     written[12 * owner + word], expected[12 * index + word]);
                        good = 1'b0;
                    end
                end
                if (done_tone != setup[index][4:0])
                    $display("ERROR: tone case %0d: done_tone %0d, expected %0d", index, done_tone, setup[index][4:0]);
                if (written_mask[owner] != 12'hfff)
                    $display("ERROR: tone case %0d: words written %03x", index, written_mask[owner]);
                if (index == 31)
                    refresh_cycles = cycle - refresh_first;
                if (good)
                    passed = passed + 1;
                else
                    failed = failed + 1;
                latency_total = latency_total + cycle - start_time[index];
                if (index == 0)
                    latency_first = cycle - start_time[index];
                if (cycle - start_time[index] > latency_worst)
                    latency_worst = cycle - start_time[index];
                queue_head = queue_head + 1;
                finished = finished + 1;
            end
            last_progress <= cycle;
        end

        if (start)
            last_progress <= cycle;

        if (rst_n && finished == tones && !busy) begin
            idle_cycles = idle_cycles + 1;
            if (idle_cycles > 20) begin
                $display("FIGURE factor_start_interval %0d", (interval_count > 0) ? interval_total / interval_count : 0);
                $display("FIGURE factor_refresh_cycles %0d", refresh_cycles);
                $display("FIGURE factor_latency_first %0d", latency_first);
                $display("FIGURE factor_latency_mean %0d", latency_total / tones);
                $display("FIGURE factor_latency_worst %0d", latency_worst);
                $display("FIGURE factor_gated_cycles %0d", gated_cycles);
                $display("factor_engine: %0d passed, %0d failed", passed, failed + errors);
                if (failed == 0 && errors == 0) begin
                    $display("PASS");
                    $finish;
                end else begin
                    $display("FAIL");
                    $fatal(1, "factor_engine testbench failed");
                end
            end
        end

        if (rst_n && cycle - last_progress > TIMEOUT) begin
            $display("ERROR: no progress for %0d cycles, %0d of %0d tones finished", TIMEOUT, finished, tones);
            $display("factor_engine: %0d passed, %0d failed", passed, tones - passed);
            $display("FAIL");
            $fatal(1, "factor_engine testbench timed out");
        end
    end

endmodule
