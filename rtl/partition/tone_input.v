module tone_input #(
    parameter PIPES = 2,
    parameter RESULT_SLOTS = 8
) (
    input clk,
    input rst_n,

    input tone_valid_in,
    input tone_first_in,
    input tone_pilot_in,
    input tone_restart_in,
    input [1:0] tone_column_in,
    input [4:0] tone_index_in,
    input [31:0] tone_data_in,
    input [11:0] cfg_noise_in,
    input [7:0] cfg_gain_in,
    input [11:0] cfg_level_in,
    input cfg_enable_in,
    output reg tone_ready,

    input [PIPES-1:0] reading_valid,
    input [PIPES*5-1:0] reading_tone,
    input candidate_valid,
    input [4:0] candidate_tone,
    input [31:0] bank_select,
    input [31:0] factor_valid,
    input [PIPES-1:0] detect_ready,
    input result_released,
    input factor_hold,

    output reg beat_first,
    output reg [4:0] beat_index,
    output reg [1:0] beat_column,
    output reg [31:0] beat_data,
    output reg pilot_valid,
    output reg restart_clear,
    output reg [7:0] pilot_gain,
    output reg [11:0] pilot_sigma,

    output reg [PIPES-1:0] detect_start,
    output reg [PIPES-1:0] detect_beat,
    output reg detect_bank,
    output reg detect_factors_valid,
    output reg [11:0] detect_level,
    output reg detect_enable,
    output reg detect_last
);

    // A detect engine reads 12 factor words in a fixed pattern over the 16
    // cycles after its start, and a bank's two SRAMs give two words a cycle.
    // With more than one pipe, starts 8 cycles apart keep any three engines
    // from overlapping, and the store's word layout keeps two apart.
    localparam SPACING = (PIPES == 1) ? 16 : 8;
    localparam [3:0] SPACING_LAST = SPACING - 1;
    // With one pipe a first beat is let in at most eleven cycles before its tone
    // can start, by when the tone before has left, so the queue holds one tone;
    // more pipes start tones closer together and keep two.
    localparam QUEUE_DEPTH = (PIPES == 1) ? 4 : 8;
    localparam POINTER = (PIPES == 1) ? 2 : 3;
    localparam WORD = 33;
    localparam [PIPES-1:0] FIRST_PIPE = 1;
    localparam [4:0] SLOTS = RESULT_SLOTS;

    // arrival from the boundary registers
    reg ready_seen;
    wire arrival = tone_valid_in & ready_seen;
    wire [WORD-1:0] arrival_word = {tone_first_in, tone_data_in};

    // beat queue
    reg [3:0] queue_count;
    reg [POINTER-1:0] write_pointer;
    reg [POINTER-1:0] read_pointer;
    wire [QUEUE_DEPTH*WORD-1:0] queue_flat;
    wire queue_empty = (queue_count == 4'd0);

    wire head_valid = queue_empty ? arrival : 1'b1;
    wire [WORD-1:0] head_word = queue_empty ? arrival_word : queue_flat[read_pointer*WORD +: WORD];
    wire head_first = head_word[32];
    wire [31:0] head_data = head_word[31:0];

    // the fields of a first beat, held for it until it is taken, like its
    // configuration below
    reg held_pilot;
    reg held_restart;
    reg [1:0] held_column;
    reg [4:0] held_index;
    wire head_pilot = queue_empty ? tone_pilot_in : held_pilot;
    wire head_restart = queue_empty ? tone_restart_in : held_restart;
    wire [1:0] head_column = queue_empty ? tone_column_in : held_column;
    wire [4:0] head_index = queue_empty ? tone_index_in : held_index;

    // tone in progress
    reg current_pilot;
    reg [PIPES-1:0] current_pipe;
    reg [PIPES-1:0] next_pipe;

    // pipes in turn, one-hot
    wire [PIPES-1:0] rotated_pipe;

    generate
        if (PIPES == 1) begin : single
            assign rotated_pipe = next_pipe;
        end else begin : several
            assign rotated_pipe = {next_pipe[PIPES-2:0], next_pipe[PIPES-1]};
        end
    endgenerate

    // data start rules
    reg [3:0] spacing_count;
    reg [4:0] outstanding;
    wire spacing_done = (spacing_count == 4'd0);
    wire credit_available = (outstanding < SLOTS);
    wire data_allowed = spacing_done & credit_available & |(detect_ready & next_pipe);

    // a pilot waits while a refresh of its tone reads the channel, or may start
    // reading it this cycle
    reg refresh_reading;
    integer engine;

    always @(*) begin
        refresh_reading = 1'b0;
        for (engine = 0; engine < PIPES; engine = engine + 1) begin
            if (reading_valid[engine] && reading_tone[engine*5 +: 5] == head_index)
                refresh_reading = 1'b1;
        end
    end

    wire pilot_allowed = ~refresh_reading & ~(candidate_valid & (candidate_tone == head_index));

    // a data tone starts only when all four of its beats are here, so that the
    // detect engine takes them one per cycle and never waits for a stream
    wire whole_tone = (queue_count >= 4'd4) | ((queue_count == 4'd3) & arrival);
    wire first_allowed = head_pilot ? pilot_allowed : (data_allowed & whole_tone);
    wire take = head_valid & (~head_first | first_allowed);
    wire take_first = take & head_first;
    wire data_start = head_valid & head_first & ~head_pilot & data_allowed & whole_tone;
    wire pilot_start = take_first & head_pilot;
    wire beat_is_pilot = head_first ? head_pilot : current_pilot;
    wire [PIPES-1:0] beat_pipe = head_first ? next_pipe : current_pipe;

    wire push = arrival & ~(queue_empty & take);
    wire pop = ~queue_empty & take;
    wire [3:0] queue_count_next = queue_count + {3'd0, push} - {3'd0, pop};

    // tone_ready is a register, so a beat can still arrive after it falls, and
    // the room is counted as if nothing left the queue this cycle
    wire [4:0] queue_demand = {1'b0, queue_count} + {4'd0, arrival} + {4'd0, tone_ready};
    wire room = (queue_demand <= QUEUE_DEPTH - 1);

    // a first beat is let in only when a data tone could start about when its
    // last beat arrives, so that a waiting tone adds little latency at the pins.
    // The lead covers a sender that registers tone_ready and shows a beat every
    // other cycle: three cycles from a ready to the first beat's arrival and six
    // more to the last.
    localparam [3:0] FIRST_LEAD = 4'd11;
    reg [1:0] beats_seen;
    wire [1:0] beats_seen_next = beats_seen + {1'b0, arrival};
    wire maybe_first = (beats_seen_next == 2'd0) | ((beats_seen_next == 2'd3) & tone_ready);
    wire [3:0] spacing_next = data_start ? SPACING_LAST : spacing_count - {3'd0, ~spacing_done};
    wire [4:0] outstanding_next = outstanding + {4'd0, data_start} - {4'd0, result_released};
    wire start_soon = (spacing_next <= FIRST_LEAD) & (outstanding_next < SLOTS);
    // at most one first beat waits here at a time: another may be let in only
    // once the waiting one has been taken, so that the configuration that came
    // with it can be held in one register until its tone starts
    reg first_pending;
    wire first_arriving = arrival & tone_first_in;
    wire first_held = (first_pending | first_arriving) & ~take_first;

    // With more pipes the data tones can keep the factor engines from writing
    // the bank that they read, so no first beat is let in while a word queue
    // fills or a word waits long. Tones already let in go on as usual.
    wire admission_held = (PIPES == 1) ? 1'b0 : factor_hold;
    wire ready_next = room & (~maybe_first | (start_soon & ~first_held & ~admission_held));

    genvar slot;
    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : queue
            reg [WORD-1:0] word;

            // written on every arrival, and counted only when the beat is queued
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    word <= {WORD{1'b0}};
                else if (arrival && write_pointer == slot)
                    word <= arrival_word;
            end

            assign queue_flat[slot*WORD +: WORD] = word;
        end
    endgenerate

    // queue control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            tone_ready <= 1'b0;
            queue_count <= 3'd0;
            write_pointer <= {POINTER{1'b0}};
            read_pointer <= {POINTER{1'b0}};
        end else begin
            ready_seen <= tone_ready;
            tone_ready <= ready_next;
            queue_count <= queue_count_next;
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
        end
    end

    // tone state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_pilot <= 1'b0;
            current_pipe <= {PIPES{1'b0}};
            next_pipe <= FIRST_PIPE;
        end else if (take_first) begin
            current_pilot <= head_pilot;
            current_pipe <= next_pipe;
            if (!head_pilot)
                next_pipe <= rotated_pipe;
        end
    end

    // spacing and result credits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spacing_count <= 4'd0;
            outstanding <= 5'd0;
            beats_seen <= 2'd0;
        end else begin
            spacing_count <= spacing_next;
            outstanding <= outstanding_next;
            beats_seen <= beats_seen_next;
        end
    end

    // fields and configuration that came with the waiting first beat
    reg [11:0] held_noise;
    reg [7:0] held_gain;
    reg [11:0] held_level;
    reg held_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
            held_pilot <= 1'b0;
            held_restart <= 1'b0;
            held_column <= 2'd0;
            held_index <= 5'd0;
            held_noise <= 12'd0;
            held_gain <= 8'd0;
            held_level <= 12'd0;
            held_enable <= 1'b0;
        end else begin
            first_pending <= first_held;
            if (first_arriving) begin
                held_pilot <= tone_pilot_in;
                held_restart <= tone_restart_in;
                held_column <= tone_column_in;
                held_index <= tone_index_in;
                held_noise <= cfg_noise_in;
                held_gain <= cfg_gain_in;
                held_level <= cfg_level_in;
                held_enable <= cfg_enable_in;
            end
        end
    end

    // configuration latched with each pilot tone, as it came with the tone's
    // first beat; a first beat taken as it arrives brings it along
    wire [11:0] start_noise = queue_empty ? cfg_noise_in : held_noise;
    wire [7:0] start_gain = queue_empty ? cfg_gain_in : held_gain;
    wire [11:0] start_level = queue_empty ? cfg_level_in : held_level;
    wire start_enable = queue_empty ? cfg_enable_in : held_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_gain <= 8'd0;
            pilot_sigma <= 12'd0;
            detect_level <= 12'd0;
            detect_enable <= 1'b0;
        end else if (pilot_start) begin
            pilot_gain <= start_gain;
            pilot_sigma <= start_noise;
            detect_level <= start_level;
            detect_enable <= start_enable;
        end
    end

    // dispatch registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_first <= 1'b0;
            beat_index <= 5'd0;
            beat_column <= 2'd0;
            beat_data <= 32'd0;
            pilot_valid <= 1'b0;
            restart_clear <= 1'b0;
            detect_start <= {PIPES{1'b0}};
            detect_beat <= {PIPES{1'b0}};
            detect_bank <= 1'b0;
            detect_factors_valid <= 1'b0;
            detect_last <= 1'b0;
        end else begin
            beat_first <= take_first;
            pilot_valid <= take & beat_is_pilot;
            restart_clear <= pilot_start & head_restart;
            detect_start <= data_start ? next_pipe : {PIPES{1'b0}};
            detect_beat <= (take & ~beat_is_pilot) ? beat_pipe : {PIPES{1'b0}};
            // the strobes say which of these are taken, so the head is copied
            // whether or not it moves on
            if (head_valid)
                beat_data <= head_data;
            if (head_valid && head_first) begin
                beat_index <= head_index;
                beat_column <= head_column;
            end
            if (data_start) begin
                detect_bank <= bank_select[head_index];
                detect_factors_valid <= factor_valid[head_index];
                detect_last <= (head_index == 5'd31);
            end
        end
    end

endmodule
