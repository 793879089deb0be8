module factor_store #(
    parameter PIPES = 2,
    parameter READERS = 2
) (
    input clk,
    input rst_n,

    input restart_clear,

    input channel_write,
    input [7:0] channel_address,
    input [47:0] channel_data,
    input refresh_claim,
    input [4:0] claim_tone,
    input [11:0] claim_sigma,
    input open_valid,
    input [4:0] open_tone,
    input tail_valid,
    input [4:0] tail_tone,

    output [PIPES-1:0] reading_valid,
    output [PIPES*5-1:0] reading_tone,
    output reg candidate_valid,
    output reg [4:0] candidate_tone,
    output reg [31:0] bank_select,
    output reg [31:0] factor_valid,

    output reg [PIPES-1:0] factor_start,
    output reg [4:0] factor_start_tone,
    output reg [11:0] factor_start_sigma,
    input [PIPES-1:0] factor_ready,
    input [PIPES-1:0] h_request,
    input [PIPES*3-1:0] h_word,
    output reg [PIPES-1:0] h_grant,
    output reg [PIPES-1:0] h_read_valid,
    output [47:0] h_read_data,
    input [PIPES-1:0] f_write_valid,
    input [PIPES*4-1:0] f_word,
    input [PIPES*48-1:0] f_write_data,
    output reg [PIPES-1:0] f_write_ready,
    input [PIPES-1:0] factor_done,
    output write_stalled,

    input [READERS-1:0] read_request,
    input [READERS*4-1:0] read_word,
    input [READERS-1:0] read_bank,
    input [READERS*5-1:0] read_tone,
    output reg [READERS-1:0] read_valid,
    output [READERS*48-1:0] read_data
);

    localparam HOLD = 5'd31;

    integer e;
    integer p;
    integer r;
    integer t;

    // refresh queue in pilot order, at most one entry per tone, since a pilot
    // tone of a queued tone joins that refresh
    reg [5:0] queue_count;
    reg [4:0] queue_write;
    reg [4:0] queue_read;
    reg [31:0] queued;
    wire [32*5-1:0] queue_flat;
    wire [4:0] head_tone = queue_flat[queue_read*5 +: 5];
    wire enqueue = refresh_claim & ~queued[claim_tone];

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : queue
            reg [4:0] entry;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    entry <= 5'd0;
                else if (enqueue && queue_write == slot)
                    entry <= claim_tone;
            end

            assign queue_flat[slot*5 +: 5] = entry;
        end
    endgenerate

    // SIGMA changes only between pilot symbols, and every pilot symbol claims
    // every tone that waits, so the waiting tones never need more than the two
    // latest values; each tone keeps a bit that says which of the two it uses
    reg [11:0] sigma_value [0:1];
    reg sigma_newer;
    reg [31:0] sigma_select;
    wire sigma_same = claim_sigma == sigma_value[sigma_newer];
    wire [11:0] head_sigma = sigma_value[sigma_select[head_tone]];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sigma_value[0] <= 12'd0;
            sigma_value[1] <= 12'd0;
            sigma_newer <= 1'b0;
            sigma_select <= 32'd0;
        end else if (refresh_claim) begin
            if (!sigma_same) begin
                sigma_value[~sigma_newer] <= claim_sigma;
                sigma_newer <= ~sigma_newer;
            end
            sigma_select[claim_tone] <= sigma_same ? sigma_newer : ~sigma_newer;
        end
    end

    // tones inside each engine: the newest reads the channel, and a factor word
    // belongs to the oldest tone that has not yet written that word, since the
    // final rows of two tones overlap; tones finish in order, and done comes a
    // cycle after a tone's last word. The finished tone is the oldest one here,
    // because the engine's own done tone has moved on to its next tone when a
    // deep queue holds word 7 for long.
    wire [PIPES*5-1:0] channel_tone;
    wire [PIPES*5-1:0] write_tone;
    wire [PIPES-1:0] write_bank;
    wire [PIPES-1:0] done_stale;
    wire [PIPES*5-1:0] done_tone;
    wire [PIPES-1:0] tone_inside;
    wire [PIPES-1:0] record_room;

    // a flipped tone gets no new refresh for a while, so that no detect engine
    // that started on the old bank is still reading it when it is written again
    wire [PIPES-1:0] recent_hit;

    // With more than one pipe, engine e is handed a tone only in its own slot
    // of every 30 cycles, so its channel reads (frame cycles 0 to 7 and 30 to
    // 37) never meet another engine's, and a read refused by an estimate write
    // is granted in the next cycle. An idle engine starts its frame two cycles
    // after the hand-out, and a busy one keeps its phase.
    wire [PIPES-1:0] slot_now;
    wire [PIPES-1:0] slot_next;

    generate
        if (PIPES == 1) begin : free_slots
            assign slot_now = 1'b1;
            assign slot_next = 1'b1;
        end else begin : engine_slots
            localparam [4:0] SLOT_SPACING = 30 / PIPES;

            reg [4:0] slot_phase;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    slot_phase <= 5'd0;
                else
                    slot_phase <= (slot_phase == 5'd29) ? 5'd0 : slot_phase + 5'd1;
            end

            for (slot = 0; slot < PIPES; slot = slot + 1) begin : engine_slot
                localparam [4:0] OWN = SLOT_SPACING * slot;
                localparam [4:0] BEFORE = (OWN == 5'd0) ? 5'd29 : OWN - 5'd1;

                assign slot_now[slot] = slot_phase == OWN;
                assign slot_next[slot] = slot_phase == BEFORE;
            end
        end
    endgenerate

    // hand-out in queue order
    reg engine_found;
    reg engine_coming;
    reg [PIPES-1:0] chosen;

    always @(*) begin
        engine_found = 1'b0;
        engine_coming = 1'b0;
        chosen = {PIPES{1'b0}};
        for (e = 0; e < PIPES; e = e + 1) begin
            if (!engine_found && factor_ready[e] && !factor_start[e] && slot_now[e] && record_room[e]) begin
                chosen[e] = 1'b1;
                engine_found = 1'b1;
            end
            if (factor_ready[e] && !factor_start[e] && slot_next[e] && record_room[e])
                engine_coming = 1'b1;
        end
    end

    // the head is judged a cycle ahead and offered to tone_input, which holds
    // back a pilot tone of it, and a head is not issued in the cycle after it
    // changed, so the judgement is never stale
    reg head_changed;
    wire head_open = (open_valid & (open_tone == head_tone)) | (tail_valid & (tail_tone == head_tone));
    wire tone_in_use = (|tone_inside) | (|recent_hit) | head_open;
    wire issue = (queue_count != 6'd0) & candidate_valid & ~head_changed & engine_found & ~head_open;
    wire issue_bank = ~bank_select[head_tone];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_tone <= 5'd0;
            head_changed <= 1'b0;
        end else begin
            candidate_valid <= (queue_count != 6'd0) & ~tone_in_use & engine_coming & ~restart_clear;
            candidate_tone <= head_tone;
            head_changed <= issue | restart_clear | (enqueue & (queue_count == 6'd0));
        end
    end

    genvar engine;
    generate
        for (engine = 0; engine < PIPES; engine = engine + 1) begin : flight
            reg [19:0] tones;
            reg [3:0] banks;
            reg [3:0] stales;
            reg [3:0] occupied;
            reg [1:0] head;
            reg [1:0] tail;
            reg [47:0] written;
            reg [4:0] newest;
            reg [7:0] mask;
            reg cleared;
            reg [4:0] recent_tone;
            reg [4:0] recent_count;
            integer position;

            wire push = issue & chosen[engine];
            wire pop = factor_done[engine];
            wire word_taken = f_write_valid[engine] & f_write_ready[engine];
            wire flipped = factor_done[engine] & ~stales[head] & ~restart_clear;
            wire [7:0] mask_next = h_grant[engine] ? (mask | (8'd1 << h_word[engine*3 +: 3])) : mask;
            wire [3:0] same_tone;
            wire [3:0] lacks_word;

            genvar place;
            for (place = 0; place < 4; place = place + 1) begin : match
                assign same_tone[place] = occupied[place] & (tones[place*5 +: 5] == head_tone);
                assign lacks_word[place] = occupied[place] & ~written[place*12 + f_word[engine*4 +: 4]];
            end

            // oldest slot from the head that lacks the word
            wire [1:0] second = head + 2'd1;
            wire [1:0] third = head + 2'd2;
            wire [1:0] writing = lacks_word[head] ? head
                               : lacks_word[second] ? second
                               : lacks_word[third] ? third : head + 2'd3;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tones <= 20'd0;
                    banks <= 4'd0;
                    stales <= 4'd0;
                    occupied <= 4'd0;
                    head <= 2'd0;
                    tail <= 2'd0;
                    written <= 48'd0;
                    newest <= 5'd0;
                    mask <= 8'd0;
                    cleared <= 1'b1;
                    recent_tone <= 5'd0;
                    recent_count <= 5'd0;
                end else begin
                    if (flipped) begin
                        recent_tone <= tones[head*5 +: 5];
                        recent_count <= HOLD;
                    end else if (recent_count != 5'd0) begin
                        recent_count <= recent_count - 5'd1;
                    end
                    if (pop) begin
                        head <= head + 2'd1;
                        occupied[head] <= 1'b0;
                    end
                    for (position = 0; position < 4; position = position + 1) begin
                        if (pop && head == position)
                            written[position*12 +: 12] <= 12'd0;
                        else if (word_taken && writing == position)
                            written[position*12 + f_word[engine*4 +: 4]] <= 1'b1;
                    end
                    if (restart_clear)
                        stales <= 4'hf;
                    if (push) begin
                        tail <= tail + 2'd1;
                        occupied[tail] <= 1'b1;
                        for (position = 0; position < 4; position = position + 1) begin
                            if (tail == position)
                                tones[position*5 +: 5] <= head_tone;
                        end
                        banks[tail] <= issue_bank;
                        stales[tail] <= restart_clear;
                        newest <= head_tone;
                        mask <= 8'd0;
                        cleared <= 1'b0;
                    end else begin
                        mask <= mask_next;
                        if (&mask_next)
                            cleared <= 1'b1;
                    end
                end
            end

            // With one pipe a tone's last word leaves in time for the record to
            // hold four tones. With more pipes the words can wait long, so an
            // engine gets no tone while its record is full.
            assign record_room[engine] = (PIPES == 1) ? 1'b1 : ~occupied[tail];

            // an engine holds at most four tones, or a tone's words would lose their slot
            always @(posedge clk) begin
                if (rst_n && push)
                    assert (!occupied[tail])
                        else $error("factor_store: engine %0d takes a fifth tone", engine);
            end

            assign channel_tone[engine*5 +: 5] = newest;
            assign write_tone[engine*5 +: 5] = tones[writing*5 +: 5];
            assign write_bank[engine] = banks[writing];
            assign done_stale[engine] = stales[head];
            assign done_tone[engine*5 +: 5] = tones[head*5 +: 5];
            assign tone_inside[engine] = |same_tone;
            assign reading_valid[engine] = ~cleared;
            assign reading_tone[engine*5 +: 5] = newest;
            assign recent_hit[engine] = (recent_count != 5'd0) & (recent_tone == head_tone);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_start <= {PIPES{1'b0}};
            factor_start_tone <= 5'd0;
            factor_start_sigma <= 12'd0;
        end else begin
            factor_start <= issue ? chosen : {PIPES{1'b0}};
            if (issue) begin
                factor_start_tone <= head_tone;
                factor_start_sigma <= head_sigma;
            end
        end
    end

    // a restart drops the refreshes that have not started
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 6'd0;
            queue_write <= 5'd0;
            queue_read <= 5'd0;
            queued <= 32'd0;
        end else if (restart_clear) begin
            queue_count <= 6'd0;
            queue_read <= queue_write;
            queued <= 32'd0;
        end else begin
            queue_count <= queue_count + {5'd0, enqueue} - {5'd0, issue};
            if (enqueue)
                queue_write <= queue_write + 5'd1;
            if (issue)
                queue_read <= queue_read + 5'd1;
            for (t = 0; t < 32; t = t + 1) begin
                if (enqueue && claim_tone == t)
                    queued[t] <= 1'b1;
                else if (issue && head_tone == t)
                    queued[t] <= 1'b0;
            end
        end
    end

    // channel store: estimate writes first, then engine reads by index
    reg [PIPES-1:0] h_grant_delay;
    reg [7:0] channel_read_address;
    reg channel_read;

    always @(*) begin
        h_grant = {PIPES{1'b0}};
        channel_read = 1'b0;
        channel_read_address = 8'd0;
        for (e = 0; e < PIPES; e = e + 1) begin
            if (h_request[e] && !channel_write && !channel_read) begin
                h_grant[e] = 1'b1;
                channel_read = 1'b1;
                channel_read_address = {channel_tone[e*5 +: 5], h_word[e*3 +: 3]};
            end
        end
    end

    sram_1p_256x48 channel_store (
        .clk(clk),
        .rst_n(rst_n),
        .enable(channel_write | channel_read),
        .write(channel_write),
        .address(channel_write ? channel_address : channel_read_address),
        .write_data(channel_data),
        .read_data(h_read_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_grant_delay <= {PIPES{1'b0}};
            h_read_valid <= {PIPES{1'b0}};
        end else begin
            h_grant_delay <= h_grant;
            h_read_valid <= h_grant_delay;
        end
    end

    // factor banks: memory 2b+h is half h of bank b
    reg [3:0] read_hit;
    reg [4*8-1:0] read_address;
    reg [READERS*2-1:0] reader_memory;
    reg [PIPES*2-1:0] writer_memory;
    reg [3:0] write_taken;
    reg [4*8-1:0] write_address;
    reg [4*48-1:0] write_data;
    integer m;

    // With one pipe a tone's words alternate between the halves, so a detect
    // engine holds a half for at most two cycles in a row, as the factor
    // engine's one word of room needs. With more pipes the words of the first
    // eight read steps (R words 10 and 11, Q words 4 to 7) lie in half 1 and
    // the rest in half 0, so two engines started 8 to 15 cycles apart always
    // read different halves.
    wire [READERS*4-1:0] reader_place;
    wire [PIPES*4-1:0] writer_place;

    genvar port;
    generate
        if (PIPES == 1) begin : alternate_layout
            for (port = 0; port < READERS; port = port + 1) begin : reader_layout
                assign reader_place[port*4 +: 4] = {read_word[port*4], read_word[port*4+1 +: 3]};
            end
            for (port = 0; port < PIPES; port = port + 1) begin : writer_layout
                assign writer_place[port*4 +: 4] = {f_word[port*4], f_word[port*4+1 +: 3]};
            end
        end else begin : split_layout
            for (port = 0; port < READERS; port = port + 1) begin : reader_layout
                wire [3:0] word = read_word[port*4 +: 4];
                assign reader_place[port*4 +: 4] = word[3] ? {word[1], 2'b10, word[0]} : {word[2], 1'b0, word[1:0]};
            end
            for (port = 0; port < PIPES; port = port + 1) begin : writer_layout
                wire [3:0] word = f_word[port*4 +: 4];
                assign writer_place[port*4 +: 4] = word[3] ? {word[1], 2'b10, word[0]} : {word[2], 1'b0, word[1:0]};
            end
        end
    endgenerate

    always @(*) begin
        read_hit = 4'd0;
        read_address = 32'd0;
        for (p = 0; p < READERS; p = p + 1) begin
            reader_memory[p*2 +: 2] = {read_bank[p], reader_place[p*4+3]};
            for (m = 0; m < 4; m = m + 1) begin
                if (read_request[p] && reader_memory[p*2 +: 2] == m) begin
                    read_hit[m] = 1'b1;
                    read_address[m*8 +: 8] = read_address[m*8 +: 8] | {read_tone[p*5 +: 5], reader_place[p*4 +: 3]};
                end
            end
        end
    end

    // with more than one pipe the first claim on an SRAM moves to the next
    // engine every cycle, so that no engine's queue is left behind the others
    wire [1:0] first_writer;

    generate
        if (PIPES == 1) begin : single_writer
            assign first_writer = 2'd0;
            assign write_stalled = 1'b0;
        end else begin : rotating_writer
            localparam [4:0] STALL = 5'd16;

            reg [1:0] writer_turn;
            wire [PIPES-1:0] stalled;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    writer_turn <= 2'd0;
                else
                    writer_turn <= (writer_turn == PIPES - 1) ? 2'd0 : writer_turn + 2'd1;
            end

            assign first_writer = writer_turn;

            // a word refused for 16 cycles in a row holds back new tones at
            // tone_input until it is written
            for (slot = 0; slot < PIPES; slot = slot + 1) begin : refusals
                reg [4:0] count;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        count <= 5'd0;
                    else if (f_write_valid[slot] && !f_write_ready[slot])
                        count <= (count == STALL) ? STALL : count + 5'd1;
                    else
                        count <= 5'd0;
                end

                assign stalled[slot] = count == STALL;
            end

            assign write_stalled = |stalled;
        end
    endgenerate

    integer turn;

    always @(*) begin
        write_taken = 4'd0;
        write_address = 32'd0;
        write_data = 192'd0;
        f_write_ready = {PIPES{1'b0}};
        for (turn = 0; turn < PIPES; turn = turn + 1) begin
            e = (first_writer + turn) % PIPES;
            writer_memory[e*2 +: 2] = {write_bank[e], writer_place[e*4+3]};
            if (!read_hit[writer_memory[e*2 +: 2]] && !write_taken[writer_memory[e*2 +: 2]]) begin
                f_write_ready[e] = 1'b1;
                if (f_write_valid[e]) begin
                    for (m = 0; m < 4; m = m + 1) begin
                        if (writer_memory[e*2 +: 2] == m) begin
                            write_taken[m] = 1'b1;
                            write_address[m*8 +: 8] = {write_tone[e*5 +: 5], writer_place[e*4 +: 3]};
                            write_data[m*48 +: 48] = f_write_data[e*48 +: 48];
                        end
                    end
                end
            end
        end
    end

    wire [4*48-1:0] bank_read_data;

    genvar memory;
    generate
        for (memory = 0; memory < 4; memory = memory + 1) begin : bank_memory
            sram_1p_256x48 store (
                .clk(clk),
                .rst_n(rst_n),
                .enable(read_hit[memory] | write_taken[memory]),
                .write(~read_hit[memory]),
                .address(read_hit[memory] ? read_address[memory*8 +: 8] : write_address[memory*8 +: 8]),
                .write_data(write_data[memory*48 +: 48]),
                .read_data(bank_read_data[memory*48 +: 48])
            );
        end
    endgenerate

    // read data returns two cycles after the request
    reg [READERS-1:0] read_request_delay;
    reg [READERS*2-1:0] memory_delay;
    reg [READERS*4-1:0] memory_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request_delay <= {READERS{1'b0}};
            read_valid <= {READERS{1'b0}};
            memory_delay <= {READERS*2{1'b0}};
            memory_select <= {READERS*4{1'b0}};
        end else begin
            read_request_delay <= read_request;
            read_valid <= read_request_delay;
            memory_delay <= reader_memory;
            for (r = 0; r < READERS; r = r + 1)
                memory_select[r*4 +: 4] <= 4'd1 << memory_delay[r*2 +: 2];
        end
    end

    genvar reader;
    generate
        for (reader = 0; reader < READERS; reader = reader + 1) begin : read_return
            wire [3:0] select = memory_select[reader*4 +: 4];

            assign read_data[reader*48 +: 48] = ({48{select[0]}} & bank_read_data[47:0])
                                              | ({48{select[1]}} & bank_read_data[95:48])
                                              | ({48{select[2]}} & bank_read_data[143:96])
                                              | ({48{select[3]}} & bank_read_data[191:144]);
        end
    endgenerate

    // per-tone state
    reg [31:0] flip;

    always @(*) begin
        flip = 32'd0;
        for (e = 0; e < PIPES; e = e + 1) begin
            if (factor_done[e] && !done_stale[e] && !restart_clear)
                flip[done_tone[e*5 +: 5]] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_select <= 32'd0;
            factor_valid <= 32'd0;
        end else begin
            bank_select <= bank_select ^ flip;
            if (restart_clear)
                factor_valid <= 32'd0;
            else
                factor_valid <= factor_valid | flip;
        end
    end

endmodule
