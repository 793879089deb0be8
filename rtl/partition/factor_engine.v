module factor_engine #(
    parameter QUEUE_DEPTH = 3,
    parameter QUEUE_FILL = 3
) (
    input clk,
    input rst_n,
    input start,
    input [4:0] start_tone,
    input [11:0] start_sigma,
    output ready,
    output busy,
    output h_req,
    output [2:0] h_word,
    input h_grant,
    input h_rvalid,
    input [47:0] h_rdata,
    output f_wvalid,
    output [3:0] f_word,
    output [47:0] f_wdata,
    input f_wready,
    output done,
    output [4:0] done_tone,
    output filling
);

    integer unit;

    // frame of 60 cycles, four periods of 15; a tone starts at cycle 4 of a frame
    reg [1:0] frame_period;
    reg [3:0] frame_cycle;
    wire frame_end = (frame_period == 2'd3) & (frame_cycle == 4'd14);

    reg pending;
    reg [4:0] pending_tone;
    reg [11:0] pending_sigma;
    reg reading;
    reg [4:0] frame_tone;
    reg [11:0] frame_sigma;
    reg frame_parity;

    reg [3:0] row_on;
    reg [3:0] step_on;
    reg [3:0] final_on;
    wire output_busy;
    wire engaged = reading | (|row_on) | (|step_on) | (|final_on) | output_busy;
    wire launch = (start | pending) & (~engaged | frame_end);

    // the store reads the channel of the newest tone, so the next tone is taken only
    // after this tone's last read, asked at cycle 36 of its frame and granted by 37
    assign ready = ~pending & ~reading;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_period <= 2'd0;
            frame_cycle <= 4'd0;
            pending <= 1'b0;
            pending_tone <= 5'd0;
            pending_sigma <= 12'd0;
            reading <= 1'b0;
            frame_tone <= 5'd0;
            frame_sigma <= 12'd0;
            frame_parity <= 1'b0;
        end else begin
            if (launch || frame_cycle == 4'd14) begin
                frame_cycle <= 4'd0;
                frame_period <= launch ? 2'd0 : frame_period + 2'd1;
            end else begin
                frame_cycle <= frame_cycle + 4'd1;
            end

            pending <= (start | pending) & ~launch;
            if (start) begin
                pending_tone <= start_tone;
                pending_sigma <= start_sigma;
            end

            if (launch) begin
                reading <= 1'b1;
                frame_tone <= pending ? pending_tone : start_tone;
                frame_sigma <= pending ? pending_sigma : start_sigma;
                frame_parity <= ~frame_parity;
            end else if (frame_period == 2'd2 && frame_cycle == 4'd7) begin
                reading <= 1'b0;
            end
        end
    end

    // channel reads: word 2k + r/2 holds column k of rows r and r + 1, read once
    // for row r = 0 and 2 four cycles before its entry k enters the phase lane; the
    // odd row's half waits for that row. A refused read is asked again in the next
    // cycle, which the store grants, since the estimate never writes in two cycles
    // in a row.
    wire ask_now = reading & ~frame_period[0] & ~frame_cycle[0] & ~frame_cycle[3];
    wire [2:0] ask_word = {frame_cycle[2:1], frame_period[1]};
    reg ask_again;
    reg [2:0] again_word;
    reg [1:0] granted_column;
    reg [1:0] arriving_column;
    reg [23:0] channel_entry;
    reg [23:0] odd_entry [0:3];

    assign h_req = ask_now | ask_again;
    assign h_word = ask_again ? again_word : ask_word;

    // a retried read that is refused again would come too late for its entry
    always @(posedge clk) begin
        if (rst_n && ask_again)
            assert (h_grant)
                else $error("factor_engine: channel read of word %0d refused twice", again_word);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ask_again <= 1'b0;
            again_word <= 3'd0;
            granted_column <= 2'd0;
            arriving_column <= 2'd0;
            channel_entry <= 24'd0;
            for (unit = 0; unit < 4; unit = unit + 1)
                odd_entry[unit] <= 24'd0;
        end else begin
            ask_again <= ask_now & ~ask_again & ~h_grant;
            again_word <= ask_word;
            granted_column <= h_word[2:1];
            arriving_column <= granted_column;
            if (h_rvalid) begin
                channel_entry <= h_rdata[23:0];
                odd_entry[arriving_column] <= h_rdata[47:24];
            end
        end
    end

    // unit timing: unit j takes row s, entry k into the phase lane at 31j + 15s + 2k,
    // runs its givens step with row s at 31j + 15s + 7 and sends its final row at
    // 31j + 74, all counted from the tone's start
    reg [1:0] row_period [0:3];
    reg [3:0] row_cycle [0:3];
    reg [1:0] step_period [0:3];
    reg [3:0] step_cycle [0:3];
    reg [3:0] final_cycle [0:3];
    reg [11:0] step_sigma [0:3];
    reg [3:0] step_parity;
    reg [4:0] step_tone [0:3];
    reg [3:0] final_parity;
    reg [4:0] final_tone;

    wire [3:0] row_start;
    wire [3:0] step_start;
    wire [3:0] final_start;

    assign row_start[0] = reading & (frame_period == 2'd0) & (frame_cycle == 4'd3);

    genvar u;
    generate
        for (u = 1; u < 4; u = u + 1) begin : chain
            assign row_start[u] = row_on[u-1] & (row_period[u-1] == 2'd2) & (row_cycle[u-1] == 4'd0);
        end
        for (u = 0; u < 4; u = u + 1) begin : starts
            assign step_start[u] = row_on[u] & (row_period[u] == 2'd1) & (row_cycle[u] == 4'd6);
            assign final_start[u] = step_on[u] & (step_period[u] == 2'd3) & (step_cycle[u] == 4'd6);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_on <= 4'd0;
            step_on <= 4'd0;
            final_on <= 4'd0;
            step_parity <= 4'd0;
            final_parity <= 4'd0;
            final_tone <= 5'd0;
            for (unit = 0; unit < 4; unit = unit + 1) begin
                row_period[unit] <= 2'd0;
                row_cycle[unit] <= 4'd0;
                step_period[unit] <= 2'd0;
                step_cycle[unit] <= 4'd0;
                final_cycle[unit] <= 4'd0;
                step_sigma[unit] <= 12'd0;
                step_tone[unit] <= 5'd0;
            end
        end else begin
            for (unit = 0; unit < 4; unit = unit + 1) begin
                if (row_start[unit]) begin
                    row_on[unit] <= 1'b1;
                    row_period[unit] <= 2'd0;
                    row_cycle[unit] <= 4'd0;
                end else if (row_on[unit]) begin
                    if (row_cycle[unit] == 4'd14) begin
                        row_cycle[unit] <= 4'd0;
                        row_period[unit] <= row_period[unit] + 2'd1;
                        if (row_period[unit] == 2'd3)
                            row_on[unit] <= 1'b0;
                    end else begin
                        row_cycle[unit] <= row_cycle[unit] + 4'd1;
                    end
                end

                if (step_start[unit]) begin
                    step_on[unit] <= 1'b1;
                    step_period[unit] <= 2'd0;
                    step_cycle[unit] <= 4'd0;
                    step_sigma[unit] <= (unit == 0) ? frame_sigma : step_sigma[(unit + 3) % 4];
                    step_parity[unit] <= (unit == 0) ? frame_parity : step_parity[(unit + 3) % 4];
                    step_tone[unit] <= (unit == 0) ? frame_tone : step_tone[(unit + 3) % 4];
                end else if (step_on[unit]) begin
                    if (step_cycle[unit] == 4'd14) begin
                        step_cycle[unit] <= 4'd0;
                        step_period[unit] <= step_period[unit] + 2'd1;
                        if (step_period[unit] == 2'd3)
                            step_on[unit] <= 1'b0;
                    end else begin
                        step_cycle[unit] <= step_cycle[unit] + 4'd1;
                    end
                end

                if (final_start[unit]) begin
                    final_on[unit] <= 1'b1;
                    final_cycle[unit] <= 4'd0;
                    final_parity[unit] <= step_parity[unit];
                end else if (final_on[unit] && final_cycle[unit] == 4'd14 - 2 * unit) begin
                    final_on[unit] <= 1'b0;
                end else if (final_on[unit]) begin
                    final_cycle[unit] <= final_cycle[unit] + 4'd1;
                end
            end
            if (final_start[3])
                final_tone <= step_tone[3];
        end
    end

    // lanes
    wire [1:0] phased_valid;
    wire [1:0] phased_stream;
    wire [1:0] phased_first;
    wire [31:0] phased_re;
    wire [31:0] phased_im;
    wire [63:0] step_u;
    wire [63:0] step_v;
    wire [59:0] unit_stream;
    wire [29:0] waited;
    reg [47:0] step_v_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step_v_last <= 48'd0;
        else
            step_v_last <= step_v[47:0];
    end

    // entries into the phase lanes; unit 0 from the channel and the identity, the
    // others from the other output of the unit before, its real part a cycle old
    wire [3:0] entry_valid;
    wire [15:0] entry_u [0:3];
    wire [15:0] entry_v [0:3];
    wire [2:0] entry_column = row_cycle[0][3:1];
    wire identity_one = entry_column[2] & (entry_column[1:0] == row_period[0]);
    wire [23:0] channel_value = row_period[0][0] ? odd_entry[entry_column[1:0]] : channel_entry;
    wire [11:0] channel_re = channel_value[11:0];
    wire [11:0] channel_im = channel_value[23:12];

    assign entry_u[0] = entry_column[2] ? {4'd0, identity_one, 11'd0} : {{3{channel_re[11]}}, channel_re, 1'b0};
    assign entry_v[0] = entry_column[2] ? 16'd0 : {{3{channel_im[11]}}, channel_im, 1'b0};

    generate
        for (u = 0; u < 4; u = u + 1) begin : entries
            assign entry_valid[u] = row_on[u] & ~row_cycle[u][0] & (row_cycle[u] <= 4'd14 - 2 * u);
            if (u > 0) begin : passed
                assign entry_u[u] = step_v_last[16*(u-1) +: 16];
                assign entry_v[u] = step_v[16*(u-1) +: 16];
            end
        end

        // lane A phases the rows of units 0 and 1, lane B those of units 2 and 3;
        // a unit pair never enters in the same cycle
        for (u = 0; u < 2; u = u + 1) begin : phase_lanes
            wire second = entry_valid[2*u + 1];

            factor_cordic #(
                .MICRO(3),
                .STREAMS(2),
                .PHASE(1)
            ) lane (
                .clk(clk),
                .rst_n(rst_n),
                .in_valid(entry_valid[2*u] | second),
                .in_stream(second),
                .in_vector((entry_valid[2*u] & (row_cycle[2*u] == 4'd0)) | (second & (row_cycle[2*u + 1] == 4'd0))),
                .in_u(second ? entry_u[2*u + 1] : entry_u[2*u]),
                .in_v(second ? entry_v[2*u + 1] : entry_v[2*u]),
                .out_valid(phased_valid[u]),
                .out_stream(phased_stream[u]),
                .out_vector(phased_first[u]),
                .out_u(phased_re[16*u +: 16]),
                .out_v(phased_im[16*u +: 16])
            );
        end

        // A phased pivot row waits 7 cycles while its givens lane finishes the tone
        // before. Units 0 and 1, and 2 and 3, are 31 cycles apart, so their pivot rows
        // of a tone are never in the wait at the same time and each pair shares one.
        for (u = 0; u < 2; u = u + 1) begin : waits
            localparam [3:0] FIRST_LAST = 4'd6 - 4 * u;

            reg [15*7-1:0] line;

            wire first_unit = row_on[2*u] & (((row_period[2*u] == 2'd0) & (row_cycle[2*u] >= 4'd7))
                                           | ((row_period[2*u] == 2'd1) & (row_cycle[2*u] <= FIRST_LAST)));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    line <= {15*7{1'b0}};
                else
                    line <= {line[15*6-1:0], first_unit ? unit_stream[30*u +: 15] : unit_stream[30*u + 15 +: 15]};
            end

            assign waited[15*u +: 15] = line[15*7-1 -: 15];
        end

        for (u = 0; u < 4; u = u + 1) begin : units
            localparam integer LANE = u / 2;
            localparam integer STREAM = u % 2;
            localparam [3:0] LAST = 4'd14 - 2 * u;

            wire [15:0] pivot;
            wire [15:0] row;

            // value e of a row is odd one cycle in two; the first period counts from
            // the unit's row timing, since no step of this tone runs yet
            wire first_odd = (row_period[u] == 2'd0) ? ~row_cycle[u][0] : row_cycle[u][0];
            wire odd = step_on[u] ? step_cycle[u][0] : first_odd;
            wire sigma_step = step_on[u] & (step_period[u] == 2'd3);
            wire [15:0] sigma_value = (step_cycle[u] == 4'd0) ? {3'd0, step_sigma[u], 1'b0} : 16'd0;
            wire pivot_enter = row_on[u] & (((row_period[u] == 2'd0) & (row_cycle[u] == 4'd14))
                                          | ((row_period[u] == 2'd1) & (row_cycle[u] < LAST)));

            factor_matrix rows (
                .clk(clk),
                .rst_n(rst_n),
                .phased_valid(phased_valid[LANE] & (phased_stream[LANE] == STREAM)),
                .phased_first(phased_first[LANE]),
                .phased_re(phased_re[16*LANE +: 16]),
                .phased_im(phased_im[16*LANE +: 16]),
                .odd(odd),
                .sigma_step(sigma_step),
                .sigma_value(sigma_value),
                .pivot_enter(pivot_enter),
                .pivot_waited(waited[15*LANE +: 15]),
                .pivot_result(step_u[16*u +: 16]),
                .stream(unit_stream[15*u +: 15]),
                .pivot(pivot),
                .row(row)
            );

            // the last unit's other output would be rows 4 to 7 after column 3, which
            // the factors do not use
            factor_cordic #(
                .MICRO(2),
                .STREAMS(1),
                .PHASE(0),
                .ROTATED(u < 3)
            ) lane (
                .clk(clk),
                .rst_n(rst_n),
                .in_valid(1'b0),
                .in_stream(1'b0),
                .in_vector(step_on[u] & (step_cycle[u] == 4'd0)),
                .in_u(pivot),
                .in_v(row),
                .out_valid(),
                .out_stream(),
                .out_vector(),
                .out_u(step_u[16*u +: 16]),
                .out_v(step_v[16*u +: 16])
            );
        end
    endgenerate

    factor_output #(
        .DEPTH(QUEUE_DEPTH),
        .FILL(QUEUE_FILL)
    ) output_words (
        .clk(clk),
        .rst_n(rst_n),
        .strobe(final_on),
        .element({final_cycle[3], final_cycle[2], final_cycle[1], final_cycle[0]}),
        .parity(final_parity),
        .value(step_u),
        .busy(output_busy),
        .f_wvalid(f_wvalid),
        .f_word(f_word),
        .f_wdata(f_wdata),
        .f_wready(f_wready),
        .done(done),
        .filling(filling)
    );

    assign done_tone = final_tone;
    assign busy = pending | engaged;

endmodule
